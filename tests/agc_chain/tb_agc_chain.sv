// AGC gain latency chain
`timescale 1ps/1ps
module tb_agc_chain;
  localparam int  CORE_START = 1000;
  localparam int  RF_HIGH    = 19230;
  localparam int  RF_LOW     = 19231;
  localparam int  SETTLE     = 4;
  localparam int  WINDOW     = 32;
  localparam int  SPACING    = 4;
  localparam int  LAST       = SETTLE + WINDOW - 1;
  localparam int  STAGES     = 9;
  localparam int  FIRST_EDGE = 80;

  // Stages after the write edge, in chain order; the pop edge and the squares share one edge
  string stage_names [STAGES] = '{"stage1", "stage2", "pop", "squares", "energy", "sum", "lead", "lookup", "gain"};

  logic        core_clk = 1'b0;
  logic        rf_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic [11:0] rf_i = 12'd0;
  logic [11:0] rf_q = 12'd0;
  logic        rf_valid = 1'b0;
  logic        meas_start = 1'b0;
  logic        meas_busy;
  logic        meas_done;
  logic        meas_ok;
  logic [5:0]  meas_level;
  logic [5:0]  meas_gain_out;
  logic        cap_wr_en;
  logic [10:0] cap_wr_addr;
  logic [23:0] cap_wr_data;
  logic [5:0]  seq_gain;
  logic [9:0]  seq_arfcn;
  logic        seq_strobe;

  // Run settings in ps, period and sample delay required
  longint period = 0;
  longint rf_delay = -1;
  longint phase = 0;
  longint late = 0;
  int     errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t ps: %s", $time, what);
  endtask

  initial begin
    void'($value$plusargs("period_ps=%d", period));
    void'($value$plusargs("rf_delay_ps=%d", rf_delay));
    void'($value$plusargs("phase_ps=%d", phase));
    void'($value$plusargs("late_ps=%d", late));

    // Stop at once without a usable period or sample delay
    if (period < 2000 || rf_delay < 0 || rf_delay >= RF_HIGH + RF_LOW) begin
      fail($sformatf("no usable +period_ps (%0d) or +rf_delay_ps (%0d)", period, rf_delay));
      $display("RESULT FAIL latency=-1 errors=%0d", errors);
      $finish;
    end
  end

  // Clocks
  initial begin
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(period / 2);
      core_clk = 1'b0;
      #(period - period / 2);
    end
  end

  initial begin
    #(CORE_START + 1 + phase);
    forever begin
      rf_clk = 1'b1;
      #(RF_HIGH);
      rf_clk = 1'b0;
      #(RF_LOW);
    end
  end

  ncm_reset_sync u_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  ncm_rxlev dut (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .rf_clk           (rf_clk),
    .rf_i             (rf_i),
    .rf_q             (rf_q),
    .rf_valid         (rf_valid),
    .l1_gap           (1'b1),
    .cfg_settle       (8'(SETTLE)),
    .cfg_window       (2'd0),
    .cfg_windows      (2'd0),
    .cfg_agc_target   (8'd200),
    .cfg_rxlev_offset (8'd0),
    .meas_start       (meas_start),
    .meas_mode        (2'd0),
    .meas_arfcn       (10'd123),
    .meas_gain        (6'd32),
    .meas_offset      (13'd0),
    .meas_abort       (1'b0),
    .meas_busy        (meas_busy),
    .meas_done        (meas_done),
    .meas_ok          (meas_ok),
    .meas_level       (meas_level),
    .meas_gain_out    (meas_gain_out),
    .cap_wr_en        (cap_wr_en),
    .cap_wr_addr      (cap_wr_addr),
    .cap_wr_data      (cap_wr_data),
    .seq_gain         (seq_gain),
    .seq_arfcn        (seq_arfcn),
    .seq_strobe       (seq_strobe)
  );

  // Core edges and their times
  longint cycle = 0;
  longint last_core_edge = 0;
  longint core_spacing = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (last_core_edge > 0) core_spacing = $time - last_core_edge;
    last_core_edge = $time;
  end

  longint last_rf_edge = 0;
  int     rf_edges = 0;
  longint rf_spacing = 0;

  always @(posedge rf_clk) begin
    rf_edges = rf_edges + 1;
    if (last_rf_edge > 0) rf_spacing = $time - last_rf_edge;
    last_rf_edge = $time;
  end

  // Last window sample at the pins and at the write edge
  logic        tracking = 1'b0;
  logic [23:0] last_word;
  longint      arrival_time = 0;
  longint      arrival_cycle = 0;
  longint      write_time = 0;
  longint      write_cycle = 0;
  logic [2:0]  pointer;
  longint      stage_time [STAGES];
  longint      stage_cycle [STAGES];
  logic        seen [STAGES];

  initial begin
    for (int k = 0; k < STAGES; k++) begin
      seen[k] = 1'b0;
      stage_time[k] = 0;
      stage_cycle[k] = 0;
    end
  end

  // Take the write edge from the Gray write pointer, which changes at the same rf_clk edge as the storage word
  logic [2:0] previous_pointer;

  always @(posedge rf_clk) begin
    previous_pointer = dut.u_fifo.write_gray;
    #1;
    if (tracking && write_time == 0 && dut.u_fifo.write_gray != previous_pointer) begin
      write_time = $time - 1;
      write_cycle = cycle;
      pointer = dut.u_fifo.write_gray;
      if (dut.u_fifo.storage[dut.u_fifo.write_bin[1:0] - 2'd1] != last_word) fail("storage word is not the last sample");
    end
  end

  // Record a stage at the first core edge that shows the last sample or its result there
  task automatic note(input int stage, input bit condition);
    if (condition && !seen[stage]) begin
      seen[stage] = 1'b1;
      stage_time[stage] = $time - 1;
      stage_cycle[stage] = cycle;
    end
  endtask

  logic [2:0] first_stage;
  logic       late_used = 1'b0;

  // Hold the FIFO word at the read multiplexer in the middle of each cycle, which the next edge takes if it pops
  logic        word_valid = 1'b0;
  logic [23:0] word_taken = 24'd0;

  always @(negedge core_clk) begin
    word_valid = dut.u_fifo.sample_valid;
    word_taken = {dut.u_fifo.sample_q, dut.u_fifo.sample_i};
  end

  // Check the partial squares of the last sample, signed high halves and unsigned low halves
  task automatic check_squares();
    logic signed [5:0] i_high;
    logic signed [5:0] q_high;
    logic signed [6:0] i_low;
    logic signed [6:0] q_low;
    i_high = last_word[11:6];
    q_high = last_word[23:18];
    i_low  = {1'b0, last_word[5:0]};
    q_low  = {1'b0, last_word[17:12]};
    if (dut.u_power.i_high_square !== 11'(i_high * i_high) || dut.u_power.q_high_square !== 11'(q_high * q_high)
        || dut.u_power.i_cross !== 12'(i_high * i_low) || dut.u_power.q_cross !== 12'(q_high * q_low)
        || dut.u_power.i_low_square !== 12'(last_word[5:0] * last_word[5:0])
        || dut.u_power.q_low_square !== 12'(last_word[17:12] * last_word[17:12])) begin
      fail("partial squares at the pop edge are not those of the last sample");
    end
  endtask

  always @(posedge core_clk) begin
    #1;
    if (write_time > 0) begin
      first_stage = {dut.u_fifo.g_pointer_sync[2].u_write_sync.stage1, dut.u_fifo.g_pointer_sync[1].u_write_sync.stage1,
                     dut.u_fifo.g_pointer_sync[0].u_write_sync.stage1};
      note(0, first_stage == pointer);
      note(1, dut.u_fifo.write_gray_core == pointer && seen[0]);
      note(2, dut.u_fifo.read_gray == pointer && seen[1]);
      note(3, dut.u_power.split_valid && dut.u_power.split_last && seen[2]);
      note(4, dut.u_power.energy_valid && dut.u_power.energy_last && seen[3]);
      note(5, dut.u_power.power_done && seen[4]);
      note(6, dut.u_power.norm_done && seen[5]);
      note(7, dut.u_power.db_valid && seen[6]);
      note(8, seq_strobe && seen[7]);
      if (seen[2] && stage_cycle[2] == cycle) begin
        if (!word_valid || word_taken != last_word) fail("the pop edge did not take the last sample from the FIFO word");
        check_squares();
      end
    end
  end

  // Make the first stage resolve one edge late when its edge falls within late_ps of the write edge
  // Force the stage in the edge's own time step, ahead of its nonblocking update and of the monitor 1 ps later.
  // It then holds the old pointer for one cycle and takes the new one at the next edge.
  initial begin
    logic [2:0] was;
    wait (write_time > 0);
    @(posedge core_clk);
    was = {dut.u_fifo.g_pointer_sync[2].u_write_sync.stage1, dut.u_fifo.g_pointer_sync[1].u_write_sync.stage1,
           dut.u_fifo.g_pointer_sync[0].u_write_sync.stage1};
    if ($time - write_time < late) begin
      force dut.u_fifo.g_pointer_sync[0].u_write_sync.stage1 = was[0];
      force dut.u_fifo.g_pointer_sync[1].u_write_sync.stage1 = was[1];
      force dut.u_fifo.g_pointer_sync[2].u_write_sync.stage1 = was[2];
      late_used = 1'b1;
      @(posedge core_clk);
      release dut.u_fifo.g_pointer_sync[0].u_write_sync.stage1;
      release dut.u_fifo.g_pointer_sync[1].u_write_sync.stage1;
      release dut.u_fifo.g_pointer_sync[2].u_write_sync.stage1;
    end
  end

  // Drive the dwell
  initial begin
    #200000;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    $display("progress: core_clk %0d ps, rf_clk phase %0d ps, samples %0d ps after rf_clk", period, phase, rf_delay);

    // Start a level dwell and wait for the tune word
    #1000;
    meas_start = 1'b1;
    @(posedge core_clk);
    #1000;
    meas_start = 1'b0;
    wait (seq_strobe);
    @(posedge core_clk);
    if (!meas_busy) fail("dwell did not start");
    if (rf_edges >= FIRST_EDGE - 1) fail("dwell started after the first sample's rf_clk edge");

    // Offer the settle and window samples from a fixed rf_clk edge, every fourth edge
    // The first sample waits for a fixed edge count, so that the phase setting alone moves the write edge against core_clk.
    wait (rf_edges == FIRST_EDGE - 1);
    for (int k = 0; k <= LAST; k++) begin
      @(posedge rf_clk);
      #(rf_delay);
      rf_i = 12'(16'h0123 + 16'(k * 37));
      rf_q = 12'(16'h0456 - 16'(k * 11));
      rf_valid = 1'b1;
      if (k == LAST) begin
        last_word = {rf_q, rf_i};
        arrival_time = $time;
        arrival_cycle = cycle;
        tracking = 1'b1;
      end
      @(posedge rf_clk);
      #(rf_delay);
      rf_valid = 1'b0;
      rf_i = 12'hABC;
      rf_q = 12'hDEF;
      repeat (SPACING - 2) @(posedge rf_clk);
    end

    // Wait for the gain word
    fork
      wait (seen[8]);
      #(40 * period);
    join_any
    disable fork;
    repeat (4) @(posedge core_clk);
    report();
    $finish;
  end

  // Print one line of edges counted from the arrival, as the top-level testbench counts them
  task automatic report();
    string line;
    longint first_edge;
    if (!seen[8]) fail("no gain word after the last sample");
    if (write_time == 0) fail("last sample never written");
    if (write_time - arrival_time >= RF_HIGH + RF_LOW) fail("last sample not written at the next rf_clk edge");
    if ((arrival_time - CORE_START) % period == 0 || (write_time - CORE_START) % period == 0) begin
      fail("a core_clk edge coincides with the arrival or the write edge");
    end
    first_edge = write_time + period - (write_time - CORE_START) % period;
    if (seen[0] && stage_time[0] != first_edge + (late_used ? period : 0)) fail("first stage missed its core edge after the write");
    line = $sformatf("CHAIN period_ps=%0d rf_delay_ps=%0d phase_ps=%0d late_ps=%0d late=%0d core_spacing_ps=%0d rf_spacing_ps=%0d",
                     period, rf_delay, phase, late, late_used, core_spacing, rf_spacing);
    line = {line, $sformatf(" wait_ps=%0d phi_ps=%0d write=%0d", write_time - arrival_time, first_edge - write_time,
                            write_cycle - arrival_cycle)};
    for (int k = 0; k < STAGES; k++) begin
      line = {line, $sformatf(" %s=%0d", stage_names[k], seen[k] ? stage_cycle[k] - arrival_cycle : -1)};
    end
    $display("%s", line);
    $display("RESULT %s latency=%0d errors=%0d", errors == 0 ? "PASS" : "FAIL",
             seen[8] ? stage_cycle[8] - arrival_cycle : -1, errors);
  endtask

endmodule
