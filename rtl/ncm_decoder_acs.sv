// Decoder add-compare-select
module ncm_decoder_acs (
  input  logic [11:0] metric_zero,
  input  logic [11:0] metric_one,
  input  logic [7:0]  cost_zero,
  input  logic [7:0]  cost_one,
  input  logic        force_zero,
  output logic [11:0] metric,
  output logic        decision
);

  logic [11:0] branch_zero;
  logic [11:0] branch_one;
  logic [11:0] candidate_zero;
  logic [11:0] candidate_one;
  logic [11:0] sum1;
  logic [11:0] carry1;
  logic [11:0] sum2;
  logic [11:0] carry2;
  logic [11:0] difference;

  assign branch_zero = {4'd0, cost_zero};
  assign branch_one  = {4'd0, cost_one};

  // Add branch costs
  assign candidate_zero = metric_zero + branch_zero;
  assign candidate_one  = metric_one + branch_one;

  // Compare beside the sums, modulo 2^12
  // The four terms m1 + c1 - m0 - c0 are reduced in two carry-save rows, and the spare carry-in of each row adds
  // the one of a negation, so a single carry chain sets the sign. The metric spread stays under five branch costs
  // (1,270), so that sign orders the candidates, and a tie keeps the zero branch.
  assign sum1   = metric_one ^ ~metric_zero ^ branch_one;
  assign carry1 = {(metric_one[10:0] & ~metric_zero[10:0]) | (metric_one[10:0] & branch_one[10:0]) |
                   (~metric_zero[10:0] & branch_one[10:0]), 1'b1};
  assign sum2   = sum1 ^ carry1 ^ ~branch_zero;
  assign carry2 = {(sum1[10:0] & carry1[10:0]) | (sum1[10:0] & ~branch_zero[10:0]) |
                   (carry1[10:0] & ~branch_zero[10:0]), 1'b1};

  // Add the upper half for both carries and let the lower half pick one
  // The flow maps a plain 12-bit adder here as a slower chain than this carry-select form.
  logic [6:0] low;
  logic [5:0] high;
  logic [5:0] high_carry;

  assign low        = {1'b0, sum2[5:0]} + {1'b0, carry2[5:0]};
  assign high       = sum2[11:6] + carry2[11:6];
  assign high_carry = sum2[11:6] + carry2[11:6] + 6'd1;
  assign difference = {low[6] ? high_carry : high, low[5:0]};
  assign decision   = difference[11] & ~force_zero;

  // Select survivor
  assign metric = decision ? candidate_one : candidate_zero;

endmodule
