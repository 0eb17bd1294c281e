// Decoder gate check on the unit testbench
module tb_decoder_gates;

  tb_decoder bench ();

  units_decoder_check u_decoder_check ();

endmodule
