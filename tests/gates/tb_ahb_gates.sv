// AHB slave clock gate test
module tb_ahb_gates;
  localparam int HCLK_PERIOD = 26666;
  localparam int CORE_PERIOD = 13333;
  localparam int GATED       = 0;
  localparam int OPEN        = 1;
  localparam int WIDTH       = 3 + 32 + 320 + 6 + 32 + 1 + 2 + 8 + 2 + 2 + 6 + 8 + 8 + 1 + 5 + 3 + 13;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  // Both clocks rise together, as the PLL makes them
  always begin
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    hclk <= ~hclk;
  end

  // Bus master side
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic        hreadyout [2];
  logic        hresp [2];
  logic [31:0] hrdata [2];

  // Core side
  logic [319:0] lev_table = '0;
  logic [71:0]  rank_table = '0;
  logic [31:0]  sched_status = '0;
  logic [63:0]  sch_result = '0;
  logic [3:0]   evt_gen = '0;
  logic         bcch_busy = 1'b0;
  logic [31:0]  perf_sch_cycles = '0;
  logic [31:0]  perf_eq_cycles = '0;
  logic [31:0]  perf_eq_symbols = '0;

  logic [WIDTH-1:0] outputs [2];

  // Instance 0 runs its gates, and instance 1 has every gate held open by its test enable
  for (genvar k = 0; k < 2; k++) begin : g_unit
    logic [319:0] ba_arfcn;
    logic [5:0]   ba_count;
    logic [31:0]  ba_gen;
    logic         ba_clear_gen;
    logic         ctrl_run;
    logic         ctrl_reconf;
    logic [7:0]   cfg_settle;
    logic [1:0]   cfg_window;
    logic [1:0]   cfg_windows;
    logic [5:0]   cfg_gain_init;
    logic [7:0]   cfg_agc_target;
    logic [7:0]   cfg_rxlev_offset;
    logic         bcch_gen;
    logic [4:0]   bcch_entry;
    logic [2:0]   bcch_tsc;
    logic [12:0]  bcch_offset;
    logic         irq_line;

    ncm_ahb u_ahb (
      .hclk             (hclk),
      .hresetn          (hresetn),
      .core_rst_n       (core_rst_n),
      .test_mode        (1'b0),
      .scan_en          (k == OPEN),
      .hsel             (hsel),
      .haddr            (haddr),
      .htrans           (htrans),
      .hwrite           (hwrite),
      .hsize            (hsize),
      .hburst           (3'd0),
      .hprot            (4'd0),
      .hmastlock        (1'b0),
      .hready           (hready),
      .hwdata           (hwdata),
      .hreadyout        (hreadyout[k]),
      .hresp            (hresp[k]),
      .hrdata           (hrdata[k]),
      .ba_arfcn         (ba_arfcn),
      .ba_count         (ba_count),
      .ba_gen           (ba_gen),
      .ba_clear_gen     (ba_clear_gen),
      .ctrl_run         (ctrl_run),
      .ctrl_reconf      (ctrl_reconf),
      .cfg_settle       (cfg_settle),
      .cfg_window       (cfg_window),
      .cfg_windows      (cfg_windows),
      .cfg_gain_init    (cfg_gain_init),
      .cfg_agc_target   (cfg_agc_target),
      .cfg_rxlev_offset (cfg_rxlev_offset),
      .bcch_gen         (bcch_gen),
      .bcch_entry       (bcch_entry),
      .bcch_tsc         (bcch_tsc),
      .bcch_offset      (bcch_offset),
      .irq_line         (irq_line),
      .lev_table        (lev_table),
      .rank_table       (rank_table),
      .sched_status     (sched_status),
      .sch_result       (sch_result),
      .evt_gen          (evt_gen),
      .bcch_busy        (bcch_busy),
      .perf_sch_cycles  (perf_sch_cycles),
      .perf_eq_cycles   (perf_eq_cycles),
      .perf_eq_symbols  (perf_eq_symbols),
      .sch_taps         (8'd8)
    );

    assign outputs[k] = {hreadyout[k], hresp[k], irq_line, hrdata[k], ba_arfcn, ba_count, ba_gen, ba_clear_gen,
                         ctrl_run, ctrl_reconf, cfg_settle, cfg_window, cfg_windows, cfg_gain_init, cfg_agc_target,
                         cfg_rxlev_offset, bcch_gen, bcch_entry, bcch_tsc, bcch_offset};
  end

  // Single-slave bus, paced by the open instance
  assign hready = hreadyout[OPEN];

  int     errors = 0;
  longint cycle = 0;

  // Draw from a fixed generator so that every run is the same
  int unsigned random_state = 32'h8765_4321;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      if (errors < 20) $display("ERROR hclk cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // Compare every output late in each hclk cycle, once the first clear has run
  logic   comparing = 1'b0;
  longint compared = 0;

  always @(negedge hclk) begin
    cycle++;
    if (comparing) begin
      compared++;
      if (outputs[GATED] != outputs[OPEN]) begin
        for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
          if (outputs[GATED][bit_index] != outputs[OPEN][bit_index]) begin
            check(1'b0, $sformatf("outputs differ, first at bit %0d of the compared vector", bit_index));
            break;
          end
        end
      end
    end
  end

  // Transfer in its address phase and in its data phase
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  transfer_t address_item = '0;
  transfer_t data_item = '0;
  int        mode = 0;
  int        idle_percent = 30;
  longint    transfers = 0;
  longint    writes = 0;
  longint    core_reads = 0;

  localparam int MODE_IDLE  = 0;
  localparam int MODE_MIXED = 1;
  localparam int MODE_READS = 2;

  function automatic logic core_side(input logic [11:0] address);
    return address[11:7] == 5'b00100 || (address[11:5] == 7'b0010100 && address[4:2] <= 3'd5)
           || (address >= 12'h2A0 && address <= 12'h2B4);
  endfunction

  // Draw an address over every register, entry and table, and a few unmapped words
  function automatic logic [11:0] pick_address();
    int unsigned choice;
    choice = draw() % 16;
    case (choice)
      0, 1, 2:  return 12'(4 * (draw() % 9));
      3, 4, 5:  return 12'h100 + 12'(4 * (draw() % 32));
      6, 7:     return 12'h200 + 12'(4 * (draw() % 32));
      8:        return 12'h280 + 12'(4 * (draw() % 8));
      9, 10:    return 12'h2A0 + 12'(4 * (draw() % 6));
      11:       return 12'(4 * (draw() % 1024));
      default:  return 12'(4 * (draw() % 7));
    endcase
  endfunction

  function automatic transfer_t pick_transfer();
    transfer_t item;
    item.valid   = (draw() % 100) >= idle_percent;
    item.address = pick_address();
    item.write   = mode == MODE_MIXED && (draw() % 2) == 0;
    item.size    = (draw() % 16) == 0 ? 3'(draw() % 2) : 3'd2;
    item.data    = draw();

    // Write zero to the BA count now and then, and local registers only in read mode
    if (item.write && item.address == 12'h004 && (draw() % 4) == 0) item.data = 32'd0;
    if (mode == MODE_READS && core_side(item.address)) item.address = 12'(4 * (draw() % 9));
    if (mode == MODE_IDLE) item.valid = 1'b0;
    return item;
  endfunction

  // Advance the bus 1 ns after each hclk edge, from the ready seen late in the cycle
  logic ready_seen = 1'b1;

  always @(negedge hclk) begin
    ready_seen <= hready && hresetn;
  end

  always @(posedge hclk) begin
    #1000;
    if (!hresetn) begin
      address_item = '0;
      data_item    = '0;
    end else if (ready_seen) begin
      data_item    = address_item;
      address_item = pick_transfer();
      if (address_item.valid) transfers++;
      if (address_item.valid && address_item.write) writes++;
      if (address_item.valid && !address_item.write && core_side(address_item.address)) core_reads++;
    end
    hsel   = address_item.valid || (draw() % 8) == 0;
    htrans = address_item.valid ? ((draw() % 2) == 0 ? 2'b10 : 2'b11) : 2'(draw() % 2);
    haddr  = address_item.address;
    hwrite = address_item.write;
    hsize  = address_item.size;
    hwdata = data_item.valid && data_item.write ? data_item.data : draw();
  end

  // Change the core-side words on core_clk, as the core does
  always @(posedge core_clk) begin
    int unsigned word;
    #1000;
    if ((draw() % 4) == 0) begin
      word = draw() % 32;
      lev_table[10 * word +: 10] = 10'(draw());
      rank_table[12 * (word % 6) +: 12] = 12'(draw());
      sched_status = draw();
      sch_result[63:32] = draw();
      sch_result[31:0] = draw();
      perf_sch_cycles = draw();
      perf_eq_cycles = draw();
      perf_eq_symbols = draw();
    end
    if ((draw() % 64) == 0) begin
      word = draw() % 4;
      evt_gen[word] = ~evt_gen[word];
    end
    if ((draw() % 32) == 0) bcch_busy = ~bcch_busy;
  end

  // Cycles in which a gated clock must stay stopped, from the bus side
  // The configuration clock may run only in the data phase of a word write or of a core-side read, and the BA clock
  // only in that of a BA entry write. Both run while the synchronized reset clears the registers.
  logic stop_config;
  logic stop_ba;

  always @(negedge hclk) begin
    logic clearing;
    logic word_write;
    logic entry_write;
    logic core_read;
    clearing     = g_unit[GATED].u_ahb.clear;
    word_write   = data_item.valid && data_item.write && data_item.size == 3'd2;
    entry_write  = word_write && data_item.address[11:7] == 5'b00010;
    core_read    = data_item.valid && !data_item.write && data_item.size == 3'd2 && core_side(data_item.address);
    stop_config  = hresetn && !clearing && !word_write && !core_read;
    stop_ba      = hresetn && !clearing && !entry_write;
  end

  // Count the edges of each gated clock
  longint config_edges = 0;
  longint ba_edges = 0;
  longint config_stopped = 0;
  longint ba_stopped = 0;
  longint config_leaks = 0;
  longint ba_leaks = 0;

  always @(posedge hclk) begin
    config_stopped += longint'(stop_config);
    ba_stopped     += longint'(stop_ba);
  end

  always @(posedge g_unit[GATED].u_ahb.config_clk) begin
    config_edges++;
    if (stop_config) config_leaks++;
  end

  always @(posedge g_unit[GATED].u_ahb.ba_clk) begin
    ba_edges++;
    if (stop_ba) ba_leaks++;
  end

  // Assert hresetn at a random point and release it just after an hclk edge
  task automatic bus_reset();
    #(draw() % HCLK_PERIOD);
    hresetn = 1'b0;
    repeat (2 + draw() % 4) @(posedge hclk);
    #500;
    hresetn = 1'b1;
  endtask

  task automatic core_reset();
    #(draw() % HCLK_PERIOD);
    core_rst_n = 1'b0;
    repeat (2 + draw() % 6) @(posedge hclk);
    #(draw() % HCLK_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic run(input int run_mode, input int cycles, input string what);
    longint start_transfers;
    start_transfers = transfers;
    mode = run_mode;
    repeat (cycles) @(posedge hclk);
    $display("progress: %s, %0d hclk cycles, %0d transfers", what, cycles, transfers - start_transfers);
  endtask

  initial begin
    // Clear both instances, then compare from the first cycle after the clear
    repeat (6) @(posedge hclk);
    #500;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    comparing = 1'b1;

    run(MODE_IDLE, 200, "idle bus");
    run(MODE_MIXED, 20000, "mixed reads and writes");
    bus_reset();
    run(MODE_MIXED, 5000, "mixed after hresetn");
    core_reset();
    run(MODE_MIXED, 5000, "mixed after a core reset");
    fork
      bus_reset();
      core_reset();
    join
    idle_percent = 0;
    run(MODE_MIXED, 5000, "back-to-back transfers after both resets");
    idle_percent = 30;
    run(MODE_READS, 5000, "local register reads");
    run(MODE_IDLE, 500, "idle bus");

    $display("progress: %0d transfers, %0d writes, %0d core-side reads, %0d cycles compared", transfers, writes,
             core_reads, compared);
    $display("progress: configuration clock %0d edges, %0d in %0d stopped cycles", config_edges, config_leaks,
             config_stopped);
    $display("progress: BA clock %0d edges, %0d in %0d stopped cycles", ba_edges, ba_leaks, ba_stopped);
    check(config_leaks == 0, "configuration clock ran in a cycle without a write, a core-side read or the clear");
    check(ba_leaks == 0, "BA clock ran in a cycle without an entry write or the clear");
    check(config_stopped > 0 && ba_stopped > 0 && writes > 0 && core_reads > 0, "traffic did not reach every case");
    if (errors == 0) begin
      $display("PASS ahb gates");
    end else begin
      $display("FAIL ahb gates, %0d errors", errors);
    end
    $finish;
  end

endmodule
