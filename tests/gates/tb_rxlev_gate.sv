// RXLEV clock gate test
`timescale 1ns / 1ps

module tb_rxlev_gate;
  localparam real PERIOD    = 13.333;
  localparam real RF_HALF   = 19.2305;
  localparam real EARLY     = 2.0;
  localparam real LATE      = 15.4;
  localparam real RESET_MIN = 160.0;
  localparam int  SHIFT     = 50;

  // Dwell endings
  localparam int NORMAL     = 0;
  localparam int GAP_FALLS  = 1;
  localparam int ABORT      = 2;
  localparam int RESET      = 3;
  localparam int GAP_CLOSED = 4;
  localparam int RESTART    = 5;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLOSE = 3'd7;

  reg          core_clk = 1'b0;
  reg          rf_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  wire         rst_n;
  reg          scan_en = 1'b0;
  reg   [11:0] rf_i = 12'd0;
  reg   [11:0] rf_q = 12'd0;
  reg          rf_valid = 1'b0;
  reg          l1_gap = 1'b1;
  reg   [7:0]  cfg_settle = 8'd0;
  reg   [1:0]  cfg_window = 2'd0;
  reg   [1:0]  cfg_windows = 2'd0;
  reg   [7:0]  cfg_agc_target = 8'd0;
  reg   [7:0]  cfg_rxlev_offset = 8'd0;
  reg          meas_start = 1'b0;
  reg   [1:0]  meas_mode = 2'd0;
  reg   [9:0]  meas_arfcn = 10'd0;
  reg   [5:0]  meas_gain = 6'd0;
  reg   [12:0] meas_offset = 13'd0;
  reg          meas_abort = 1'b0;

  // Outputs of the gated copy and of the copy with every gate open
  wire        busy [2];
  wire        done [2];
  wire        ok [2];
  wire [5:0]  level [2];
  wire [5:0]  gain_out [2];
  wire        wr_en [2];
  wire [10:0] wr_addr [2];
  wire [23:0] wr_data [2];
  wire [5:0]  gain [2];
  wire [9:0]  arfcn [2];
  wire        strobe [2];

  // Clocks, with rf_clk at a drawn phase
  real rf_phase = 3.1;

  always #6.6665 core_clk = !core_clk;

  initial begin
    #(rf_phase);
    forever #(RF_HALF) rf_clk = !rf_clk;
  end

  ncm_reset_sync u_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  ncm_rxlev u_gated (
    .clk (core_clk), .rst_n (rst_n), .core_rst_n (core_rst_n), .test_mode (1'b0), .scan_en (scan_en),
    .rf_clk (rf_clk), .rf_i (rf_i), .rf_q (rf_q), .rf_valid (rf_valid), .l1_gap (l1_gap),
    .cfg_settle (cfg_settle), .cfg_window (cfg_window), .cfg_windows (cfg_windows),
    .cfg_agc_target (cfg_agc_target), .cfg_rxlev_offset (cfg_rxlev_offset),
    .meas_start (meas_start), .meas_mode (meas_mode), .meas_arfcn (meas_arfcn), .meas_gain (meas_gain),
    .meas_offset (meas_offset), .meas_abort (meas_abort),
    .meas_busy (busy[0]), .meas_done (done[0]), .meas_ok (ok[0]), .meas_level (level[0]),
    .meas_gain_out (gain_out[0]), .cap_wr_en (wr_en[0]), .cap_wr_addr (wr_addr[0]), .cap_wr_data (wr_data[0]),
    .seq_gain (gain[0]), .seq_arfcn (arfcn[0]), .seq_strobe (strobe[0])
  );

  // scan_en reaches only the test enables of the unit's gates, so tying it high opens every gate of this copy
  ncm_rxlev u_open (
    .clk (core_clk), .rst_n (rst_n), .core_rst_n (core_rst_n), .test_mode (1'b0), .scan_en (1'b1),
    .rf_clk (rf_clk), .rf_i (rf_i), .rf_q (rf_q), .rf_valid (rf_valid), .l1_gap (l1_gap),
    .cfg_settle (cfg_settle), .cfg_window (cfg_window), .cfg_windows (cfg_windows),
    .cfg_agc_target (cfg_agc_target), .cfg_rxlev_offset (cfg_rxlev_offset),
    .meas_start (meas_start), .meas_mode (meas_mode), .meas_arfcn (meas_arfcn), .meas_gain (meas_gain),
    .meas_offset (meas_offset), .meas_abort (meas_abort),
    .meas_busy (busy[1]), .meas_done (done[1]), .meas_ok (ok[1]), .meas_level (level[1]),
    .meas_gain_out (gain_out[1]), .cap_wr_en (wr_en[1]), .cap_wr_addr (wr_addr[1]), .cap_wr_data (wr_data[1]),
    .seq_gain (gain[1]), .seq_arfcn (arfcn[1]), .seq_strobe (strobe[1])
  );

  // Gate pins of the gated copy
  wire dwell_enable = u_gated.u_dwell_gate.enable;
  wire power_enable = u_gated.u_power.u_power_gate.enable;
  wire dwell_clk    = u_gated.dwell_clk;
  wire power_clk    = u_gated.u_power.power_clk;

  // Own random generator, so that the stimulus does not depend on the simulator
  logic [31:0] random_state = 32'h2545F491;

  function automatic integer draw(input integer range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    draw = random_state % range;
  endfunction

  integer errors = 0;

  task automatic fail(input string text);
    if (errors < 20) $display("ERROR at %0.3f ns: %0s", $realtime, text);
    errors = errors + 1;
  endtask

  // Samples: one every `spacing` rf_clk cycles, 2.0 or 15.4 ns after the edge, also while idle
  integer spacing = 4;
  integer amplitude = 0;
  reg     rf_on = 1'b1;
  integer rf_count = 0;
  integer samples_sent = 0;

  initial begin
    forever begin
      @(posedge rf_clk);
      if (draw(2) == 0) #(EARLY);
      else #(LATE);
      rf_count = rf_count + 1;
      if (rf_on && rf_count >= spacing) begin
        rf_count = 0;
        rf_valid = 1'b1;
        samples_sent = samples_sent + 1;
        if (draw(16) == 0) begin
          rf_i = 12'h800;
          rf_q = 12'h800;
        end else begin
          rf_i = 12'($signed(12'(draw(4096))) >>> amplitude);
          rf_q = 12'($signed(12'(draw(4096))) >>> amplitude);
        end
      end else begin
        rf_valid = 1'b0;
        rf_i = 12'(draw(4096));
        rf_q = 12'(draw(4096));
      end
    end
  end

  // Compare the copies in the middle of every cycle
  integer cycles = 0;
  integer compared = 0;
  reg     started = 1'b0;

  always @(negedge core_clk) begin
    if (^{dwell_enable, power_enable} === 1'bx) begin
      fail($sformatf("unknown gate enable: dwell %b power %b", dwell_enable, power_enable));
    end
    if (started) begin
      compared = compared + 1;
      if ({busy[0], done[0], ok[0], level[0], gain_out[0], wr_en[0], wr_addr[0], wr_data[0], gain[0], arfcn[0], strobe[0]}
          !== {busy[1], done[1], ok[1], level[1], gain_out[1], wr_en[1], wr_addr[1], wr_data[1], gain[1], arfcn[1], strobe[1]}) begin
        fail($sformatf("outputs differ: gated busy %b done %b ok %b level %0d gain_out %0d wr %b %h %h seq %0d %0d %b, open busy %b done %b ok %b level %0d gain_out %0d wr %b %h %h seq %0d %0d %b",
                       busy[0], done[0], ok[0], level[0], gain_out[0], wr_en[0], wr_addr[0], wr_data[0], gain[0], arfcn[0], strobe[0],
                       busy[1], done[1], ok[1], level[1], gain_out[1], wr_en[1], wr_addr[1], wr_data[1], gain[1], arfcn[1], strobe[1]));
      end
      if (^{busy[0], done[0], ok[0], level[0], gain_out[0], wr_en[0], gain[0], arfcn[0], strobe[0]} === 1'bx) begin
        fail("unknown control output");
      end
    end
  end

  // Cycles in which a gate must stay closed, judged from the open copy's state
  reg     dwell_idle;
  reg     dwell_between;
  reg     power_quiet;
  integer idle_cycles = 0;
  integer between_cycles = 0;
  integer power_quiet_cycles = 0;

  always @(negedge core_clk) begin
    dwell_idle    = started && !scan_en && (u_open.state == IDLE) && !meas_start && !done[1] && !strobe[1] &&
                    !u_open.db_valid;
    dwell_between = started && !scan_en && (u_open.state != IDLE) && (u_open.state != CLOSE) &&
                    !u_open.sample_valid && !meas_abort && u_open.gap && !done[1] && !strobe[1] && !u_open.db_valid;
    power_quiet   = started && !scan_en && !u_open.u_power.split_valid && !u_open.u_power.energy_valid &&
                    !u_open.u_power.power_done && !u_open.u_power.norm_done;
    if (dwell_idle) idle_cycles = idle_cycles + 1;
    if (dwell_between) between_cycles = between_cycles + 1;
    if (power_quiet) power_quiet_cycles = power_quiet_cycles + 1;
  end

  // Count the cycles in each state and the dwells cut in each state
  integer state_cycles [8];
  integer state_stops [8];

  initial begin
    for (integer k = 0; k < 8; k = k + 1) begin
      state_cycles[k] = 0;
      state_stops[k]  = 0;
    end
  end

  always @(negedge core_clk) begin
    if (started) begin
      state_cycles[u_open.state] = state_cycles[u_open.state] + 1;
      if (u_open.stop) state_stops[u_open.state] = state_stops[u_open.state] + 1;
    end
  end

  // Count the edges that each gate passes
  integer dwell_edges = 0;
  integer power_edges = 0;
  integer dwell_idle_edges = 0;
  integer dwell_between_edges = 0;
  integer power_quiet_edges = 0;

  always @(posedge core_clk) begin
    if (started) cycles = cycles + 1;
  end

  always @(posedge dwell_clk) begin
    if (started) dwell_edges = dwell_edges + 1;
    if (dwell_idle) dwell_idle_edges = dwell_idle_edges + 1;
    if (dwell_between) dwell_between_edges = dwell_between_edges + 1;
    if ((dwell_idle || dwell_between) && dwell_idle_edges + dwell_between_edges <= 5) begin
      fail($sformatf("dwell gate passed an edge %0s", dwell_idle ? "while idle" : "between samples"));
    end
  end

  always @(posedge power_clk) begin
    if (started) power_edges = power_edges + 1;
    if (power_quiet) begin
      power_quiet_edges = power_quiet_edges + 1;
      if (power_quiet_edges <= 5) fail("power gate passed an edge with no sample in its stages");
    end
  end

  // Drive inputs 1 ns after a core_clk edge
  task automatic next_cycle(input integer count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    #(RESET_MIN + 1.0 * draw(30));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_start(input integer mode);
    meas_start  = 1'b1;
    meas_mode   = 2'(mode);
    meas_arfcn  = 10'(draw(1024));
    meas_gain   = 6'(draw(64));
    meas_offset = 13'(draw(300));
    next_cycle(1);
    meas_start  = 1'b0;
    meas_mode   = 2'(draw(4));
    meas_gain   = 6'(draw(64));
    meas_offset = 13'(draw(8192));
  endtask

  task automatic scramble_settings();
    cfg_settle       = 8'(draw(256));
    cfg_window       = 2'(draw(4));
    cfg_windows      = 2'(draw(4));
    cfg_agc_target   = 8'(draw(256));
    cfg_rxlev_offset = 8'(draw(256));
  endtask

  // Wait for the end of a dwell, or cut it after a drawn number of cycles or by an abort in a given state
  task automatic run_dwell(input integer number, input integer mode, input integer ending, input integer cut_after,
                           input integer cut_state = 0);
    integer waited;
    integer strobes;
    integer writes;
    integer samples_before;

    samples_before = samples_sent;
    cfg_settle       = 8'(draw(4) == 0 ? 0 : draw(24));
    cfg_window       = 2'(draw(3) == 0 ? draw(4) : 0);
    cfg_windows      = 2'(draw(4));
    cfg_agc_target   = 8'(draw(256));
    cfg_rxlev_offset = 8'(draw(256));
    amplitude        = draw(12);
    l1_gap           = (ending != GAP_CLOSED);
    next_cycle(1 + draw(3));
    pulse_start(mode);
    scramble_settings();

    waited  = 0;
    strobes = 0;
    writes  = 0;
    while ((busy[1] || waited < 4) && waited < 200000) begin
      next_cycle(1);
      waited = waited + 1;
      if (strobe[1]) strobes = strobes + 1;
      if (wr_en[1]) writes = writes + 1;

      // Pause the samples for a while to leave long stretches between them
      if (waited % 700 == 0 && draw(3) == 0) begin
        rf_on = 1'b0;
      end else if (!rf_on && draw(40) == 0) begin
        rf_on = 1'b1;
      end

      if (waited == cut_after) begin
        case (ending)
          GAP_FALLS: begin
            l1_gap = 1'b0;
            next_cycle(1 + draw(3));
            l1_gap = 1'b1;
          end
          ABORT: begin
            meas_abort = 1'b1;
            next_cycle(1);
            meas_abort = 1'b0;
          end
          RESET: core_reset();
          RESTART: begin
            pulse_start(draw(3));
            if (mode != 0) begin
              ending    = GAP_FALLS;
              cut_after = waited + 1 + draw(3000);
            end
          end
          default: ;
        endcase
      end

      // Abort at a drawn cycle of the given state, which the open copy shows after the edge
      if (cut_state != 0 && u_open.state == 3'(cut_state) && draw(4) == 0) begin
        meas_abort = 1'b1;
        next_cycle(1);
        meas_abort = 1'b0;
        cut_state  = 0;
      end
    end
    rf_on = 1'b1;
    if (waited >= 200000) fail($sformatf("dwell %0d did not end", number));
    $display("dwell %0d: mode %0d ending %0d after %0d cycles, %0d samples sent, %0d strobes, %0d writes, %0d errors",
             number, mode, ending, waited, samples_sent - samples_before, strobes, writes, errors);
  endtask

  // Scenario
  integer dwells = 40;
  integer seed = 1;

  initial begin
    integer mode;
    integer ending;
    integer shift_dwell;
    integer shift_power;
    integer number;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dwells=%d", dwells));
    random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
    rf_phase = 0.001 * draw(38461);
    $display("rxlev gate test: seed %0d, %0d random dwells, rf_clk phase %0.3f ns", seed, dwells, rf_phase);

    if ($test$plusargs("break_open")) begin
      $display("break: the power gate of the gated copy is forced open");
      force u_gated.u_power.power_clk = core_clk;
    end

    // Leave reset with samples arriving
    #200 core_rst_n = 1'b1;
    next_cycle(10);
    started = 1'b1;
    next_cycle(100);

    // Each mode to its end, at the workload rate and at the fastest rate
    spacing = 4;
    run_dwell(1, 0, NORMAL, 0);
    spacing = 1;
    run_dwell(2, 1, NORMAL, 0);
    run_dwell(3, 2, NORMAL, 0);
    spacing = 24;
    run_dwell(4, 0, NORMAL, 0);

    // Abort a dwell in each state that a cut can meet, so that every seed covers them whatever the sample timing
    number = 5;
    spacing = 4;
    for (integer target = 1; target < 7; target = target + 1) begin
      for (integer tries = 0; target != 3 && state_stops[target] == 0 && tries < 8; tries = tries + 1) begin
        mode = (target == 4) ? 1 : (target >= 5) ? 2 : 0;
        run_dwell(number, mode, ABORT, 0, target);
        number = number + 1;
      end
    end

    // Random dwells, mostly cut short
    for (integer last = number + dwells; number < last; number = number + 1) begin
      integer pick;
      pick    = draw(8);
      spacing = (pick < 4) ? 4 : (pick < 6) ? 1 + draw(3) : (pick == 6) ? 6 : 24;
      mode    = (draw(3) == 0) ? 0 : draw(3);
      ending  = draw(6);
      if (ending == NORMAL && mode != 0) ending = GAP_FALLS;
      run_dwell(number, mode, ending, 1 + draw(mode == 0 ? 1500 : 4000));
      next_cycle(draw(300));
    end

    // Scan shift opens every gate
    next_cycle(20);
    shift_dwell = dwell_edges;
    shift_power = power_edges;
    scan_en = 1'b1;
    next_cycle(SHIFT);
    scan_en = 1'b0;
    next_cycle(2);
    if (dwell_edges - shift_dwell != SHIFT || power_edges - shift_power != SHIFT) begin
      fail($sformatf("scan_en high for %0d cycles: dwell gate passed %0d edges, power gate %0d", SHIFT,
                     dwell_edges - shift_dwell, power_edges - shift_power));
    end

    // Report
    $display("compared %0d cycles at the unit's outputs", compared);
    $display("dwell gate open at %0d of %0d edges (%0.2f%%), power gate at %0d (%0.2f%%)", dwell_edges, cycles,
             100.0 * dwell_edges / cycles, power_edges, 100.0 * power_edges / cycles);
    $display("edges passed while the gate must be closed: dwell gate %0d of %0d idle and %0d of %0d between samples, power gate %0d of %0d",
             dwell_idle_edges, idle_cycles, dwell_between_edges, between_cycles, power_quiet_edges, power_quiet_cycles);
    $display("cycles in states 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", state_cycles[0], state_cycles[1],
             state_cycles[2], state_cycles[3], state_cycles[4], state_cycles[5], state_cycles[6], state_cycles[7]);
    $display("dwells cut in states 1 to 6: %0d %0d %0d %0d %0d %0d", state_stops[1], state_stops[2], state_stops[3],
             state_stops[4], state_stops[5], state_stops[6]);
    for (integer k = 1; k < 8; k = k + 1) begin
      if (state_cycles[k] == 0) fail($sformatf("state %0d never reached", k));
    end
    for (integer k = 1; k < 7; k = k + 1) begin
      if (state_stops[k] == 0 && k != 3) fail($sformatf("no dwell cut in state %0d", k));
    end
    if (idle_cycles < 1000 || between_cycles < 1000 || power_quiet_cycles < 1000) begin
      fail("too few cycles in which a gate must be closed");
    end
    if (dwell_idle_edges + dwell_between_edges + power_quiet_edges != 0) begin
      fail("a gate passed edges while it must be closed");
    end
    if (errors == 0) $display("PASS rxlev_gate seed %0d", seed);
    else $display("FAIL rxlev_gate seed %0d (%0d errors)", seed, errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("FAIL rxlev_gate (watchdog)");
    $finish;
  end

endmodule
