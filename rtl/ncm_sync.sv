// FCCH detector and SCH correlator
module ncm_sync #(
  parameter int SCH_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sync_start,
  output logic        sync_busy,
  output logic        sync_done,
  output logic        fcch_found,
  output logic [10:0] fcch_pos,
  output logic [15:0] fcch_freq,
  output logic        sch_found,
  output logic [10:0] sch_pos,
  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [12:0] rd_i,
  input  logic [12:0] rd_q,
  output logic [31:0] perf_sch_cycles
);

  localparam int GROUPS      = 64 / SCH_TAPS;
  localparam int PHASE_BITS  = $clog2(GROUPS);
  localparam int PARTS       = SCH_TAPS / 4;
  localparam int LAST_LAG    = 1984;
  localparam int FCCH_SPAN   = 128;

  // SCH extended training sequence, bit k for symbol k
  localparam logic [63:0] SCH_BITS = 64'hd86e_a2b4_f020_469d;

  // Taps of a 1 bit are kept inverted, and the +1 of each negation is added once per lag as this count
  localparam logic signed [19:0] SCH_ONES = 20'($countones(SCH_BITS));

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    REFILL,
    ANGLE_FIRST,
    ANGLE_SECOND,
    FINISH
  } state_t;

  state_t state;
  logic   control_clk;
  logic   window_clk;
  logic   score_clk;

  // Control clock gate
  // Keep it open for one edge after the search, which clears sync_done, and while the synchronous clear of
  // perf_sch_cycles is asserted.
  ncm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (sync_start | sync_busy | sync_done | ~srst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  assign sync_busy = state != IDLE;

  // Read requests

  logic [11:0] read_left;
  logic        granted_1;
  logic        granted_2;
  logic [2:0]  fifo_count;
  logic [2:0]  outstanding;

  assign outstanding = fifo_count + 3'(granted_1) + 3'(granted_2);
  assign rd_req      = (state == SCAN || state == REFILL) && read_left != 12'd0 && outstanding < 3'd4;

  // Sample queue

  logic [3:0][25:0] fifo_data;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic             fifo_ready;
  logic [25:0]      fifo_head;
  logic             shift;

  assign fifo_ready = fifo_count != 3'd0;
  assign fifo_head  = fifo_data[fifo_read];

  always_ff @(posedge score_clk) begin
    if (rd_valid) begin
      fifo_data[fifo_write] <= {rd_q, rd_i};
    end
  end

  // Window sequencing

  logic [6:0]            loaded;
  logic [6:0]            loaded_next;
  logic                  window_full;
  logic                  filling;
  logic                  lag_shift;
  logic                  lag_mode;
  logic                  lags_done;
  logic                  lags_done_next;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_next;
  logic [PHASE_BITS-1:0] phase_ahead;
  logic [10:0]           lag;
  logic [10:0]           lag_next;
  logic                  lag_stop;
  logic                  lag_stop_next;
  logic                  last_phase;
  logic                  advance;
  logic                  pass_start;
  logic [10:0]           fcch_pos_next;

  // A pass loads exactly 64 samples, so bit 6 of the count marks a full window
  // filling and lag_shift are registers that hold the two terms of a shift, (state == SCAN || state == REFILL) &&
  // !window_full and lag_mode && last_phase && !lag_stop, so that the window gate's enable is two levels deep.
  assign window_full = loaded[6];
  assign lag_mode    = state == SCAN && window_full && !lags_done;
  assign last_phase  = phase == PHASE_BITS'(GROUPS - 1);
  assign advance     = lag_mode && (!last_phase || fifo_ready || lag_stop);
  assign shift       = fifo_ready && (filling || lag_shift);

  // Step the pass counters, where every search ends on phase 0
  always_comb begin
    loaded_next    = loaded;
    phase_next     = phase;
    lag_next       = lag;
    lag_stop_next  = lag_stop;
    lags_done_next = lags_done;
    if (shift && filling) begin
      loaded_next = loaded + 7'd1;
    end
    if (advance) begin
      phase_next = phase + PHASE_BITS'(1);
    end
    if (advance && last_phase) begin
      lag_next      = lag + 11'd1;
      lag_stop_next = lag == 11'(LAST_LAG - 1);
      if (lag_stop) begin
        lags_done_next = 1'b1;
      end
    end

    // Start a search or a pass over the FCCH window
    if (state == IDLE && sync_start) begin
      loaded_next    = 7'd0;
      lag_next       = 11'd0;
      lag_stop_next  = 1'b0;
      lags_done_next = 1'b0;
    end else if (pass_start) begin
      loaded_next = 7'd0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left  <= 12'd0;
      rd_addr    <= 11'd0;
      granted_1  <= 1'b0;
      granted_2  <= 1'b0;
      fifo_count <= 3'd0;
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      loaded     <= 7'd0;
      phase      <= '0;
      lag        <= 11'd0;
      lag_stop   <= 1'b0;
      lags_done  <= 1'b0;
    end else begin
      granted_1 <= rd_req && rd_gnt;
      granted_2 <= granted_1;

      // Issue reads
      if (rd_req && rd_gnt) begin
        rd_addr   <= rd_addr + 11'd1;
        read_left <= read_left - 12'd1;
      end

      // Track the queue
      if (rd_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (shift) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(rd_valid) - 3'(shift);

      // Count loads, phases and lags
      loaded    <= loaded_next;
      phase     <= phase_next;
      lag       <= lag_next;
      lag_stop  <= lag_stop_next;
      lags_done <= lags_done_next;

      // Start a pass over the capture or over the FCCH window
      if (state == IDLE && sync_start) begin
        rd_addr   <= 11'd0;
        read_left <= 12'd2048;
      end else if (pass_start) begin
        rd_addr   <= fcch_pos_next;
        read_left <= 12'd64;
      end
    end
  end

  // Window register

  logic [63:0][12:0]  window_i;
  logic [63:0][12:0]  window_q;
  logic [63:0][12:0]  window_i_next;
  logic [63:0][12:0]  window_q_next;

  assign window_i_next = shift ? {fifo_head[12:0], window_i[63:1]} : window_i;
  assign window_q_next = shift ? {fifo_head[25:13], window_q[63:1]} : window_q;

  // Clock the window only at a shift
  ncm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_i <= window_i_next;
    window_q <= window_q_next;
  end

  // Running sums
  // The sums trail the window by two cycles (update_0, update_1). A lag holds its window for at least two cycles, so
  // the level of a lag is still in place when its correlation completes.

  logic               clear_sums;
  logic               update_0;
  logic               update_1;
  logic signed [12:0] middle_i_0;
  logic signed [12:0] middle_q_0;
  logic signed [12:0] dropped_i_0;
  logic signed [12:0] dropped_q_0;
  logic [13:0]        dropped_level_0;
  logic signed [13:0] first_step_i;
  logic signed [13:0] first_step_q;
  logic signed [13:0] second_step_i;
  logic signed [13:0] second_step_q;
  logic [13:0]        added_level_1;
  logic [13:0]        dropped_level_1;
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;
  logic signed [17:0] second_i;
  logic signed [17:0] second_q;
  logic [19:0]        level;

  assign clear_sums = (state == IDLE && sync_start) || pass_start;

  // Keep the middle sample and the one that leaves the window, masked until the pass has filled them
  // They load with the window, because only the update that follows a shift reads them.
  always_ff @(posedge window_clk) begin
    middle_i_0      <= loaded >= 7'd32 ? $signed(window_i[32]) : 13'sd0;
    middle_q_0      <= loaded >= 7'd32 ? $signed(window_q[32]) : 13'sd0;
    dropped_i_0     <= window_full ? $signed(window_i[0]) : 13'sd0;
    dropped_q_0     <= window_full ? $signed(window_q[0]) : 13'sd0;
    dropped_level_0 <= window_full ? magnitude_sum13(window_i[0], window_q[0]) : 14'd0;
  end

  // Form the changes, with the new sample now in slot 63, and zero them between shifts
  always_ff @(posedge score_clk) begin
    if (update_0) begin
      first_step_i    <= 14'(middle_i_0) - 14'(dropped_i_0);
      first_step_q    <= 14'(middle_q_0) - 14'(dropped_q_0);
      second_step_i   <= 14'($signed(window_i[63])) - 14'(middle_i_0);
      second_step_q   <= 14'($signed(window_q[63])) - 14'(middle_q_0);
      added_level_1   <= magnitude_sum13(window_i[63], window_q[63]);
      dropped_level_1 <= dropped_level_0;
    end else begin
      first_step_i    <= 14'sd0;
      first_step_q    <= 14'sd0;
      second_step_i   <= 14'sd0;
      second_step_q   <= 14'sd0;
      added_level_1   <= 14'd0;
      dropped_level_1 <= 14'd0;
    end
  end

  // Apply the changes
  always_ff @(posedge score_clk) begin
    if (clear_sums) begin
      first_i  <= 18'sd0;
      first_q  <= 18'sd0;
      second_i <= 18'sd0;
      second_q <= 18'sd0;
      level    <= 20'd0;
    end else begin
      first_i  <= first_i + 18'(first_step_i);
      first_q  <= first_q + 18'(first_step_q);
      second_i <= second_i + 18'(second_step_i);
      second_q <= second_q + 18'(second_step_q);
      level    <= level + 20'(added_level_1) - 20'(dropped_level_1);
    end
  end

  // FCCH score pipeline

  logic        score_0;
  logic        score_1;
  logic        score_2;
  logic        fcch_valid_1;
  logic        fcch_valid_2;
  logic        fcch_valid_3;
  logic        fcch_pending;
  logic [18:0] half_first_1;
  logic [18:0] half_second_1;
  logic [23:0] level_twelve_1;
  logic [19:0] level_1;
  logic [19:0] coherent_2;
  logic [23:0] threshold_2;
  logic        passing_3;
  logic [10:0] fcch_index;
  logic        fcch_any;
  logic [10:0] fcch_first;
  logic [6:0]  fcch_last;
  logic [10:0] fcch_offset;

  assign fcch_offset   = fcch_index - fcch_first;
  assign fcch_pos_next = fcch_first + 11'(fcch_last[6:1]);
  assign fcch_pending  = update_0 || update_1 || score_2 || fcch_valid_1 || fcch_valid_2 || fcch_valid_3;

  // Compare 16 times the coherent sum with 13 times the level
  always_ff @(posedge score_clk) begin
    half_first_1   <= magnitude_sum18(first_i, first_q);
    half_second_1  <= magnitude_sum18(second_i, second_q);
    level_twelve_1 <= {1'b0, level, 3'd0} + {2'd0, level, 2'd0};
    level_1        <= level;
    coherent_2     <= 20'(half_first_1) + 20'(half_second_1);
    threshold_2    <= level_twelve_1 + 24'(level_1);
    passing_3      <= {coherent_2, 4'd0} > threshold_2;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_0     <= 1'b0;
      update_1     <= 1'b0;
      score_0      <= 1'b0;
      score_1      <= 1'b0;
      score_2      <= 1'b0;
      fcch_valid_1 <= 1'b0;
      fcch_valid_2 <= 1'b0;
      fcch_valid_3 <= 1'b0;
      fcch_index   <= 11'd0;
      fcch_any     <= 1'b0;
      fcch_first   <= 11'd0;
      fcch_last    <= 7'd0;
    end else begin
      update_0     <= shift;
      update_1     <= update_0;
      score_0      <= shift && state == SCAN && loaded >= 7'd63;
      score_1      <= score_0;
      score_2      <= score_1;
      fcch_valid_1 <= score_2;
      fcch_valid_2 <= fcch_valid_1;
      fcch_valid_3 <= fcch_valid_2;

      // Keep the first passing window and the last one within a burst of it
      if (state == IDLE && sync_start) begin
        fcch_index <= 11'd0;
        fcch_any   <= 1'b0;
        fcch_first <= 11'd0;
        fcch_last  <= 7'd0;
      end else if (fcch_valid_3) begin
        fcch_index <= fcch_index + 11'd1;
        if (passing_3 && !fcch_any) begin
          fcch_any   <= 1'b1;
          fcch_first <= fcch_index;
          fcch_last  <= 7'd0;
        end else if (passing_3 && fcch_offset < 11'(FCCH_SPAN)) begin
          fcch_last <= fcch_offset[6:0];
        end
      end
    end
  end

  // SCH taps
  // The taps of the next phase are selected a cycle ahead, because the window mux and the adders do not fit in one
  // cycle. Phase 0 always follows a shift and takes its taps one slot up, which keeps the shift out of the selection.

  logic [63:0][12:0]           ahead_i;
  logic [63:0][12:0]           ahead_q;
  logic [SCH_TAPS-1:0][19:0]   tap_i;
  logic [SCH_TAPS-1:0][19:0]   tap_q;
  logic [2*PARTS-1:0][19:0]    pair_i;
  logic [2*PARTS-1:0][19:0]    pair_q;
  logic [2*PARTS-1:0][19:0]    pair_i_next;
  logic [2*PARTS-1:0][19:0]    pair_q_next;

  assign ahead_i = {window_i[63:SCH_TAPS], window_i[SCH_TAPS:1]};
  assign ahead_q = {window_q[63:SCH_TAPS], window_q[SCH_TAPS:1]};

  // Look ahead one phase, which matters only while lags run
  always_comb begin
    if (!window_full) begin
      phase_ahead = '0;
    end else if (last_phase && !fifo_ready && !lag_stop) begin
      phase_ahead = phase;
    end else begin
      phase_ahead = phase + PHASE_BITS'(1);
    end
  end

  // Select the taps and invert those of a 1 bit
  always_comb begin
    for (int tap = 0; tap < SCH_TAPS; tap++) begin
      tap_i[tap] = 20'd0;
      tap_q[tap] = 20'd0;
      for (int group = 0; group < GROUPS; group++) begin
        if (phase_ahead == PHASE_BITS'(group)) begin
          tap_i[tap] = 20'($signed(ahead_i[group * SCH_TAPS + tap] ^ {13{SCH_BITS[group * SCH_TAPS + tap]}}));
          tap_q[tap] = 20'($signed(ahead_q[group * SCH_TAPS + tap] ^ {13{SCH_BITS[group * SCH_TAPS + tap]}}));
        end
      end
    end
  end

  // Reduce each part of four taps to a sum and a carry row
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      {pair_i_next[2 * part + 1], pair_i_next[2 * part]} = carry_save(tap_i[4 * part], tap_i[4 * part + 1],
                                                                      tap_i[4 * part + 2]);
      {pair_i_next[2 * part + 1], pair_i_next[2 * part]} = carry_save(pair_i_next[2 * part],
                                                                      pair_i_next[2 * part + 1], tap_i[4 * part + 3]);
      {pair_q_next[2 * part + 1], pair_q_next[2 * part]} = carry_save(tap_q[4 * part], tap_q[4 * part + 1],
                                                                      tap_q[4 * part + 2]);
      {pair_q_next[2 * part + 1], pair_q_next[2 * part]} = carry_save(pair_q_next[2 * part],
                                                                      pair_q_next[2 * part + 1], tap_q[4 * part + 3]);
    end
  end

  always_ff @(posedge control_clk) begin
    pair_i <= pair_i_next;
    pair_q <= pair_q_next;
  end

  // Group sums

  logic [19:0] group_sum_i;
  logic [19:0] group_sum_q;
  logic [19:0] group_carry_i;
  logic [19:0] group_carry_q;
  logic [19:0] group_sum_i_next;
  logic [19:0] group_sum_q_next;
  logic [19:0] group_carry_i_next;
  logic [19:0] group_carry_q_next;
  logic        sch_valid_1;
  logic        sch_first_1;
  logic        sch_last_1;

  // Reduce the rows of all parts to one pair
  always_comb begin
    group_sum_i_next   = pair_i[0];
    group_carry_i_next = pair_i[1];
    group_sum_q_next   = pair_q[0];
    group_carry_q_next = pair_q[1];
    for (int row = 2; row < 2 * PARTS; row++) begin
      {group_carry_i_next, group_sum_i_next} = carry_save(group_sum_i_next, group_carry_i_next, pair_i[row]);
      {group_carry_q_next, group_sum_q_next} = carry_save(group_sum_q_next, group_carry_q_next, pair_q[row]);
    end
  end

  always_ff @(posedge control_clk) begin
    if (advance) begin
      group_sum_i   <= group_sum_i_next;
      group_sum_q   <= group_sum_q_next;
      group_carry_i <= group_carry_i_next;
      group_carry_q <= group_carry_q_next;
    end
  end

  // Lag accumulation

  logic signed [19:0] correlation_i;
  logic signed [19:0] correlation_q;
  logic [19:0]        total_sum_i;
  logic [19:0]        total_sum_q;
  logic [19:0]        total_carry_i;
  logic [19:0]        total_carry_q;
  logic               sch_valid_2;
  logic [19:0]        level_sch_2;

  assign {total_carry_i, total_sum_i} = carry_save(sch_first_1 ? SCH_ONES : correlation_i, group_sum_i, group_carry_i);
  assign {total_carry_q, total_sum_q} = carry_save(sch_first_1 ? SCH_ONES : correlation_q, group_sum_q, group_carry_q);

  always_ff @(posedge control_clk) begin
    if (sch_valid_1) begin
      correlation_i <= total_sum_i + total_carry_i;
      correlation_q <= total_sum_q + total_carry_q;
    end
  end

  always_ff @(posedge score_clk) begin
    if (sch_valid_1 && sch_last_1) begin
      level_sch_2 <= level;
    end
  end

  // Lag magnitude and its limit

  logic [19:0] magnitude_3;
  logic [22:0] limit_3;
  logic        sch_valid_3;

  always_ff @(posedge score_clk) begin
    if (sch_valid_2) begin
      magnitude_3 <= magnitude_sum20(correlation_i, correlation_q);
      limit_3     <= {1'b0, level_sch_2, 2'd0} + 23'(level_sch_2);
    end
  end

  // Best lag

  logic [10:0] sch_index;
  logic [19:0] best_magnitude;
  logic [22:0] best_limit;
  logic [10:0] best_lag;
  logic        sch_complete;
  logic        scan_done;
  logic [19:0] search_cycles;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_valid_1   <= 1'b0;
      sch_first_1   <= 1'b0;
      sch_last_1    <= 1'b0;
      sch_valid_2   <= 1'b0;
      sch_valid_3   <= 1'b0;
      search_cycles <= 20'd0;
    end else begin
      sch_valid_1 <= advance;
      sch_first_1 <= phase == '0;
      sch_last_1  <= last_phase;
      sch_valid_2 <= sch_valid_1 && sch_last_1;
      sch_valid_3 <= sch_valid_2;

      // Count search cycles from the first read request
      if (state == IDLE && sync_start) begin
        search_cycles <= 20'd0;
      end else if (state == SCAN && !sch_complete) begin
        search_cycles <= search_cycles + 20'd1;
      end
    end
  end

  // Keep the first maximum
  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_index      <= 11'd0;
      best_magnitude <= 20'd0;
      best_limit     <= 23'd0;
      best_lag       <= 11'd0;
      sch_complete   <= 1'b0;
    end else if (state == IDLE && sync_start) begin
      sch_index      <= 11'd0;
      best_magnitude <= 20'd0;
      best_limit     <= 23'd0;
      best_lag       <= 11'd0;
      sch_complete   <= 1'b0;
    end else if (sch_valid_3) begin
      sch_index <= sch_index + 11'd1;
      if (magnitude_3 > best_magnitude) begin
        best_magnitude <= magnitude_3;
        best_limit     <= limit_3;
        best_lag       <= sch_index;
      end
      if (sch_index == 11'(LAST_LAG)) begin
        sch_complete <= 1'b1;
      end
    end
  end

  // Search cycle counter for software
  always_ff @(posedge control_clk) begin
    if (!srst_n) begin
      perf_sch_cycles <= 32'd0;
    end else if (sch_valid_3 && sch_index == 11'(LAST_LAG)) begin
      perf_sch_cycles <= 32'(search_cycles) + 32'd1;
    end
  end

  // FCCH angle

  logic               refill_done;
  logic               angle_load;
  logic               angle_done;
  logic [15:0]        angle;
  logic [15:0]        angle_first;
  logic signed [17:0] angle_i;
  logic signed [17:0] angle_q;

  assign refill_done = state == REFILL && window_full && !update_0 && !update_1;
  assign angle_load  = refill_done || (state == ANGLE_FIRST && angle_done);
  assign angle_i     = state == REFILL ? first_i : second_i;
  assign angle_q     = state == REFILL ? first_q : second_q;

  ncm_sync_cordic u_cordic (
    .clk      (score_clk),
    .rst_n    (rst_n),
    .load     (angle_load),
    .vector_i (angle_i),
    .vector_q (angle_q),
    .done     (angle_done),
    .angle    (angle)
  );

  // Sequence the passes once the FCCH scores have drained
  assign scan_done  = state == SCAN && sch_complete && !fcch_pending;
  assign pass_start = scan_done && fcch_any;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      sync_done   <= 1'b0;
      angle_first <= 16'd0;
      fcch_found  <= 1'b0;
      fcch_pos    <= 11'd0;
      fcch_freq   <= 16'd0;
      sch_found   <= 1'b0;
      sch_pos     <= 11'd0;
    end else begin
      sync_done <= state == FINISH;
      case (state)
        IDLE: begin
          if (sync_start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_done) begin
            if (fcch_any) begin
              state <= REFILL;
            end else begin
              state <= FINISH;
            end
          end
        end
        REFILL: begin
          if (refill_done) begin
            state <= ANGLE_FIRST;
          end
        end
        ANGLE_FIRST: begin
          if (angle_done) begin
            angle_first <= angle;
            state       <= ANGLE_SECOND;
          end
        end
        ANGLE_SECOND: begin
          if (angle_done) begin
            fcch_freq <= angle - angle_first;
            state     <= FINISH;
          end
        end
        default: begin
          fcch_found <= fcch_any;
          fcch_pos   <= fcch_any ? fcch_pos_next : 11'd0;
          sch_found  <= {best_magnitude, 3'd0} > best_limit;
          sch_pos    <= {best_magnitude, 3'd0} > best_limit ? best_lag : 11'd0;
          if (!fcch_any) begin
            fcch_freq <= 16'd0;
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // Window gate flags
  // Each flag is its shift term taken from the next values of the state and the pass counters, including their loads
  // at a search start and a pass start, so the gate still passes exactly the edges of a shift.
  logic scan_next;
  logic pass_next;

  assign scan_next = (state == IDLE && sync_start) || (state == SCAN && !scan_done);
  assign pass_next = scan_next || pass_start || (state == REFILL && !refill_done);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      filling   <= 1'b0;
      lag_shift <= 1'b0;
    end else begin
      filling   <= pass_next && !loaded_next[6];
      lag_shift <= scan_next && loaded_next[6] && !lags_done_next && phase_next == PHASE_BITS'(GROUPS - 1)
                   && !lag_stop_next;
    end
  end

  // Score clock gate
  // Each term is the load condition of registers on this clock, one cycle ahead: queue writes, the changes and the
  // sums after a shift, the three FCCH score stages, the lag magnitude, limit and maximum, and the vector angle.
  logic score_enable;

  assign score_enable = rd_valid | clear_sums | update_0 | update_1 | score_2 | fcch_valid_1 | fcch_valid_2
                      | (sch_valid_1 & sch_last_1) | sch_valid_2 | sch_valid_3 | refill_done
                      | (state == ANGLE_FIRST) | (state == ANGLE_SECOND);

  ncm_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gclk        (score_clk)
  );

  // Carry-save adder, returning the carry row above the sum row
  function automatic logic [39:0] carry_save(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Magnitudes in ones' complement, with the sign bits added back as carries

  function automatic logic [13:0] magnitude_sum13(input logic signed [12:0] value_i, input logic signed [12:0] value_q);
    return 14'(value_i ^ {13{value_i[12]}}) + 14'(value_q ^ {13{value_q[12]}}) + 14'(value_i[12]) + 14'(value_q[12]);
  endfunction

  function automatic logic [18:0] magnitude_sum18(input logic signed [17:0] value_i, input logic signed [17:0] value_q);
    return 19'(value_i ^ {18{value_i[17]}}) + 19'(value_q ^ {18{value_q[17]}}) + 19'(value_i[17]) + 19'(value_q[17]);
  endfunction

  function automatic logic [19:0] magnitude_sum20(input logic signed [19:0] value_i, input logic signed [19:0] value_q);
    return 20'(value_i ^ {20{value_i[19]}}) + 20'(value_q ^ {20{value_q[19]}}) + 20'(value_i[19]) + 20'(value_q[19]);
  endfunction

endmodule
