// MLSE equalizer
module ncm_mlse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        eq_start,
  input  logic        eq_sch,
  input  logic [2:0]  eq_tsc,
  input  logic [10:0] eq_base,
  input  logic [9:0]  eq_soft_base,
  output logic        eq_busy,
  output logic        eq_done,

  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [12:0] rd_i,
  input  logic [12:0] rd_q,

  output logic        soft_wr_en,
  output logic [9:0]  soft_wr_addr,
  output logic [7:0]  soft_wr_data,

  output logic [31:0] perf_eq_cycles,
  output logic [31:0] perf_eq_symbols
);

  localparam logic [7:0] LAST_SYMBOL = 8'd147;

  typedef enum logic [2:0] {
    IDLE,
    ESTIMATE,
    PATTERN,
    FORWARD,
    TRACE,
    SOFT
  } phase_t;

  phase_t phase;
  logic   busy;
  logic   start;
  logic   gclk;

  assign busy = (phase != IDLE);
  assign start = eq_start & ~busy;
  assign eq_busy = busy;

  // Clock the unit while a burst runs
  // The performance counters take a synchronous clear, so the gate also opens while srst_n is low. After a core
  // reset in mid-burst they still take the step that count_cycle and count_symbol hold, so those open it too.
  logic count_cycle;
  logic count_symbol;

  ncm_clock_gate u_gate (
    .clk         (clk),
    .enable      (eq_start | busy | count_cycle | count_symbol | ~srst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Burst settings
  logic       sch;
  logic [2:0] tsc;
  logic [10:0] base;
  logic [9:0] soft_base;

  always_ff @(posedge gclk) begin
    if (start) begin
      sch <= eq_sch;
      tsc <= eq_tsc;
      base <= eq_base;
      soft_base <= eq_soft_base;
    end
  end

  // Phase control
  logic       sample_valid;
  logic [7:0] sample_count;
  logic [5:0] pattern_count;
  logic       estimate_end;
  logic       forward_start;
  logic       write_valid;
  logic [7:0] write_index;
  logic       read_arrived;
  logic [7:0] received;
  logic       trace_start;
  logic       soft_start;
  logic       last_arrival;

  assign forward_start = (phase == PATTERN) && (pattern_count == 6'd57);
  assign trace_start = (phase == FORWARD) && write_valid && (write_index == LAST_SYMBOL);
  assign last_arrival = read_arrived && (received == LAST_SYMBOL);
  assign soft_start = (phase == TRACE) && last_arrival;

  // Phase sequence
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:     if (eq_start) phase <= ESTIMATE;
        ESTIMATE: if (estimate_end) phase <= PATTERN;
        PATTERN:  if (forward_start) phase <= FORWARD;
        FORWARD:  if (trace_start) phase <= TRACE;
        TRACE:    if (soft_start) phase <= SOFT;
        SOFT:     if (last_arrival) phase <= IDLE;
        default:  phase <= IDLE;
      endcase
    end
  end

  // Keep eq_done on the free-running clock, because it falls in the first cycle after the gate closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_done <= 1'b0;
    end else begin
      eq_done <= (phase == SOFT) && last_arrival;
    end
  end

  // Capture reads, training window first and then the whole burst
  logic       read_active;
  logic [7:0] read_left;
  logic [10:0] read_address;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_left <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_left <= eq_sch ? 8'd60 : 8'd20;
    end else if (forward_start) begin
      read_active <= 1'b1;
      read_left <= LAST_SYMBOL + 8'd1;
    end else if (read_active && rd_gnt) begin
      read_left <= read_left - 8'd1;
      read_active <= (read_left != 8'd1);
    end
  end

  // Reset the address so that the capture never sees an unknown bank
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (start) begin
      read_address <= eq_base + (eq_sch ? 11'd46 : 11'd66);
    end else if (forward_start) begin
      read_address <= base;
    end else if (read_active && rd_gnt) begin
      read_address <= read_address + 11'd1;
    end
  end

  assign rd_req = read_active;
  assign rd_addr = read_address;

  // Register the returned samples
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;

  always_ff @(posedge gclk) begin
    if (rd_valid) begin
      sample_i <= rd_i;
      sample_q <= rd_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      sample_valid <= rd_valid & busy;
      if (start || forward_start) begin
        sample_count <= '0;
      end else if (sample_valid) begin
        sample_count <= sample_count + 8'd1;
      end
    end
  end

  // Wait one cycle after the last training sample for the correlation to finish
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_end <= 1'b0;
    end else begin
      estimate_end <= (phase == ESTIMATE) && sample_valid && (sample_count == (sch ? 8'd59 : 8'd19));
    end
  end

  // Walk the 16 patterns from counts 0 and 32, so that the shift settles before the second pass.
  // The last expected value is written at count 56, and the forward pass starts at 57.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_count <= '0;
    end else if (phase == PATTERN) begin
      pattern_count <= pattern_count + 6'd1;
    end else begin
      pattern_count <= '0;
    end
  end

  // Channel estimate and expected values
  logic [2:0]   shift;
  logic [159:0] expected_i;
  logic [159:0] expected_q;

  ncm_mlse_estimate u_estimate (
    .clk            (gclk),
    .sch            (sch),
    .tsc            (tsc),
    .sample_valid   (sample_valid && phase == ESTIMATE),
    .sample_index   (sample_count[5:0]),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .pattern_active (phase == PATTERN),
    .pattern_count  (pattern_count),
    .shift          (shift),
    .expected_i     (expected_i),
    .expected_q     (expected_q)
  );

  // Scale samples to the expected values
  // Rounding adds bit amount - 1 of the sample after the shift, which equals adding half before it and keeps
  // the wide add out of this stage. A shifted value of -513 rounds to -512, the same as the lower limit.
  function automatic logic [9:0] scale(input logic signed [12:0] value, input logic [2:0] amount);
    logic signed [12:0] shifted;
    logic               round;
    shifted = value >>> amount;
    round = (amount != 3'd0) && value[4'(amount) - 4'd1];
    if (shifted > 13'sd511 || (shifted == 13'sd511 && round)) begin
      return 10'h1FF;
    end
    if (shifted < -13'sd512) begin
      return 10'h200;
    end
    return shifted[9:0] + 10'(round);
  endfunction

  logic       scaled_valid;
  logic [9:0] scaled_i;
  logic [9:0] scaled_q;

  always_ff @(posedge gclk) begin
    scaled_i <= scale(sample_i, shift);
    scaled_q <= scale(sample_q, shift);
  end

  // Branch metrics
  logic         branch_valid;
  logic [255:0] branch;

  ncm_mlse_branch u_branch (
    .clk        (gclk),
    .sample_i   (scaled_i),
    .sample_q   (scaled_q),
    .expected_i (expected_i),
    .expected_q (expected_q),
    .branch     (branch)
  );

  // Trellis
  logic [191:0] metric;
  logic [15:0]  decision;
  logic [7:0]   trellis_index;

  ncm_mlse_acs u_acs (
    .clk          (gclk),
    .clear        (forward_start),
    .branch_valid (branch_valid),
    .branch       (branch),
    .metric       (metric),
    .decision     (decision)
  );

  // Reliability of the newest symbol
  logic [6:0] reliability;

  ncm_mlse_reliability u_reliability (
    .clk         (gclk),
    .metric      (metric),
    .reliability (reliability)
  );

  // Forward pass valid and index pipeline
  logic        sign_valid;
  logic        decision_valid;
  logic [7:0]  decision_index;
  logic [1:0]  delay_valid;
  logic [7:0]  delay_index [2];
  logic [15:0] decision_delay [3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      sign_valid <= 1'b0;
      branch_valid <= 1'b0;
      trellis_index <= '0;
      decision_valid <= 1'b0;
      delay_valid <= '0;
      write_valid <= 1'b0;
    end else begin
      scaled_valid <= sample_valid && phase == FORWARD;
      sign_valid <= scaled_valid;
      branch_valid <= sign_valid;
      if (forward_start) begin
        trellis_index <= '0;
      end else if (branch_valid) begin
        trellis_index <= trellis_index + 8'd1;
      end
      decision_valid <= branch_valid;
      delay_valid <= {delay_valid[0], decision_valid};
      write_valid <= delay_valid[1];
    end
  end

  always_ff @(posedge gclk) begin
    decision_index <= trellis_index;
    delay_index[0] <= decision_index;
    delay_index[1] <= delay_index[0];
    write_index <= delay_index[1];
    decision_delay[0] <= decision;
    decision_delay[1] <= decision_delay[0];
    decision_delay[2] <= decision_delay[1];
  end

  // Survivor memory port
  logic        survivor_cs;
  logic        survivor_we;
  logic [7:0]  survivor_address;
  logic [31:0] survivor_wdata;
  logic [31:0] survivor_rdata;
  logic        issue_active;
  logic [7:0]  issue_left;
  logic [7:0]  issue_address;
  logic        read_stage;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_cs <= 1'b0;
      issue_active <= 1'b0;
      issue_left <= '0;
      read_stage <= 1'b0;
      read_arrived <= 1'b0;
      received <= '0;
    end else begin
      survivor_cs <= write_valid || issue_active;
      if (trace_start || soft_start) begin
        issue_active <= 1'b1;
        issue_left <= LAST_SYMBOL;
      end else if (issue_active) begin
        issue_left <= issue_left - 8'd1;
        issue_active <= (issue_left != 8'd0);
      end
      read_stage <= survivor_cs && !survivor_we;
      read_arrived <= read_stage;
      if (trace_start || soft_start) begin
        received <= '0;
      end else if (read_arrived) begin
        received <= received + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (trace_start) begin
      issue_address <= LAST_SYMBOL;
    end else if (soft_start) begin
      issue_address <= 8'd0;
    end else if (issue_active) begin
      issue_address <= (phase == TRACE) ? issue_address - 8'd1 : issue_address + 8'd1;
    end
    survivor_we <= write_valid;
    survivor_address <= write_valid ? write_index : issue_address;
    survivor_wdata <= {9'd0, reliability, decision_delay[2]};
  end

  ncm_sram_256x32 u_eqs (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (survivor_cs),
    .we        (survivor_we),
    .wmask     (4'hF),
    .addr      (survivor_address),
    .wdata     (survivor_wdata),
    .rdata     (survivor_rdata)
  );

  // Traceback from the better of the two states that end in the known tail
  logic [3:0]   trace_state;
  logic [147:0] hard_bits;
  logic [11:0]  tail_difference;

  assign tail_difference = metric[12 +: 12] - metric[0 +: 12];

  always_ff @(posedge gclk) begin
    if (trace_start) begin
      trace_state <= {3'd0, tail_difference[11]};
    end else if (read_arrived && phase == TRACE) begin
      trace_state <= {trace_state[2:0], survivor_rdata[{1'b0, trace_state}]};
      hard_bits <= {hard_bits[146:0], trace_state[3]};
    end else if (read_arrived && phase == SOFT) begin
      hard_bits <= {1'b0, hard_bits[147:1]};
    end
  end

  // Soft values of the coded bits, in index order
  function automatic logic carries_data(input logic burst_sch, input logic [7:0] symbol);
    if (burst_sch) begin
      return (symbol >= 8'd3 && symbol <= 8'd41) || (symbol >= 8'd106 && symbol <= 8'd144);
    end
    return (symbol >= 8'd3 && symbol <= 8'd59) || (symbol >= 8'd88 && symbol <= 8'd144);
  endfunction

  logic       soft_write;
  logic [6:0] soft_index;
  logic [7:0] soft_magnitude;

  assign soft_write = read_arrived && (phase == SOFT) && carries_data(sch, received);
  assign soft_magnitude = {1'b0, survivor_rdata[22:16]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      soft_wr_en <= 1'b0;
      soft_index <= '0;
    end else begin
      soft_wr_en <= soft_write;
      if (soft_start) begin
        soft_index <= '0;
      end else if (soft_write) begin
        soft_index <= soft_index + 7'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      soft_wr_addr <= '0;
      soft_wr_data <= '0;
    end else if (soft_write) begin
      soft_wr_addr <= soft_base + 10'(soft_index);
      soft_wr_data <= hard_bits[0] ? -soft_magnitude : soft_magnitude;
    end
  end

  // Performance counters, read from hclk
  logic trellis_open;
  logic first_symbol;
  logic last_symbol;

  assign first_symbol = branch_valid && (trellis_index == 8'd0);
  assign last_symbol = branch_valid && (trellis_index == LAST_SYMBOL);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_open <= 1'b0;
    end else if (last_symbol) begin
      trellis_open <= 1'b0;
    end else if (first_symbol) begin
      trellis_open <= 1'b1;
    end
  end

  // Count from registered enables, one cycle late
  always_ff @(posedge gclk) begin
    if (!srst_n) begin
      count_cycle <= 1'b0;
      count_symbol <= 1'b0;
      perf_eq_cycles <= '0;
      perf_eq_symbols <= '0;
    end else begin
      count_cycle <= trellis_open || first_symbol;
      count_symbol <= branch_valid;
      if (count_cycle) begin
        perf_eq_cycles <= perf_eq_cycles + 32'd1;
      end
      if (count_symbol) begin
        perf_eq_symbols <= perf_eq_symbols + 32'd1;
      end
    end
  end

endmodule
