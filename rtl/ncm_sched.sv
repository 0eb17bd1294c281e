// Measurement scheduler
module ncm_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,

  // Layer-1 controller
  input  logic         l1_gap,
  output logic         l1_irq,
  input  logic         irq_line,

  // Settings from the AHB slave
  input  logic [319:0] ba_arfcn,
  input  logic [5:0]   ba_count,
  input  logic [31:0]  ba_gen,
  input  logic         ba_clear_gen,
  input  logic         ctrl_run,
  input  logic         ctrl_reconf,
  input  logic [5:0]   cfg_gain_init,
  input  logic         bcch_gen,
  input  logic [4:0]   bcch_entry,
  input  logic [2:0]   bcch_tsc,
  input  logic [12:0]  bcch_offset,

  // Results to the AHB slave
  output logic [319:0] lev_table,
  output logic [71:0]  rank_table,
  output logic [31:0]  sched_status,
  output logic [63:0]  sch_result,
  output logic [3:0]   evt_gen,
  output logic         bcch_busy,

  // RXLEV
  output logic         meas_start,
  output logic [1:0]   meas_mode,
  output logic [9:0]   meas_arfcn,
  output logic [5:0]   meas_gain,
  output logic [12:0]  meas_offset,
  output logic         meas_abort,
  input  logic         meas_busy,
  input  logic         meas_done,
  input  logic         meas_ok,
  input  logic [5:0]   meas_level,
  input  logic [5:0]   meas_gain_out,

  // Sync
  output logic         sync_start,
  input  logic         sync_busy,
  input  logic         sync_done,
  input  logic         fcch_found,
  input  logic [10:0]  fcch_pos,
  input  logic [15:0]  fcch_freq,
  input  logic         sch_found,
  input  logic [10:0]  sch_pos,

  // Equalizer
  output logic         eq_start,
  output logic         eq_sch,
  output logic [2:0]   eq_tsc,
  output logic [10:0]  eq_base,
  output logic [9:0]   eq_soft_base,
  input  logic         eq_busy,
  input  logic         eq_done,

  // Decoder
  output logic         dec_start,
  output logic         dec_sch,
  output logic [9:0]   dec_soft_base,
  output logic [4:0]   dec_ba_index,
  output logic [9:0]   dec_arfcn,
  output logic [10:0]  dec_sch_pos,
  output logic [15:0]  dec_freq,
  output logic         dec_cancel,
  input  logic         dec_busy,
  input  logic         dec_done,
  input  logic         dec_ok,
  input  logic         dec_sent,
  input  logic [5:0]   dec_bsic,
  input  logic [18:0]  dec_fn,

  // Reports into the layer-1 stream
  output logic         rep_valid,
  output logic [31:0]  rep_data,
  output logic         rep_last,
  input  logic         rep_ready,
  input  logic         rep_sent
);

  typedef enum logic [3:0] {
    IDLE,
    DWELL_RUN,
    AVERAGE_READ,
    AVERAGE_DRAIN,
    AVERAGE_DIVIDE,
    PERIOD_END,
    REPORT,
    RECONF_SELECT,
    CAPTURE_RUN,
    SYNC_RUN,
    EQ_RUN,
    DECODE_WAIT,
    DECODE_RUN,
    DECODE_SEND,
    FAILURE_REPORT
  } state_t;

  localparam logic JOB_RECONF = 1'b0;
  localparam logic JOB_BCCH   = 1'b1;

  // SCH training sequence starts at symbol 42 of the burst
  localparam logic [10:0] SCH_TS_OFFSET = 11'd42;

  state_t state;

  // Gated clocks
  logic bank_clk;
  logic table_clk;
  logic job_clk;

  // Input registers and reset views
  logic gap;
  logic host_ready;
  logic host_reset;
  logic init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap    <= 1'b0;
      l1_irq <= 1'b0;
      init   <= 1'b1;
    end else begin
      gap    <= l1_gap;
      l1_irq <= irq_line;
      init   <= 1'b0;
    end
  end

  ncm_sync_bit u_host_sync (
    .clk (clk),
    .d   (hresetn | test_mode),
    .q   (host_ready)
  );

  assign host_reset = ~host_ready;

  // Detect list changes against core-side copies of the toggles
  logic [31:0] gen_copy;
  logic        clear_copy;
  logic [5:0]  count_copy;
  logic        bcch_copy;
  logic [31:0] entry_written;
  logic        list_cleared;
  logic        list_wipe;
  logic        list_active;
  logic        running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcch_copy <= 1'b0;
    end else begin
      bcch_copy <= bcch_gen;
    end
  end

  // The list copies run on the bank clock, whose enable covers every cycle in which a toggle differs from its copy
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_copy   <= 32'd0;
      clear_copy <= 1'b0;
      count_copy <= 6'd0;
    end else begin
      gen_copy   <= ba_gen;
      clear_copy <= ba_clear_gen;
      count_copy <= ba_count;
    end
  end

  assign entry_written = ba_gen ^ gen_copy;
  assign list_cleared  = ba_clear_gen ^ clear_copy;
  assign list_wipe     = init | host_reset | list_cleared;
  assign list_active   = (ba_count != 6'd0) & host_ready;
  assign running       = list_active & ctrl_run;

  // Work in progress and its stale check
  // work_select is a one-hot copy of work_entry, loaded with it, so that the written flag of the work entry is an
  // AND-OR of 32 terms and not a 32-to-1 multiplexer behind ba_gen.
  logic [4:0]  work_entry;
  logic [31:0] work_select;
  logic        work_written;
  logic        stale;
  logic        stale_now;
  logic        work_stale;

  assign work_written = |(entry_written & work_select);
  assign stale_now    = work_written | list_cleared | host_reset | ({1'b0, work_entry} >= ba_count);
  assign work_stale   = stale | stale_now;

  // Entry selected for the next start or the averaging pass
  logic [5:0] next_entry;
  logic [4:0] average_entry;
  logic [4:0] reconf_entry;
  logic       reconf_pending;
  logic [4:0] bcch_entry_held;
  logic [2:0] bcch_tsc_held;
  logic [12:0] bcch_offset_held;
  logic [4:0] select_entry;
  logic [9:0] select_arfcn;
  logic [5:0] select_gain;
  logic [3:0] select_count;
  logic [5:0] gain [32];
  logic [3:0] count [32];
  logic       select_reload;
  logic       select_drop;
  logic       in_pass;

  assign in_pass = (state == AVERAGE_READ) | (state == AVERAGE_DRAIN) | (state == AVERAGE_DIVIDE);

  always_comb begin
    if (in_pass) begin
      select_entry = average_entry;
    end else if (reconf_pending) begin
      select_entry = reconf_entry;
    end else if (bcch_busy) begin
      select_entry = bcch_entry_held;
    end else begin
      select_entry = next_entry[4:0];
    end
  end

  // Read gain and count as the bank will hold them after this edge
  // The bank reloads an entry one edge after its ARFCN changes, so in the cycle of a write the stored gain and
  // count still belong to the old carrier while ba_arfcn already holds the new one.
  assign select_reload = list_wipe | entry_written[select_entry];
  assign select_drop   = {1'b0, select_entry} >= ba_count;
  assign select_arfcn  = ba_arfcn[10*select_entry +: 10];
  assign select_gain   = select_reload ? cfg_gain_init : gain[select_entry];
  assign select_count  = (select_reload | select_drop) ? 4'd0 : count[select_entry];

  // Dwell result accepted
  logic dwell_commit;

  assign dwell_commit = (state == DWELL_RUN) & meas_done & meas_ok & ~work_stale;

  // Per-entry gain and valid-period count on a gated clock
  logic bank_enable;

  assign bank_enable = list_wipe | (|entry_written) | (ba_count != count_copy) | dwell_commit;

  ncm_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  logic [31:0] entry_valid;
  logic        reconf_live;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic reload;
    logic drop;
    logic update;

    assign reload = list_wipe | entry_written[e];
    assign drop   = 6'(e) >= ba_count;
    assign update = dwell_commit & work_select[e];

    assign entry_valid[e] = count[e] != 4'd0;

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[e] <= 6'd32;
      end else if (reload) begin
        gain[e] <= cfg_gain_init;
      end else if (update) begin
        gain[e] <= meas_gain_out;
      end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[e] <= 4'd0;
      end else if (reload | drop) begin
        count[e] <= 4'd0;
      end else if (update & (count[e] != 4'd8)) begin
        count[e] <= count[e] + 4'd1;
      end
    end
  end

  // A ranked entry that was rewritten since the period ended is not reconfirmed
  assign reconf_live = entry_valid[reconf_entry] & ~entry_written[reconf_entry];

  // History memory, address {entry, period mod 8}
  logic [7:0]  period;
  logic [7:0]  report_period;
  logic [2:0]  average_step;
  logic        hist_cs;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [31:0] hist_rdata;

  always_comb begin
    hist_cs   = 1'b0;
    hist_we   = 1'b0;
    hist_addr = {work_entry, period[2:0]};
    if (dwell_commit) begin
      hist_cs = 1'b1;
      hist_we = 1'b1;
    end else if (state == AVERAGE_READ) begin
      hist_cs   = 1'b1;
      hist_addr = {average_entry, period[2:0] - average_step};
    end
  end

  ncm_sram_256x32 u_hist (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (hist_cs),
    .we        (hist_we),
    .wmask     (4'hF),
    .addr      (hist_addr),
    .wdata     ({26'd0, meas_level}),
    .rdata     (hist_rdata)
  );

  // Sum the valid periods as the read data returns
  logic       read_valid;
  logic [2:0] read_step;
  logic       data_valid;
  logic [2:0] data_step;
  logic [8:0] level_sum;
  logic [3:0] average_count;
  logic [9:0] average_arfcn;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_step     <= 3'd0;
      data_valid    <= 1'b0;
      data_step     <= 3'd0;
      level_sum     <= 9'd0;
      average_count <= 4'd0;
      average_arfcn <= 10'd0;
    end else begin
      read_valid <= state == AVERAGE_READ;
      read_step  <= average_step;
      data_valid <= read_valid;
      data_step  <= read_step;
      // Take the count and the carrier together
      if ((state == AVERAGE_READ) & (average_step == 3'd0)) begin
        level_sum     <= 9'd0;
        average_count <= select_count;
        average_arfcn <= select_arfcn;
      end else if (data_valid & ({1'b0, data_step} < average_count)) begin
        level_sum <= level_sum + {3'd0, hist_rdata[5:0]};
      end
    end
  end

  // Rounded average
  logic       divide_start;
  logic       divide_done;
  logic [5:0] average;

  assign divide_start = (state == AVERAGE_DRAIN) & ~read_valid & ~data_valid;

  ncm_sched_divide u_divide (
    .clk     (table_clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .sum     (level_sum),
    .count   (average_count),
    .done    (divide_done),
    .average (average)
  );

  // Result tables, averaging pass and period counters on a gated clock
  logic table_enable;
  logic rank_clear;
  logic rank_insert;
  logic average_go;

  assign table_enable = ~srst_n | average_go | in_pass | (state == PERIOD_END) | (state == REPORT)
                      | (state == RECONF_SELECT);
  assign rank_clear   = (state == AVERAGE_READ) & (average_entry == 5'd0) & (average_step == 3'd0);
  assign rank_insert  = (state == AVERAGE_DIVIDE) & divide_done & (average_count != 4'd0);

  ncm_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  logic [5:0]  slot_valid;
  logic [29:0] slot_index;
  logic [35:0] slot_level;
  logic [59:0] slot_arfcn;
  logic [23:0] slot_count;

  ncm_sched_rank u_rank (
    .clk        (table_clk),
    .rst_n      (rst_n),
    .clear      (rank_clear),
    .insert     (rank_insert),
    .new_index  (average_entry),
    .new_level  (average),
    .new_arfcn  (average_arfcn),
    .new_count  (average_count),
    .slot_valid (slot_valid),
    .slot_index (slot_index),
    .slot_level (slot_level),
    .slot_arfcn (slot_arfcn),
    .slot_count (slot_count)
  );

  for (genvar e = 0; e < 32; e++) begin : g_level
    always_ff @(posedge table_clk) begin
      if (!srst_n) begin
        lev_table[10*e +: 10] <= 10'd0;
      end else if ((state == AVERAGE_DIVIDE) & divide_done & (average_entry == 5'(e))) begin
        lev_table[10*e +: 10] <= {average_count, average};
      end
    end
  end

  for (genvar r = 0; r < 6; r++) begin : g_rank
    always_ff @(posedge table_clk) begin
      if (!srst_n) begin
        rank_table[12*r +: 12] <= 12'd0;
      end else if (state == PERIOD_END) begin
        rank_table[12*r +: 12] <= {slot_valid[r], slot_index[5*r +: 5], slot_level[6*r +: 6]};
      end
    end
  end

  // Ranked entries form a prefix of the slots
  logic [2:0] ranked;

  always_comb begin
    ranked = 3'd0;
    for (int r = 0; r < 6; r++) begin
      if (slot_valid[r]) begin
        ranked = 3'(r + 1);
      end
    end
  end

  // Report words
  logic [2:0]  report_word;
  logic [4:0]  word_index;
  logic [9:0]  word_arfcn;
  logic [3:0]  word_count;
  logic [5:0]  word_level;
  logic        word_valid;
  logic        job_kind;
  logic [9:0]  job_arfcn;
  logic [1:0]  fail_reason;

  always_comb begin
    word_valid = 1'b0;
    word_index = 5'd0;
    word_arfcn = 10'd0;
    word_count = 4'd0;
    word_level = 6'd0;
    for (int r = 0; r < 6; r++) begin
      if (report_word == 3'(r + 1)) begin
        word_valid = slot_valid[r];
        word_index = slot_index[5*r +: 5];
        word_arfcn = slot_arfcn[10*r +: 10];
        word_count = slot_count[4*r +: 4];
        word_level = slot_level[6*r +: 6];
      end
    end
  end

  always_comb begin
    rep_valid = 1'b0;
    rep_last  = 1'b0;
    rep_data  = 32'd0;
    if (state == REPORT) begin
      rep_valid = 1'b1;
      rep_last  = report_word == 3'd6;
      if (report_word == 3'd0) begin
        rep_data = {4'd1, 4'd6, report_period, 16'd0};
      end else if (word_valid) begin
        rep_data = {1'b1, 2'd0, word_index, 2'd0, word_arfcn, word_count, 2'd0, word_level};
      end
    end else if (state == FAILURE_REPORT) begin
      rep_valid = 1'b1;
      rep_last  = 1'b1;
      rep_data  = {4'd4, 4'd0, fail_reason, 1'b0, work_entry, 6'd0, job_arfcn};
    end
  end

  // Hold off new work while a report waits on layer 1
  // Handing over the last word is not enough, because it can still sit in the decoder's output register.
  logic report_waiting;
  logic failure_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_waiting <= 1'b0;
    end else if (rep_valid & rep_ready & rep_last) begin
      report_waiting <= 1'b1;
    end else if (rep_sent) begin
      report_waiting <= 1'b0;
    end
  end

  // Mark a failure report until its word has moved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failure_waiting <= 1'b0;
    end else if (state == FAILURE_REPORT) begin
      failure_waiting <= 1'b1;
    end else if (rep_sent) begin
      failure_waiting <= 1'b0;
    end
  end

  // Job events for the status registers
  logic period_done;
  logic reconf_done;
  logic reconf_sch_done;
  logic bcch_done;
  logic bcch_discard;
  logic bcch_accept;
  logic bcch_drop;
  logic bcch_new;
  logic bcch_job;

  assign bcch_new    = (bcch_gen ^ bcch_copy) & ~init & host_ready;
  assign bcch_accept = bcch_new & ~bcch_busy;
  assign bcch_drop   = bcch_new & bcch_busy;

  // Main sequence
  logic [1:0]  burst;
  logic        soft_block;
  logic [10:0] sch_pos_held;
  logic [15:0] freq_held;
  logic        dec_ok_held;
  logic [5:0]  bsic_held;
  logic [18:0] fn_held;
  logic [1:0]  next_burst;
  logic        decoding;

  assign next_burst = burst + 2'd1;
  assign decoding   = (state == DECODE_RUN) | (state == DECODE_SEND);

  always_comb begin
    period_done     = state == PERIOD_END;
    reconf_sch_done = 1'b0;
    bcch_done       = 1'b0;
    bcch_discard    = 1'b0;
    case (state)
      IDLE: begin
        bcch_discard = ~reconf_pending & bcch_busy & (~list_active | ({1'b0, bcch_entry_held} >= ba_count));
      end
      CAPTURE_RUN: begin
        bcch_discard = bcch_job & meas_done & work_stale;
      end
      EQ_RUN: begin
        bcch_discard = bcch_job & eq_done & work_stale;
      end
      DECODE_WAIT: begin
        bcch_discard = bcch_job & work_stale;
      end
      DECODE_RUN: begin
        bcch_discard = bcch_job & dec_done & work_stale;
      end
      DECODE_SEND: begin
        bcch_discard    = bcch_job & work_stale;
        bcch_done       = (job_kind == JOB_BCCH) & ~work_stale & dec_sent;
        reconf_sch_done = (job_kind == JOB_RECONF) & ~work_stale & dec_sent;
      end
      default: begin
        bcch_discard = 1'b0;
      end
    endcase
  end

  // A failure report made stale while it waits still goes out, but raises no event
  assign reconf_done = reconf_sch_done | (failure_waiting & rep_sent & ~work_stale);

  // Decide what IDLE starts, in priority order
  logic reconf_drop;
  logic result_waiting;
  logic idle_ready;
  logic reconf_go;
  logic bcch_go;
  logic dwell_go;
  logic launch;

  // Hold off new work while the decoder still holds a cancelled result
  // A result whose header was offered before its job went stale is still sent, so its message waits on layer 1.
  assign result_waiting = dec_cancel & dec_busy;
  assign reconf_drop    = (state == IDLE) & reconf_pending & ~(ctrl_reconf & running & reconf_live);
  assign idle_ready     = (state == IDLE) & ~reconf_drop & ~report_waiting & ~result_waiting;
  assign reconf_go      = idle_ready & reconf_pending & gap;
  assign bcch_go        = idle_ready & ~reconf_pending & ~bcch_discard & bcch_busy & gap;
  assign average_go     = idle_ready & ~reconf_pending & ~bcch_busy & running & (next_entry >= ba_count);
  assign dwell_go       = idle_ready & ~reconf_pending & ~bcch_busy & running & (next_entry < ba_count) & gap;
  assign launch         = reconf_go | bcch_go | dwell_go;

  // Next state for each value of rep_ready
  // rep_ready follows l1_ready, which arrives late in the cycle, so both next states are formed without it and
  // rep_ready selects between them in the last multiplexer.
  state_t state_if_waiting;
  state_t state_if_ready;

  always_comb begin
    state_if_waiting = state;
    case (state)
      IDLE: begin
        if (reconf_go | bcch_go) begin
          state_if_waiting = CAPTURE_RUN;
        end else if (average_go) begin
          state_if_waiting = AVERAGE_READ;
        end else if (dwell_go) begin
          state_if_waiting = DWELL_RUN;
        end
      end

      DWELL_RUN: begin
        if (meas_done) begin
          state_if_waiting = IDLE;
        end
      end

      AVERAGE_READ: begin
        if (average_step == 3'd7) begin
          state_if_waiting = AVERAGE_DRAIN;
        end
      end

      AVERAGE_DRAIN: begin
        if (divide_start) begin
          state_if_waiting = AVERAGE_DIVIDE;
        end
      end

      AVERAGE_DIVIDE: begin
        if (divide_done) begin
          if (average_entry == 5'd31) begin
            state_if_waiting = PERIOD_END;
          end else begin
            state_if_waiting = AVERAGE_READ;
          end
        end
      end

      PERIOD_END: begin
        state_if_waiting = REPORT;
      end

      REPORT, FAILURE_REPORT: begin
        state_if_waiting = state;
      end

      RECONF_SELECT: begin
        if (report_period < {5'd0, ranked}) begin
          state_if_waiting = IDLE;
        end
      end

      CAPTURE_RUN: begin
        if (meas_done) begin
          if (work_stale | ~meas_ok) begin
            state_if_waiting = IDLE;
          end else if (job_kind == JOB_RECONF) begin
            state_if_waiting = SYNC_RUN;
          end else begin
            state_if_waiting = EQ_RUN;
          end
        end
      end

      SYNC_RUN: begin
        if (sync_done) begin
          if (work_stale) begin
            state_if_waiting = IDLE;
          end else if (fcch_found & sch_found) begin
            state_if_waiting = EQ_RUN;
          end else begin
            state_if_waiting = FAILURE_REPORT;
          end
        end
      end

      EQ_RUN: begin
        if (eq_done) begin
          if (work_stale) begin
            state_if_waiting = IDLE;
          end else if ((job_kind == JOB_RECONF) | (burst == 2'd3)) begin
            state_if_waiting = DECODE_WAIT;
          end
        end
      end

      DECODE_WAIT: begin
        if (work_stale) begin
          state_if_waiting = IDLE;
        end else if (~dec_busy) begin
          state_if_waiting = DECODE_RUN;
        end
      end

      DECODE_RUN: begin
        if (dec_done) begin
          if (work_stale) begin
            state_if_waiting = IDLE;
          end else begin
            state_if_waiting = DECODE_SEND;
          end
        end
      end

      DECODE_SEND: begin
        if (work_stale | dec_sent) begin
          state_if_waiting = IDLE;
        end
      end

      default: begin
        state_if_waiting = IDLE;
      end
    endcase
  end

  // Only a report word that is taken moves the sequence on
  always_comb begin
    state_if_ready = state_if_waiting;
    if (state == FAILURE_REPORT) begin
      state_if_ready = IDLE;
    end else if ((state == REPORT) & (report_word == 3'd6)) begin
      if (ctrl_reconf & running & (ranked != 3'd0)) begin
        state_if_ready = RECONF_SELECT;
      end else begin
        state_if_ready = IDLE;
      end
    end
  end

  // Keep rep_ready at the last multiplexer, since synthesis keeps this module apart until mapping is done
  logic [$bits(state_t)-1:0] state_next;

  ncm_late_select #(
    .WIDTH ($bits(state_t))
  ) u_state_select (
    .select    (rep_ready),
    .when_low  (state_if_waiting),
    .when_high (state_if_ready),
    .out       (state_next)
  );

  // Sequence and command strobes on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      next_entry     <= 6'd0;
      stale          <= 1'b0;
      reconf_pending <= 1'b0;
      bcch_job       <= 1'b0;
      dec_cancel     <= 1'b0;
      meas_start     <= 1'b0;
      meas_abort     <= 1'b0;
      sync_start     <= 1'b0;
      eq_start       <= 1'b0;
      dec_start      <= 1'b0;
    end else begin
      state      <= state_t'(state_next);
      meas_start <= 1'b0;
      meas_abort <= 1'b0;
      sync_start <= 1'b0;
      eq_start   <= 1'b0;
      dec_start  <= 1'b0;

      // Track staleness while work runs, and while a failure report waits on layer 1 after FAILURE_REPORT
      if ((state != IDLE) | failure_waiting) begin
        stale <= work_stale;
      end

      // Stop the measurement early once its entry has changed
      if (((state == DWELL_RUN) | (state == CAPTURE_RUN)) & stale_now & ~stale & ~meas_done) begin
        meas_abort <= 1'b1;
      end

      // Drop a message that belongs to a stale job
      if (decoding & work_stale) begin
        dec_cancel <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (reconf_drop) begin
            reconf_pending <= 1'b0;
          end
          if (launch) begin
            meas_start <= 1'b1;
            stale      <= 1'b0;
            bcch_job   <= bcch_go;
          end
        end

        DWELL_RUN: begin
          if (dwell_commit) begin
            next_entry <= next_entry + 6'd1;
          end
        end

        PERIOD_END: begin
          next_entry <= 6'd0;
        end

        RECONF_SELECT: begin
          if (report_period < {5'd0, ranked}) begin
            reconf_pending <= 1'b1;
          end
        end

        CAPTURE_RUN: begin
          if (meas_done & work_stale) begin
            reconf_pending <= 1'b0;
          end
          if (meas_done & ~work_stale & meas_ok) begin
            sync_start <= job_kind == JOB_RECONF;
            eq_start   <= job_kind == JOB_BCCH;
          end
        end

        SYNC_RUN: begin
          if (sync_done) begin
            if (work_stale) begin
              reconf_pending <= 1'b0;
            end else if (fcch_found & sch_found) begin
              eq_start <= 1'b1;
            end
          end
        end

        EQ_RUN: begin
          if (eq_done) begin
            if (work_stale) begin
              reconf_pending <= 1'b0;
            end else if ((job_kind == JOB_BCCH) & (burst != 2'd3)) begin
              eq_start <= 1'b1;
            end
          end
        end

        DECODE_WAIT: begin
          if (work_stale) begin
            reconf_pending <= 1'b0;
          end else if (~dec_busy) begin
            dec_start  <= 1'b1;
            dec_cancel <= 1'b0;
          end
        end

        DECODE_RUN: begin
          if (dec_done & work_stale) begin
            reconf_pending <= 1'b0;
          end
        end

        DECODE_SEND: begin
          if (work_stale | dec_sent) begin
            reconf_pending <= 1'b0;
          end
        end

        FAILURE_REPORT: begin
          if (rep_ready) begin
            reconf_pending <= 1'b0;
          end
        end

        default: begin
        end
      endcase

      // Restart the period from entry 0 when the list is emptied
      if (list_wipe) begin
        next_entry <= 6'd0;
      end

      // Release a BCCH job from its command at hresetn, so that its end raises no event
      if (host_reset) begin
        bcch_job <= 1'b0;
      end
    end
  end

  // Report word count for each value of rep_ready
  logic [2:0] word_if_waiting;
  logic [2:0] word_if_ready;

  assign word_if_waiting = (state == PERIOD_END) ? 3'd0 : report_word;
  assign word_if_ready   = (state == REPORT) ? report_word + 3'd1 : word_if_waiting;

  // Averaging pass and period counters on the table clock
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      average_entry <= 5'd0;
      average_step  <= 3'd0;
      period        <= 8'd0;
      report_period <= 8'd0;
      report_word   <= 3'd0;
      reconf_entry  <= 5'd0;
    end else begin
      if (average_go) begin
        average_entry <= 5'd0;
        average_step  <= 3'd0;
      end

      if (state == AVERAGE_READ) begin
        average_step <= average_step + 3'd1;
      end

      if ((state == AVERAGE_DIVIDE) & divide_done) begin
        average_entry <= average_entry + 5'd1;
      end

      if (state == PERIOD_END) begin
        report_period <= period;
        period        <= period + 8'd1;
      end

      report_word <= rep_ready ? word_if_ready : word_if_waiting;

      // Find the period number modulo the ranked count by repeated subtraction
      if (state == RECONF_SELECT) begin
        if (report_period >= {5'd0, ranked}) begin
          report_period <= report_period - {5'd0, ranked};
        end else begin
          reconf_entry <= slot_index[5*report_period[2:0] +: 5];
        end
      end
    end
  end

  // Job fields on their own gated clock
  // The gate opens in the cycles that can load a field: IDLE while work waits in the gap and no report waits (a
  // superset of launch), the end of each step, the decoder hand-over, a new BCCH command and DECODE_SEND with
  // dec_sent (a superset of reconf_sch_done). The enable does not read the stale check, so it meets the gate's
  // earlier setup, and every register keeps its own load condition, so an extra edge changes nothing. The gate also
  // opens while srst_n is low, because sch_result takes a synchronous clear.
  logic job_enable;
  logic job_waiting;
  logic step_end;

  assign job_waiting = (state == IDLE) & gap & ~report_waiting & (reconf_pending | bcch_busy | running);
  assign step_end = ((state == CAPTURE_RUN) & meas_done) | ((state == SYNC_RUN) & sync_done)
                  | ((state == EQ_RUN) & eq_done) | (state == DECODE_WAIT) | ((state == DECODE_RUN) & dec_done);
  assign job_enable = ~srst_n | job_waiting | step_end | bcch_accept | ((state == DECODE_SEND) & dec_sent);

  ncm_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_entry    <= 5'd0;
      work_select   <= 32'd1;
      job_kind      <= JOB_RECONF;
      job_arfcn     <= 10'd0;
      fail_reason   <= 2'd0;
      burst         <= 2'd0;
      soft_block    <= 1'b0;
      sch_pos_held  <= 11'd0;
      freq_held     <= 16'd0;
      dec_ok_held   <= 1'b0;
      bsic_held     <= 6'd0;
      fn_held       <= 19'd0;
      meas_mode     <= 2'd0;
      meas_arfcn    <= 10'd0;
      meas_gain     <= 6'd0;
      meas_offset   <= 13'd0;
      eq_sch        <= 1'b0;
      eq_tsc        <= 3'd0;
      eq_base       <= 11'd0;
      eq_soft_base  <= 10'd0;
      dec_sch       <= 1'b0;
      dec_soft_base <= 10'd0;
      dec_ba_index  <= 5'd0;
      dec_arfcn     <= 10'd0;
      dec_sch_pos   <= 11'd0;
      dec_freq      <= 16'd0;
    end else begin
      // Take the fields of a new job
      if (reconf_go) begin
        meas_mode   <= 2'd1;
        meas_arfcn  <= select_arfcn;
        meas_gain   <= select_gain;
        job_kind    <= JOB_RECONF;
        job_arfcn   <= select_arfcn;
        work_entry  <= select_entry;
        work_select <= 32'd1 << select_entry;
      end else if (bcch_go) begin
        meas_mode   <= 2'd2;
        meas_arfcn  <= select_arfcn;
        meas_gain   <= select_gain;
        meas_offset <= bcch_offset_held;
        job_kind    <= JOB_BCCH;
        job_arfcn   <= select_arfcn;
        work_entry  <= select_entry;
        work_select <= 32'd1 << select_entry;
        burst       <= 2'd0;
      end else if (dwell_go) begin
        meas_mode   <= 2'd0;
        meas_arfcn  <= select_arfcn;
        meas_gain   <= select_gain;
        work_entry  <= select_entry;
        work_select <= 32'd1 << select_entry;
      end

      // Equalize the first BCCH burst
      if ((state == CAPTURE_RUN) & meas_done & ~work_stale & meas_ok & (job_kind == JOB_BCCH)) begin
        eq_sch       <= 1'b0;
        eq_tsc       <= bcch_tsc_held;
        eq_base      <= {burst, 9'd0};
        eq_soft_base <= {soft_block, 9'd0};
      end

      // Keep the SCH position and frequency, or the failure cause
      if ((state == SYNC_RUN) & sync_done & ~work_stale) begin
        if (fcch_found & sch_found) begin
          sch_pos_held <= sch_pos;
          freq_held    <= fcch_freq;
          eq_sch       <= 1'b1;
          eq_base      <= sch_pos - SCH_TS_OFFSET;
          eq_soft_base <= {soft_block, 9'd0};
        end else begin
          fail_reason <= fcch_found ? 2'd2 : 2'd1;
        end
      end

      // Step to the next BCCH burst
      if ((state == EQ_RUN) & eq_done & ~work_stale & (job_kind == JOB_BCCH) & (burst != 2'd3)) begin
        burst        <= next_burst;
        eq_base      <= {next_burst, 9'd0};
        eq_soft_base <= {soft_block, 9'd0} + 10'd114 * {8'd0, next_burst};
      end

      // Hand the message to the decoder
      if ((state == DECODE_WAIT) & ~work_stale & ~dec_busy) begin
        dec_sch       <= job_kind == JOB_RECONF;
        dec_soft_base <= {soft_block, 9'd0};
        dec_ba_index  <= work_entry;
        dec_arfcn     <= job_arfcn;
        dec_sch_pos   <= (job_kind == JOB_RECONF) ? sch_pos_held : 11'd0;
        dec_freq      <= (job_kind == JOB_RECONF) ? freq_held : 16'd0;
        soft_block    <= ~soft_block;
      end

      // Keep the decoded SCH fields
      if ((state == DECODE_RUN) & dec_done & ~work_stale) begin
        dec_ok_held <= dec_ok;
        bsic_held   <= dec_bsic;
        fn_held     <= dec_fn;
      end
    end
  end

  // BCCH command fields, held while the command is served
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcch_entry_held  <= 5'd0;
      bcch_tsc_held    <= 3'd0;
      bcch_offset_held <= 13'd0;
    end else if (bcch_accept) begin
      bcch_entry_held  <= bcch_entry;
      bcch_tsc_held    <= bcch_tsc;
      bcch_offset_held <= bcch_offset;
    end
  end

  // Registers read by hclk, cleared by srst_n
  // hresetn also ends a pending or running BCCH command, without an event.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bcch_busy <= 1'b0;
    end else if (bcch_done | bcch_discard | host_reset) begin
      bcch_busy <= 1'b0;
    end else if (bcch_accept) begin
      bcch_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      evt_gen <= 4'd0;
    end else begin
      evt_gen[0] <= evt_gen[0] ^ period_done;
      evt_gen[1] <= evt_gen[1] ^ reconf_done;
      evt_gen[2] <= evt_gen[2] ^ bcch_done;
      evt_gen[3] <= evt_gen[3] ^ (bcch_drop | (bcch_discard & host_ready));
    end
  end

  always_ff @(posedge job_clk) begin
    if (!srst_n) begin
      sch_result <= 64'd0;
    end else if (reconf_sch_done) begin
      sch_result <= {1'b1, dec_ok_held, bsic_held, 5'd0, fn_held, 5'd0, sch_pos_held, freq_held};
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sched_status <= 32'd0;
    end else begin
      sched_status <= {16'd0, period, 5'd0, reconf_pending, gap, running};
    end
  end

endmodule
