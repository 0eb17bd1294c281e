// Known gate enables after reset
`timescale 1ns / 1ps

module sync_ahb_xcheck;
  wire [2:0] core_enables = {xprop_tb.dut.\u_sync.u_control_gate.u_cell .GATE,
                             xprop_tb.dut.\u_sync.u_window_gate.u_cell .GATE,
                             xprop_tb.dut.\u_sync.u_score_gate.u_cell .GATE};
  wire [1:0] hclk_enables = {xprop_tb.dut.\u_ahb.u_config_gate.u_cell .GATE,
                             xprop_tb.dut.\u_ahb.u_ba_gate.u_cell .GATE};
  integer    core_checks = 0;
  integer    hclk_checks = 0;
  integer    failures = 0;

  // Check before every edge once the domain's reset has ended
  always @(negedge xprop_tb.core_clk) begin
    if (xprop_tb.core_rst_n) begin
      core_checks = core_checks + 1;
      if (^core_enables === 1'bx) begin
        failures = failures + 1;
        if (failures <= 3) $display("FAIL at %0.1f ns: sync gate enables %b", $realtime, core_enables);
      end
    end
  end

  always @(negedge xprop_tb.hclk) begin
    if (xprop_tb.hresetn) begin
      hclk_checks = hclk_checks + 1;
      if (^hclk_enables === 1'bx) begin
        failures = failures + 1;
        if (failures <= 3) $display("FAIL at %0.1f ns: AHB gate enables %b", $realtime, hclk_enables);
      end
    end
  end

  // Report when the reset run finishes
  final begin
    $display("[gate enables] %0d core_clk and %0d hclk checks, %0d unknown", core_checks, hclk_checks, failures);
    if (failures == 0 && core_checks > 0 && hclk_checks > 0) begin
      $display("[gate enables] PASS");
    end else begin
      $display("[gate enables] FAIL");
    end
  end
endmodule
