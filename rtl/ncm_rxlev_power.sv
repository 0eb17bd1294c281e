// Window power and level in quarter-dB
module ncm_rxlev_power (
  input  logic        clk,
  input  logic        dwell_clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [1:0]  window_code,

  output logic        db_valid,
  output logic [8:0]  db
);

  // Stage valid flags
  logic split_valid;
  logic split_first;
  logic split_last;
  logic energy_valid;
  logic energy_first;
  logic energy_last;
  logic power_done;
  logic norm_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid  <= 1'b0;
      split_first  <= 1'b0;
      split_last   <= 1'b0;
      energy_valid <= 1'b0;
      power_done   <= 1'b0;
      norm_done    <= 1'b0;
      db_valid     <= 1'b0;
    end else if (flush) begin
      split_valid  <= 1'b0;
      energy_valid <= 1'b0;
      power_done   <= 1'b0;
      norm_done    <= 1'b0;
      db_valid     <= 1'b0;
    end else begin
      split_valid  <= sample_valid;
      split_first  <= sample_first;
      split_last   <= sample_last;
      energy_valid <= split_valid;
      power_done   <= energy_valid && energy_last;
      norm_done    <= power_done;
      db_valid     <= norm_done;
    end
  end

  // Pipeline clock gate
  logic power_clk;

  // Open the gate only while a sample or a window result is in the stages after the squares
  ncm_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (split_valid || energy_valid || power_done || norm_done),
    .test_enable (scan_en),
    .gclk        (power_clk)
  );

  // Square in halves: x = 64 * high + low, so x*x = 4096 * high^2 + 128 * high*low + low^2
  logic signed [5:0]  i_high;
  logic signed [5:0]  q_high;
  logic signed [6:0]  i_low;
  logic signed [6:0]  q_low;
  logic        [10:0] i_high_square;
  logic        [10:0] q_high_square;
  logic signed [11:0] i_cross;
  logic signed [11:0] q_cross;
  logic        [11:0] i_low_square;
  logic        [11:0] q_low_square;

  assign i_high = sample_i[11:6];
  assign q_high = sample_q[11:6];
  assign i_low  = {1'b0, sample_i[5:0]};
  assign q_low  = {1'b0, sample_q[5:0]};

  always_ff @(posedge dwell_clk) begin
    if (sample_valid) begin
      i_high_square <= 11'(i_high * i_high);
      q_high_square <= 11'(q_high * q_high);
      i_cross       <= 12'(i_high * i_low);
      q_cross       <= 12'(q_high * q_low);
      i_low_square  <= 12'(sample_i[5:0] * sample_i[5:0]);
      q_low_square  <= 12'(sample_q[5:0] * sample_q[5:0]);
    end
  end

  // Reduce three operands to two with one full-adder level
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Keep the sample energy as 32-bit sum and carry words. A negative cross term wraps them, and only their 32-bit total is exact.
  logic [31:0] i_high_part;
  logic [31:0] q_high_part;
  logic [31:0] i_cross_part;
  logic [31:0] q_cross_part;
  logic [63:0] first_level;
  logic [63:0] second_level;
  logic [63:0] third_level;
  logic [63:0] fourth_level;
  logic [31:0] energy_sum;
  logic [31:0] energy_carry;

  assign i_high_part  = {9'd0, i_high_square, 12'd0};
  assign q_high_part  = {9'd0, q_high_square, 12'd0};
  assign i_cross_part = 32'(i_cross) << 7;
  assign q_cross_part = 32'(q_cross) << 7;
  assign first_level  = compress(i_high_part, q_high_part, i_cross_part);
  assign second_level = compress(q_cross_part, {20'd0, i_low_square}, {20'd0, q_low_square});
  assign third_level  = compress(first_level[31:0], first_level[63:32], second_level[31:0]);
  assign fourth_level = compress(third_level[31:0], third_level[63:32], second_level[63:32]);

  always_ff @(posedge power_clk) begin
    if (split_valid) begin
      energy_first <= split_first;
      energy_last  <= split_last;
      energy_sum   <= fourth_level[31:0];
      energy_carry <= fourth_level[63:32];
    end
  end

  // Accumulate over the window
  logic [31:0] power;
  logic [31:0] power_base;
  logic [63:0] power_terms;

  assign power_base  = energy_first ? 32'd0 : power;
  assign power_terms = compress(power_base, energy_sum, energy_carry);

  always_ff @(posedge power_clk) begin
    if (energy_valid) begin
      power <= power_terms[31:0] + power_terms[63:32];
    end
  end

  // Find the leading one
  logic [4:0]  lead;
  logic [31:0] normalized;
  logic [5:0]  octave_wide;
  logic [4:0]  octave;
  logic [3:0]  mantissa;
  logic        silent;

  always_comb begin
    lead = 5'd0;
    for (int b = 1; b < 32; b++) begin
      if (power[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign normalized  = power << (5'd31 - lead);
  assign octave_wide = {1'b0, lead} - 6'd5 - {4'd0, window_code};

  always_ff @(posedge power_clk) begin
    if (power_done) begin
      octave   <= octave_wide[4:0];
      mantissa <= normalized[30:27];
      silent   <= octave_wide[5] || (power == 32'd0);
    end
  end

  // Look up the level
  logic [8:0] octave_db;
  logic [3:0] mantissa_db;

  always_comb begin
    case (octave)
      5'd0:    octave_db = 9'd0;
      5'd1:    octave_db = 9'd12;
      5'd2:    octave_db = 9'd24;
      5'd3:    octave_db = 9'd36;
      5'd4:    octave_db = 9'd48;
      5'd5:    octave_db = 9'd60;
      5'd6:    octave_db = 9'd72;
      5'd7:    octave_db = 9'd84;
      5'd8:    octave_db = 9'd96;
      5'd9:    octave_db = 9'd108;
      5'd10:   octave_db = 9'd120;
      5'd11:   octave_db = 9'd132;
      5'd12:   octave_db = 9'd144;
      5'd13:   octave_db = 9'd157;
      5'd14:   octave_db = 9'd169;
      5'd15:   octave_db = 9'd181;
      5'd16:   octave_db = 9'd193;
      5'd17:   octave_db = 9'd205;
      5'd18:   octave_db = 9'd217;
      5'd19:   octave_db = 9'd229;
      5'd20:   octave_db = 9'd241;
      5'd21:   octave_db = 9'd253;
      5'd22:   octave_db = 9'd265;
      default: octave_db = 9'd277;
    endcase
  end

  always_comb begin
    case (mantissa)
      4'd0:    mantissa_db = 4'd1;
      4'd1:    mantissa_db = 4'd2;
      4'd2:    mantissa_db = 4'd3;
      4'd3:    mantissa_db = 4'd3;
      4'd4:    mantissa_db = 4'd4;
      4'd5:    mantissa_db = 4'd5;
      4'd6:    mantissa_db = 4'd6;
      4'd7:    mantissa_db = 4'd7;
      4'd8:    mantissa_db = 4'd7;
      4'd9:    mantissa_db = 4'd8;
      4'd10:   mantissa_db = 4'd9;
      4'd11:   mantissa_db = 4'd9;
      4'd12:   mantissa_db = 4'd10;
      4'd13:   mantissa_db = 4'd11;
      4'd14:   mantissa_db = 4'd11;
      default: mantissa_db = 4'd12;
    endcase
  end

  always_ff @(posedge power_clk) begin
    if (norm_done) begin
      db <= silent ? 9'd0 : octave_db + {5'd0, mantissa_db};
    end
  end

endmodule
