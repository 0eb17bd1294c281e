// Byte memory, 1024 x 8
module ncm_sram_1024x8 (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       cs,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic [7:0] dout0;
  logic [7:0] dout1_unused;
  logic       mem_clk;

  // Clock the macro only at the edges that select it
  ncm_clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (cs),
    .test_enable (test_mode),
    .gclk        (mem_clk)
  );

  // Deselect the macro while test_mode is high
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_mem (
    .clk0   (mem_clk),
    .csb0   (~cs | test_mode),
    .web0   (~we),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  (dout1_unused)
  );

  // Read data arrives after the falling edge, so register it before any logic
  always_ff @(posedge clk) begin
    rdata <= dout0;
  end

endmodule
