// Neighbour-cell engine testbench
`timescale 1ns/1ps

module ncm_tb;

  // Measurement settings shared with the case generator
  localparam int SETTLE = 4;
  localparam int WINDOW = 32;
  localparam int WINDOWS = 2;
  localparam int GAIN_INIT = 32;
  localparam logic [31:0] MEAS_SETTINGS = 32'h0020_0404;
  localparam logic [31:0] MEAS_FOUR_WINDOWS = 32'h0020_0C04;
  localparam logic [31:0] MEAS_NO_SETTLE = 32'h0020_0400;
  localparam int SEGMENT = 4096;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_FLOOR = 9;

  // Case profiles
  localparam int NO_FCCH = 41;
  localparam int NO_SCH = 42;
  localparam int DEROTATION = 48;
  localparam int BCCH = 49;
  localparam int BCCH_NOISY = 50;
  localparam int THRESHOLD = 51;
  localparam int CARRY = 52;
  localparam int BCCH_EDGE = 53;
  localparam int BCCH_TSC = 5;
  localparam int BCCH_OFFSET = 100;
  localparam int LOW_TONE = 3;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] BA_COUNT = 12'h004;
  localparam logic [11:0] MEAS_CFG = 12'h008;
  localparam logic [11:0] AGC_CFG = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] BCCH_CMD = 12'h018;
  localparam logic [11:0] ID = 12'h01C;
  localparam logic [11:0] CONFIG = 12'h020;
  localparam logic [11:0] BA_ENTRY = 12'h100;
  localparam logic [11:0] LEVEL = 12'h200;
  localparam logic [11:0] RANK = 12'h280;
  localparam logic [11:0] STATUS = 12'h2A0;
  localparam logic [11:0] SCH_RESULT0 = 12'h2A4;
  localparam logic [11:0] SCH_RESULT1 = 12'h2A8;
  localparam logic [11:0] PERF_SCH_CYCLES = 12'h2AC;
  localparam logic [11:0] PERF_EQ_CYCLES = 12'h2B0;
  localparam logic [11:0] PERF_EQ_SYMBOLS = 12'h2B4;

  localparam logic [31:0] MEAS_RESET = 32'h0020_0510;
  localparam logic [31:0] AGC_RESET = 32'h0000_2EC8;
  localparam logic [31:0] ID_VALUE = 32'h4E43_4D01;

  // Input delays after the clock edge, inside the port windows at every core_clk period from 10.0 ns
  localparam real AHB_DELAY = 4.0;
  localparam real L1_DELAY = 2.0;

  // Ports
  logic        core_clk;
  logic        hclk;
  logic        core_rst_n;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [31:0] l1_data;
  logic        l1_valid;
  logic        l1_last;
  logic        l1_ready;
  logic        l1_gap;
  logic        l1_irq;
  logic        rf_clk;
  logic [11:0] rf_i;
  logic [11:0] rf_q;
  logic        rf_valid;
  logic [5:0]  seq_gain;
  logic [9:0]  seq_arfcn;
  logic        seq_strobe;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ncm dut (
    .core_clk   (core_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .l1_data    (l1_data),
    .l1_valid   (l1_valid),
    .l1_last    (l1_last),
    .l1_ready   (l1_ready),
    .l1_gap     (l1_gap),
    .l1_irq     (l1_irq),
    .rf_clk     (rf_clk),
    .rf_i       (rf_i),
    .rf_q       (rf_q),
    .rf_valid   (rf_valid),
    .seq_gain   (seq_gain),
    .seq_arfcn  (seq_arfcn),
    .seq_strobe (seq_strobe),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Single-slave bus
  assign hready = hreadyout;

  // Case tables
  logic [19:0] profile_table [64];
  logic [35:0] radio_table [4096];
  logic [31:0] stream_table [8192];
  logic [23:0] raw_table [20480];
  logic [54:0] sch_table [256];
  logic [31:0] bcch_table [72];
  logic [19:0] rank_vectors [2560];

  // Run settings
  string test_name;
  int    seed;
  real   core_period;
  real   period_scale;
  int    core_reset_cycles;
  real   core_reset_ns;
  int    inflight_cycles;
  real   rf_period;
  real   rf_phase;
  real   rf_delay;
  real   rf_stretch;
  real   release_delay;
  logic  wake_late;
  int    rf_spacing;
  int    errors;
  longint cycle;

  initial begin
    test_name = "workload";
    seed = 1;
    core_period = 13.333;
    rf_period = 38.461;
    rf_phase = 3.1;
    rf_delay = 2.0;
    rf_stretch = 0.0;
    rf_spacing = 4;
    release_delay = AHB_DELAY;
    errors = 0;
    cycle = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("rf_phase_ns=%f", rf_phase));
    void'($value$plusargs("hresetn_release_ns=%f", release_delay));
    wake_late = $test$plusargs("wake_after_reset");

    // Scale the port windows and cycle phases from the 13.333 ns grade
    period_scale = core_period / 13.333;

    // Hold a minimum core reset for whole core_clk cycles and at least 160 ns
    // Twelve cycles at 13.333 ns are 4 ps short of 160 ns and count as 160 ns, so that grade keeps its 160.0 ns holds.
    core_reset_cycles = int'($ceil(160.0 / core_period - 0.001));
    core_reset_ns = core_reset_cycles * core_period;
    if (core_reset_ns < 160.0) begin
      core_reset_ns = 160.0;
    end

    // Count a sample as in flight until the fourth core_clk edge after the rf_clk edge that takes it
    // The bound allows one rf_clk phase stretched by a core cycle, which gives 8 cycles at 13.333 ns.
    inflight_cycles = 4 + int'($ceil((rf_period - 2.0) / core_period + 1.0));
  end

  // Report a failed check
  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at %.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_run();
    $display("progress: %0d layer-1 messages checked, l1_ready low for %0d cycles of a waiting word", messages_seen, l1_wait_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Draw from the bench's own generator so that every simulator gives the same stimulus
  int unsigned random_state;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // core_clk and hclk share rising edges
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    #0.1;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      hclk = ~hclk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // The radio stops rf_clk low while it sleeps
  logic rf_asleep = 1'b0;

  initial begin
    rf_clk = 1'b0;
    #0.2;
    #(rf_phase);
    forever begin
      #(rf_period / 2.0 + rf_stretch);
      rf_stretch = 0.0;
      rf_clk = ~rf_clk;
      if (!rf_clk && rf_asleep) begin
        wait (!rf_asleep);
      end
    end
  end

  // AHB-Lite master

  logic ahb_busy;
  logic ahb_in_data;
  int   reset_epoch;

  function automatic logic core_side(input logic [11:0] address);
    return (address >= LEVEL && address < LEVEL + 12'h080) || (address >= RANK && address < RANK + 12'h018)
           || (address >= STATUS && address <= PERF_EQ_SYMBOLS);
  endfunction

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic aligned,
                              output logic [31:0] rdata, output logic resp);
    logic first_error;
    int waits;
    int epoch;
    wait (!ahb_busy);
    ahb_busy = 1'b1;

    // Address phase
    if (!aligned) begin
      @(posedge hclk);
      #(AHB_DELAY);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    // Data phase
    @(posedge hclk);
    #(AHB_DELAY);
    ahb_in_data = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = 3'b010;
    hwdata = write ? wdata : 32'h0;
    first_error = 1'b0;
    waits = 0;
    epoch = reset_epoch;
    forever begin
      @(negedge hclk);
      if (hreadyout || !hresetn) begin
        break;
      end
      if (hresp) begin
        first_error = 1'b1;
      end else begin
        waits = waits + 1;
      end
    end
    rdata = hrdata;
    resp = hresp;
    if (hresetn && resp && !first_error) begin
      fail($sformatf("ERROR response at 0x%03h without its first cycle", address));
    end
    if (hresetn && !resp && first_error) begin
      fail($sformatf("first ERROR cycle at 0x%03h ended with OKAY", address));
    end

    // Core-side reads take one wait state, everything else none
    if (hresetn && !resp && epoch == reset_epoch && waits != (core_side(address) && !write ? 1 : 0)) begin
      fail($sformatf("%s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
    end
    @(posedge hclk);
    #(AHB_DELAY);
    ahb_in_data = 1'b0;
    hwdata = 32'h0;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    ahb_transfer(1'b1, address, data, 3'b010, 1'b0, rdata, resp);
    if (resp) begin
      fail($sformatf("write to 0x%03h got ERROR", address));
    end else begin
      note_write(address, data);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic resp;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, 1'b0, data, resp);
    if (resp) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Write then read in back-to-back transfers
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    @(posedge hclk);
    #(AHB_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge hclk);
    #(AHB_DELAY);
    ahb_in_data = 1'b1;
    hwdata = data;
    hwrite = 1'b0;
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    if (hresp) begin
      fail($sformatf("back-to-back write to 0x%03h got ERROR", address));
    end
    @(posedge hclk);
    #(AHB_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    rdata = hrdata;
    if (hresp) begin
      fail($sformatf("back-to-back read of 0x%03h got ERROR", address));
    end
    @(posedge hclk);
    #(AHB_DELAY);
    ahb_in_data = 1'b0;
    ahb_busy = 1'b0;
    note_write(address, data);
  endtask

  // Idle bus answers OKAY with no wait
  // The slave's state is undefined until hresetn has been asserted once, which a gate-level run with random initial values shows.
  logic ahb_reset_seen = 1'b0;
  always @(negedge hresetn) ahb_reset_seen <= 1'b1;

  always @(negedge hclk) begin
    if (ahb_reset_seen && hresetn && !ahb_in_data && (!hreadyout || hresp)) begin
      fail("slave not ready or ERROR on an idle bus");
    end
  end

  // Release of hresetn inside the AHB input window
  // The constraints capture hresetn in core_clk at the end of the hclk cycle that releases it, which holds only
  // while it rises 1.0 ns to 13.3 ns x (core_clk period / 13.333 ns) after an hclk edge. It may fall at any time,
  // since it asserts asynchronously. A run with +hresetn_release_ns=15 must fail here.
  real hclk_edge_ns = 0.0;

  always @(posedge hclk) hclk_edge_ns = $realtime;

  always @(posedge hresetn) begin
    if (ahb_reset_seen && ($realtime - hclk_edge_ns < 1.0 || $realtime - hclk_edge_ns > 13.3 * period_scale)) begin
      fail($sformatf("hresetn rose %.2f ns after hclk, outside its input window of 1.0 to %.3f ns", $realtime - hclk_edge_ns,
                     13.3 * period_scale));
    end
  end

  // Reset lengths against their minimums
  // core_rst_n must stay low for 160 ns, less 5 ps so that twelve cycles at 13.333 ns count, and hresetn for four hclk
  // cycles. The bench drives every reset, so a failure here is a fault of its own stimulus.
  real core_reset_fall_ns = -1.0;
  real ahb_reset_fall_ns = -1.0;

  always @(negedge core_rst_n) core_reset_fall_ns = $realtime;

  always @(posedge core_rst_n) begin
    if (core_reset_fall_ns >= 0.0 && $realtime - core_reset_fall_ns < 160.0 - 0.005) begin
      fail($sformatf("core_rst_n low for %.3f ns, under its minimum of 160 ns", $realtime - core_reset_fall_ns));
    end
  end

  always @(negedge hresetn) ahb_reset_fall_ns = $realtime;

  always @(posedge hresetn) begin
    if (ahb_reset_fall_ns >= 0.0 && $realtime - ahb_reset_fall_ns < 8.0 * core_period - 0.005) begin
      fail($sformatf("hresetn low for %.3f ns, under its minimum of four hclk cycles (%.3f ns)", $realtime - ahb_reset_fall_ns,
                     8.0 * core_period));
    end
  end

  // Bench view of the registers and the scheduler

  logic [9:0] ba_model [32];
  logic [9:0] ba_previous [32];
  longint     ba_written [32];
  int         ba_count_model;
  logic       run_model;
  logic       reconf_model;
  int         profile_of_arfcn [1024];

  int         history_count [32];
  int         history_level [32][8];
  logic       entry_done [32];
  int         entry_gain [32];
  int         entry_gain_alternate [32];
  int         bench_period;
  logic       period_open;

  // Dwell and capture in progress
  logic       dwell_open;
  int         dwell_entry;
  int         dwell_profile;
  int         dwell_windows;
  int         dwell_level;
  logic       dwell_stale;
  longint     dwell_stale_cycle;
  logic       dwell_gap_fell;
  logic       dwell_capture;
  int         dwells_completed;
  int         dwells_aborted;

  // Reconfirmation and BCCH expectations
  logic       reconf_pending;
  int         reconf_entry;
  logic       reconf_running;
  int         reconf_profile;
  logic       reconf_inflight;
  logic [9:0] reconf_arfcn;
  int         reconf_results;
  int         captures_seen;
  int         reconf_cancelled;
  logic       bcch_pending;
  int         bcch_entry;
  logic       bcch_captured;
  logic       bcch_inflight;
  int         bcch_rows;
  int         bcch_results;

  // Expected period reports
  logic [31:0] report_queue [16][7];
  int          report_head;
  int          report_tail;
  int          reports_seen;
  int          snap_average [32];
  int          snap_count [32];
  logic [31:0] snap_rank [6];
  logic [31:0] last_sch_words [3];

  function automatic int average(input int sum, input int count);
    if (count == 0) begin
      return 0;
    end
    return (2 * sum + count) / (2 * count);
  endfunction

  function automatic int entry_average(input int entry);
    int sum = 0;
    for (int k = 0; k < history_count[entry]; k++) begin
      sum += history_level[entry][k];
    end
    return average(sum, history_count[entry]);
  endfunction

  // Rank the six strongest with history, ties to the lower index
  task automatic rank_entries(input int averages [32], input int counts [32], input int entries, output int ranked [6], output int size);
    logic taken [32];
    size = 0;
    for (int e = 0; e < 32; e++) begin
      taken[e] = 1'b0;
    end
    for (int r = 0; r < 6; r++) begin
      int best = -1;
      ranked[r] = 0;
      for (int e = 0; e < entries; e++) begin
        if (!taken[e] && counts[e] > 0 && (best < 0 || averages[e] > averages[best])) begin
          best = e;
        end
      end
      if (best >= 0) begin
        taken[best] = 1'b1;
        ranked[r] = best;
        size = size + 1;
      end
    end
  endtask

  function automatic logic [9:0] arfcn_of(input int profile);
    return 10'((profile * 29 + 3) % 1024);
  endfunction

  function automatic int entry_of(input logic [9:0] arfcn);
    for (int e = 0; e < ba_count_model; e++) begin
      if (ba_model[e] == arfcn) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic clear_entry(input int entry);
    history_count[entry] = 0;
    entry_done[entry] = 1'b0;
    entry_gain[entry] = GAIN_INIT;
    entry_gain_alternate[entry] = GAIN_INIT;
  endtask

  // Mark work on an entry as stale when software changes it
  task automatic touch_entry(input int entry);
    if (dwell_open && dwell_entry == entry && !dwell_stale) begin
      dwell_stale = 1'b1;
      dwell_stale_cycle = cycle;
    end
    if ((reconf_running || reconf_pending) && reconf_entry == entry) begin
      reconf_pending = 1'b0;
      reconf_running = 1'b0;
      reconf_cancelled = reconf_cancelled + 1;
      result_withdrawable = 1'b1;
      $display("progress: reconfirmation of entry %0d made stale", entry);
    end
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    int entry;
    int count;
    if (address >= BA_ENTRY && address < BA_ENTRY + 12'h080) begin
      entry = int'(address - BA_ENTRY) / 4;
      ba_previous[entry] = ba_model[entry];
      ba_written[entry] = cycle;
      ba_model[entry] = data[9:0];
      touch_entry(entry);
      clear_entry(entry);
    end else if (address == BA_COUNT) begin
      count = int'(data[5:0]);
      if (count > 32) begin
        count = 32;
      end
      for (int e = 0; e < 32; e++) begin
        if (e >= count && (e < ba_count_model || count == 0)) begin
          touch_entry(e);
          clear_entry(e);
        end
      end
      if (count == 0) begin
        for (int e = 0; e < 32; e++) begin
          clear_entry(e);
        end
      end
      ba_count_model = count;
    end else if (address == CTRL) begin
      run_model = data[0];
      reconf_model = data[1];
    end else if (address == MEAS_CFG) begin
      meas_model(data);
    end
  endtask

  task automatic meas_model(input logic [31:0] data);
    settle_samples = int'(data[7:0]);
    window_samples = 32 << data[9:8];
    window_count = int'(data[11:10]) + 1;
  endtask

  // Forget the hclk registers on hresetn
  task automatic ahb_reset_model();
    for (int e = 0; e < 32; e++) begin
      touch_entry(e);
      clear_entry(e);
      ba_previous[e] = ba_model[e];
      ba_written[e] = cycle;
      ba_model[e] = 10'd0;
    end
    ba_count_model = 0;
    run_model = 1'b0;
    reconf_model = 1'b0;
    bcch_pending = 1'b0;
    meas_model(MEAS_RESET);
  endtask

  // Forget the core state on core_rst_n
  task automatic core_reset_model();
    for (int e = 0; e < 32; e++) begin
      history_count[e] = 0;
      entry_done[e] = 1'b0;
      entry_gain[e] = GAIN_INIT;
      entry_gain_alternate[e] = GAIN_INIT;
    end
    bench_period = 0;
    period_open = 1'b0;
    dwell_open = 1'b0;
    reconf_pending = 1'b0;
    reconf_running = 1'b0;
    bcch_pending = 1'b0;
    bcch_captured = 1'b0;
    report_head = report_tail;
  endtask

  // Close the bench's period and queue the report that the scheduler must send
  task automatic close_period();
    int averages [32];
    int counts [32];
    int ranked [6];
    int size;
    int slot;
    logic [31:0] words [7];
    for (int e = 0; e < 32; e++) begin
      averages[e] = e < ba_count_model ? entry_average(e) : 0;
      counts[e] = e < ba_count_model ? history_count[e] : 0;
      snap_average[e] = averages[e];
      snap_count[e] = counts[e];
    end
    rank_entries(averages, counts, ba_count_model, ranked, size);
    words[0] = {4'd1, 4'd6, 8'(bench_period), 16'd0};
    for (int r = 0; r < 6; r++) begin
      if (r < size) begin
        words[r + 1] = {1'b1, 2'b00, 5'(ranked[r]), 2'b00, ba_model[ranked[r]], 4'(counts[ranked[r]]), 2'b00, 6'(averages[ranked[r]])};
        snap_rank[r] = {1'b1, 10'd0, 5'(ranked[r]), 10'd0, 6'(averages[ranked[r]])};
      end else begin
        words[r + 1] = 32'h0;
        snap_rank[r] = 32'h0;
      end
    end
    for (int w = 0; w < 7; w++) begin
      report_queue[report_tail % 16][w] = words[w];
    end
    report_tail = report_tail + 1;
    $display("progress: period %0d closed, %0d ranked, strongest entry %0d at %0d", bench_period, size,
             size > 0 ? ranked[0] : -1, size > 0 ? averages[ranked[0]] : 0);
    if (reconf_model && run_model && size > 0 && !reconf_running) begin
      slot = bench_period % size;
      reconf_pending = 1'b1;
      reconf_entry = ranked[slot];
    end
    bench_period = bench_period + 1;
    period_open = 1'b0;
    for (int e = 0; e < 32; e++) begin
      entry_done[e] = 1'b0;
    end
  endtask

  // Radio: samples on rf_clk, gain and tune from the RF sequencer

  int         radio_profile;
  int         radio_gain;
  logic [9:0] radio_arfcn;
  int         radio_k;
  int         rf_slot;
  int         rf_guard = 0;
  int         rf_edges_released = 0;
  int         poison_offered = 0;
  longint     stamp [512];
  int         settle_samples;
  int         window_samples;
  int         window_count;
  longint     last_drive;
  logic       segment_inflight;
  int         latency_max;
  int         latency_min;
  int         latency_count;

  function automatic logic [23:0] radio_sample(input int profile, input int gain, input int k);
    logic [1:0]  kind;
    int          scene;
    int          index;
    logic [35:0] entry;
    logic signed [11:0] i;
    logic signed [11:0] q;
    logic signed [11:0] i_out;
    logic signed [11:0] q_out;
    logic        bit_value;
    kind = profile_table[profile][19:18];
    scene = int'(profile_table[profile][17:12]);
    index = k % SEGMENT;
    if (kind == 2'd2) begin
      return raw_table[scene * SEGMENT + index];
    end
    if (kind != 2'd1) begin
      return 24'h0;
    end
    entry = radio_table[profile * 64 + gain];
    i = entry[11:0];
    q = entry[23:12];
    case (index % 4)
      0: begin i_out = i; q_out = q; end
      1: begin i_out = -q; q_out = i; end
      2: begin i_out = -i; q_out = -q; end
      default: begin i_out = q; q_out = -i; end
    endcase
    bit_value = stream_table[scene * (SEGMENT / 32) + index / 32][index % 32];
    if (bit_value) begin
      i_out = -i_out;
      q_out = -q_out;
    end
    return {q_out, i_out};
  endfunction

  initial begin
    rf_i = 12'h0;
    rf_q = 12'h0;
    rf_valid = 1'b0;
    rf_slot = 0;
    radio_profile = 0;
    radio_gain = 0;
    radio_arfcn = 10'd0;
    radio_k = 0;
    last_drive = 0;
    forever begin
      @(posedge rf_clk);
      rf_slot = rf_slot + 1;
      if (rf_guard == 2) begin
        rf_edges_released = rf_edges_released + 1;
      end
      #(rf_delay);
      if (rf_guard == 2 && rf_edges_released >= 3) begin
        rf_guard = 0;
      end
      if (rf_guard != 0) begin
        drive_guard();
      end else if (rf_slot >= rf_spacing) begin
        logic [23:0] sample;
        rf_slot = 0;
        sample = radio_sample(radio_profile, radio_gain, radio_k);
        rf_i = sample[11:0];
        rf_q = sample[23:12];
        rf_valid = 1'b1;
        if (radio_k < 512) begin
          stamp[radio_k] = cycle;
        end
        last_drive = cycle;
        radio_k = radio_k + 1;
        watch_capture();
      end else begin
        rf_valid = 1'b0;
      end
    end
  end

  // Offer full-scale samples until core_rst_n rises, then none until the fourth rf_clk edge after it
  // The FIFO drops the samples taken at the first two edges after the release, or one edge more or fewer where the
  // release meets a synchronizer's setup window, so edges 2 and 3 are left empty to keep the model's count exact.
  task automatic drive_guard();
    if (rf_guard == 1 && rf_slot >= rf_spacing) begin
      rf_slot = 0;
      rf_i = 12'h800;
      rf_q = 12'h800;
      rf_valid = 1'b1;
      poison_offered = poison_offered + 1;
    end else begin
      rf_valid = 1'b0;
    end
  endtask

  // A dwell with one gain word and no second one after a full window is a capture
  task automatic watch_capture();
    if (dwell_open && dwell_windows == 1 && !dwell_capture && !dwell_gap_fell && radio_k == settle_samples + window_samples + 3) begin
      dwell_capture = 1'b1;
      on_capture();
    end
  endtask

  task automatic on_capture();
    if (bcch_pending && dwell_entry == bcch_entry) begin
      bcch_captured = 1'b1;
      bcch_inflight = segment_inflight;
      $display("progress: BCCH capture of entry %0d at gain %0d", dwell_entry, radio_gain);
      return;
    end
    if (period_open) begin
      close_period();
    end
    if (!reconf_pending) begin
      fail($sformatf("capture of entry %0d with no reconfirmation due", dwell_entry));
      return;
    end
    if (dwell_entry != reconf_entry) begin
      fail($sformatf("reconfirmation captures entry %0d, expected rank slot entry %0d", dwell_entry, reconf_entry));
    end
    if (radio_gain < int'(profile_table[dwell_profile][11:6]) || radio_gain > int'(profile_table[dwell_profile][5:0])) begin
      fail($sformatf("capture gain %0d outside the range the cases were built for", radio_gain));
    end
    reconf_running = 1'b1;
    captures_seen = captures_seen + 1;
    reconf_profile = dwell_profile;
    reconf_inflight = segment_inflight;
    reconf_arfcn = radio_arfcn;
    $display("progress: reconfirmation capture of entry %0d (ARFCN %0d) at gain %0d", dwell_entry, radio_arfcn, radio_gain);
  endtask

  // RF sequencer monitor

  longint gap_low_since;
  logic [5:0] held_gain;
  logic [9:0] held_arfcn;

  always begin
    @(posedge core_clk);
    #0.001;
    if (!core_rst_n) begin
      if (seq_strobe || seq_gain != 6'd0 || seq_arfcn != 10'd0) begin
        fail("RF sequencer outputs not zero in reset");
      end
      held_gain = 6'd0;
      held_arfcn = 10'd0;
    end else begin
      if (!l1_gap) begin
        if (gap_low_since < 0) begin
          gap_low_since = cycle;
        end
        if (dwell_open) begin
          dwell_gap_fell = 1'b1;
        end
      end else begin
        gap_low_since = -1;
      end
      if (seq_strobe) begin
        on_strobe();
      end else if (seq_gain != held_gain || seq_arfcn != held_arfcn) begin
        fail("RF sequencer words changed without a strobe");
      end
      held_gain = seq_gain;
      held_arfcn = seq_arfcn;
    end
  end

  task automatic on_strobe();
    int since;
    int reference;
    int latency;
    int expected_gain;
    int level;
    logic gain_word;
    logic inflight;
    since = radio_k;
    inflight = (cycle - last_drive) <= inflight_cycles && last_drive > 0;

    // No strobe later than one cycle after l1_gap is sampled low
    if (gap_low_since >= 0 && cycle > gap_low_since + 1) begin
      fail($sformatf("seq_strobe %0d cycles after l1_gap was sampled low", cycle - gap_low_since));
    end

    gain_word = dwell_open && seq_arfcn == radio_arfcn && !dwell_capture && dwell_windows < window_count
                && since >= settle_samples + window_samples - 1 && since <= settle_samples + window_samples + 1;

    // A dwell whose entry changed stops within the crossing and abort time
    if (gain_word && dwell_stale && cycle - dwell_stale_cycle > 12) begin
      fail($sformatf("gain word %0d cycles after the dwell's entry was changed", cycle - dwell_stale_cycle));
    end

    if (gain_word) begin
      // Measure the latency from the window's last sample at the pins
      reference = -1;
      if (since >= settle_samples + window_samples && cycle - stamp[settle_samples + window_samples - 1] >= 3) begin
        reference = settle_samples + window_samples - 1;
      end else if (segment_inflight && cycle - stamp[settle_samples + window_samples - 2] >= 3) begin
        reference = settle_samples + window_samples - 2;
      end
      if (reference < 0) begin
        fail($sformatf("gain word after %0d samples, before its window ended", since));
      end else begin
        latency = int'(cycle - stamp[reference]);
        latency_count = latency_count + 1;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > LATENCY_LIMIT || latency < LATENCY_FLOOR) begin
          fail($sformatf("gain word %0d core cycles after the window's last sample", latency));
        end
      end

      // Check the AGC step against the model
      expected_gain = int'(radio_table[dwell_profile * 64 + radio_gain][29:24]);
      level = int'(radio_table[dwell_profile * 64 + radio_gain][35:30]);
      if (int'(seq_gain) != expected_gain) begin
        fail($sformatf("gain word %0d after a window at gain %0d, expected %0d (ARFCN %0d)", seq_gain, radio_gain, expected_gain, seq_arfcn));
      end
      dwell_windows = dwell_windows + 1;
      dwell_level = level;
      if (dwell_windows == window_count) begin
        complete_dwell(int'(seq_gain));
      end
    end else begin
      start_dwell(inflight);
    end

    // The radio follows the new words for samples after this edge
    radio_gain = int'(seq_gain);
    radio_arfcn = seq_arfcn;
    radio_profile = profile_of_arfcn[seq_arfcn];
    radio_k = 0;
    segment_inflight = inflight;
  endtask

  task automatic start_dwell(input logic inflight);
    int entry;
    int previous;

    // Close the previous dwell
    if (dwell_open && !dwell_capture && dwell_windows < window_count) begin
      if (!dwell_gap_fell && !dwell_stale) begin
        fail($sformatf("dwell of entry %0d ended after %0d windows with l1_gap high", dwell_entry, dwell_windows));
      end
      dwells_aborted = dwells_aborted + 1;
      if (dwell_windows > 0) begin
        entry_gain_alternate[dwell_entry] = radio_gain;
      end
    end
    if (dwell_open && dwell_capture) begin
      entry_gain_alternate[dwell_entry] = radio_gain;
    end

    // No new job while a message of the block waits
    if (l1_valid) begin
      fail($sformatf("tune word while layer-1 word 0x%08h waits (word %0d of a message)", l1_data, message_words));
    end

    // Tune only while l1_gap is high
    if (gap_low_since >= 0 && cycle > gap_low_since + 1) begin
      fail("tune word while l1_gap is low");
    end

    entry = entry_of(seq_arfcn);
    if (entry < 0) begin
      previous = -1;
      for (int e = 0; e < 32; e++) begin
        if (ba_previous[e] == seq_arfcn && cycle - ba_written[e] < 40) begin
          previous = e;
        end
      end
      if (previous < 0) begin
        fail($sformatf("tuned ARFCN %0d is not in the BA list", seq_arfcn));
      end
      entry = previous;
      dwell_stale = 1'b1;
      dwell_stale_cycle = ba_written[previous];
    end else begin
      dwell_stale = 1'b0;
    end
    if (!run_model && !bcch_pending) begin
      fail($sformatf("tune to ARFCN %0d while CTRL.run is 0", seq_arfcn));
    end
    if (int'(seq_gain) != entry_gain[entry] && int'(seq_gain) != entry_gain_alternate[entry]) begin
      fail($sformatf("entry %0d tuned at gain %0d, expected %0d or %0d", entry, seq_gain, entry_gain[entry], entry_gain_alternate[entry]));
    end
    entry_gain[entry] = int'(seq_gain);
    entry_gain_alternate[entry] = int'(seq_gain);

    dwell_open = 1'b1;
    dwell_entry = entry;
    dwell_profile = profile_of_arfcn[seq_arfcn];
    dwell_windows = 0;
    dwell_gap_fell = 1'b0;
    dwell_capture = 1'b0;
  endtask

  task automatic complete_dwell(input int gain);
    int entry;
    entry = dwell_entry;
    dwell_open = 1'b0;
    entry_gain[entry] = gain;
    entry_gain_alternate[entry] = gain;
    if (dwell_stale) begin
      $display("progress: stale dwell of entry %0d discarded", entry);
      return;
    end
    if (entry_done[entry]) begin
      close_period();
    end
    for (int k = 7; k > 0; k--) begin
      history_level[entry][k] = history_level[entry][k - 1];
    end
    history_level[entry][0] = dwell_level;
    if (history_count[entry] < 8) begin
      history_count[entry] = history_count[entry] + 1;
    end
    entry_done[entry] = 1'b1;
    period_open = 1'b1;
    dwells_completed = dwells_completed + 1;
  endtask

  // Layer-1 sink

  int          l1_ready_percent;
  logic        l1_hold;
  logic [31:0] message [8];
  int          message_words;
  int          message_length;
  logic        held_valid;
  logic        held_ready;
  logic [31:0] held_data;
  logic        held_last;
  int          messages_seen;
  longint      l1_wait_cycles;
  logic        result_withdrawable;

  always begin
    @(posedge core_clk);
    #(L1_DELAY);
    l1_ready = !l1_hold && draw_range(0, 99) < l1_ready_percent;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (l1_valid) begin
        fail("l1_valid high in reset");
      end
      message_words = 0;
      held_valid = 1'b0;
    end else begin
      // Hold data while the controller is not ready
      if (held_valid && !held_ready) begin
        if (!l1_valid && message_words == 0 && (held_data[31:28] == 4'd2 || held_data[31:28] == 4'd3) && result_withdrawable) begin
          $display("progress: stale decoder result withdrawn before its header moved");
        end else if (!l1_valid || l1_data !== held_data || l1_last !== held_last) begin
          fail("layer-1 word changed while l1_ready was low");
        end
      end
      if (l1_valid && !l1_ready) begin
        l1_wait_cycles = l1_wait_cycles + 1;
      end
      if (l1_valid && l1_ready) begin
        if (message_words == 0) begin
          message_length = int'(l1_data[27:24]) + 1;
        end
        if (message_words < 8) begin
          message[message_words] = l1_data;
        end
        message_words = message_words + 1;
        if (l1_last !== (message_words == message_length)) begin
          fail($sformatf("l1_last is %0b on word %0d of a %0d-word message", l1_last, message_words, message_length));
          message_words = 0;
        end else if (l1_last) begin
          check_message();
          message_words = 0;
        end
      end
      held_valid = l1_valid;
      held_ready = l1_ready;
      held_data = l1_data;
      held_last = l1_last;
    end
  end

  task automatic check_message();
    logic [3:0] kind;
    messages_seen = messages_seen + 1;
    kind = message[0][31:28];
    case (kind)
      4'd1: check_report();
      4'd2, 4'd4: check_reconfirmation();
      4'd3: check_bcch();
      default: fail($sformatf("message of unknown type %0d", kind));
    endcase
  endtask

  task automatic check_report();
    if (report_head == report_tail) begin
      if (!period_open) begin
        fail($sformatf("period report 0x%08h with no period measured", message[0]));
        return;
      end
      close_period();
    end
    for (int w = 0; w < 7; w++) begin
      if (message[w] !== report_queue[report_head % 16][w]) begin
        fail($sformatf("report word %0d is 0x%08h, expected 0x%08h", w, message[w], report_queue[report_head % 16][w]));
      end
    end
    report_head = report_head + 1;
    reports_seen = reports_seen + 1;
    $display("progress: period report %0d checked", message[0][23:16]);
  endtask

  task automatic check_reconfirmation();
    logic [54:0] expected;
    logic [31:0] words [3];
    logic        matched;
    int          profile;
    if (!reconf_running) begin
      fail($sformatf("reconfirmation message 0x%08h with none running", message[0]));
      return;
    end
    reconf_running = 1'b0;
    reconf_pending = 1'b0;
    reconf_results = reconf_results + 1;
    profile = reconf_profile;

    matched = 1'b0;
    for (int shift = -1; shift <= 1; shift++) begin
      if (shift == 1 || (shift == -1 && !reconf_inflight)) begin
        continue;
      end
      expected = sch_table[profile * 4 + shift + 1];
      if (expected[54] && expected[53]) begin
        words[0] = {4'd2, 4'd2, expected[52], 2'b00, 5'(reconf_entry), 6'd0, reconf_arfcn};
        words[1] = {7'd0, expected[51:46], expected[45:27]};
        words[2] = {5'd0, expected[26:16], expected[15:0]};
        if (message[0] === words[0] && message[1] === words[1] && message[2] === words[2]) begin
          matched = 1'b1;
          $display("progress: capture started %0d sample(s) %s the settle count", shift < 0 ? 1 : 0, "ahead of");
          last_sch_words[0] = words[0];
          last_sch_words[1] = words[1];
          last_sch_words[2] = words[2];
        end
      end else begin
        words[0] = {4'd4, 4'd0, expected[54] ? 2'd2 : 2'd1, 1'b0, 5'(reconf_entry), 6'd0, reconf_arfcn};
        if (message[0] === words[0] && !matched) begin
          matched = 1'b1;
          $display("progress: reconfirmation failure reason %0d as expected", words[0][23:22]);
        end
      end
    end
    if (!matched) begin
      expected = sch_table[profile * 4 + 1];
      fail($sformatf("reconfirmation message %08h %08h %08h, expected BSIC %02h FN %05h SCH at %0d freq %04h",
                     message[0], message[1], message[2], expected[51:46], expected[45:27], expected[26:16], expected[15:0]));
    end else begin
      $display("progress: reconfirmation result of entry %0d matches the model", reconf_entry);
    end
  endtask

  task automatic check_bcch();
    int shift;
    logic [31:0] header;
    if (!bcch_captured) begin
      fail("BCCH message with no BCCH capture");
      return;
    end
    bcch_captured = 1'b0;
    bcch_pending = 1'b0;
    bcch_results = bcch_results + 1;
    shift = (bcch_inflight && message[1] !== bcch_table[bcch_rows + 9]) ? -1 : 0;
    header = {4'd3, 4'd6, bcch_table[bcch_rows + (shift + 1) * 8][0], 2'b00, 5'(bcch_entry), 6'd0, ba_model[bcch_entry]};
    if (message[0] !== header) begin
      fail($sformatf("BCCH header 0x%08h, expected 0x%08h", message[0], header));
    end
    for (int w = 1; w < 7; w++) begin
      if (message[w] !== bcch_table[bcch_rows + (shift + 1) * 8 + w]) begin
        fail($sformatf("BCCH word %0d is 0x%08h, expected 0x%08h", w, message[w], bcch_table[bcch_rows + (shift + 1) * 8 + w]));
      end
    end
    $display("progress: BCCH block checked (Fire check %0b)", message[0][23]);
  endtask

  // Run control

  real watchdog_ns;

  initial begin
    watchdog_ns = 4.0e6;
    #1;
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(input string what, input real limit_ns, ref int counter, input int target);
    real start;
    start = $realtime;
    while (counter < target) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("timed out waiting for %s", what));
        finish_run();
      end
    end
  endtask

  // Apply both resets from high, so that every asynchronous reset sees an edge
  task automatic power_on();
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #200;
    @(posedge hclk);
    #(release_delay);
    hresetn = 1'b1;
    #100;
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic program_list(input int first_profile, input int entries);
    for (int e = 0; e < entries; e++) begin
      ahb_write(BA_ENTRY + 12'(4 * e), 32'(arfcn_of(first_profile + e)));
    end
    ahb_write(BA_COUNT, 32'(entries));
  endtask

  task automatic configure();
    ahb_write(MEAS_CFG, MEAS_SETTINGS);
    ahb_write(AGC_CFG, AGC_RESET);
  endtask

  // Keep the reset settings where hresetn can fall in a dwell, so that the dwell's window stays known
  task automatic configure_reset_values();
    ahb_write(MEAS_CFG, MEAS_RESET);
    ahb_write(AGC_CFG, AGC_RESET);
  endtask

  // Toggle l1_gap like paging gaps unless a test holds it
  logic gap_auto;
  logic gap_hold_high;
  real  gap_high_ns;
  real  gap_low_ns;

  initial begin
    l1_gap = 1'b1;
    gap_auto = 1'b0;
    gap_hold_high = 1'b0;
    gap_high_ns = 60000.0;
    gap_low_ns = 9000.0;
    forever begin
      #(gap_high_ns);
      if (gap_auto && !gap_hold_high && !reconf_pending && !reconf_running && !bcch_pending) begin
        @(posedge core_clk);
        #(L1_DELAY);
        l1_gap = 1'b0;
        #(gap_low_ns);
        @(posedge core_clk);
        #(L1_DELAY);
        l1_gap = 1'b1;
      end
    end
  end

  task automatic set_gap(input logic value);
    @(posedge core_clk);
    #(L1_DELAY);
    l1_gap = value;
  endtask

  // Print the sign-off figures and hold them to the stall-free counts
  task automatic print_figures(input int bursts);
    logic [31:0] cycles;
    logic [31:0] taps;
    logic [31:0] eq_cycles;
    logic [31:0] symbols;
    ahb_read(PERF_SCH_CYCLES, cycles);
    $display("FIGURE sch_search_cycles %0d", cycles);
    ahb_read(CONFIG, taps);
    $display("FIGURE sch_taps %0d", taps[7:0]);
    ahb_read(PERF_EQ_CYCLES, eq_cycles);
    $display("FIGURE eq_cycles %0d", eq_cycles);
    ahb_read(PERF_EQ_SYMBOLS, symbols);
    $display("FIGURE eq_symbols %0d", symbols);
    $display("FIGURE agc_latency_cycles %0d", latency_max);
    if (taps == 0 || cycles != 32'(3 + 64 + 1985 * 64 / int'(taps) + 3)) begin
      fail($sformatf("SCH search took %0d cycles at %0d taps", cycles, taps));
    end
    if (symbols != 32'(148 * bursts) || eq_cycles < symbols || 100 * eq_cycles > 105 * symbols) begin
      fail($sformatf("equalizer took %0d cycles for %0d symbols of %0d bursts", eq_cycles, symbols, bursts));
    end
  endtask

  // Compare the LEVEL and RANK registers with the last closed period
  task automatic check_tables(input int entries);
    logic [31:0] data;
    for (int e = 0; e < entries; e++) begin
      expect_read(LEVEL + 12'(4 * e), {20'd0, 4'(snap_count[e]), 2'b00, 6'(snap_average[e])}, $sformatf("LEVEL[%0d]", e));
    end
    for (int r = 0; r < 6; r++) begin
      if (snap_rank[r][31]) begin
        expect_read(RANK + 12'(4 * r), snap_rank[r], $sformatf("RANK[%0d]", r));
      end else begin
        ahb_read(RANK + 12'(4 * r), data);
        if (data[31]) begin
          fail($sformatf("RANK[%0d] is valid with fewer entries ranked", r));
        end
      end
    end
  endtask

  task automatic check_sch_result();
    logic [31:0] upper;
    logic [31:0] lower;
    ahb_read(SCH_RESULT0, upper);
    ahb_read(SCH_RESULT1, lower);
    if (upper !== {1'b1, last_sch_words[0][23], last_sch_words[1][24:19], 5'd0, last_sch_words[1][18:0]}
        || lower !== last_sch_words[2]) begin
      fail($sformatf("SCH_RESULT is %08h_%08h after message %08h %08h %08h", upper, lower,
                     last_sch_words[0], last_sch_words[1], last_sch_words[2]));
    end
  endtask

  // Check the bench's average and ranking against the scheduler model
  task automatic self_check_ranking();
    int averages [32];
    int counts [32];
    int ranked [6];
    int size;
    int row;
    int wrong;
    wrong = 0;
    for (int set = 0; set < 64; set++) begin
      row = set * 40;
      for (int e = 0; e < 32; e++) begin
        counts[e] = int'(rank_vectors[row + e][19:16]);
        averages[e] = average(int'(rank_vectors[row + e][9:0]), counts[e]);
        if (averages[e] != int'(rank_vectors[row + e][15:10])) begin
          wrong = wrong + 1;
        end
      end
      rank_entries(averages, counts, 32, ranked, size);
      for (int r = 0; r < 6; r++) begin
        if (rank_vectors[row + 32 + r] !== (r < size ? 20'(32 | ranked[r]) : 20'd0)) begin
          wrong = wrong + 1;
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("bench ranking disagrees with the scheduler model in %0d places", wrong));
    end
  endtask

  // Tests

  // Workload: 32 carriers over frame gaps, then reconfirmation of the strongest
  task automatic test_workload();
    logic [31:0] data;
    gap_auto = 1'b1;
    configure();
    program_list(1, 32);
    ahb_write(IRQ_ENABLE, 32'h3);
    ahb_write(CTRL, 32'h3);
    $display("progress: 32 carriers programmed, measuring");
    wait_cycles(20);
    expect_read(STATUS, {16'd0, 8'd0, 5'd0, 1'b0, l1_gap, 1'b1}, "STATUS while measuring");
    wait_until("the first period report", 1.5e6, reports_seen, 1);
    wait_until("the reconfirmation", 1.5e6, reconf_results, 1);
    ahb_write(CTRL, 32'h1);
    check_sch_result();
    wait_until("the second period report", 1.5e6, reports_seen, 2);
    check_tables(32);
    ahb_read(STATUS, data);
    if (data[15:8] != 8'd2 || data[0] != 1'b1) begin
      fail($sformatf("STATUS reads 0x%08h after two periods", data));
    end
    expect_read(IRQ_STATUS, 32'h3, "IRQ_STATUS after periods and a reconfirmation");
    if (l1_irq !== 1'b1) begin
      fail("l1_irq low with period and reconfirmation events enabled");
    end
    print_figures(1);
    $display("progress: %0d dwells completed, %0d cut by l1_gap, %0d gain words timed", dwells_completed, dwells_aborted, latency_count);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] taps;
    logic resp;
    logic [11:0] unmapped [10];

    // Check reset values
    $display("progress: reset values");
    expect_read(CTRL, 32'h0, "CTRL reset");
    expect_read(BA_COUNT, 32'h0, "BA_COUNT reset");
    expect_read(MEAS_CFG, MEAS_RESET, "MEAS_CFG reset");
    expect_read(AGC_CFG, AGC_RESET, "AGC_CFG reset");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_read(BCCH_CMD, 32'h0, "BCCH_CMD reset");
    expect_read(ID, ID_VALUE, "ID");
    ahb_read(CONFIG, taps);
    if (taps != 32'd8 && taps != 32'd16 && taps != 32'd32) begin
      fail($sformatf("CONFIG reads 0x%08h, not 8, 16 or 32 taps", taps));
    end
    for (int e = 0; e < 32; e++) begin
      expect_read(BA_ENTRY + 12'(4 * e), 32'h0, "BA_ENTRY reset");
      expect_read(LEVEL + 12'(4 * e), 32'h0, "LEVEL reset");
    end
    for (int r = 0; r < 6; r++) begin
      expect_read(RANK + 12'(4 * r), 32'h0, "RANK reset");
    end
    expect_read(STATUS, {30'd0, l1_gap, 1'b0}, "STATUS reset");
    expect_read(SCH_RESULT0, 32'h0, "SCH_RESULT0 reset");
    expect_read(SCH_RESULT1, 32'h0, "SCH_RESULT1 reset");
    expect_read(PERF_SCH_CYCLES, 32'h0, "PERF_SCH_CYCLES reset");
    expect_read(PERF_EQ_CYCLES, 32'h0, "PERF_EQ_CYCLES reset");
    expect_read(PERF_EQ_SYMBOLS, 32'h0, "PERF_EQ_SYMBOLS reset");

    // Write every field and read back the stored bits
    $display("progress: read and write fields");
    ahb_write(MEAS_CFG, 32'hFFFF_FFFF);
    expect_read(MEAS_CFG, 32'h003F_0FFF, "MEAS_CFG fields");
    ahb_write(MEAS_CFG, 32'hA5A5_A5A5);
    expect_read(MEAS_CFG, 32'hA5A5_A5A5 & 32'h003F_0FFF, "MEAS_CFG fields");
    ahb_write(AGC_CFG, 32'hFFFF_FFFF);
    expect_read(AGC_CFG, 32'h0000_FFFF, "AGC_CFG fields");
    ahb_write(AGC_CFG, AGC_RESET);
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE fields");
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_write(CTRL, 32'hFFFF_FFFC);
    expect_read(CTRL, 32'h0, "CTRL fields");
    ahb_write(BA_COUNT, 32'd40);
    expect_read(BA_COUNT, 32'd32, "BA_COUNT above 32");
    ahb_write(BA_COUNT, 32'hFFFF_FFC5);
    expect_read(BA_COUNT, 32'd5, "BA_COUNT fields");
    ahb_write(BA_COUNT, 32'd0);
    for (int e = 0; e < 32; e++) begin
      ahb_write(BA_ENTRY + 12'(4 * e), 32'hFFFF_FC00 | 32'(e * 33 + 5));
    end
    for (int e = 0; e < 32; e++) begin
      expect_read(BA_ENTRY + 12'(4 * e), 32'((e * 33 + 5) % 1024), "BA_ENTRY fields");
    end

    // Read-only registers ignore writes
    $display("progress: read-only and unmapped addresses");
    ahb_write(ID, 32'h0);
    expect_read(ID, ID_VALUE, "ID after write");
    ahb_write(CONFIG, 32'h0);
    expect_read(CONFIG, taps, "CONFIG after write");
    ahb_write(LEVEL, 32'hFFFF_FFFF);
    expect_read(LEVEL, 32'h0, "LEVEL after write");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, {30'd0, l1_gap, 1'b0}, "STATUS after write");
    ahb_write(PERF_EQ_CYCLES, 32'hFFFF_FFFF);
    expect_read(PERF_EQ_CYCLES, 32'h0, "PERF_EQ_CYCLES after write");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h024, 12'h0FC, 12'h180, 12'h1FC, 12'h298, 12'h29C, 12'h2B8, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[n]) begin
      ahb_write(unmapped[n], 32'hFFFF_FFFF);
      expect_read(unmapped[n], 32'h0, "unmapped address");
    end
    expect_read(BA_ENTRY, 32'd5, "BA_ENTRY[0] after unmapped writes");

    // Byte and halfword accesses get a two-cycle ERROR and change nothing
    $display("progress: ERROR on sizes other than a word");
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1'b1, BA_ENTRY, 32'h0000_03FF, 3'(size), 1'b0, data, resp);
      if (!resp) begin
        fail($sformatf("write of size %0d got OKAY", size));
      end
      ahb_transfer(1'b0, CTRL, 32'h0, 3'(size), 1'b0, data, resp);
      if (!resp) begin
        fail($sformatf("read of size %0d got OKAY", size));
      end
      ahb_transfer(1'b0, LEVEL, 32'h0, 3'(size), 1'b0, data, resp);
      if (!resp) begin
        fail($sformatf("core-side read of size %0d got OKAY", size));
      end
      ahb_transfer(1'b1, CTRL, 32'h1, 3'(size), 1'b0, data, resp);
      if (!resp) begin
        fail($sformatf("CTRL write of size %0d got OKAY", size));
      end
    end
    ahb_transfer(1'b0, BA_ENTRY, 32'h0, 3'b011, 1'b0, data, resp);
    if (!resp) begin
      fail("read of size 3 got OKAY");
    end
    expect_read(BA_ENTRY, 32'd5, "BA_ENTRY[0] after ERROR writes");
    expect_read(CTRL, 32'h0, "CTRL after ERROR writes");

    // Transfers with hsel low or htrans idle are ignored
    @(posedge hclk);
    #(AHB_DELAY);
    hsel = 1'b0;
    haddr = BA_ENTRY;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #(AHB_DELAY);
    hwdata = 32'h155;
    htrans = 2'b00;
    hwrite = 1'b0;
    @(posedge hclk);
    #(AHB_DELAY);
    hsel = 1'b1;
    htrans = 2'b00;
    hwrite = 1'b1;
    @(posedge hclk);
    #(AHB_DELAY);
    hwdata = 32'h2AA;
    hsel = 1'b0;
    hwrite = 1'b0;
    @(posedge hclk);
    #(AHB_DELAY);
    hwdata = 32'h0;
    expect_read(BA_ENTRY, 32'd5, "BA_ENTRY[0] after unselected transfers");

    // Back-to-back write and read of one address
    ahb_write_read(BA_ENTRY + 12'h8, 32'h0000_0123, data);
    if (data !== 32'h123) begin
      fail($sformatf("read right after a write returns 0x%08h", data));
    end
    ahb_write_read(IRQ_ENABLE, 32'h0000_0005, data);
    if (data !== 32'h5) begin
      fail($sformatf("IRQ_ENABLE read right after a write returns 0x%08h", data));
    end
    ahb_write(IRQ_ENABLE, 32'h0);

    // Raise the period event and follow it to l1_irq
    $display("progress: interrupts");
    configure();
    program_list(1, 1);
    ahb_write(CTRL, 32'h1);
    wait_until("a period report", 2.0e5, reports_seen, 1);
    ahb_write(CTRL, 32'h0);
    wait_cycles(2000);
    expect_read(IRQ_STATUS, 32'h1, "IRQ_STATUS after a period");
    if (l1_irq !== 1'b0) begin
      fail("l1_irq high with IRQ_ENABLE clear");
    end
    ahb_write(IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (l1_irq !== 1'b1) begin
      fail("l1_irq low with a pending enabled event");
    end
    ahb_write(IRQ_STATUS, 32'hE);
    expect_read(IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
    ahb_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear");
    wait_cycles(8);
    if (l1_irq !== 1'b0) begin
      fail("l1_irq stays high after the event was cleared");
    end

    // A BCCH command for an entry outside the list is dropped
    ahb_write(IRQ_ENABLE, 32'h8);
    ahb_write(BCCH_CMD, {11'd0, 13'd77, 3'd2, 5'd9});
    wait_cycles(200);
    expect_read(IRQ_STATUS, 32'h8, "IRQ_STATUS after a dropped command");
    expect_read(BCCH_CMD, {11'd0, 13'd77, 3'd2, 5'd9}, "BCCH_CMD after a dropped command");
    if (l1_irq !== 1'b1) begin
      fail("l1_irq low after a dropped command");
    end
    ahb_write(IRQ_STATUS, 32'hF);
    ahb_write(IRQ_ENABLE, 32'h0);
    expect_read(STATUS, {16'd0, 8'd1, 6'd0, l1_gap, 1'b0}, "STATUS after one period");
  endtask

  // l1_gap falls in mid-window and mid-capture
  task automatic test_gap();
    configure();
    program_list(5, 4);
    ahb_write(CTRL, 32'h3);

    // Cut a window of entry 1
    $display("progress: l1_gap falls in a window");
    wait (dwell_open && dwell_entry == 1 && radio_k > SETTLE + 10);
    set_gap(1'b0);
    #20000;
    set_gap(1'b1);
    wait_until("the first period report", 4.0e5, reports_seen, 1);
    if (dwells_aborted == 0) begin
      fail("no dwell was cut by l1_gap");
    end

    // Cut the reconfirmation capture
    $display("progress: l1_gap falls in a capture");
    wait (reconf_running && radio_k > 1000);
    set_gap(1'b0);
    #20000;
    set_gap(1'b1);
    wait_until("a reconfirmation outcome", 1.5e6, reconf_results, 1);
    if (captures_seen < 2) begin
      fail("the cut capture was not started again");
    end
    ahb_write(CTRL, 32'h1);
    wait_until("the second period report", 4.0e5, reports_seen, 2);
    check_tables(4);
  endtask

  // R5: BA entry rewritten and list emptied during measurement and reconfirmation
  task automatic test_list();
    int target;
    configure();
    program_list(9, 6);
    ahb_write(CTRL, 32'h3);

    // Rewrite entry 2 while it is measured
    $display("progress: entry 2 rewritten in its dwell");
    wait (dwell_open && dwell_entry == 2 && radio_k > SETTLE + 8);
    ahb_write(BA_ENTRY + 12'h8, 32'(arfcn_of(33)));

    // Rewrite entry 4 after its dwell in this period
    wait (entry_done[4] && dwell_open && dwell_entry == 5);
    $display("progress: entry 4 rewritten after its dwell");
    ahb_write(BA_ENTRY + 12'h10, 32'(arfcn_of(34)));
    wait_until("the first period report", 4.0e5, reports_seen, 1);

    // Rewrite the reconfirmed entry during its capture
    wait (reconf_running && radio_k > 500);
    $display("progress: reconfirmed entry %0d rewritten during its capture", reconf_entry);
    ahb_write(BA_ENTRY + 12'(4 * reconf_entry), 32'(arfcn_of(35)));
    wait_until("the second period report", 1.5e6, reports_seen, 2);

    // Empty the list during the reconfirmation's search
    wait (reconf_running && radio_k > SETTLE + 2048 + 100);
    $display("progress: list emptied during the reconfirmation search");
    ahb_write(BA_COUNT, 32'd0);
    wait_cycles(4000);
    ahb_write(BA_COUNT, 32'd6);

    // Empty the list during a dwell
    wait (dwell_open && dwell_entry == 3 && radio_k > SETTLE + 8);
    $display("progress: list emptied in a dwell");
    ahb_write(BA_COUNT, 32'd0);
    wait_cycles(3000);
    if (dwell_open && !dwell_stale) begin
      fail("dwell started with the list empty");
    end
    ahb_write(CTRL, 32'h1);
    ahb_write(BA_COUNT, 32'd6);
    target = reports_seen + 1;
    wait_until("the report after refilling", 4.0e5, reports_seen, target);
    check_tables(6);
    if (reconf_cancelled < 2) begin
      fail("reconfirmations were not made stale");
    end
  endtask

  // Time the first tune word after a core reset
  task automatic watch_first_tune(input longint released);
    do begin
      @(posedge core_clk);
      #0.001;
    end while (!seq_strobe);
    $display("progress: first tune word %0d core cycles after core_rst_n rose", cycle - released);

    // Two synchronizer edges, then the registered l1_gap, the start and the strobe register
    if (cycle - released < 5) begin
      fail($sformatf("tune word %0d core cycles after core_rst_n rose, before the synchronized release", cycle - released));
    end
  endtask

  // core_rst_n alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] data;
    logic resp;
    int target;
    gap_auto = 1'b1;
    configure();
    program_list(20, 4);
    ahb_write(CTRL, 32'h1);
    wait_until("the first period report", 2.0e5, reports_seen, 1);

    for (int round = 0; round < 3; round++) begin
      // Assert in a dwell at a varied phase
      wait (dwell_open && dwell_entry == round + 1 && radio_k > SETTLE + 5);
      #(draw_range(0, 26000) / 1000.0 * period_scale);
      $display("progress: core_rst_n asserted, round %0d", round);
      core_rst_n = 1'b0;
      reset_epoch = reset_epoch + 1;
      core_reset_model();
      #40;
      ahb_transfer(1'b0, LEVEL, 32'h0, 3'b010, 1'b0, data, resp);
      if (!resp) begin
        fail("core-side read got OKAY with the core in reset");
      end
      expect_read(BA_ENTRY + 12'h4, 32'(arfcn_of(21)), "BA_ENTRY[1] in core reset");
      ahb_write(MEAS_CFG, MEAS_SETTINGS);
      #(draw_range(100, 300));

      // Release just before a sample reaches the pins
      wait (rf_slot == rf_spacing - 1);
      @(posedge rf_clk);
      #1.0;
      core_rst_n = 1'b1;
      fork
        watch_first_tune(cycle);
      join_none
      @(posedge hclk);
      #(AHB_DELAY);
      ahb_transfer(1'b0, STATUS, 32'h0, 3'b010, 1'b1, data, resp);
      if (!resp && data[31:8] !== 24'h0) begin
        fail($sformatf("STATUS reads 0x%08h in the first cycle after core reset", data));
      end
      wait_cycles(8);
      expect_read(LEVEL, 32'h0, "LEVEL[0] after core reset");
      expect_read(PERF_EQ_SYMBOLS, 32'h0, "PERF_EQ_SYMBOLS after core reset");
      target = reports_seen + 1;
      wait_until("a report after core reset", 3.0e5, reports_seen, target);
    end
    check_tables(4);
  endtask

  // R3: hresetn alone in mid-traffic, then an access in the first cycle after it
  task automatic test_reset_ahb();
    logic [31:0] data;
    logic resp;
    int target;
    gap_auto = 1'b1;
    configure_reset_values();
    program_list(24, 4);
    ahb_write(CTRL, 32'h1);
    wait_until("the first period report", 2.0e5, reports_seen, 1);

    for (int round = 0; round < 3; round++) begin
      wait (dwell_open && dwell_entry == round && radio_k > SETTLE + 5 && !ahb_busy);
      #(draw_range(0, 13000) / 1000.0 * period_scale);
      $display("progress: hresetn asserted, round %0d", round);
      hresetn = 1'b0;
      reset_epoch = reset_epoch + 1;
      ahb_reset_model();
      repeat (4 + round) @(posedge hclk);
      wait_cycles(draw_range(0, 1));

      // R3: write in the first cycle after hresetn rises, on an hclk edge
      @(posedge hclk);
      #(release_delay);
      hresetn = 1'b1;
      ahb_transfer(1'b1, BA_ENTRY, 32'(arfcn_of(24)), 3'b010, 1'b1, data, resp);
      if (resp) begin
        fail("write in the first cycle after hresetn got ERROR");
      end
      note_write(BA_ENTRY, 32'(arfcn_of(24)));
      expect_read(BA_ENTRY, 32'(arfcn_of(24)), "BA_ENTRY[0] written in the first cycle after hresetn");
      expect_read(MEAS_CFG, MEAS_RESET, "MEAS_CFG after hresetn");
      expect_read(CTRL, 32'h0, "CTRL after hresetn");
      wait_cycles(200);
      if (dwell_open && !dwell_stale) begin
        fail("dwell running with the list empty");
      end
      configure_reset_values();
      program_list(24, 4);
      ahb_write(CTRL, 32'h1);
      target = reports_seen + 1;
      wait_until("a report after hresetn", 3.0e5, reports_seen, target);
    end
    check_tables(4);
  endtask

  // R4: minimum-length resets at every phase of the other clock, alone and together
  logic traffic_on;
  int   traffic_reads;

  task automatic traffic_reader();
    logic [31:0] data;
    logic resp;
    int epoch;
    forever begin
      wait (traffic_on && hresetn);
      epoch = reset_epoch;
      ahb_transfer(1'b0, LEVEL + 12'(4 * draw_range(0, 3)), 32'h0, 3'b010, 1'b0, data, resp);
      traffic_reads = traffic_reads + 1;
      if (epoch == reset_epoch && !resp && core_rst_n && data[31:12] !== 20'h0) begin
        fail($sformatf("LEVEL read mixes bits: 0x%08h", data));
      end
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int target;
    int which;
    real offset;
    real fall_ns;
    gap_auto = 1'b0;
    traffic_on = 1'b0;
    fork
      traffic_reader();
    join_none
    configure_reset_values();
    program_list(4, 3);
    ahb_write(CTRL, 32'h1);
    wait_until("the first period report", 2.0e5, reports_seen, 1);
    traffic_on = 1'b1;

    for (int step = 0; step < 24; step++) begin
      which = step % 3;
      offset = (step / 3) * (core_period * 2.0 / 8.0) + 0.3;

      // Start from a random point in the traffic, then a BA write that crosses to core_clk
      wait_cycles(draw_range(50, 400));
      traffic_on = 1'b0;
      wait (!ahb_busy);
      ahb_write(BA_ENTRY + 12'h8, 32'(arfcn_of(step % 2 == 0 ? 6 : 4)));
      @(posedge hclk);
      #(offset);
      fall_ns = $realtime;
      reset_epoch = reset_epoch + 1;
      if (which != 1) begin
        core_rst_n = 1'b0;
        core_reset_model();
      end
      if (which != 0) begin
        hresetn = 1'b0;
        ahb_reset_model();
      end

      // Hold each reset for its minimum length
      if (which == 0) begin
        #(core_reset_ns);
        core_rst_n = 1'b1;
      end else begin
        fork
          begin
            if (which == 2) begin
              #(core_reset_ns);
              core_rst_n = 1'b1;
            end
          end
          // Release hresetn at the first hclk edge that leaves it low for four hclk cycles
          // A fall more than release_delay after an edge needs a fifth edge, since the release must follow an edge.
          begin
            repeat (4) @(posedge hclk);
            while ($realtime + release_delay - fall_ns < 8.0 * core_period) begin
              @(posedge hclk);
            end
            #(release_delay);
            hresetn = 1'b1;
          end
        join
        if (which == 2) begin
          wait (core_rst_n);
        end
      end
      $display("progress: minimum reset %s at %.2f ns after hclk", which == 0 ? "core" : which == 1 ? "ahb" : "both", offset);
      wait_cycles(6);

      if (which != 0) begin
        expect_read(BA_COUNT, 32'h0, "BA_COUNT after minimum hresetn");
        expect_read(BA_ENTRY + 12'h8, 32'h0, "BA_ENTRY[2] after minimum hresetn");
        configure_reset_values();
        program_list(4, 3);
        ahb_write(CTRL, 32'h1);
      end else begin
        expect_read(BA_ENTRY + 12'h8, 32'(arfcn_of(step % 2 == 0 ? 6 : 4)), "BA_ENTRY[2] after minimum core reset");
        expect_read(LEVEL, 32'h0, "LEVEL[0] after minimum core reset");
      end
      if (which == 2) begin
        ahb_read(STATUS, data);
        if (data[31:8] !== 24'h0) begin
          fail($sformatf("STATUS reads 0x%08h after both resets", data));
        end
        expect_read(PERF_SCH_CYCLES, 32'h0, "PERF_SCH_CYCLES after both resets");
      end
      if (step % 6 == 5) begin
        target = reports_seen + 1;
        wait_until("a report after minimum resets", 3.0e5, reports_seen, target);
      end
      traffic_on = 1'b1;
    end
    traffic_on = 1'b0;
    $display("progress: %0d core-side reads during minimum resets", traffic_reads);
  endtask

  // Minimum-length core resets with rf_clk running, stopping and restarting about the release
  // Samples offered before the release are full scale on I and Q (-2048), so one that a window takes after the
  // release moves its gain word away from the model's. The dwells measure from their first sample (no settle).
  task automatic sweep_rf_phases();
    real   offsets [9];
    real   phase;
    real   release_at;
    int    stop_at;
    int    target;
    string rf_case;
    offsets = '{-130.0, 1.0 - 3.0 * core_period, 1.0 - 2.0 * core_period, 1.0 - core_period, -0.5, 0.5,
                core_period, 2.0 * rf_period, 1000.0};
    ahb_write(MEAS_CFG, MEAS_NO_SETTLE);
    ahb_write(AGC_CFG, AGC_RESET);
    ahb_write(BA_ENTRY, 32'(arfcn_of(LOW_TONE)));
    ahb_write(BA_COUNT, 32'd1);
    ahb_write(CTRL, 32'h1);

    for (int n = 0; n < 11; n++) begin
      // Poison the rest of a window
      stop_at = draw_range(2, 16);
      wait (dwell_open && radio_k > stop_at);
      rf_guard = 1;
      repeat (5 * rf_spacing) @(posedge rf_clk);

      // Stop rf_clk once the FIFO has drained, or while its last word still crosses
      if (n >= 2) begin
        rf_asleep = 1'b1;
        @(negedge rf_clk);
        #(draw_range(0, 150));
      end

      // Hold core_rst_n for its minimum length in core_clk cycles and place the restart of rf_clk
      phase = (draw_range(1, 12) + 0.3) * period_scale;
      @(posedge core_clk);
      #(phase);
      core_rst_n = 1'b0;
      reset_epoch = reset_epoch + 1;
      core_reset_model();
      release_at = $realtime + core_reset_cycles * core_period;
      fork
        begin
          repeat (core_reset_cycles) @(posedge core_clk);
          #(phase);
          core_rst_n = 1'b1;
          rf_edges_released = 0;
          rf_guard = 2;
        end
        begin
          if (n == 1) begin
            #1.0;
            rf_asleep = 1'b1;
            #(release_at + 300.0 - rf_period / 2.0 - $realtime);
            rf_asleep = 1'b0;
          end else if (n >= 2) begin
            #(release_at + offsets[n - 2] - rf_period / 2.0 - $realtime);
            rf_asleep = 1'b0;
          end
        end
      join
      if (n == 0) begin
        rf_case = "running";
      end else if (n == 1) begin
        rf_case = "stopping in the reset, first edge 300.0 ns after the release";
      end else if (offsets[n - 2] < 0.0) begin
        rf_case = $sformatf("stopped, first edge %.1f ns before the release", -offsets[n - 2]);
      end else begin
        rf_case = $sformatf("stopped, first edge %.1f ns after the release", offsets[n - 2]);
      end
      $display("progress: %0d-cycle core reset, rf_clk %s", core_reset_cycles, rf_case);

      // Check the next dwell against the model
      target = dwells_completed + 1;
      wait_until("a dwell after the reset", 2.0e5, dwells_completed, target);
    end
    target = reports_seen + 1;
    wait_until("a report after the resets", 2.0e5, reports_seen, target);
    check_tables(1);
    $display("progress: %0d poison samples offered before the releases", poison_offered);
  endtask

  // core_rst_n while the radio sleeps with rf_clk stopped, in a dwell or a capture
  // With +wake_after_reset the reset is released before rf_clk restarts, after a sweep of minimum-length resets about
  // the restart. Release 1.1 fails that run, since its FIFO kept the old write pointer.
  task automatic test_reset_rf_stopped();
    int target;
    int stop_at;
    string traffic;
    if (wake_late) begin
      sweep_rf_phases();

      // Start the long rounds from both resets
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      reset_epoch = reset_epoch + 1;
      core_reset_model();
      ahb_reset_model();
      #200;
      @(posedge hclk);
      #(release_delay);
      hresetn = 1'b1;
      #100;
      core_rst_n = 1'b1;
      wait_cycles(4);
    end
    configure();
    ahb_write(BA_ENTRY, 32'(arfcn_of(DEROTATION)));
    ahb_write(BA_COUNT, 32'd1);
    ahb_write(CTRL, 32'h3);

    for (int round = 0; round < 4; round++) begin
      // Stop rf_clk in a dwell window or in a capture at a varied phase
      if (round % 2 == 0) begin
        traffic = "a dwell";
        stop_at = SETTLE + draw_range(1, 30);
        wait (dwell_open && !dwell_capture && radio_k > stop_at);
      end else begin
        traffic = "a capture";
        stop_at = draw_range(100, 2000);
        wait (dwell_capture && radio_k > stop_at);
      end
      #(draw_range(0, 38461) / 1000.0);
      rf_asleep = 1'b1;
      @(negedge rf_clk);
      $display("progress: rf_clk stopped in %s, round %0d", traffic, round);

      // Assert the reset once the FIFO has drained, or while its last word still crosses
      #(draw_range(0, 1500));
      core_rst_n = 1'b0;
      reset_epoch = reset_epoch + 1;
      core_reset_model();
      #(draw_range(0, 2000));

      // Restart rf_clk and hold the reset for its minimum length after the first rf_clk edge
      if (!wake_late) begin
        rf_asleep = 1'b0;
        @(posedge rf_clk);
        #(core_reset_ns);
        core_rst_n = 1'b1;
        $display("progress: core_rst_n released %g ns after rf_clk restarted", core_reset_ns);
      end else begin
        #(core_reset_ns);
        core_rst_n = 1'b1;
        #(draw_range(100, 3000));
        rf_asleep = 1'b0;
        $display("progress: rf_clk restarted after core_rst_n rose");
      end

      // The next dwell and capture must see only samples from after the restart
      target = reports_seen + 1;
      wait_until("a report after the sleep", 3.0e5, reports_seen, target);
      target = reconf_results + 1;
      wait_until("a reconfirmation after the sleep", 1.0e6, reconf_results, target);
      check_sch_result();
    end
  endtask

  // R1: sweep the rf_clk phase and both ends of the input window
  task automatic test_rf_timing();
    int target;
    int latency_early;
    configure();
    program_list(15, 8);
    ahb_write(CTRL, 32'h1);
    for (int pass = 0; pass < 2; pass++) begin
      rf_delay = pass == 0 ? 2.0 : 15.4;
      latency_max = 0;
      latency_min = 1000;
      for (int step = 0; step < 8; step++) begin
        target = dwells_completed + 1;
        wait_until("a dwell", 1.0e5, dwells_completed, target);
        rf_stretch = core_period * (step + 1) / 8.0;
      end
      target = reports_seen + 1;
      wait_until("a period report", 3.0e5, reports_seen, target);
      $display("progress: samples %.1f ns after rf_clk, AGC latency %0d to %0d core cycles", rf_delay, latency_min, latency_max);
      if (pass == 0) begin
        latency_early = latency_max;
      end
    end
    if (latency_early > latency_max) begin
      latency_max = latency_early;
    end
    check_tables(8);
    $display("FIGURE agc_latency_cycles %0d", latency_max);
  endtask

  // R6: negative full scale at every address mod 4 through a capture
  task automatic test_derotation();
    configure();
    ahb_write(BA_ENTRY, 32'(arfcn_of(DEROTATION)));
    ahb_write(BA_COUNT, 32'd1);
    ahb_write(CTRL, 32'h3);
    wait_until("the reconfirmation", 1.0e6, reconf_results, 1);
    check_sch_result();

    // Follow with carriers that lack the FCCH or the SCH
    $display("progress: carrier without FCCH");
    ahb_write(BA_ENTRY, 32'(arfcn_of(NO_FCCH)));
    wait_until("the reconfirmation without FCCH", 1.0e6, reconf_results, 2);
    $display("progress: carrier without SCH");
    ahb_write(BA_ENTRY, 32'(arfcn_of(NO_SCH)));
    wait_until("the reconfirmation without SCH", 1.0e6, reconf_results, 3);
    ahb_write(CTRL, 32'h1);
    check_sch_result();

    // Cut a dwell with l1_gap so that the BCCH capture after the SCH burst follows a failed measurement
    $display("progress: noisy BCCH block after a cut dwell");
    ahb_write(BA_ENTRY + 12'h4, 32'(arfcn_of(BCCH_NOISY)));
    ahb_write(BA_COUNT, 32'd2);
    wait (dwell_open && !dwell_capture && radio_k > SETTLE + 5 && radio_k < SETTLE + 20);
    bcch_entry = 1;
    bcch_rows = 24;
    bcch_pending = 1'b1;
    ahb_write(BCCH_CMD, {11'd0, 13'(BCCH_OFFSET), 3'(BCCH_TSC), 5'd1});
    set_gap(1'b0);
    #5000;
    set_gap(1'b1);
    wait_until("the noisy BCCH result", 1.5e6, bcch_results, 1);
    if (dwells_aborted == 0) begin
      fail("no dwell was cut ahead of the BCCH capture");
    end
  endtask

  // Four windows per dwell, an SCH on its threshold, an SCH estimate at its scaling carry, and a BCCH block that
  // needs the first sample of every burst
  task automatic test_boundaries();
    configure();
    ahb_write(MEAS_CFG, MEAS_FOUR_WINDOWS);
    ahb_write(BA_ENTRY, 32'(arfcn_of(THRESHOLD)));
    ahb_write(BA_COUNT, 32'd1);
    ahb_write(CTRL, 32'h3);
    $display("progress: four windows per dwell, SCH with 8 x magnitude equal to 5 x level");
    wait_until("the reconfirmation on the threshold", 1.0e6, reconf_results, 1);

    // Follow with the scaling carry, which leaves its samples in every capture bank
    $display("progress: SCH estimate at the scaling carry");
    ahb_write(BA_ENTRY, 32'(arfcn_of(CARRY)));
    wait_until("the reconfirmation at the scaling carry", 1.0e6, reconf_results, 2);
    ahb_write(CTRL, 32'h1);
    check_sch_result();

    // Capture a BCCH block whose decoded bits change if the first sample of a burst is not written
    $display("progress: BCCH block that needs the first sample of every burst");
    ahb_write(BA_ENTRY + 12'h4, 32'(arfcn_of(BCCH_EDGE)));
    ahb_write(BA_COUNT, 32'd2);
    bcch_entry = 1;
    bcch_rows = 48;
    bcch_pending = 1'b1;
    ahb_write(BCCH_CMD, {11'd0, 13'(BCCH_OFFSET), 3'(BCCH_TSC), 5'd1});
    wait_until("the BCCH result", 1.5e6, bcch_results, 1);
    $display("progress: %0d dwells of four windows completed", dwells_completed);
  endtask

  // BCCH command with l1_ready held low while the result waits
  task automatic test_bcch();
    logic [31:0] data;
    longint held;
    configure();
    ahb_write(BA_ENTRY, 32'(arfcn_of(3)));
    ahb_write(BA_ENTRY + 12'h4, 32'(arfcn_of(BCCH)));
    ahb_write(BA_COUNT, 32'd2);
    ahb_write(IRQ_ENABLE, 32'h4);
    ahb_write(CTRL, 32'h1);
    wait_until("the first period report", 2.0e5, reports_seen, 1);

    $display("progress: BCCH command for entry 1");
    bcch_entry = 1;
    bcch_pending = 1'b1;
    ahb_write(BCCH_CMD, {11'd0, 13'(BCCH_OFFSET), 3'(BCCH_TSC), 5'd1});
    ahb_read(BCCH_CMD, data);
    if (data !== {1'b1, 10'd0, 13'(BCCH_OFFSET), 3'(BCCH_TSC), 5'd1}) begin
      fail($sformatf("BCCH_CMD reads 0x%08h while busy", data));
    end
    ahb_write(BCCH_CMD, {11'd0, 13'd5, 3'd1, 5'd0});
    ahb_read(BCCH_CMD, data);
    if (data !== {1'b1, 10'd0, 13'd5, 3'd1, 5'd0}) begin
      fail($sformatf("BCCH_CMD reads 0x%08h after a dropped command", data));
    end

    // Hold l1_ready low from the capture until the result has waited
    wait (bcch_captured);
    l1_hold = 1'b1;
    wait (l1_valid && l1_data[31:28] == 4'd3);
    held = cycle;
    while (cycle - held < 300) begin
      @(posedge core_clk);
    end
    $display("progress: type-3 message held for 300 cycles");
    l1_hold = 1'b0;
    wait_until("the BCCH result", 2.0e5, bcch_results, 1);
    wait_cycles(20);
    ahb_read(BCCH_CMD, data);
    if (data[31]) begin
      fail("BCCH_CMD still busy after its result");
    end
    expect_read(IRQ_STATUS, 32'hD, "IRQ_STATUS after the BCCH result and a dropped command");
    expect_read(PERF_EQ_SYMBOLS, 32'd592, "PERF_EQ_SYMBOLS after four normal bursts");
    if (l1_irq !== 1'b1) begin
      fail("l1_irq low after the BCCH event");
    end

    // Reset the core in the middle of a trellis pass, then check that the cycle count starts again from 0
    $display("progress: core_rst_n in an equalizer pass");
    bcch_pending = 1'b1;
    ahb_write(BCCH_CMD, {11'd0, 13'(BCCH_OFFSET), 3'(BCCH_TSC), 5'd1});
    wait (bcch_captured);
    do begin
      ahb_read(PERF_EQ_SYMBOLS, data);
    end while (data % 148 == 0 || data % 148 > 100);
    core_rst_n = 1'b0;
    reset_epoch = reset_epoch + 1;
    core_reset_model();
    #200;
    core_rst_n = 1'b1;
    wait_cycles(40);
    expect_read(PERF_EQ_CYCLES, 32'h0, "PERF_EQ_CYCLES after a reset in a trellis pass");
    expect_read(PERF_EQ_SYMBOLS, 32'h0, "PERF_EQ_SYMBOLS after a reset in a trellis pass");
  endtask

  // Main

  initial begin
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = 32'h0;
    l1_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    ahb_busy = 1'b0;
    ahb_in_data = 1'b0;
    reset_epoch = 0;
    ba_count_model = 0;
    run_model = 1'b0;
    reconf_model = 1'b0;
    for (int e = 0; e < 32; e++) begin
      ba_model[e] = 10'd0;
      ba_previous[e] = 10'd0;
      ba_written[e] = 0;
      for (int k = 0; k < 8; k++) begin
        history_level[e][k] = 0;
      end
      clear_entry(e);
    end
    for (int a = 0; a < 1024; a++) begin
      profile_of_arfcn[a] = 0;
    end
    for (int p = 1; p <= 42; p++) begin
      profile_of_arfcn[arfcn_of(p)] = p;
    end
    profile_of_arfcn[arfcn_of(DEROTATION)] = DEROTATION;
    profile_of_arfcn[arfcn_of(BCCH)] = BCCH;
    profile_of_arfcn[arfcn_of(BCCH_NOISY)] = BCCH_NOISY;
    profile_of_arfcn[arfcn_of(THRESHOLD)] = THRESHOLD;
    profile_of_arfcn[arfcn_of(CARRY)] = CARRY;
    profile_of_arfcn[arfcn_of(BCCH_EDGE)] = BCCH_EDGE;
    for (int k = 0; k < 512; k++) begin
      stamp[k] = 0;
    end
    meas_model(MEAS_RESET);
    bench_period = 0;
    period_open = 1'b0;
    dwell_open = 1'b0;
    dwell_entry = 0;
    dwell_profile = 0;
    dwell_windows = 0;
    dwell_level = 0;
    dwell_stale = 1'b0;
    dwell_stale_cycle = 0;
    dwell_gap_fell = 1'b0;
    dwell_capture = 1'b0;
    dwells_completed = 0;
    dwells_aborted = 0;
    reconf_pending = 1'b0;
    reconf_entry = 0;
    reconf_running = 1'b0;
    reconf_profile = 0;
    reconf_inflight = 1'b0;
    reconf_arfcn = 10'd0;
    reconf_results = 0;
    captures_seen = 0;
    reconf_cancelled = 0;
    bcch_pending = 1'b0;
    bcch_entry = 0;
    bcch_captured = 1'b0;
    bcch_inflight = 1'b0;
    bcch_rows = 0;
    bcch_results = 0;
    report_head = 0;
    report_tail = 0;
    reports_seen = 0;
    segment_inflight = 1'b0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    gap_low_since = -1;
    held_gain = 6'd0;
    held_arfcn = 10'd0;
    l1_ready_percent = 70;
    l1_hold = 1'b0;
    message_words = 0;
    message_length = 0;
    held_valid = 1'b0;
    held_ready = 1'b0;
    held_data = 32'h0;
    held_last = 1'b0;
    messages_seen = 0;
    l1_wait_cycles = 0;
    result_withdrawable = 1'b0;
    traffic_on = 1'b0;
    traffic_reads = 0;
    for (int w = 0; w < 3; w++) begin
      last_sch_words[w] = 32'h0;
    end

    // Load the cases
    $readmemh("tests/cases/profiles.hex", profile_table);
    $readmemh("tests/cases/radio.hex", radio_table);
    $readmemh("tests/cases/streams.hex", stream_table);
    $readmemh("tests/cases/raw.hex", raw_table);
    $readmemh("tests/cases/sch_expect.hex", sch_table);
    $readmemh("tests/cases/bcch_expect.hex", bcch_table);
    $readmemh("tests/cases/rank_check.hex", rank_vectors);
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    $display("progress: test %s, seed %0d, core_clk %.3f ns, rf_clk phase %.2f ns", test_name, seed, core_period, rf_phase);
    $display("FIGURE core_period_ps %0d", int'(core_period * 1000.0));
    self_check_ranking();

    power_on();
    case (test_name)
      "workload":   test_workload();
      "registers":  test_registers();
      "gap":        test_gap();
      "list":       test_list();        // R5
      "reset_core": test_reset_core();
      "reset_ahb":  test_reset_ahb();   // R3
      "reset_min":  test_reset_min();   // R4
      "reset_rf_stopped": test_reset_rf_stopped();
      "rf_timing":  test_rf_timing();   // R1
      "derotation": test_derotation();  // R6
      "bcch":       test_bcch();
      "boundaries": test_boundaries();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(50);
    finish_run();
  end

endmodule
