// Sync clock gate test
module tb_sync_gates;
  localparam int PERIOD    = 13333;
  localparam int SCENES    = 8;
  localparam int SAMPLES   = 2048;
  localparam int TAPS      = 8;
  localparam int TIMEOUT   = 40000;
  localparam int GATED     = 0;
  localparam int OPEN      = 1;

  // State codes of ncm_sync
  localparam int SCAN         = 1;
  localparam int ANGLE_FIRST  = 3;
  localparam int ANGLE_SECOND = 4;
  localparam int FINISH       = 5;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;
  logic srst_n;
  logic sync_start = 1'b0;
  logic stall = 1'b0;

  always begin
    #(PERIOD - PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  // Core reset as the top releases it
  ncm_reset_sync u_core_rst (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  ncm_sync_bit u_core_clr (
    .clk (clk),
    .d   (core_rst_n),
    .q   (srst_n)
  );

  // Outputs and read ports of both instances
  logic        sync_busy [2];
  logic        sync_done [2];
  logic        fcch_found [2];
  logic [10:0] fcch_pos [2];
  logic [15:0] fcch_freq [2];
  logic        sch_found [2];
  logic [10:0] sch_pos [2];
  logic        rd_req [2];
  logic [10:0] rd_addr [2];
  logic        rd_gnt [2];
  logic        rd_valid [2];
  logic [12:0] rd_i [2];
  logic [12:0] rd_q [2];
  logic [31:0] perf_sch_cycles [2];

  // Instance 0 runs its gates, and instance 1 has every gate held open by its test enable
  for (genvar k = 0; k < 2; k++) begin : g_unit
    ncm_sync #(
      .SCH_TAPS (TAPS)
    ) u_sync (
      .clk             (clk),
      .rst_n           (rst_n),
      .srst_n          (srst_n),
      .test_mode       (1'b0),
      .scan_en         (k == OPEN),
      .sync_start      (sync_start),
      .sync_busy       (sync_busy[k]),
      .sync_done       (sync_done[k]),
      .fcch_found      (fcch_found[k]),
      .fcch_pos        (fcch_pos[k]),
      .fcch_freq       (fcch_freq[k]),
      .sch_found       (sch_found[k]),
      .sch_pos         (sch_pos[k]),
      .rd_req          (rd_req[k]),
      .rd_addr         (rd_addr[k]),
      .rd_gnt          (rd_gnt[k]),
      .rd_valid        (rd_valid[k]),
      .rd_i            (rd_i[k]),
      .rd_q            (rd_q[k]),
      .perf_sch_cycles (perf_sch_cycles[k])
    );

    assign rd_gnt[k] = rd_req[k] & ~stall;
  end

  logic [25:0] samples [SCENES * SAMPLES];
  logic [63:0] results [SCENES];
  int          scene = 0;
  int          errors = 0;
  longint      cycle = 0;

  // Draw from a fixed generator so that every run is the same
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Capture read port of each instance, two cycles from grant to data
  logic        pending [2];
  logic        valid [2];
  logic [10:0] pending_addr [2];
  logic [10:0] valid_addr [2];
  int          stall_percent = 0;

  always @(posedge clk or negedge rst_n) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        pending[k] <= 1'b0;
        valid[k]   <= 1'b0;
      end else begin
        pending[k]      <= rd_gnt[k];
        pending_addr[k] <= rd_addr[k];
        valid[k]        <= pending[k];
        valid_addr[k]   <= pending_addr[k];
      end
    end
  end

  // Drive the inputs 1 ns after the edge, with noise on the data outside a valid cycle
  always @(posedge clk) begin
    logic [25:0] noise;
    #1000;
    cycle++;
    stall = (draw() % 100) < stall_percent;
    noise = 26'(draw());
    for (int k = 0; k < 2; k++) begin
      rd_valid[k] = valid[k];
      {rd_q[k], rd_i[k]} = valid[k] ? samples[scene * SAMPLES + int'(valid_addr[k])] : noise;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // Compare every output late in each cycle
  longint compared = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      check(sync_busy[GATED] == sync_busy[OPEN], "sync_busy differs");
      check(sync_done[GATED] == sync_done[OPEN], "sync_done differs");
      check(fcch_found[GATED] == fcch_found[OPEN], "fcch_found differs");
      check(fcch_pos[GATED] == fcch_pos[OPEN], "fcch_pos differs");
      check(fcch_freq[GATED] == fcch_freq[OPEN], "fcch_freq differs");
      check(sch_found[GATED] == sch_found[OPEN], "sch_found differs");
      check(sch_pos[GATED] == sch_pos[OPEN], "sch_pos differs");
      check(rd_req[GATED] == rd_req[OPEN], "rd_req differs");
      check(rd_addr[GATED] == rd_addr[OPEN], "rd_addr differs");
      check(perf_sch_cycles[GATED] == perf_sch_cycles[OPEN], "perf_sch_cycles differs");
    end
  end

  // Cycles in which a gated clock must stay stopped, judged late in the cycle before its edge
  // A lag shifts the window at phase 7, and its FCCH and lag stages end five cycles later, so phases 5 and 6 of a lag
  // have no work for the score clock unless a sample arrives.
  logic stop_control;
  logic stop_window;
  logic stop_score;
  logic lag_mode;
  int   state;

  assign state    = int'(g_unit[GATED].u_sync.state);
  assign lag_mode = state == SCAN && g_unit[GATED].u_sync.window_full && !g_unit[GATED].u_sync.lags_done;

  always @(negedge clk) begin
    logic idle;
    idle         = !sync_busy[GATED] && !sync_start && !sync_done[GATED] && srst_n;
    stop_control = idle;
    stop_window  = idle || (lag_mode && !g_unit[GATED].u_sync.last_phase) || state == ANGLE_FIRST
                   || state == ANGLE_SECOND || state == FINISH;
    stop_score   = idle || (lag_mode && (g_unit[GATED].u_sync.phase == 3'd5 || g_unit[GATED].u_sync.phase == 3'd6)
                   && !rd_valid[GATED]);
  end

  // Count the edges of each gated clock
  longint control_edges = 0;
  longint window_edges = 0;
  longint score_edges = 0;
  longint control_stopped = 0;
  longint window_stopped = 0;
  longint score_stopped = 0;
  longint control_leaks = 0;
  longint window_leaks = 0;
  longint score_leaks = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      control_stopped += longint'(stop_control);
      window_stopped  += longint'(stop_window);
      score_stopped   += longint'(stop_score);
    end
  end

  always @(posedge g_unit[GATED].u_sync.control_clk) begin
    control_edges++;
    if (rst_n && stop_control) control_leaks++;
  end

  always @(posedge g_unit[GATED].u_sync.window_clk) begin
    window_edges++;
    if (rst_n && stop_window) window_leaks++;
  end

  always @(posedge g_unit[GATED].u_sync.score_clk) begin
    score_edges++;
    if (rst_n && stop_score) score_leaks++;
  end

  // Run one search and check its result against the model
  // A positive reset_at resets the core after that many cycles, a negative one on entry to that state. With at_once
  // set, the start goes out in the cycle of the previous sync_done.
  task automatic search(input int index, input int stalls, input int reset_at, input bit at_once = 1'b0);
    int waited;
    scene         = index;
    stall_percent = stalls;
    if (!at_once) begin
      @(posedge clk);
      #1000;
    end
    sync_start = 1'b1;
    @(posedge clk);
    #1000;
    sync_start = 1'b0;
    waited = 0;
    while (!sync_done[OPEN] && waited < TIMEOUT) begin
      @(posedge clk);
      #1000;
      waited++;

      // Start again while busy, which the unit ignores
      if (waited % 997 == 0) begin
        sync_start = 1'b1;
      end else begin
        sync_start = 1'b0;
      end

      // Reset the core in mid-search
      if (reset_at != 0 && (waited == reset_at || state == -reset_at)) begin
        $display("progress: core reset at cycle %0d of the search, in state %0d", waited, state);
        #2000;
        core_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #3000;
        core_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #1000;
        return;
      end
    end
    sync_start = 1'b0;
    check(waited < TIMEOUT, $sformatf("scene %0d: no sync_done", index));
    @(negedge clk);
    check(fcch_found[OPEN] == results[index][55], $sformatf("scene %0d: fcch_found %0b, model %0b", index,
          fcch_found[OPEN], results[index][55]));
    check(fcch_pos[OPEN] == results[index][54:44], $sformatf("scene %0d: fcch_pos %0d, model %0d", index,
          fcch_pos[OPEN], results[index][54:44]));
    check(fcch_freq[OPEN] == results[index][43:28], $sformatf("scene %0d: fcch_freq %0d, model %0d", index,
          fcch_freq[OPEN], results[index][43:28]));
    check(sch_found[OPEN] == results[index][27], $sformatf("scene %0d: sch_found %0b, model %0b", index,
          sch_found[OPEN], results[index][27]));
    check(sch_pos[OPEN] == results[index][26:16], $sformatf("scene %0d: sch_pos %0d, model %0d", index,
          sch_pos[OPEN], results[index][26:16]));
    $display("progress: scene %0d, %0d%% stalls, done in %0d cycles, fcch %0b at %0d, sch %0b at %0d, perf %0d",
             index, stalls, waited, fcch_found[GATED], fcch_pos[GATED], sch_found[GATED], sch_pos[GATED],
             perf_sch_cycles[GATED]);
  endtask

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) cases = "build/gates/cases";
    $readmemh({cases, "/sync_scenes.hex"}, samples);
    $readmemh({cases, "/sync_results.hex"}, results);

    // Hold reset for a few edges, then let the unit idle
    repeat (5) @(posedge clk);
    #1000;
    core_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // Search every capture, some with read stalls, and restart one after a core reset
    search(0, 0, 0);
    repeat (37) @(posedge clk);
    search(1, 30, 0);
    search(2, 0, 0);
    search(3, 10, 0, 1'b1);
    repeat (1500) @(posedge clk);
    search(4, 60, 5000);
    repeat (25) @(posedge clk);
    search(4, 60, 0);
    search(5, 0, 0);
    repeat (3) @(posedge clk);
    search(6, 5, 0);
    search(7, 0, 0);
    search(0, 20, -ANGLE_FIRST);
    search(1, 0, -FINISH);
    search(0, 0, 0);
    repeat (2000) @(posedge clk);

    $display("progress: %0d cycles compared", compared);
    $display("progress: control clock %0d edges, %0d in %0d stopped cycles", control_edges, control_leaks,
             control_stopped);
    $display("progress: window clock %0d edges, %0d in %0d stopped cycles", window_edges, window_leaks,
             window_stopped);
    $display("progress: score clock %0d edges, %0d in %0d stopped cycles", score_edges, score_leaks, score_stopped);
    check(control_leaks == 0, "control clock ran while the unit was idle");
    check(window_leaks == 0, "window clock ran without a shift");
    check(score_leaks == 0, "score clock ran in a cycle without work");
    check(control_stopped > 0 && window_stopped > 0 && score_stopped > 0, "a stopped state was never reached");
    if (errors == 0) begin
      $display("PASS sync gates");
    end else begin
      $display("FAIL sync gates, %0d errors", errors);
    end
    $finish;
  end

endmodule
