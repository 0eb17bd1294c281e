// Capture gate check on the unit testbench
module tb_capture_gates;

  tb_capture bench ();

  units_capture_check u_capture_check ();

endmodule
