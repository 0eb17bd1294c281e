// Equalizer channel estimate
module ncm_mlse_estimate (
  input  logic               clk,
  input  logic               sch,
  input  logic [2:0]         tsc,
  input  logic               sample_valid,
  input  logic [5:0]         sample_index,
  input  logic signed [12:0] sample_i,
  input  logic signed [12:0] sample_q,
  input  logic               pattern_active,
  input  logic [5:0]         pattern_count,
  output logic [2:0]         shift,
  output logic [159:0]       expected_i,
  output logic [159:0]       expected_q
);

  // Central 16 bits of each TSC and bits 4 to 59 of the SCH sequence, first bit in bit 0
  localparam logic [127:0] TSC_CENTRAL = {
    16'hBA47, 16'h28DF, 16'h906B, 16'hC13A, 16'h116F, 16'h12EE, 16'hA3DD, 16'h221D
  };
  localparam logic [55:0] SCH_WINDOW = 56'h86EA2B4F020469;

  logic [55:0]        training;
  logic [6:0]         length;
  logic signed [18:0] correlation_i [5];
  logic signed [18:0] correlation_q [5];

  assign training = sch ? SCH_WINDOW : {40'd0, TSC_CENTRAL[16*tsc +: 16]};
  assign length = sch ? 7'd56 : 7'd16;

  // Select the training bit of each tap one cycle ahead of the accumulation
  logic [4:0]         tap_enable;
  logic [4:0]         tap_first;
  logic [4:0]         tap_negate;
  logic signed [12:0] held_i;
  logic signed [12:0] held_q;

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 5; tap++) begin
      logic [6:0] position;
      position = 7'(sample_index) - 7'(tap);
      tap_enable[tap] <= sample_valid && !position[6] && position < length;
      tap_first[tap] <= (position == 7'd0);
      tap_negate[tap] <= training[position[5:0]];
    end
    held_i <= sample_i;
    held_q <= sample_q;
  end

  // Accumulate the low ten bits of each tap with the training sequence
  // Each sum is split with a registered carry, so the upper bits follow one cycle later. The walk reads each
  // tap at least three cycles after its last update. The first product of a tap replaces the old sum.
  logic [9:0]         low_i [5];
  logic [9:0]         low_q [5];
  logic [4:0]         carry_i;
  logic [4:0]         carry_q;
  logic [4:0]         high_enable;
  logic [4:0]         high_first;
  logic [4:0]         high_negate;
  logic signed [2:0]  top_i;
  logic signed [2:0]  top_q;

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 5; tap++) begin
      logic [9:0] base_i;
      logic [9:0] base_q;
      base_i = tap_first[tap] ? 10'd0 : low_i[tap];
      base_q = tap_first[tap] ? 10'd0 : low_q[tap];
      if (tap_enable[tap]) begin
        {carry_i[tap], low_i[tap]} <= {1'b0, base_i} + {1'b0, held_i[9:0] ^ {10{tap_negate[tap]}}}
                                    + 11'(tap_negate[tap]);
        {carry_q[tap], low_q[tap]} <= {1'b0, base_q} + {1'b0, held_q[9:0] ^ {10{tap_negate[tap]}}}
                                    + 11'(tap_negate[tap]);
      end
    end
    high_enable <= tap_enable;
    high_first <= tap_first;
    high_negate <= tap_negate;
    top_i <= held_i[12:10];
    top_q <= held_q[12:10];
  end

  // Add the upper nine bits with the carry from below
  logic [8:0] high_i [5];
  logic [8:0] high_q [5];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 5; tap++) begin
      logic [8:0] base_i;
      logic [8:0] base_q;
      base_i = high_first[tap] ? 9'd0 : high_i[tap];
      base_q = high_first[tap] ? 9'd0 : high_q[tap];
      if (high_enable[tap]) begin
        high_i[tap] <= base_i + (9'(top_i) ^ {9{high_negate[tap]}}) + 9'(carry_i[tap]);
        high_q[tap] <= base_q + (9'(top_q) ^ {9{high_negate[tap]}}) + 9'(carry_q[tap]);
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      correlation_i[tap] = {high_i[tap], low_i[tap]};
      correlation_q[tap] = {high_q[tap], low_q[tap]};
    end
  end

  // Plan each step of the walk over the 16 patterns and select its term
  // Steps 0 to 4 add the five taps for pattern 0. Steps 5 to 19 follow a Gray code, and each flips one
  // pattern bit, so the sum moves by twice one tap. Each pass starts at count 0 or 32.
  logic               walk_enable;
  logic               walk_load;
  logic               walk_output;
  logic               walk_pass;
  logic               walk_negate;
  logic [3:0]         walk_flip;
  logic signed [21:0] term_i;
  logic signed [21:0] term_q;

  always_ff @(posedge clk) begin
    logic [4:0] step;
    logic [4:0] gray_step;
    int         flipped;
    int         tap;
    logic       negate;
    step = pattern_count[4:0];
    gray_step = step - 5'd4;
    flipped = 0;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (gray_step[bit_index]) begin
        flipped = bit_index;
      end
    end
    tap = (step < 5'd5) ? int'(step) : 4 - flipped;
    negate = (step >= 5'd5) && !gray_step[flipped + 1];

    walk_enable <= pattern_active && (step < 5'd20);
    walk_load <= (step == 5'd0);
    walk_output <= (step >= 5'd4);
    walk_pass <= pattern_count[5];
    walk_negate <= negate;
    walk_flip <= (step < 5'd5) ? 4'd0 : 4'd1 << flipped;

    // Complement the term here and add the one of the negation as a carry-in
    term_i <= {22{negate}};
    term_q <= {22{negate}};
    for (int index = 0; index < 5; index++) begin
      if (tap == index) begin
        term_i <= ((step < 5'd5) ? 22'(correlation_i[index]) : 22'(correlation_i[index]) <<< 1) ^ {22{negate}};
        term_q <= ((step < 5'd5) ? 22'(correlation_q[index]) : 22'(correlation_q[index]) <<< 1) ^ {22{negate}};
      end
    end
  end

  // Step the low eleven bits of the pattern sums
  logic [10:0] sum_low_i;
  logic [10:0] sum_low_q;
  logic        sum_carry_i;
  logic        sum_carry_q;
  logic        high_walk_enable;
  logic        high_walk_load;
  logic        high_walk_output;
  logic        high_walk_pass;
  logic [3:0]  high_walk_flip;
  logic [10:0] term_high_i;
  logic [10:0] term_high_q;

  always_ff @(posedge clk) begin
    logic [10:0] base_i;
    logic [10:0] base_q;
    base_i = walk_load ? 11'd0 : sum_low_i;
    base_q = walk_load ? 11'd0 : sum_low_q;
    if (walk_enable) begin
      {sum_carry_i, sum_low_i} <= {1'b0, base_i} + {1'b0, term_i[10:0]} + 12'(walk_negate);
      {sum_carry_q, sum_low_q} <= {1'b0, base_q} + {1'b0, term_q[10:0]} + 12'(walk_negate);
    end
    high_walk_enable <= walk_enable;
    high_walk_load <= walk_load;
    high_walk_output <= walk_output;
    high_walk_pass <= walk_pass;
    high_walk_flip <= walk_flip;
    term_high_i <= term_i[21:11];
    term_high_q <= term_q[21:11];
  end

  // Step the upper bits one cycle later and line the low bits up with them
  logic               sum_valid;
  logic               sum_pass;
  logic [3:0]         sum_index;
  logic [10:0]        sum_high_i;
  logic [10:0]        sum_high_q;
  logic [10:0]        sum_delay_i;
  logic [10:0]        sum_delay_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  always_ff @(posedge clk) begin
    logic [10:0] base_i;
    logic [10:0] base_q;
    base_i = high_walk_load ? 11'd0 : sum_high_i;
    base_q = high_walk_load ? 11'd0 : sum_high_q;
    if (high_walk_enable) begin
      sum_high_i <= base_i + term_high_i + 11'(sum_carry_i);
      sum_high_q <= base_q + term_high_q + 11'(sum_carry_q);
      sum_index <= high_walk_load ? 4'd0 : sum_index ^ high_walk_flip;
    end
    sum_delay_i <= sum_low_i;
    sum_delay_q <= sum_low_q;
    sum_valid <= high_walk_enable && high_walk_output;
    sum_pass <= high_walk_pass;
  end

  assign sum_i = {sum_high_i, sum_delay_i};
  assign sum_q = {sum_high_q, sum_delay_q};

  // Scale the SCH sums by 64/56, approximated as 1 + 1/8 + 1/64
  logic               scaled_valid;
  logic               scaled_pass;
  logic [3:0]         scaled_index;
  logic signed [22:0] scaled_i;
  logic signed [22:0] scaled_q;

  function automatic logic [22:0] scale_sch(input logic signed [21:0] value);
    logic signed [22:0] wide;
    logic signed [22:0] eighth;
    logic signed [22:0] sixty_fourth;
    logic [22:0]        partial;
    logic [22:0]        carry;
    wide = 23'(value);
    eighth = wide >>> 3;
    sixty_fourth = wide >>> 6;

    // Reduce the three terms to two before the carry chain
    partial = wide ^ eighth ^ sixty_fourth;
    carry = {(wide[21:0] & eighth[21:0]) | (wide[21:0] & sixty_fourth[21:0]) | (eighth[21:0] & sixty_fourth[21:0]),
             1'b0};
    return partial + carry;
  endfunction

  always_ff @(posedge clk) begin
    scaled_valid <= sum_valid;
    scaled_pass <= sum_pass;
    scaled_index <= sum_index;
    scaled_i <= sch ? scale_sch(sum_i) : 23'(sum_i);
    scaled_q <= sch ? scale_sch(sum_q) : 23'(sum_q);
  end

  // Collect the magnitude bits of the first pass
  // The shift depends only on the bit length of the largest value, which equals that of the OR of all values.
  logic [21:0] size_i;
  logic [21:0] size_q;
  logic [21:0] peak;
  logic [16:0] largest;

  assign size_i = scaled_i[22] ? 22'(-scaled_i) : 22'(scaled_i);
  assign size_q = scaled_q[22] ? 22'(-scaled_q) : 22'(scaled_q);

  always_ff @(posedge clk) begin
    if (walk_enable && walk_load && !walk_pass) begin
      peak <= '0;
    end else if (scaled_valid && !scaled_pass) begin
      peak <= peak | size_i | size_q;
    end
  end

  // Pick the shift that brings the largest value below 256
  logic [3:0] total_shift;

  assign largest = sch ? 17'(peak >> 6) : 17'(peak >> 4);

  always_ff @(posedge clk) begin
    logic [2:0] amount;
    amount = 3'd0;
    for (int bit_index = 8; bit_index < 15; bit_index++) begin
      if (largest[bit_index]) begin
        amount = 3'(bit_index - 7);
      end
    end
    if (largest[16:15] != 2'd0) begin
      amount = 3'd7;
    end
    shift <= amount;
    total_shift <= (sch ? 4'd5 : 4'd3) + 4'(amount);
  end

  // Shift the second-pass values to the sample scale
  logic               truncated_valid;
  logic [3:0]         truncated_index;
  logic signed [10:0] truncated_i;
  logic signed [10:0] truncated_q;

  always_ff @(posedge clk) begin
    truncated_valid <= scaled_valid && scaled_pass;
    truncated_index <= scaled_index;
    truncated_i <= 11'(scaled_i >>> total_shift);
    truncated_q <= 11'(scaled_q >>> total_shift);
  end

  // Round them to ten bits
  always_ff @(posedge clk) begin
    logic signed [11:0] rounded_i;
    logic signed [11:0] rounded_q;
    rounded_i = 12'(truncated_i) + 12'sd1;
    rounded_q = 12'(truncated_q) + 12'sd1;
    // Decode the lane so that every write has a constant offset. A write at a variable offset becomes a shift
    // cell in Yosys, and Verilator misreads the Verilog that Yosys writes for it, which breaks mutant runs.
    for (int lane = 0; lane < 16; lane++) begin
      if (truncated_valid && truncated_index == 4'(lane)) begin
        expected_i[10*lane +: 10] <= rounded_i[10:1];
        expected_q[10*lane +: 10] <= rounded_q[10:1];
      end
    end
  end

endmodule
