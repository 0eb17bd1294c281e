// RXLEV gate shares on the testbench
`timescale 1ns / 1ps

module rxlev_gate_share;
  ncm_tb u_tb ();

  wire clk       = u_tb.dut.u_rxlev.clk;
  wire rst_n     = u_tb.dut.u_rxlev.rst_n;
  wire dwell_clk = u_tb.dut.u_rxlev.dwell_clk;
  wire power_clk = u_tb.dut.u_rxlev.u_power.power_clk;

  longint cycles = 0;
  longint dwell_edges = 0;
  longint power_edges = 0;

  // Count core_clk edges out of reset, and the edges that each gate passes among them
  always @(posedge clk) begin
    if (rst_n) cycles = cycles + 1;
  end

  always @(posedge dwell_clk) begin
    if (rst_n) dwell_edges = dwell_edges + 1;
  end

  always @(posedge power_clk) begin
    if (rst_n) power_edges = power_edges + 1;
  end

  final begin
    $display("SHARE core_clk edges %0d", cycles);
    $display("SHARE u_rxlev.u_dwell_gate %0d edges, %0.2f%%", dwell_edges, 100.0 * dwell_edges / cycles);
    $display("SHARE u_rxlev.u_power.u_power_gate %0d edges, %0.2f%%", power_edges, 100.0 * power_edges / cycles);
  end

endmodule
