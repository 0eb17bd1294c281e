// History macro with free read data
module sky130_sram_1kbyte_1rw1r_32x256_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input clk0, csb0, web0, clk1, csb1;
  input [3:0] wmask0;
  input [7:0] addr0, addr1;
  input [31:0] din0;
  output [31:0] dout0, dout1;

  (* anyseq *) wire [31:0] free0;
  (* anyseq *) wire [31:0] free1;

  assign dout0 = free0;
  assign dout1 = free1;

endmodule
