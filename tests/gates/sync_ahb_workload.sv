// Gate activity on the testbench workload
module sync_ahb_workload;

  ncm_tb bench ();

  // Count clock edges of each domain and of each gated clock
  longint core_edges = 0;
  longint hclk_edges = 0;
  longint busy_edges = 0;
  longint control_edges = 0;
  longint window_edges = 0;
  longint score_edges = 0;
  longint config_edges = 0;
  longint ba_edges = 0;

  // Release 1.2 opened the sync gate on sync_start or sync_busy, sampled here before the edge
  always @(posedge bench.dut.core_clk) begin
    core_edges++;
    if (bench.dut.sync_start || bench.dut.sync_busy) busy_edges++;
  end

  always @(posedge bench.dut.hclk) begin
    hclk_edges++;
  end

  always @(posedge bench.dut.u_sync.control_clk) begin
    control_edges++;
  end

  always @(posedge bench.dut.u_sync.window_clk) begin
    window_edges++;
  end

  always @(posedge bench.dut.u_sync.score_clk) begin
    score_edges++;
  end

  always @(posedge bench.dut.u_ahb.config_clk) begin
    config_edges++;
  end

  always @(posedge bench.dut.u_ahb.ba_clk) begin
    ba_edges++;
  end

  function automatic real share(input longint edges, input longint total);
    return total == 0 ? 0.0 : 100.0 * real'(edges) / real'(total);
  endfunction

  // Print one line per gate when the testbench finishes
  final begin
    $display("GATES core_clk edges %0d, hclk edges %0d", core_edges, hclk_edges);
    $display("GATES u_sync release 1.2 gate (sync_start | sync_busy) %0d edges %.3f%%", busy_edges,
             share(busy_edges, core_edges));
    $display("GATES u_sync.u_control_gate %0d edges %.3f%%", control_edges, share(control_edges, core_edges));
    $display("GATES u_sync.u_window_gate %0d edges %.3f%%", window_edges, share(window_edges, core_edges));
    $display("GATES u_sync.u_score_gate %0d edges %.3f%%", score_edges, share(score_edges, core_edges));
    $display("GATES u_ahb.u_config_gate %0d edges %.3f%%", config_edges, share(config_edges, hclk_edges));
    $display("GATES u_ahb.u_ba_gate %0d edges %.3f%%", ba_edges, share(ba_edges, hclk_edges));
  end

endmodule
