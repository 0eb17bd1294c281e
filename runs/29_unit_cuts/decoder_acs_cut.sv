// Decoder add-compare-select with the compare beside the sums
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

  assign branch_zero    = {4'd0, cost_zero};
  assign branch_one     = {4'd0, cost_one};
  assign candidate_zero = metric_zero + branch_zero;
  assign candidate_one  = metric_one + branch_one;

  // Reduce m1 + b1 - m0 - b0 in two carry-save rows, with the ones of both negations as carry-ins
  assign sum1       = metric_one ^ ~metric_zero ^ branch_one;
  assign carry1     = {(metric_one[10:0] & ~metric_zero[10:0]) | (metric_one[10:0] & branch_one[10:0]) |
                       (~metric_zero[10:0] & branch_one[10:0]), 1'b1};
  assign sum2       = sum1 ^ carry1 ^ ~branch_zero;
  assign carry2     = {(sum1[10:0] & carry1[10:0]) | (sum1[10:0] & ~branch_zero[10:0]) |
                       (carry1[10:0] & ~branch_zero[10:0]), 1'b1};
  assign difference = sum2 + carry2;

  assign decision = difference[11] & ~force_zero;
  assign metric   = decision ? candidate_one : candidate_zero;

endmodule
