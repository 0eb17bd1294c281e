// Window sum in two forms
module window_sum_top (
  input  logic        clk,
  input  logic [31:0] energy_sum,
  input  logic [31:0] energy_carry,
  input  logic        energy_first,
  output logic [31:0] power_blocks,
  output logic [31:0] power_plain
);

  logic [31:0] sum_q;
  logic [31:0] carry_q;
  logic        first_q;

  always_ff @(posedge clk) begin
    sum_q   <= energy_sum;
    carry_q <= energy_carry;
    first_q <= energy_first;
  end

  // Release 2.0's carry-select blocks
  function automatic logic [31:0] add_blocks(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] sum;
    logic [8:0]  block;
    logic [8:0]  zero;
    logic [8:0]  one;
    logic        carry;
    block    = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    sum[7:0] = block[7:0];
    carry    = block[8];
    for (int k = 1; k < 4; k++) begin
      zero          = {1'b0, a[8*k +: 8]} + {1'b0, b[8*k +: 8]};
      one           = {1'b0, a[8*k +: 8]} + {1'b0, b[8*k +: 8]} + 9'd1;
      sum[8*k +: 8] = carry ? one[7:0] : zero[7:0];
      carry         = carry ? one[8] : zero[8];
    end
    return sum;
  endfunction

  // Reduce three operands to two
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [63:0] terms_blocks;
  logic [63:0] terms_plain;

  assign terms_blocks = compress(first_q ? 32'd0 : power_blocks, sum_q, carry_q);
  assign terms_plain  = compress(first_q ? 32'd0 : power_plain, sum_q, carry_q);

  always_ff @(posedge clk) begin
    power_blocks <= add_blocks(terms_blocks[31:0], terms_blocks[63:32]);
    power_plain  <= terms_plain[31:0] + terms_plain[63:32];
  end

endmodule
