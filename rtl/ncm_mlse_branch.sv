// Equalizer branch metrics
module ncm_mlse_branch (
  input  logic              clk,
  input  logic signed [9:0] sample_i,
  input  logic signed [9:0] sample_q,
  input  logic [159:0]      expected_i,
  input  logic [159:0]      expected_q,
  output logic [255:0]      branch
);

  // Find the sign of each difference first
  // Patterns with d[n] = 1 use the negated value of the complement pattern.
  logic [31:0] positive_i;
  logic [31:0] positive_q;

  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 32; pattern++) begin
      logic [3:0]         index;
      logic signed [10:0] delta_i;
      logic signed [10:0] delta_q;
      index = pattern[4] ? ~pattern[3:0] : pattern[3:0];
      if (pattern[4]) begin
        delta_i = 11'(sample_i) + 11'($signed(expected_i[10*index +: 10]));
        delta_q = 11'(sample_q) + 11'($signed(expected_q[10*index +: 10]));
      end else begin
        delta_i = 11'(sample_i) - 11'($signed(expected_i[10*index +: 10]));
        delta_q = 11'(sample_q) - 11'($signed(expected_q[10*index +: 10]));
      end
      positive_i[pattern] <= !delta_i[10];
      positive_q[pattern] <= !delta_q[10];
    end
  end

  // Form the four signed sums of the sample once for all patterns
  logic signed [11:0] sample_sum [4];

  always_ff @(posedge clk) begin
    sample_sum[0] <= -12'(sample_i) - 12'(sample_q);
    sample_sum[1] <= -12'(sample_i) + 12'(sample_q);
    sample_sum[2] <= 12'(sample_i) - 12'(sample_q);
    sample_sum[3] <= 12'(sample_i) + 12'(sample_q);
  end

  // Add the upper half for both carries and let the lower half pick one
  // Keep this carry-select form, because a plain addition, mapped to Kogge-Stone carry logic, is about 3.4 ns slower
  // here when the module is synthesized alone.
  function automatic logic [11:0] split_add(input logic [11:0] left, input logic [11:0] right, input logic carry);
    logic [6:0] low;
    logic [5:0] high;
    logic [5:0] high_carry;
    low = {1'b0, left[5:0]} + {1'b0, right[5:0]} + 7'(carry);
    high = left[11:6] + right[11:6];
    high_carry = left[11:6] + right[11:6] + 6'd1;
    return {low[6] ? high_carry : high, low[5:0]};
  endfunction

  // Add the magnitudes with the known signs and saturate to eight bits
  // With both signs known, abs(dI) + abs(dQ) is one signed sample sum plus the two expected values, each
  // negated where needed. The sum is never negative and reaches 2048 at most.
  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 32; pattern++) begin
      logic [3:0]  index;
      logic        negate_i;
      logic        negate_q;
      logic [11:0] sample_term;
      logic [11:0] term_i;
      logic [11:0] term_q;
      logic [11:0] sum;
      logic [11:0] carry;
      logic [11:0] distance;
      index = pattern[4] ? ~pattern[3:0] : pattern[3:0];
      negate_i = positive_i[pattern] ^ pattern[4];
      negate_q = positive_q[pattern] ^ pattern[4];
      sample_term = sample_sum[{positive_i[pattern], positive_q[pattern]}];
      term_i = 12'($signed(expected_i[10*index +: 10])) ^ {12{negate_i}};
      term_q = 12'($signed(expected_q[10*index +: 10])) ^ {12{negate_q}};

      // Reduce the three terms to two and add the ones of both negations as carry-ins
      sum = sample_term ^ term_i ^ term_q;
      carry = {(sample_term[10:0] & term_i[10:0]) | (sample_term[10:0] & term_q[10:0]) | (term_i[10:0] & term_q[10:0]),
               negate_i};
      distance = split_add(sum, carry, negate_q);

      branch[8*pattern +: 8] <= (distance[11:8] != 4'd0) ? 8'd255 : distance[7:0];
    end
  end

endmodule
