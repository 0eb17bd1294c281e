// Decoder add-compare-select between registers
module decoder_acs_top (
  input  logic        clk,
  input  logic [11:0] metric_zero,
  input  logic [11:0] metric_one,
  input  logic [7:0]  cost_zero,
  input  logic [7:0]  cost_one,
  input  logic        force_zero,
  output logic [11:0] metric_q,
  output logic        decision_q
);

  logic [11:0] zero_q;
  logic [11:0] one_q;
  logic [7:0]  cost_zero_q;
  logic [7:0]  cost_one_q;
  logic [11:0] metric;
  logic        decision;

  always_ff @(posedge clk) begin
    zero_q      <= metric_zero;
    one_q       <= metric_one;
    cost_zero_q <= cost_zero;
    cost_one_q  <= cost_one;
    metric_q    <= metric;
    decision_q  <= decision;
  end

  ncm_decoder_acs u_acs (
    .metric_zero (zero_q),
    .metric_one  (one_q),
    .cost_zero   (cost_zero_q),
    .cost_one    (cost_one_q),
    .force_zero  (force_zero),
    .metric      (metric),
    .decision    (decision)
  );

endmodule
