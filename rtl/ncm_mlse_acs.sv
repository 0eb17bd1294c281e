// Equalizer add-compare-select
module ncm_mlse_acs (
  input  logic         clk,
  input  logic         clear,
  input  logic         branch_valid,
  input  logic [255:0] branch,
  output logic [191:0] metric,
  output logic [15:0]  decision
);

  // Branch metrics saturate at 255 and every state is reachable from the best one in four symbols, so path metrics
  // spread by at most 4 x 255 = 1020 and two candidates differ by at most 1275. Twelve bits compare them modulo 4096.
  logic [191:0] metric_next;
  logic [15:0]  select;

  // Add the upper half for both carries and let the lower half pick one
  // Keep this carry-select form in the loop, because a plain addition, mapped to Kogge-Stone carry logic, is 0.12 ns
  // slower here.
  function automatic logic [11:0] split_add(input logic [11:0] left, input logic [11:0] right);
    logic [6:0] low;
    logic [5:0] high;
    logic [5:0] high_carry;
    low = {1'b0, left[5:0]} + {1'b0, right[5:0]};
    high = left[11:6] + right[11:6];
    high_carry = left[11:6] + right[11:6] + 6'd1;
    return {low[6] ? high_carry : high, low[5:0]};
  endfunction

  // Compare the two candidates of each state by the sign of their modulo difference
  // The four terms m1 + b1 - m0 - b0 are reduced in two carry-save rows, each with a spare carry-in that adds the
  // two ones of the negations, so only one carry chain remains in the loop.
  always_comb begin
    for (int state = 0; state < 16; state++) begin
      logic [3:0]  older;
      logic [11:0] metric0;
      logic [11:0] metric1;
      logic [11:0] branch0;
      logic [11:0] branch1;
      logic [11:0] sum1;
      logic [11:0] carry1;
      logic [11:0] sum2;
      logic [11:0] carry2;
      logic [11:0] difference;

      older = {state[2:0], 1'b0};
      metric0 = metric[12*older +: 12];
      metric1 = metric[12*(older + 1) +: 12];
      branch0 = 12'(branch[8*(2*state) +: 8]);
      branch1 = 12'(branch[8*(2*state + 1) +: 8]);

      sum1 = metric1 ^ ~metric0 ^ branch1;
      carry1 = {(metric1[10:0] & ~metric0[10:0]) | (metric1[10:0] & branch1[10:0]) | (~metric0[10:0] & branch1[10:0]),
                1'b1};
      sum2 = sum1 ^ carry1 ^ ~branch0;
      carry2 = {(sum1[10:0] & carry1[10:0]) | (sum1[10:0] & ~branch0[10:0]) | (carry1[10:0] & ~branch0[10:0]), 1'b1};
      difference = split_add(sum2, carry2);

      select[state] = difference[11];
      metric_next[12*state +: 12] = difference[11] ? metric1 + branch1 : metric0 + branch0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      metric <= '0;
    end else if (branch_valid) begin
      metric <= metric_next;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      decision <= select;
    end
  end

endmodule
