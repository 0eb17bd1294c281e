// Capture bank, 512 x 32
module ncm_sram_512x32 (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1_unused;
  logic        mem_clk;

  // Clock the macro only at the edges that select it
  // The gate takes the free-running clock, so that the macro clock passes one gate and not two. Every select lies
  // inside the enable of the gate that clocks the read-data register.
  ncm_clock_gate u_mem_gate (
    .clk         (free_clk),
    .enable      (cs),
    .test_enable (test_mode),
    .gclk        (mem_clk)
  );

  // Deselect the macro while test_mode is high
  sky130_sram_2kbyte_1rw1r_32x512_8 u_mem (
    .clk0   (mem_clk),
    .csb0   (~cs | test_mode),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (dout1_unused)
  );

  // Read data arrives after the falling edge, so register it before any logic
  always_ff @(posedge clk) begin
    rdata <= dout0;
  end

endmodule
