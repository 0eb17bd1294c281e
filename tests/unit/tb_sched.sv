// Scheduler unit test
module tb_sched;
  localparam int PERIOD = 13333;

  // Job kinds and the soft blocks of the specification
  localparam int KIND_SCH   = 0;
  localparam int KIND_BCCH  = 1;
  localparam int BLOCK_SIZE = 512;
  localparam int BURST_SIZE = 114;

  // Jobs to reach the decoder, and the sync search that finds nothing
  localparam int BCCH_JOBS   = 4;
  localparam int SCH_JOBS    = 3;
  localparam int FAILED_SYNC = 2;

  // Carriers of the two BA entries
  localparam logic [9:0] ARFCN_0 = 10'd17;
  localparam logic [9:0] ARFCN_1 = 10'd742;

  // Gain loaded into each entry by the list reset, and the step that each dwell reports
  localparam logic [5:0] GAIN_INIT = 6'd24;
  localparam logic [5:0] GAIN_STEP = 6'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic srst_n = 1'b0;
  logic hresetn = 1'b0;

  // AHB side
  logic [319:0] ba_arfcn = '0;
  logic [5:0]   ba_count = 6'd2;
  logic         ctrl_run = 1'b1;
  logic         ctrl_reconf = 1'b1;
  logic         bcch_gen = 1'b0;
  logic [4:0]   bcch_entry = 5'd0;
  logic [2:0]   bcch_tsc = 3'd0;
  logic [12:0]  bcch_offset = 13'd0;
  logic [3:0]   evt_gen;
  logic         bcch_busy;

  // RXLEV
  logic        meas_start;
  logic [1:0]  meas_mode;
  logic [9:0]  meas_arfcn;
  logic [5:0]  meas_gain;
  logic [12:0] meas_offset;
  logic        meas_abort;
  logic        meas_busy = 1'b0;
  logic        meas_done = 1'b0;
  logic        meas_ok = 1'b0;
  logic [5:0]  meas_level = 6'd0;
  logic [5:0]  meas_gain_out = 6'd0;

  // Sync
  logic        sync_start;
  logic        sync_busy = 1'b0;
  logic        sync_done = 1'b0;
  logic        fcch_found = 1'b0;
  logic [10:0] fcch_pos = 11'd0;
  logic [15:0] fcch_freq = 16'd0;
  logic        sch_found = 1'b0;
  logic [10:0] sch_pos = 11'd0;

  // Equalizer
  logic        eq_start;
  logic        eq_sch;
  logic [2:0]  eq_tsc;
  logic [10:0] eq_base;
  logic [9:0]  eq_soft_base;
  logic        eq_busy = 1'b0;
  logic        eq_done = 1'b0;

  // Decoder
  logic        dec_start;
  logic        dec_sch;
  logic [9:0]  dec_soft_base;
  logic [4:0]  dec_ba_index;
  logic [9:0]  dec_arfcn;
  logic [10:0] dec_sch_pos;
  logic [15:0] dec_freq;
  logic        dec_cancel;
  logic        dec_busy = 1'b0;
  logic        dec_done = 1'b0;
  logic        dec_ok = 1'b0;
  logic        dec_sent = 1'b0;
  logic [5:0]  dec_bsic = 6'd0;
  logic [18:0] dec_fn = 19'd0;

  // Reports
  logic        rep_valid;
  logic [31:0] rep_data;
  logic        rep_last;
  logic        rep_ready = 1'b1;
  logic        rep_sent = 1'b0;

  always begin
    #(PERIOD - PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  ncm_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst_n        (srst_n),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .l1_gap        (1'b1),
    .l1_irq        (),
    .irq_line      (1'b0),
    .ba_arfcn      (ba_arfcn),
    .ba_count      (ba_count),
    .ba_gen        (32'd0),
    .ba_clear_gen  (1'b0),
    .ctrl_run      (ctrl_run),
    .ctrl_reconf   (ctrl_reconf),
    .cfg_gain_init (GAIN_INIT),
    .bcch_gen      (bcch_gen),
    .bcch_entry    (bcch_entry),
    .bcch_tsc      (bcch_tsc),
    .bcch_offset   (bcch_offset),
    .lev_table     (),
    .rank_table    (),
    .sched_status  (),
    .sch_result    (),
    .evt_gen       (evt_gen),
    .bcch_busy     (bcch_busy),
    .meas_start    (meas_start),
    .meas_mode     (meas_mode),
    .meas_arfcn    (meas_arfcn),
    .meas_gain     (meas_gain),
    .meas_offset   (meas_offset),
    .meas_abort    (meas_abort),
    .meas_busy     (meas_busy),
    .meas_done     (meas_done),
    .meas_ok       (meas_ok),
    .meas_level    (meas_level),
    .meas_gain_out (meas_gain_out),
    .sync_start    (sync_start),
    .sync_busy     (sync_busy),
    .sync_done     (sync_done),
    .fcch_found    (fcch_found),
    .fcch_pos      (fcch_pos),
    .fcch_freq     (fcch_freq),
    .sch_found     (sch_found),
    .sch_pos       (sch_pos),
    .eq_start      (eq_start),
    .eq_sch        (eq_sch),
    .eq_tsc        (eq_tsc),
    .eq_base       (eq_base),
    .eq_soft_base  (eq_soft_base),
    .eq_busy       (eq_busy),
    .eq_done       (eq_done),
    .dec_start     (dec_start),
    .dec_sch       (dec_sch),
    .dec_soft_base (dec_soft_base),
    .dec_ba_index  (dec_ba_index),
    .dec_arfcn     (dec_arfcn),
    .dec_sch_pos   (dec_sch_pos),
    .dec_freq      (dec_freq),
    .dec_cancel    (dec_cancel),
    .dec_busy      (dec_busy),
    .dec_done      (dec_done),
    .dec_ok        (dec_ok),
    .dec_sent      (dec_sent),
    .dec_bsic      (dec_bsic),
    .dec_fn        (dec_fn),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .rep_last      (rep_last),
    .rep_ready     (rep_ready),
    .rep_sent      (rep_sent)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // Drive inputs 1 ns after the edge, clear of the gated clocks
  task automatic step();
    @(posedge clk);
    #1000;
  endtask

  // Job under way, from its capture to its decoder start or failure report
  bit          job_open = 1'b0;
  int          job_kind;
  int          job_entry;
  int          job_bursts;
  int          job_block;
  logic [10:0] job_sch_pos;
  logic [15:0] job_freq;

  // Soft blocks handed to the decoder so far
  int decoder_jobs = 0;
  int bcch_decoded = 0;
  int sch_decoded = 0;
  int last_block = -1;
  int failure_reports = 0;
  int periods = 0;
  int sync_searches = 0;
  int bcch_issued = 0;

  function automatic logic [9:0] entry_arfcn(input int entry);
    return ba_arfcn[10*entry +: 10];
  endfunction

  // Block that the next decoder job must use: the other one than last time
  function automatic int expected_block();
    int block;
    if (last_block < 0) return -1;
    block = BLOCK_SIZE - last_block;
    if ($test$plusargs("break") && decoder_jobs == 1) block = BLOCK_SIZE - block;
    return block;
  endfunction

  // Check the equalizer's fields at each of its starts
  task automatic check_eq_start();
    int wanted;
    if (!job_open) begin
      fail("eq_start without a capture");
      return;
    end
    if (job_bursts == 0) begin
      job_block = expected_block();
      if (job_block < 0) begin
        if (eq_soft_base != 10'd0 && eq_soft_base != 10'(BLOCK_SIZE)) begin
          fail($sformatf("first job: eq_soft_base %0d is not a block base", eq_soft_base));
        end
        job_block = int'(eq_soft_base) & BLOCK_SIZE;
      end
    end
    if (job_kind == KIND_SCH) begin
      if (job_bursts != 0) fail("a second equalizer start in an SCH job");
      if (eq_sch != 1'b1) fail("eq_sch low in an SCH job");
      if (eq_base != job_sch_pos - 11'd42) fail($sformatf("SCH eq_base %0d, expected %0d", eq_base, job_sch_pos - 11'd42));
      wanted = job_block;
    end else begin
      if (eq_sch != 1'b0) fail("eq_sch high in a BCCH job");
      if (eq_tsc != 3'(job_entry + 3)) fail($sformatf("eq_tsc %0d, expected %0d", eq_tsc, job_entry + 3));
      if (eq_base != 11'(512 * job_bursts)) fail($sformatf("burst %0d: eq_base %0d, expected %0d", job_bursts, eq_base, 512 * job_bursts));
      wanted = job_block + BURST_SIZE * job_bursts;
    end
    if (int'(eq_soft_base) != wanted) begin
      fail($sformatf("decoder job %0d burst %0d: eq_soft_base %0d, expected %0d", decoder_jobs, job_bursts, eq_soft_base, wanted));
    end
    job_bursts++;
  endtask

  // Check the decoder's fields at its start
  task automatic check_dec_start();
    if (!job_open) begin
      fail("dec_start without a capture");
      return;
    end
    if (job_bursts != ((job_kind == KIND_SCH) ? 1 : 4)) fail($sformatf("%0d equalizer starts before the decoder", job_bursts));
    if (dec_sch != (job_kind == KIND_SCH)) fail($sformatf("dec_sch %0d", dec_sch));
    if (int'(dec_soft_base) != job_block) begin
      fail($sformatf("decoder job %0d: dec_soft_base %0d, expected %0d", decoder_jobs, dec_soft_base, job_block));
    end
    if (dec_ba_index != 5'(job_entry)) fail($sformatf("dec_ba_index %0d, expected %0d", dec_ba_index, job_entry));
    if (dec_arfcn != entry_arfcn(job_entry)) fail($sformatf("dec_arfcn %0d, expected %0d", dec_arfcn, entry_arfcn(job_entry)));
    if (job_kind == KIND_SCH && (dec_sch_pos != job_sch_pos || dec_freq != job_freq)) fail("SCH position or frequency not passed on");
    $display("decoder job %0d: %s entry %0d, soft block %0d, %0d bursts", decoder_jobs,
             (job_kind == KIND_SCH) ? "SCH " : "BCCH", job_entry, dec_soft_base, job_bursts);
    last_block = job_block;
    decoder_jobs++;
    if (job_kind == KIND_SCH) sch_decoded++;
    else bcch_decoded++;
    job_open = 1'b0;
  endtask

  // Expected gain of each entry, which only an accepted dwell changes
  logic [5:0] entry_gain [2] = '{GAIN_INIT, GAIN_INIT};
  int         dwell_entry;
  int         dwells_checked = 0;

  // A BA list write that drops entry 1 in the cycle of its dwell's meas_done
  bit drop_armed = 1'b0;
  bit drop_done = 1'b0;
  int drop_dwells = 0;

  // Responders for RXLEV, sync, the equalizer, the decoder and the layer-1 stream
  int meas_left = 0;
  int sync_left = 0;
  int eq_left = 0;
  int dec_left = 0;
  int sent_left = 0;
  int report_left = 0;

  initial begin
    forever begin
      step();
      cycle++;
      meas_done = 1'b0;
      sync_done = 1'b0;
      eq_done   = 1'b0;
      dec_done  = 1'b0;
      dec_sent  = 1'b0;
      rep_sent  = 1'b0;

      // Answer a dwell or capture with a result
      if (meas_start) begin
        if (meas_busy) fail("meas_start while RXLEV is busy");
        meas_busy = 1'b1;
        meas_left = (meas_mode == 2'd0) ? 18 : 40;
        if (meas_mode == 2'd0) begin
          dwell_entry = (meas_arfcn == ARFCN_1) ? 1 : 0;
          if (meas_arfcn != entry_arfcn(dwell_entry)) fail($sformatf("dwell on carrier %0d", meas_arfcn));
          if (meas_gain != entry_gain[dwell_entry]) begin
            fail($sformatf("dwell of entry %0d starts at gain %0d, expected %0d", dwell_entry, meas_gain,
                           entry_gain[dwell_entry]));
          end
          dwells_checked++;
          if (drop_done && dwell_entry == 1) drop_dwells++;
        end else begin
          if (job_open) fail("a capture starts before the last job reached the decoder");
          job_open   = 1'b1;
          job_kind   = (meas_mode == 2'd1) ? KIND_SCH : KIND_BCCH;
          job_entry  = (meas_arfcn == ARFCN_1) ? 1 : 0;
          job_bursts = 0;
          if (meas_arfcn != entry_arfcn(job_entry)) fail($sformatf("capture on carrier %0d", meas_arfcn));
          if (meas_mode == 2'd3) fail("capture in mode 3");
          if (job_kind == KIND_BCCH && meas_offset != 13'(1000 + job_entry)) fail($sformatf("BCCH meas_offset %0d", meas_offset));
        end
      end else if (meas_left > 0) begin
        meas_left--;
        if (meas_left == 0) begin
          meas_busy     = 1'b0;
          meas_done     = 1'b1;
          meas_ok       = 1'b1;
          meas_level    = 6'(20 + 7 * (meas_arfcn == ARFCN_1));
          meas_gain_out = meas_gain;
          if (meas_mode == 2'd0) begin
            meas_gain_out = meas_gain + GAIN_STEP;
            if (drop_armed && dwell_entry == 1) begin
              // Lower BA_COUNT to 1 as the result arrives, so that the dwell is stale and its gain is discarded
              ba_count   = 6'd1;
              drop_armed = 1'b0;
              drop_done  = 1'b1;
              $display("BA_COUNT lowered to 1 in the cycle of entry 1's meas_done, gain %0d discarded", meas_gain_out);
            end else begin
              entry_gain[dwell_entry] = meas_gain_out;
            end
          end
        end
      end

      // Find FCCH and SCH, except in one search
      if (sync_start) begin
        sync_busy  = 1'b1;
        sync_left  = 60;
        fcch_found = 1'b0;
        sch_found  = 1'b0;
      end else if (sync_left > 0) begin
        sync_left--;
        if (sync_left == 0) begin
          sync_busy   = 1'b0;
          sync_done   = 1'b1;
          fcch_found  = sync_searches != FAILED_SYNC;
          sch_found   = sync_searches != FAILED_SYNC;
          fcch_pos    = 11'(200 + 16 * sync_searches);
          fcch_freq   = 16'(16'h0140 + sync_searches);
          sch_pos     = fcch_found ? 11'(1300 + 16 * sync_searches) : 11'd0;
          job_sch_pos = sch_pos;
          job_freq    = fcch_freq;
          sync_searches++;
        end
      end

      // Equalize one burst
      if (eq_start) begin
        if (eq_busy) fail("eq_start while the equalizer is busy");
        check_eq_start();
        eq_busy = 1'b1;
        eq_left = 25;
      end else if (eq_left > 0) begin
        eq_left--;
        if (eq_left == 0) begin
          eq_busy = 1'b0;
          eq_done = 1'b1;
        end
      end

      // Decode, then send the message
      if (dec_start) begin
        if (dec_busy) fail("dec_start while the decoder is busy");
        check_dec_start();
        dec_busy = 1'b1;
        dec_left = 50;
      end else if (dec_left > 0) begin
        dec_left--;
        if (dec_left == 0) begin
          dec_done  = 1'b1;
          dec_ok    = 1'b1;
          dec_bsic  = 6'd37;
          dec_fn    = 19'h1a2b3;
          sent_left = 6;
        end
      end else if (sent_left > 0) begin
        sent_left--;
        if (sent_left == 0) begin
          dec_busy = 1'b0;
          dec_sent = 1'b1;
        end
      end

      // Take reports at once and let them leave a few cycles later
      if (rep_valid && rep_ready && rep_last) begin
        if (rep_data[31:28] == 4'd4) begin
          if (!job_open || job_kind != KIND_SCH) fail("failure report outside a reconfirmation");
          $display("failure report for entry %0d, no decoder job", rep_data[20:16]);
          failure_reports++;
          job_open = 1'b0;
        end else begin
          periods++;
        end
        report_left = 4;
      end else if (report_left > 0) begin
        report_left--;
        if (report_left == 0) rep_sent = 1'b1;
      end
    end
  end

  // Write one BCCH command, as the AHB slave would
  task automatic issue_bcch(input int entry);
    while (bcch_busy) step();
    bcch_entry  = 5'(entry);
    bcch_tsc    = 3'(entry + 3);
    bcch_offset = 13'(1000 + entry);
    bcch_gen    = ~bcch_gen;
    bcch_issued++;
    step();
  endtask

  // Wait for a condition with a bound
  task automatic wait_jobs(input int count);
    int limit;
    limit = 40000;
    while (decoder_jobs + failure_reports < count && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) fail($sformatf("stuck after %0d decoder jobs and %0d failure reports", decoder_jobs, failure_reports));
  endtask

  // Reset, then alternate BCCH reads with the reconfirmations that follow each period
  initial begin
    ba_arfcn[9:0]   = ARFCN_0;
    ba_arfcn[19:10] = ARFCN_1;
    if ($test$plusargs("break")) $display("break: expected soft block of decoder job 1 changed");

    repeat (4) step();
    hresetn = 1'b1;
    repeat (2) step();
    rst_n  = 1'b1;
    srst_n = 1'b1;
    repeat (2) step();

    for (int round = 0; round < BCCH_JOBS && errors == 0; round++) begin
      issue_bcch(round % 2);
      wait_jobs(2 * round + 1);
      wait_jobs(2 * round + 2);
    end

    // Drop entry 1 in the cycle of its meas_done, then raise BA_COUNT again and check the gain of its next dwell
    drop_armed = 1'b1;
    for (int limit = 40000; !drop_done && limit > 0; limit--) step();
    if (!drop_done) fail("no dwell of entry 1 to drop");
    repeat (50) step();
    ba_count = 6'd2;
    for (int limit = 40000; drop_dwells == 0 && limit > 0; limit--) step();
    if (drop_dwells == 0) fail("entry 1 was not measured again after BA_COUNT returned to 2");
    repeat (200) step();

    // Count what was covered
    $display("%0d decoder jobs (%0d BCCH, %0d SCH), %0d failure reports, %0d period reports", decoder_jobs, bcch_decoded,
             sch_decoded, failure_reports, periods);
    $display("%0d dwell gains checked, %0d dwells of entry 1 after the drop", dwells_checked, drop_dwells);
    if (bcch_decoded < BCCH_JOBS) fail($sformatf("%0d BCCH decoder jobs, expected %0d", bcch_decoded, BCCH_JOBS));
    if (sch_decoded < SCH_JOBS) fail($sformatf("%0d SCH decoder jobs, expected %0d", sch_decoded, SCH_JOBS));
    if (failure_reports != 1) fail($sformatf("%0d failure reports, expected 1", failure_reports));
    if (errors == 0) $display("PASS sched");
    else $display("FAIL sched (%0d errors)", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("ERROR watchdog expired");
    $display("FAIL sched (watchdog)");
    $finish;
  end

endmodule
