// Gate edge counter
module units_gate_count (
  input logic clk,
  input logic gclk
);

  longint clock_edges = 0;
  longint gated_edges = 0;

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
  end

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  // Print one line per gate for the runner
  final begin
    $display("GATE %m %0d of %0d edges", gated_edges, clock_edges);
  end

endmodule

// Count at every clock gate of the design
bind ncm_clock_gate units_gate_count u_count (
  .clk  (clk),
  .gclk (gclk)
);
