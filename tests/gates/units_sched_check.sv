// Scheduler gate check
module units_sched_check;

  // Scheduler with its gates held open
  logic         l1_irq;
  logic [319:0] lev_table;
  logic [71:0]  rank_table;
  logic [31:0]  sched_status;
  logic [63:0]  sch_result;
  logic [3:0]   evt_gen;
  logic         bcch_busy;
  logic         meas_start;
  logic [1:0]   meas_mode;
  logic [9:0]   meas_arfcn;
  logic [5:0]   meas_gain;
  logic [12:0]  meas_offset;
  logic         meas_abort;
  logic         sync_start;
  logic         eq_start;
  logic         eq_sch;
  logic [2:0]   eq_tsc;
  logic [10:0]  eq_base;
  logic [9:0]   eq_soft_base;
  logic         dec_start;
  logic         dec_sch;
  logic [9:0]   dec_soft_base;
  logic [4:0]   dec_ba_index;
  logic [9:0]   dec_arfcn;
  logic [10:0]  dec_sch_pos;
  logic [15:0]  dec_freq;
  logic         dec_cancel;
  logic         rep_valid;
  logic [31:0]  rep_data;
  logic         rep_last;

  ncm_sched u_open (
    .clk           (`UNITS_SCHED.clk),
    .rst_n         (`UNITS_SCHED.rst_n),
    .srst_n        (`UNITS_SCHED.srst_n),
    .hresetn       (`UNITS_SCHED.hresetn),
    .test_mode     (`UNITS_SCHED.test_mode),
    .scan_en       (1'b1),
    .l1_gap        (`UNITS_SCHED.l1_gap),
    .l1_irq        (l1_irq),
    .irq_line      (`UNITS_SCHED.irq_line),
    .ba_arfcn      (`UNITS_SCHED.ba_arfcn),
    .ba_count      (`UNITS_SCHED.ba_count),
    .ba_gen        (`UNITS_SCHED.ba_gen),
    .ba_clear_gen  (`UNITS_SCHED.ba_clear_gen),
    .ctrl_run      (`UNITS_SCHED.ctrl_run),
    .ctrl_reconf   (`UNITS_SCHED.ctrl_reconf),
    .cfg_gain_init (`UNITS_SCHED.cfg_gain_init),
    .bcch_gen      (`UNITS_SCHED.bcch_gen),
    .bcch_entry    (`UNITS_SCHED.bcch_entry),
    .bcch_tsc      (`UNITS_SCHED.bcch_tsc),
    .bcch_offset   (`UNITS_SCHED.bcch_offset),
    .lev_table     (lev_table),
    .rank_table    (rank_table),
    .sched_status  (sched_status),
    .sch_result    (sch_result),
    .evt_gen       (evt_gen),
    .bcch_busy     (bcch_busy),
    .meas_start    (meas_start),
    .meas_mode     (meas_mode),
    .meas_arfcn    (meas_arfcn),
    .meas_gain     (meas_gain),
    .meas_offset   (meas_offset),
    .meas_abort    (meas_abort),
    .meas_busy     (`UNITS_SCHED.meas_busy),
    .meas_done     (`UNITS_SCHED.meas_done),
    .meas_ok       (`UNITS_SCHED.meas_ok),
    .meas_level    (`UNITS_SCHED.meas_level),
    .meas_gain_out (`UNITS_SCHED.meas_gain_out),
    .sync_start    (sync_start),
    .sync_busy     (`UNITS_SCHED.sync_busy),
    .sync_done     (`UNITS_SCHED.sync_done),
    .fcch_found    (`UNITS_SCHED.fcch_found),
    .fcch_pos      (`UNITS_SCHED.fcch_pos),
    .fcch_freq     (`UNITS_SCHED.fcch_freq),
    .sch_found     (`UNITS_SCHED.sch_found),
    .sch_pos       (`UNITS_SCHED.sch_pos),
    .eq_start      (eq_start),
    .eq_sch        (eq_sch),
    .eq_tsc        (eq_tsc),
    .eq_base       (eq_base),
    .eq_soft_base  (eq_soft_base),
    .eq_busy       (`UNITS_SCHED.eq_busy),
    .eq_done       (`UNITS_SCHED.eq_done),
    .dec_start     (dec_start),
    .dec_sch       (dec_sch),
    .dec_soft_base (dec_soft_base),
    .dec_ba_index  (dec_ba_index),
    .dec_arfcn     (dec_arfcn),
    .dec_sch_pos   (dec_sch_pos),
    .dec_freq      (dec_freq),
    .dec_cancel    (dec_cancel),
    .dec_busy      (`UNITS_SCHED.dec_busy),
    .dec_done      (`UNITS_SCHED.dec_done),
    .dec_ok        (`UNITS_SCHED.dec_ok),
    .dec_sent      (`UNITS_SCHED.dec_sent),
    .dec_bsic      (`UNITS_SCHED.dec_bsic),
    .dec_fn        (`UNITS_SCHED.dec_fn),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .rep_last      (rep_last),
    .rep_ready     (`UNITS_SCHED.rep_ready),
    .rep_sent      (`UNITS_SCHED.rep_sent)
  );

  // Compare every output in mid-cycle, once the first reset has cleared both copies
  logic   armed = 1'b0;
  longint compared = 0;
  longint mismatches = 0;

  task automatic differ(input string name);
    mismatches++;
    if (mismatches <= 10) begin
      $display("ERROR at %.1f ns: scheduler output %s differs from the open-gate copy", $realtime, name);
    end
  endtask

  always @(posedge `UNITS_SCHED.clk) begin
    if (!`UNITS_SCHED.srst_n) begin
      armed <= 1'b1;
    end
  end

  always @(negedge `UNITS_SCHED.clk) begin
    if (armed) begin
      compared++;
      if (`UNITS_SCHED.l1_irq !== l1_irq) differ("l1_irq");
      if (`UNITS_SCHED.lev_table !== lev_table) differ("lev_table");
      if (`UNITS_SCHED.rank_table !== rank_table) differ("rank_table");
      if (`UNITS_SCHED.sched_status !== sched_status) differ("sched_status");
      if (`UNITS_SCHED.sch_result !== sch_result) differ("sch_result");
      if (`UNITS_SCHED.evt_gen !== evt_gen) differ("evt_gen");
      if (`UNITS_SCHED.bcch_busy !== bcch_busy) differ("bcch_busy");
      if (`UNITS_SCHED.meas_start !== meas_start) differ("meas_start");
      if (`UNITS_SCHED.meas_mode !== meas_mode) differ("meas_mode");
      if (`UNITS_SCHED.meas_arfcn !== meas_arfcn) differ("meas_arfcn");
      if (`UNITS_SCHED.meas_gain !== meas_gain) differ("meas_gain");
      if (`UNITS_SCHED.meas_offset !== meas_offset) differ("meas_offset");
      if (`UNITS_SCHED.meas_abort !== meas_abort) differ("meas_abort");
      if (`UNITS_SCHED.sync_start !== sync_start) differ("sync_start");
      if (`UNITS_SCHED.eq_start !== eq_start) differ("eq_start");
      if (`UNITS_SCHED.eq_sch !== eq_sch) differ("eq_sch");
      if (`UNITS_SCHED.eq_tsc !== eq_tsc) differ("eq_tsc");
      if (`UNITS_SCHED.eq_base !== eq_base) differ("eq_base");
      if (`UNITS_SCHED.eq_soft_base !== eq_soft_base) differ("eq_soft_base");
      if (`UNITS_SCHED.dec_start !== dec_start) differ("dec_start");
      if (`UNITS_SCHED.dec_sch !== dec_sch) differ("dec_sch");
      if (`UNITS_SCHED.dec_soft_base !== dec_soft_base) differ("dec_soft_base");
      if (`UNITS_SCHED.dec_ba_index !== dec_ba_index) differ("dec_ba_index");
      if (`UNITS_SCHED.dec_arfcn !== dec_arfcn) differ("dec_arfcn");
      if (`UNITS_SCHED.dec_sch_pos !== dec_sch_pos) differ("dec_sch_pos");
      if (`UNITS_SCHED.dec_freq !== dec_freq) differ("dec_freq");
      if (`UNITS_SCHED.dec_cancel !== dec_cancel) differ("dec_cancel");
      if (`UNITS_SCHED.rep_valid !== rep_valid) differ("rep_valid");
      if (`UNITS_SCHED.rep_data !== rep_data) differ("rep_data");
      if (`UNITS_SCHED.rep_last !== rep_last) differ("rep_last");
    end
  end

  // Sample the idle conditions of each gate in mid-cycle
  // Bank: every list toggle equals its copy and no dwell ends. Table: a job runs. Job: the sequence waits for an
  // event that has not come, with no new BCCH command.
  logic bank_idle = 1'b0;
  logic table_idle = 1'b0;
  logic job_idle = 1'b0;
  logic job_running;
  logic job_waiting;

  assign job_running = (`UNITS_SCHED.state == `UNITS_SCHED.DWELL_RUN) | (`UNITS_SCHED.state == `UNITS_SCHED.CAPTURE_RUN)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.SYNC_RUN) | (`UNITS_SCHED.state == `UNITS_SCHED.EQ_RUN)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.DECODE_WAIT) | (`UNITS_SCHED.state == `UNITS_SCHED.DECODE_RUN)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.DECODE_SEND)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.FAILURE_REPORT);

  assign job_waiting = (`UNITS_SCHED.state == `UNITS_SCHED.DWELL_RUN)
                     | ((`UNITS_SCHED.state == `UNITS_SCHED.CAPTURE_RUN) & ~`UNITS_SCHED.meas_done)
                     | ((`UNITS_SCHED.state == `UNITS_SCHED.SYNC_RUN) & ~`UNITS_SCHED.sync_done)
                     | ((`UNITS_SCHED.state == `UNITS_SCHED.EQ_RUN) & ~`UNITS_SCHED.eq_done)
                     | ((`UNITS_SCHED.state == `UNITS_SCHED.DECODE_RUN) & ~`UNITS_SCHED.dec_done)
                     | ((`UNITS_SCHED.state == `UNITS_SCHED.DECODE_SEND) & ~`UNITS_SCHED.dec_sent)
                     | ((`UNITS_SCHED.state == `UNITS_SCHED.IDLE) & ~`UNITS_SCHED.gap)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.AVERAGE_READ)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.AVERAGE_DRAIN)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.AVERAGE_DIVIDE)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.PERIOD_END)
                     | (`UNITS_SCHED.state == `UNITS_SCHED.REPORT);

  always @(negedge `UNITS_SCHED.clk) begin
    bank_idle  <= armed & `UNITS_SCHED.host_ready & ~`UNITS_SCHED.init & ~`UNITS_SCHED.meas_done
                & (`UNITS_SCHED.ba_gen == `UNITS_SCHED.gen_copy) & (`UNITS_SCHED.ba_clear_gen == `UNITS_SCHED.clear_copy)
                & (`UNITS_SCHED.ba_count == `UNITS_SCHED.count_copy);
    table_idle <= armed & `UNITS_SCHED.srst_n & job_running;
    job_idle   <= armed & `UNITS_SCHED.srst_n & job_waiting & (`UNITS_SCHED.bcch_gen == `UNITS_SCHED.bcch_copy);
  end

  // Count idle cycles and the gated edges that end them, unless a core reset started within the cycle
  longint bank_cycles = 0;
  longint bank_edges = 0;
  longint table_cycles = 0;
  longint table_edges = 0;
  longint job_cycles = 0;
  longint job_edges = 0;

  always @(posedge `UNITS_SCHED.clk) begin
    if (bank_idle & `UNITS_SCHED.rst_n) bank_cycles++;
    if (table_idle & `UNITS_SCHED.rst_n) table_cycles++;
    if (job_idle & `UNITS_SCHED.rst_n) job_cycles++;
  end

  always @(posedge `UNITS_SCHED.bank_clk) begin
    if (bank_idle & `UNITS_SCHED.rst_n) bank_edges++;
  end

  always @(posedge `UNITS_SCHED.table_clk) begin
    if (table_idle & `UNITS_SCHED.rst_n) table_edges++;
  end

  always @(posedge `UNITS_SCHED.job_clk) begin
    if (job_idle & `UNITS_SCHED.rst_n) job_edges++;
  end

  final begin
    $display("CHECK scheduler: %0d cycles compared, %0d mismatches", compared, mismatches);
    $display("CHECK scheduler gate u_bank_gate: %0d edges in %0d idle cycles", bank_edges, bank_cycles);
    $display("CHECK scheduler gate u_table_gate: %0d edges in %0d idle cycles", table_edges, table_cycles);
    $display("CHECK scheduler gate u_job_gate: %0d edges in %0d idle cycles", job_edges, job_cycles);
  end

endmodule
