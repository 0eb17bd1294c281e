// Gate checks on the block testbench
module units_chip;

  ncm_tb bench ();

  units_sched_check u_sched_check ();
  units_mlse_check u_mlse_check ();
  units_decoder_check u_decoder_check ();
  units_capture_check u_capture_check ();

  // Force a gate open or shut for the runner's break mode
  string gate_open;
  string gate_shut;

  initial begin
    if ($value$plusargs("gate_open=%s", gate_open)) begin
      $display("break: gate %s forced open", gate_open);
      case (gate_open)
        "job":     force bench.dut.u_sched.u_job_gate.enable = 1'b1;
        "mlse":    force bench.dut.u_mlse.u_gate.enable = 1'b1;
        "decoder": force bench.dut.u_decoder.u_clock_gate.enable = 1'b1;
        default:   $fatal(1, "unknown gate %s", gate_open);
      endcase
    end
    if ($value$plusargs("gate_shut=%s", gate_shut)) begin
      $display("break: gate %s forced shut", gate_shut);
      case (gate_shut)
        "table":   force bench.dut.u_sched.u_table_gate.enable = 1'b0;
        "capture": force bench.dut.u_capture.u_gate.enable = 1'b0;
        default:   $fatal(1, "unknown gate %s", gate_shut);
      endcase
    end
  end

endmodule
