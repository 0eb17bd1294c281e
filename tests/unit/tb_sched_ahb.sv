// Scheduler behind the AHB slave
module tb_sched_ahb;
  localparam int CORE_HIGH = 5556;
  localparam int CORE_LOW  = 5555;

  // Responder lengths in core cycles
  localparam int DWELL_CYCLES   = 20;
  localparam int CAPTURE_CYCLES = 60;
  localparam int SYNC_CYCLES    = 80;
  localparam int EQ_CYCLES      = 30;
  localparam int DECODE_CYCLES  = 80;

  // Register addresses
  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] BA_COUNT   = 12'h004;
  localparam logic [11:0] MEAS_CFG   = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] BCCH_CMD   = 12'h018;
  localparam logic [11:0] STATUS     = 12'h2A0;

  // Carriers of the list
  localparam logic [9:0] CARRIER_0 = 10'h148;
  localparam logic [9:0] CARRIER_1 = 10'h2A6;
  localparam logic [9:0] CARRIER_2 = 10'h3B5;
  localparam logic [9:0] CARRIER_NEW = 10'h347;
  localparam logic [9:0] CARRIER_793 = 10'd793;
  localparam logic [5:0] GAIN_INIT = 6'd32;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic l1_gap = 1'b1;
  logic l1_ready = 1'b1;
  int   cycle = 0;

  // hclk rises with every second core_clk edge, at the odd edge numbers
  initial begin
    forever begin
      core_clk = 1'b1;
      hclk     = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
      #CORE_LOW;
      core_clk = 1'b1;
      hclk     = 1'b0;
      #CORE_HIGH core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Core resets as the top level makes them
  logic core_arst_n;
  logic core_srst_n;

  ncm_reset_sync u_core_rst (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_arst_n)
  );

  ncm_sync_bit u_core_clr (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_srst_n)
  );

  // AHB bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Settings and results between the two units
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
  logic         l1_irq;
  logic [319:0] lev_table;
  logic [71:0]  rank_table;
  logic [31:0]  sched_status;
  logic [63:0]  sch_result;
  logic [3:0]   evt_gen;
  logic         bcch_busy;

  // Unit handshakes
  logic        meas_start;
  logic [1:0]  meas_mode;
  logic [9:0]  meas_arfcn;
  logic [5:0]  meas_gain;
  logic [12:0] meas_offset;
  logic        meas_abort;
  logic        meas_busy = 1'b0;
  logic        meas_done = 1'b0;
  logic        meas_ok = 1'b0;
  logic [5:0]  meas_level = '0;
  logic [5:0]  meas_gain_out = '0;
  logic        sync_start;
  logic        sync_busy = 1'b0;
  logic        sync_done = 1'b0;
  logic        fcch_found = 1'b0;
  logic [10:0] fcch_pos = '0;
  logic [15:0] fcch_freq = '0;
  logic        sch_found = 1'b0;
  logic [10:0] sch_pos = '0;
  logic        eq_start;
  logic        eq_sch;
  logic [2:0]  eq_tsc;
  logic [10:0] eq_base;
  logic [9:0]  eq_soft_base;
  logic        eq_busy = 1'b0;
  logic        eq_done = 1'b0;
  logic        dec_start;
  logic        dec_sch;
  logic [9:0]  dec_soft_base;
  logic [4:0]  dec_ba_index;
  logic [9:0]  dec_arfcn;
  logic [10:0] dec_sch_pos;
  logic [15:0] dec_freq;
  logic        dec_cancel;
  logic        dec_busy;
  logic        dec_done = 1'b0;
  logic        dec_ok = 1'b0;
  logic        dec_sent = 1'b0;
  logic [5:0]  dec_bsic = '0;
  logic [18:0] dec_fn = '0;
  logic        rep_valid;
  logic [31:0] rep_data;
  logic        rep_last;
  logic        rep_ready;
  logic        rep_sent = 1'b0;
  logic [31:0] l1_data;
  logic        l1_valid;
  logic        l1_last;

  ncm_ahb u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (3'd0),
    .hprot            (4'd0),
    .hmastlock        (1'b0),
    .hready           (hreadyout),
    .hwdata           (hwdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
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
    .perf_sch_cycles  (32'd0),
    .perf_eq_cycles   (32'd0),
    .perf_eq_symbols  (32'd0),
    .sch_taps         (8'd8)
  );

  ncm_sched u_sched (
    .clk           (core_clk),
    .rst_n         (core_arst_n),
    .srst_n        (core_srst_n),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .l1_gap        (l1_gap),
    .l1_irq        (l1_irq),
    .irq_line      (irq_line),
    .ba_arfcn      (ba_arfcn),
    .ba_count      (ba_count),
    .ba_gen        (ba_gen),
    .ba_clear_gen  (ba_clear_gen),
    .ctrl_run      (ctrl_run),
    .ctrl_reconf   (ctrl_reconf),
    .cfg_gain_init (cfg_gain_init),
    .bcch_gen      (bcch_gen),
    .bcch_entry    (bcch_entry),
    .bcch_tsc      (bcch_tsc),
    .bcch_offset   (bcch_offset),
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

  task automatic fail(input string what);
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // Level and settled gain that RXLEV reports for each carrier
  function automatic logic [5:0] carrier_level(input logic [9:0] arfcn);
    case (arfcn)
      CARRIER_0:   return 6'h20;
      CARRIER_1:   return 6'h18;
      CARRIER_2:   return 6'h30;
      CARRIER_NEW: return 6'h15;
      CARRIER_793: return 6'h1C;
      default:     return 6'h10;
    endcase
  endfunction

  function automatic logic [5:0] carrier_gain(input logic [9:0] arfcn);
    case (arfcn)
      CARRIER_0:   return 6'd24;
      CARRIER_1:   return 6'd28;
      CARRIER_2:   return 6'd44;
      CARRIER_NEW: return 6'd36;
      CARRIER_793: return 6'd40;
      default:     return 6'd20;
    endcase
  endfunction

  // RXLEV stand-in
  // A dwell settles at the carrier's gain, meas_abort ends it at the next edge, and l1_gap low ends it unmeasured.
  // Setting dwell_extra before a dwell ends stretches it by one cycle.
  int         meas_left = 0;
  logic [1:0] meas_kind;
  logic [9:0] meas_carrier;
  logic [5:0] meas_start_gain;
  int         dwell_extra = 0;
  logic       stretched;

  always @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      meas_busy <= 1'b0;
      meas_done <= 1'b0;
      meas_ok   <= 1'b0;
      meas_left <= 0;
    end else begin
      meas_done <= 1'b0;
      if (meas_start) begin
        meas_busy       <= 1'b1;
        meas_kind       <= meas_mode;
        meas_carrier    <= meas_arfcn;
        meas_start_gain <= meas_gain;
        meas_left       <= ((meas_mode == 2'd0) ? DWELL_CYCLES : CAPTURE_CYCLES) - 1;
        stretched       <= 1'b0;
      end else if (meas_busy) begin
        if (meas_abort || !l1_gap) begin
          meas_busy <= 1'b0;
          meas_done <= 1'b1;
          meas_ok   <= 1'b0;
        end else if (meas_left == 0 && meas_kind == 2'd0 && dwell_extra != 0 && !stretched) begin
          stretched <= 1'b1;
        end else if (meas_left == 0) begin
          meas_busy     <= 1'b0;
          meas_done     <= 1'b1;
          meas_ok       <= 1'b1;
          meas_level    <= carrier_level(meas_carrier);
          meas_gain_out <= (meas_kind == 2'd0) ? carrier_gain(meas_carrier) : meas_start_gain;
        end else begin
          meas_left <= meas_left - 1;
        end
      end
    end
  end

  // Sync stand-in, whose outcome each case sets: 0 finds both, 1 no FCCH, 2 no SCH
  int sync_left = 0;
  int sync_outcome = 0;

  always @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      sync_busy <= 1'b0;
      sync_done <= 1'b0;
      sync_left <= 0;
    end else begin
      sync_done <= 1'b0;
      if (sync_start) begin
        sync_busy <= 1'b1;
        sync_left <= SYNC_CYCLES - 1;
      end else if (sync_busy) begin
        if (sync_left == 0) begin
          sync_busy  <= 1'b0;
          sync_done  <= 1'b1;
          fcch_found <= sync_outcome != 1;
          sch_found  <= sync_outcome == 0;
          fcch_pos   <= 11'd210;
          fcch_freq  <= 16'h0142;
          sch_pos    <= 11'd1310;
        end else begin
          sync_left <= sync_left - 1;
        end
      end
    end
  end

  // Equalizer stand-in
  int eq_left = 0;

  always @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      eq_busy <= 1'b0;
      eq_done <= 1'b0;
      eq_left <= 0;
    end else begin
      eq_done <= 1'b0;
      if (eq_start) begin
        eq_busy <= 1'b1;
        eq_left <= EQ_CYCLES - 1;
      end else if (eq_busy) begin
        if (eq_left == 0) begin
          eq_busy <= 1'b0;
          eq_done <= 1'b1;
        end else begin
          eq_left <= eq_left - 1;
        end
      end
    end
  end

  // Decoder stand-in with the block's own layer-1 merge
  typedef enum logic [1:0] {
    DECODER_IDLE,
    DECODER_RUN,
    DECODER_WAIT
  } decoder_t;

  decoder_t    decoder;
  int          decode_left;
  logic        decode_sch;
  logic [4:0]  decode_index;
  logic [9:0]  decode_arfcn;
  logic        cancel_seen;
  logic [2:0]  result_index;
  logic [31:0] result_data;
  logic        result_sent;
  logic        result_closing;
  logic        result_dropped;
  logic        report_sent;
  logic        l1_busy;

  assign dec_busy = decoder != DECODER_IDLE;

  always_comb begin
    if (result_index == 3'd0) begin
      result_data = {decode_sch ? 4'd2 : 4'd3, decode_sch ? 4'd2 : 4'd6, 1'b1, 2'd0, decode_index, 6'd0, decode_arfcn};
    end else begin
      result_data = {5'h15, result_index, 14'd0, decode_arfcn};
    end
  end

  always @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      decoder     <= DECODER_IDLE;
      dec_done    <= 1'b0;
      dec_sent    <= 1'b0;
      rep_sent    <= 1'b0;
      cancel_seen <= 1'b0;
    end else begin
      dec_done <= 1'b0;
      dec_sent <= result_sent;
      rep_sent <= report_sent;
      if (dec_cancel) cancel_seen <= 1'b1;
      if (dec_start) begin
        decoder      <= DECODER_RUN;
        decode_left  <= DECODE_CYCLES - 1;
        decode_sch   <= dec_sch;
        decode_index <= dec_ba_index;
        decode_arfcn <= dec_arfcn;
        cancel_seen  <= dec_cancel;
      end else if (decoder == DECODER_RUN) begin
        if (decode_left == 0) begin
          decoder  <= DECODER_WAIT;
          dec_done <= 1'b1;
          dec_ok   <= 1'b1;
          dec_bsic <= 6'd37;
          dec_fn   <= 19'h1a2b3;
        end else begin
          decode_left <= decode_left - 1;
        end
      end else if (decoder == DECODER_WAIT && (result_sent || result_dropped)) begin
        decoder <= DECODER_IDLE;
      end
    end
  end

  ncm_decoder_l1 u_l1 (
    .clk            (core_clk),
    .rst_n          (core_arst_n),
    .result_valid   (decoder == DECODER_WAIT),
    .result_cancel  (cancel_seen | dec_cancel),
    .result_words   (decode_sch ? 3'd2 : 3'd6),
    .result_index   (result_index),
    .result_data    (result_data),
    .result_sent    (result_sent),
    .result_closing (result_closing),
    .result_dropped (result_dropped),
    .rep_valid      (rep_valid),
    .rep_data       (rep_data),
    .rep_last       (rep_last),
    .rep_ready      (rep_ready),
    .report_sent    (report_sent),
    .l1_data        (l1_data),
    .l1_valid       (l1_valid),
    .l1_last        (l1_last),
    .l1_ready       (l1_ready),
    .busy           (l1_busy)
  );

  // Records of tunes, aborts and layer-1 messages, each stamped with the cycle after the edge that launched it
  typedef struct packed {
    int          at;
    logic [1:0]  mode;
    logic [9:0]  arfcn;
    logic [5:0]  gain;
    logic [12:0] offset;
  } tune_t;

  typedef struct packed {
    int             offered;
    int             moved;
    logic [31:0]    header;
    logic [6:0][31:0] words;
  } message_t;

  tune_t    tunes [$];
  int       aborts [$];
  message_t messages [$];
  message_t current;
  bit       in_message = 1'b0;
  int       word_count = 0;
  int       headers_offered = 0;
  logic [31:0] offered_header;
  int       offered_at = 0;

  always @(posedge core_clk) begin
    if (meas_start) tunes.push_back('{at: cycle, mode: meas_mode, arfcn: meas_arfcn, gain: meas_gain, offset: meas_offset});
    if (meas_abort) aborts.push_back(cycle);
    if (l1_valid && !in_message) begin
      in_message      = 1'b1;
      word_count      = 0;
      current         = '0;
      current.offered = cycle;
      current.header  = l1_data;
      offered_header  = l1_data;
      offered_at      = cycle;
      headers_offered++;
    end
    if (l1_valid && l1_ready) begin
      current.words[word_count] = l1_data;
      word_count++;
      if (word_count > 7) fail("a layer-1 message of more than seven words");
      if (l1_last) begin
        if (word_count != int'(current.header[27:24]) + 1) fail($sformatf("message %h has %0d words", current.header, word_count));
        current.moved = cycle;
        messages.push_back(current);
        in_message = 1'b0;
      end
    end
  end

  // Step the main thread to 1 ns after the next core_clk edge
  task automatic core_step();
    @(posedge core_clk);
    #1000;
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) core_step();
  endtask

  task automatic idle(input int cycles);
    wait_cycle(cycle + cycles);
  endtask

  // AHB master, one transfer at a time from the next hclk edge
  // Tasks hand their transfer to this one process to keep the compiled testbench small. The address phase is
  // sampled at edge ahb_address_edge and the data phase ends at edge ahb_end_edge.
  int          ahb_address_edge;
  int          ahb_end_edge;
  bit          ahb_error;
  bit          ahb_two_cycle;
  int          ahb_requests = 0;
  int          ahb_served = 0;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;

  initial begin
    int wait_states;
    forever begin
      wait (ahb_requests != ahb_served);
      if (cycle % 2 == 0) core_step();
      hsel   = 1'b1;
      htrans = 2'b10;
      hwrite = request_write;
      haddr  = request_address;
      hsize  = 3'd2;
      core_step();
      core_step();
      ahb_address_edge = cycle;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = request_write ? request_wdata : 32'd0;
      ahb_error     = 0;
      ahb_two_cycle = 0;
      wait_states   = 0;
      while (!hreadyout) begin
        if (hresp) ahb_two_cycle = 1;
        wait_states++;
        if (wait_states > 4) begin
          fail($sformatf("transfer to %h held for %0d cycles", request_address, wait_states));
          break;
        end
        core_step();
        core_step();
      end
      if (hresp) ahb_error = 1;
      if (ahb_error && !(ahb_two_cycle && wait_states == 1)) fail($sformatf("ERROR to %h is not the two-cycle response", request_address));
      request_rdata = hrdata;
      core_step();
      core_step();
      ahb_end_edge = cycle;
      ahb_served++;
    end
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
    rdata = request_rdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
    if (ahb_error) fail($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
    if (ahb_error) fail($sformatf("read of %h answered ERROR", address));
  endtask

  // Start a write so that its data phase ends at the given hclk edge
  task automatic ahb_write_ending(input int end_edge, input logic [11:0] address, input logic [31:0] data);
    if (end_edge % 2 == 0) fail("write end is not an hclk edge");
    wait_cycle(end_edge - 4);
    ahb_write(address, data);
    if (ahb_end_edge != end_edge) fail($sformatf("write ended at edge %0d, meant %0d", ahb_end_edge, end_edge));
  endtask

  function automatic logic [11:0] entry_address(input int entry);
    return 12'h100 + 12'(4 * entry);
  endfunction

  function automatic logic [9:0] list_carrier(input int entry);
    case (entry)
      0:       return CARRIER_0;
      1:       return CARRIER_1;
      default: return CARRIER_2;
    endcase
  endfunction

  // Assert hresetn at the given edge and hold it for four hclk cycles, releasing it 1 ns after an hclk edge
  task automatic ahb_reset_at(input int edge_number);
    wait_cycle(edge_number);
    hresetn = 1'b0;
    if (cycle % 2 == 0) core_step();
    repeat (8) core_step();
    hresetn = 1'b1;
  endtask

  // Write the configuration, the list of three and the interrupt enable, then CTRL
  task automatic setup_list(input logic [31:0] control, input bit write_control);
    ahb_write(MEAS_CFG, 32'h0020_0510);
    for (int entry = 0; entry < 3; entry++) ahb_write(entry_address(entry), {22'd0, list_carrier(entry)});
    ahb_write(BA_COUNT, 32'd3);
    ahb_write(IRQ_ENABLE, 32'hF);
    if (write_control) ahb_write(CTRL, control);
  endtask

  // Wait for a tune that matches, returning its index in the record
  task automatic wait_tune(input int first, input int mode, input int carrier, input int limit, output int found);
    found = -1;
    for (int waited = 0; waited < limit && found < 0; waited++) begin
      for (int i = first; i < tunes.size(); i++) begin
        if ((mode < 0 || int'(tunes[i].mode) == mode) && (carrier < 0 || int'(tunes[i].arfcn) == carrier)) begin
          found = i;
          break;
        end
      end
      if (found < 0) core_step();
    end
  endtask

  // Wait for a layer-1 message whose header type matches
  task automatic wait_message(input int first, input int kind, input int limit, output int found);
    found = -1;
    for (int waited = 0; waited < limit && found < 0; waited++) begin
      for (int i = first; i < messages.size(); i++) begin
        if (int'(messages[i].header[31:28]) == kind) begin
          found = i;
          break;
        end
      end
      if (found < 0) core_step();
    end
  endtask

  // Wait for a header of the given type to be offered
  task automatic wait_offer(input int kind, input int limit, output int offered);
    int seen;
    seen = headers_offered;
    offered = -1;
    for (int waited = 0; waited < limit && offered < 0; waited++) begin
      core_step();
      if (headers_offered != seen) begin
        seen = headers_offered;
        if (int'(offered_header[31:28]) == kind) offered = offered_at;
      end
    end
  endtask

  // Strobe waits
  task automatic wait_signal_dec_start(input int limit, output bit seen);
    seen = 1'b0;
    for (int waited = 0; waited < limit && !seen; waited++) begin
      core_step();
      if (dec_start && !dec_sch) seen = 1'b1;
    end
  endtask

  task automatic wait_decoder(input bit sch, input int limit, output bit seen);
    seen = 1'b0;
    for (int waited = 0; waited < limit && !seen; waited++) begin
      core_step();
      if (dec_start && dec_sch == sch) seen = 1'b1;
    end
  endtask

  // Wait for the message offered in the given cycle to complete
  task automatic wait_offered(input int offered, input int limit, output int found);
    found = -1;
    for (int waited = 0; waited < limit && found < 0; waited++) begin
      for (int i = messages.size() - 1; i >= 0; i--) begin
        if (messages[i].offered == offered) begin
          found = i;
          break;
        end
      end
      if (found < 0) core_step();
    end
  endtask

  task automatic wait_signal_eq_start(input int count, input int limit, output bit seen);
    int starts;
    starts = 0;
    seen = 1'b0;
    for (int waited = 0; waited < limit && !seen; waited++) begin
      core_step();
      if (eq_start && !eq_sch) begin
        starts++;
        if (starts == count) seen = 1'b1;
      end
    end
  endtask

  task automatic wait_signal_sync_start(input int limit, output int at);
    at = -1;
    for (int waited = 0; waited < limit && at < 0; waited++) begin
      core_step();
      if (sync_start) at = cycle;
    end
  endtask

  // Reset both sides, then set up the list
  task automatic power_up(input logic [31:0] control);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    idle(20);
    if (cycle % 2 == 0) core_step();
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    idle(10);
    setup_list(control, 1'b1);
  endtask

  // Case hreset_bcch: hresetn with a BCCH command pending or running
  // Each point writes BCCH_CMD with entry 1 behind a job, pulses hresetn during the job and writes the list
  // again without CTRL, early or after the stale step has ended. BCCH_CMD must read 0 from the first cycle
  // after the release, and no capture, message or event of the old command may follow. A new command must then
  // be served alone, also when it is written while the stale step still runs.
  typedef struct packed {
    int where;
    int delay;
    int late;
  } point_t;

  task automatic run_hreset_bcch();
    // where: 0 reconfirmation capture, 1 SCH search, 2 BCCH equalizer burst 0, 3 burst 3, 4 BCCH decoder
    // late: 0 list written at once, 1 after the stale step, 2 list and a new command written at once
    point_t points [16] = '{
      '{0, 12, 0}, '{0, 30, 0}, '{0, 55, 1}, '{1, 5, 0}, '{1, 40, 0}, '{1, 40, 1},
      '{2, 5, 0}, '{3, 10, 0}, '{3, 5, 1}, '{4, 5, 0}, '{4, 40, 0}, '{4, 60, 1},
      '{0, 12, 2}, '{1, 5, 2}, '{3, 10, 2}, '{4, 5, 2}};
    logic [31:0] word;
    logic [31:0] expected;
    int found;
    int tune_mark;
    int message_mark;
    int sync_at;
    bit seen;
    string step_name;
    string list_name;
    int errors_before;

    power_up(32'd3);
    ahb_write(IRQ_STATUS, 32'hF);
    foreach (points[p]) begin
      case (points[p].where)
        0:       step_name = "reconfirmation capture";
        1:       step_name = "SCH search";
        2:       step_name = "BCCH equalizer burst 0";
        3:       step_name = "BCCH equalizer burst 3";
        default: step_name = "BCCH decoder";
      endcase
      case (points[p].late)
        0:       list_name = "early";
        1:       list_name = "late";
        default: list_name = "early, new command at once";
      endcase
      $display("point %0d: %s + %0d cycles, list written %s", p, step_name, points[p].delay, list_name);
      errors_before = errors;

      // Put the command behind a reconfirmation, or start it as a job of its own
      if (points[p].where <= 1) begin
        wait_tune(tunes.size(), 1, -1, 20000, found);
        if (found < 0) begin
          fail("no reconfirmation capture");
          return;
        end
        ahb_write(BCCH_CMD, {11'd0, 13'd77, 3'd5, 5'd1});
        ahb_read(BCCH_CMD, word);
        if (!word[31]) fail("BCCH_CMD does not read busy after the write");
        if (points[p].where == 0) begin
          wait_cycle(tunes[found].at + points[p].delay);
        end else begin
          wait_signal_sync_start(2000, sync_at);
          if (sync_at < 0) fail("no SCH search");
          wait_cycle(sync_at + points[p].delay);
        end
      end else begin
        ahb_write(BCCH_CMD, {11'd0, 13'd77, 3'd5, 5'd1});
        if (points[p].where == 4) begin
          wait_signal_dec_start(5000, seen);
        end else begin
          wait_signal_eq_start((points[p].where == 2) ? 1 : 4, 5000, seen);
        end
        if (!seen) fail("the BCCH job did not reach its step");
        idle(points[p].delay);
      end

      // Pulse hresetn and read BCCH_CMD in the first cycle after the release
      ahb_reset_at(cycle);
      tune_mark = tunes.size();
      message_mark = messages.size();
      ahb_read(BCCH_CMD, word);
      expected = $test$plusargs("break") ? 32'h8000_0000 : 32'd0;
      if (word != expected) fail($sformatf("BCCH_CMD reads %h in the first cycle after the release, expected %h", word, expected));

      // Write the list again, early or once the stale step has ended
      if (points[p].late != 1) setup_list(32'd0, 1'b0);
      for (int poll = 0; poll < 12 && points[p].late != 2; poll++) begin
        idle(40);
        ahb_read(BCCH_CMD, word);
        if (word[31]) fail($sformatf("BCCH_CMD reads %h after the release", word));
      end
      if (points[p].late == 1) setup_list(32'd0, 1'b0);
      if (points[p].late != 2) begin
        idle(600);
        ahb_read(BCCH_CMD, word);
        if (word != 32'd0) fail($sformatf("BCCH_CMD reads %h after the list was written again", word));
        for (int i = tune_mark; i < tunes.size(); i++) begin
          if (tunes[i].mode == 2'd2) fail($sformatf("BCCH capture on carrier %h after hresetn", tunes[i].arfcn));
        end
        for (int i = message_mark; i < messages.size(); i++) begin
          if (messages[i].header[31:28] == 4'd3) fail($sformatf("type-3 message %h after hresetn", messages[i].header));
        end
        ahb_read(IRQ_STATUS, word);
        if (word[3:2] != 2'b00) fail($sformatf("IRQ_STATUS reads %h after hresetn, with no command written since", word));
      end

      // A command written now, or at once while the stale step still runs, must be served alone
      tune_mark = tunes.size();
      message_mark = messages.size();
      ahb_write(BCCH_CMD, {11'd0, 13'd321, 3'd6, 5'd2});
      wait_message(message_mark, 3, 3000, found);
      idle(20);
      for (int i = tune_mark; i < tunes.size(); i++) begin
        if (tunes[i].mode == 2'd2 && (tunes[i].arfcn != CARRIER_2 || tunes[i].offset != 13'd321)) begin
          fail($sformatf("BCCH capture on carrier %h with offset %0d, not the new command's", tunes[i].arfcn, tunes[i].offset));
        end
      end
      for (int i = message_mark; i < messages.size(); i++) begin
        if (messages[i].header[31:28] == 4'd3 && i != found) fail($sformatf("type-3 message %h besides the new command's", messages[i].header));
      end
      if (found < 0) begin
        fail("the command written after hresetn was not served");
      end else if (messages[found].header[20:16] != 5'd2 || messages[found].header[9:0] != CARRIER_2) begin
        fail($sformatf("type-3 header %h for the command on entry 2", messages[found].header));
      end
      wait_tune(tune_mark, 2, -1, 1, found);
      if (found < 0 || tunes[found].arfcn != CARRIER_2 || tunes[found].offset != 13'd321) fail("capture of the new command");
      idle(20);
      ahb_read(IRQ_STATUS, word);
      if (word[3:2] != 2'b01) fail($sformatf("IRQ_STATUS reads %h after the new command, expected bit 2 alone of bits 2 and 3", word));
      ahb_read(BCCH_CMD, word);
      if (word != {11'd0, 13'd321, 3'd6, 5'd2}) fail($sformatf("BCCH_CMD reads %h after the new command was sent", word));
      ahb_write(IRQ_STATUS, 32'hF);
      ahb_write(CTRL, 32'd3);
      $display("point %0d: %0d errors", p, errors - errors_before);
    end
  endtask

  // Case pass_write: a list write or hresetn during the averaging pass
  // The write of BA_ENTRY[0], the fall of hresetn or a write of 0 to BA_COUNT is swept one cycle at a time from
  // two cycles before the last dwell's meas_done to 70 cycles after it. Every word of that period's report must be
  // the whole old entry. After hresetn or BA_COUNT = 0 the report with that period number can come from the first
  // period of the new setup, so a count of 1 is accepted there.
  function automatic bit old_word(input logic [31:0] word, input int low, input int high);
    logic [9:0] carrier;
    int         entry;
    logic [5:0] level;
    entry   = int'(word[28:24]);
    carrier = list_carrier(entry);
    level   = carrier_level(carrier);
    if ($test$plusargs("break") && entry == 0) level = level + 6'd1;
    return entry < 3 && word[21:12] == carrier && int'(word[11:8]) >= low && int'(word[11:8]) <= high && word[5:0] == level;
  endfunction

  task automatic check_pass_report(input int period, input int low, input int high, input bit required, input string what);
    int found;
    found = -1;
    for (int i = 0; i < messages.size(); i++) begin
      if (messages[i].header[31:28] == 4'd1 && int'(messages[i].header[23:16]) == period) found = i;
    end
    if (found < 0) begin
      $display("%s: no report of period %0d", what, period);
      if (required) fail($sformatf("%s: no report of period %0d", what, period));
      return;
    end
    $display("%s: report %h %h %h %h", what, messages[found].header, messages[found].words[1], messages[found].words[2],
             messages[found].words[3]);
    for (int r = 1; r <= 6; r++) begin
      logic [31:0] word;
      word = messages[found].words[r];
      if (word[31] && !old_word(word, low, high)) begin
        fail($sformatf("%s: report word %h mixes entry %0d (carrier %h, count %0d, level %h before)", what, word,
                       word[28:24], list_carrier(int'(word[28:24])), high, carrier_level(list_carrier(int'(word[28:24])))));
      end
    end
  endtask

  task automatic run_pass_write();
    string pass_name [3] = '{"BA_ENTRY[0] write", "hresetn", "BA_COUNT = 0"};
    int period;
    int found;
    int done_at;
    int mark;
    int report;

    power_up(32'd1);
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = -2; offset <= 70; offset++) begin
        // Restore entry 0 (or the whole list) at a period boundary, then measure two periods
        wait_message(messages.size(), 1, 5000, report);
        if (report < 0) begin
          fail("no period report");
          return;
        end
        ahb_write(BA_COUNT, 32'd0);
        setup_list(32'd1, 1'b1);
        wait_message(report + 1, 1, 5000, found);
        if (found < 0) begin
          fail("no period report after the restore");
          return;
        end
        period = int'(messages[found].header[23:16]) + 1;

        // Predict meas_done of the last dwell and align the sweep point to an hclk edge
        mark = tunes.size();
        wait_tune(mark, 0, int'(CARRIER_2), 3000, found);
        if (found < 0) begin
          fail("no dwell of entry 2");
          return;
        end
        dwell_extra = 0;
        done_at = tunes[found].at + DWELL_CYCLES + 1;
        if (pass != 1 && (done_at + offset) % 2 == 0) begin
          dwell_extra = 1;
          done_at++;
        end
        case (pass)
          0: ahb_write_ending(done_at + offset, entry_address(0), {22'd0, CARRIER_NEW});
          1: begin
            ahb_reset_at(done_at + offset);
            setup_list(32'd1, 1'b1);
          end
          default: begin
            ahb_write_ending(done_at + offset, BA_COUNT, 32'd0);
            ahb_write(BA_COUNT, 32'd3);
          end
        endcase
        wait_cycle(done_at + 1);
        dwell_extra = 0;
        if (!meas_done_seen(done_at)) fail($sformatf("meas_done of the last dwell expected in cycle %0d", done_at));
        wait_message(messages.size(), 1, 3000, found);
        check_pass_report(period, (pass == 0) ? 2 : 1, 2, pass == 0, $sformatf("%s %0d cycles after the last meas_done",
                                               pass_name[pass], offset));
        if (pass == 0) check_level_zero();
      end
    end
  endtask

  // meas_done is high in the cycle after the responder's last count
  bit   done_seen [int];

  always @(posedge core_clk) begin
    if (meas_done) done_seen[cycle] = 1'b1;
  end

  function automatic bit meas_done_seen(input int at);
    return done_seen.exists(at);
  endfunction

  // LEVEL[0] must agree with the report: the old whole entry or nothing
  task automatic check_level_zero();
    logic [31:0] level;
    ahb_read(12'h200, level);
    if (level != 32'h0000_0220 && level != 32'h0000_0000) fail($sformatf("LEVEL[0] reads %h", level));
  endtask

  // Case entry_launch: a BA_ENTRY[0] write whose data phase ends at the edge that first samples l1_gap high
  // The scheduler is free with l1_gap low and entry 0 at its settled gain. The write end is swept from six cycles
  // before that edge to six after it. Entry 0's first dwell must read the new carrier with the initial gain, or read
  // the old entry whole and then be stopped and measured again from the initial gain.
  task automatic run_entry_launch();
    logic [9:0] old_carrier;
    logic [9:0] new_carrier;
    logic [5:0] old_gain;
    logic [5:0] initial_gain;
    int found;
    int mark;
    int abort_mark;
    int rise_edge;
    int write_edge;
    int next_dwell;

    initial_gain = $test$plusargs("break") ? GAIN_INIT + 6'd1 : GAIN_INIT;
    power_up(32'd1);
    ahb_write(BA_COUNT, 32'd2);
    old_carrier = CARRIER_0;
    for (int same = 0; same < 2; same++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        new_carrier = (same != 0) ? old_carrier : ((old_carrier == CARRIER_793) ? CARRIER_0 : CARRIER_793);
        old_gain = carrier_gain(old_carrier);

        // Close the gap during the averaging pass, after entry 1's dwell, so that the scheduler waits
        mark = tunes.size();
        wait_tune(mark, 0, int'(CARRIER_1), 4000, found);
        if (found < 0) begin
          fail("no dwell of entry 1");
          return;
        end
        while (!meas_done) core_step();
        l1_gap = 1'b0;
        wait_message(messages.size(), 1, 3000, found);
        idle(20);

        // Raise l1_gap so that edge rise_edge samples it high first, and end the write at rise_edge + offset
        rise_edge = cycle + 12;
        write_edge = rise_edge + offset;
        if (write_edge % 2 == 0) begin
          rise_edge++;
          write_edge++;
        end
        mark = tunes.size();
        abort_mark = aborts.size();
        fork
          begin
            wait_cycle(rise_edge - 1);
            l1_gap = 1'b1;
          end
          ahb_write_ending(write_edge, entry_address(0), {22'd0, new_carrier});
        join

        // Judge entry 0's first dwell after the gap opened
        wait_tune(mark, 0, -1, 200, found);
        idle(DWELL_CYCLES + 10);
        if (found >= 0) begin
          $display("carrier %0d to %0d, write end %0d cycles from the gap edge: dwell on %0d at gain %0d, %0d aborts",
                   old_carrier, new_carrier, offset, tunes[found].arfcn, tunes[found].gain, aborts.size() - abort_mark);
        end
        if (found < 0) begin
          fail("no dwell after the gap opened");
        end else if (tunes[found].arfcn == new_carrier && tunes[found].gain == initial_gain) begin
          if (tunes[found].at <= write_edge && new_carrier != old_carrier) fail("a dwell on the new carrier before the write");
        end else if (tunes[found].arfcn == old_carrier && tunes[found].gain == old_gain) begin
          next_dwell = -1;
          for (int i = found + 1; i < tunes.size() && next_dwell < 0; i++) if (tunes[i].mode == 2'd0) next_dwell = i;
          if (aborts.size() == abort_mark) fail($sformatf("write end at gap edge %0d: dwell on the old entry was not stopped", offset));
          if (next_dwell < 0 || tunes[next_dwell].arfcn != new_carrier || tunes[next_dwell].gain != initial_gain) begin
            fail($sformatf("write end at gap edge %0d: entry 0 not measured again from the initial gain after the old dwell", offset));
          end
        end else begin
          fail($sformatf("write end at gap edge %0d of carrier %0d: the first dwell reads carrier %0d with gain %0d (old carrier %0d at gain %0d)",
                         offset, new_carrier, tunes[found].arfcn, tunes[found].gain, old_carrier, old_gain));
        end
        old_carrier = new_carrier;
      end
    end
  endtask

  // Case stale_message: a job made stale while its message waits on layer 1
  // l1_ready is low from the decoder start until 3,000 cycles after the header is offered. Between 20 and 220
  // cycles after the offer, the result's entry is written with its own carrier, BA_COUNT drops it and is set back
  // to 3 at once, or hresetn is pulsed and the setup written again. The list stays non-empty, so dwells are free to
  // start. No tune may come until the message's last word has moved.
  task automatic run_stale_message();
    int offered;
    int found;
    int entry;
    int tune_mark;
    int start_at;
    bit seen;
    string action;

    power_up(32'd3);
    for (int kind = 2; kind <= 3; kind++) begin
      for (int way = 0; way < 3; way++) begin
        for (int delay = 20; delay <= 220; delay += 50) begin
          if (kind == 3) ahb_write(BCCH_CMD, {11'd0, 13'd50, 3'd2, 5'd2});
          wait_decoder(kind == 2, 20000, seen);
          if (!seen) begin
            fail("no decoder job");
            return;
          end
          start_at = cycle;
          l1_ready = 1'b0;
          wait_offer(kind, 1000, offered);
          if (offered < 0) begin
            fail($sformatf("no type-%0d header offered", kind));
            l1_ready = 1'b1;
            return;
          end
          entry = int'(offered_header[20:16]);
          wait_cycle(offered + delay);
          case (way)
            0: begin
              action = "entry written";
              ahb_write(entry_address(entry), {22'd0, list_carrier(entry)});
            end
            1: begin
              action = "BA_COUNT drop";
              ahb_write(BA_COUNT, 32'(entry));
              ahb_write(BA_COUNT, 32'd3);
            end
            default: begin
              action = "hresetn";
              ahb_reset_at(cycle);
              setup_list(32'd3, 1'b1);
            end
          endcase
          wait_cycle(offered + 3000);
          l1_ready = 1'b1;
          wait_offered(offered, 100, found);
          idle(10);
          if (found < 0) begin
            fail($sformatf("type-%0d message offered in cycle %0d did not complete", kind, offered));
            continue;
          end
          if ($test$plusargs("break") && kind == 2 && way == 0) messages[found].moved = messages[found].moved + 10;
          for (int i = 0; i < tunes.size(); i++) begin
            if (tunes[i].at >= start_at && tunes[i].at <= messages[found].moved) begin
              fail($sformatf("type %0d, %s %0d cycles after the offer: tune in cycle %0d, before the message left in cycle %0d",
                             kind, action, delay, tunes[i].at, messages[found].moved));
              break;
            end
          end
          idle(100);
        end
      end
    end
  endtask

  // Case failure_irq: IRQ_STATUS[1] of a failed reconfirmation
  // l1_ready falls a few cycles before the search ends and stays low until 400 cycles after the type-4 header is
  // offered. Bit 1 must stay clear, and l1_irq low, until that word has moved, and be set after it.
  bit irq_watch = 1'b0;

  always @(posedge core_clk) begin
    if (irq_watch && l1_irq) fail("l1_irq high while the type-4 report waits");
  end

  task automatic run_failure_irq();
    int leads [4] = '{1, 3, 10, 40};
    int sync_at;
    int offered;
    int found;
    int mark;
    logic [31:0] word;

    power_up(32'd3);
    for (int reason = 1; reason <= 2; reason++) begin
      foreach (leads[l]) begin
        sync_outcome = reason;
        mark = tunes.size();
        wait_tune(mark, 1, -1, 20000, found);
        if (found < 0) begin
          fail("no reconfirmation");
          return;
        end
        ahb_write(IRQ_STATUS, 32'hF);
        idle(4);
        irq_watch = 1'b1;
        wait_signal_sync_start(2000, sync_at);
        wait_cycle(sync_at + SYNC_CYCLES - leads[l]);
        l1_ready = 1'b0;
        wait_offer(4, 200, offered);
        if (offered < 0) begin
          fail("no type-4 header");
          irq_watch = 1'b0;
          l1_ready = 1'b1;
          return;
        end
        for (int poll = 0; poll < 8; poll++) begin
          ahb_read(IRQ_STATUS, word);
          if (word[1]) fail($sformatf("reason %0d, l1_ready low from %0d cycles before the search end: IRQ_STATUS reads %h while the type-4 word waits",
                                     reason, leads[l], word));
          wait_cycle(offered + 50 * (poll + 1));
        end
        wait_cycle(offered + 400);
        irq_watch = 1'b0;
        l1_ready = 1'b1;
        wait_offered(offered, 50, found);
        if (found < 0 || messages[found].header[23:22] != 2'(reason)) fail("type-4 report with its reason");
        idle(40);
        ahb_read(IRQ_STATUS, word);
        if (word[1] == $test$plusargs("break")) fail($sformatf("IRQ_STATUS reads %h after the type-4 word moved", word));
        sync_outcome = 0;
      end
    end
  endtask

  // Case stale_failure: a type-4 report whose reconfirmation becomes stale while it waits
  // l1_ready falls three cycles before the search ends and stays low until 600 cycles after the type-4 header is
  // offered. 70 cycles after the offer, the report's entry is written with its own carrier, BA_COUNT drops the entry
  // and is set back to 3, BA_COUNT is set to 0, or hresetn is pulsed and the setup written again; the fifth report
  // is left alone. Each report must go out unchanged. A stale one must set no IRQ_STATUS bit (IRQ_STATUS[1] and
  // l1_irq stay low until 40 cycles after its word moved); the one left alone sets IRQ_STATUS[1] 4 or 5 cycles after
  // its word moved.
  int irq_rise = -1;
  logic irq_bit_last = 1'b0;

  always @(posedge core_clk) begin
    // Seen high at this edge, the bit was set at the one before
    if (u_ahb.irq_status[1] && !irq_bit_last) irq_rise = cycle - 1;
    irq_bit_last <= u_ahb.irq_status[1];
  end

  task automatic run_stale_failure();
    string actions [5] = '{"entry written", "BA_COUNT drop", "list emptied", "hresetn", "left alone"};
    int sync_at;
    int offered;
    int found;
    int mark;
    int entry;
    int delay;
    logic [31:0] header;
    logic [31:0] word;
    bit irq_seen;

    power_up(32'd3);
    sync_outcome = 1;
    for (int way = 0; way < 5; way++) begin
      mark = tunes.size();
      wait_tune(mark, 1, -1, 20000, found);
      if (found < 0) begin
        fail("no reconfirmation");
        return;
      end
      wait_signal_sync_start(2000, sync_at);
      wait_cycle(sync_at + SYNC_CYCLES - 3);
      l1_ready = 1'b0;
      wait_offer(4, 200, offered);
      if (offered < 0) begin
        fail("no type-4 header");
        l1_ready = 1'b1;
        return;
      end
      header = offered_header;
      entry = int'(header[20:16]);
      // A smaller BA_COUNT cannot drop entry 0: let this report go and take the next
      if (way == 1 && entry == 0) begin
        wait_cycle(offered + 600);
        l1_ready = 1'b1;
        wait_offered(offered, 50, found);
        idle(40);
        ahb_write(IRQ_STATUS, 32'hF);
        way--;
        continue;
      end
      ahb_write(IRQ_STATUS, 32'hF);
      ahb_read(IRQ_STATUS, word);
      if (word != 32'd0) fail($sformatf("IRQ_STATUS reads %h after it was cleared", word));
      wait_cycle(offered + 70);
      case (way)
        0: ahb_write(entry_address(entry), {22'd0, list_carrier(entry)});
        1: begin
          ahb_write(BA_COUNT, 32'(entry));
          ahb_write(BA_COUNT, 32'd3);
        end
        2: ahb_write(BA_COUNT, 32'd0);
        3: begin
          ahb_reset_at(cycle);
          setup_list(32'd3, 1'b1);
        end
        default: begin
        end
      endcase
      if (cycle >= offered + 600) fail($sformatf("%s: the action ended after the word was meant to move", actions[way]));
      wait_cycle(offered + 600);
      irq_rise = -1;
      l1_ready = 1'b1;
      wait_offered(offered, 50, found);
      if (found < 0) begin
        fail($sformatf("%s: the type-4 report offered in cycle %0d did not complete", actions[way], offered));
        return;
      end
      if (messages[found].header != header) fail($sformatf("%s: the report went out as %h, offered as %h", actions[way],
                                                           messages[found].header, header));
      irq_seen = 1'b0;
      while (cycle < messages[found].moved + 40) begin
        core_step();
        if (l1_irq && way == 3) irq_seen = 1'b1;
      end
      ahb_read(IRQ_STATUS, word);
      $display("%s: report %h offered in cycle %0d, moved in cycle %0d, IRQ_STATUS %h, IRQ_STATUS[1] rose %0d cycles after the move",
               actions[way], header, offered, messages[found].moved, word,
               irq_rise < 0 ? -1 : irq_rise - messages[found].moved);
      if (way < 4) begin
        if (word != 32'd0) fail($sformatf("%s: IRQ_STATUS reads %h after the stale report moved", actions[way], word));
        if (irq_seen) fail($sformatf("%s: l1_irq rose after the stale report moved", actions[way]));
      end else begin
        if (word[1] == $test$plusargs("break")) fail($sformatf("%s: IRQ_STATUS reads %h after the report moved", actions[way], word));
        if (irq_rise - messages[found].moved != 4 && irq_rise - messages[found].moved != 5) begin
          fail($sformatf("%s: IRQ_STATUS[1] rose %0d cycles after the move, not 4 or 5", actions[way],
                         irq_rise - messages[found].moved));
        end
      end
      if (way == 2) ahb_write(BA_COUNT, 32'd3);
      ahb_write(IRQ_STATUS, 32'hF);
    end
    sync_outcome = 0;
  endtask

  // Case core_reset_bcch: BCCH_CMD written while the core is in reset
  // core_rst_n is low for 200 ns from 1 ns after an hclk edge. The transfer's address phase is swept over the hclk
  // edges from the third after the fall, when the slave has seen the reset, to the fifth after the release. A STATUS
  // read at the same edge in another reset gives the core-side response, and the BCCH_CMD write must get the same,
  // with ERROR required in mid-reset. A refused write has no effect, and a write after the window is served.
  task automatic core_reset_transfer(input int address_edge, input logic write, output bit error, output bit served);
    int fall_edge;
    logic [31:0] word;
    int mark;
    int found;

    if (cycle % 2 == 0) core_step();
    fall_edge = cycle;
    mark = messages.size();
    fork
      begin
        core_rst_n = 1'b0;
        wait_cycle(fall_edge + 18);
        core_rst_n = 1'b1;
      end
      begin
        wait_cycle(fall_edge + address_edge - 2);
        if (write) ahb_transfer(1'b1, BCCH_CMD, {11'd0, 13'd777, 3'd5, 5'd1}, word);
        else ahb_transfer(1'b0, STATUS, 32'd0, word);
        if (ahb_address_edge != fall_edge + address_edge) fail("address phase off its edge");
        error = ahb_error;
      end
    join
    served = 0;
    if (write) begin
      wait_message(mark, 3, 1500, found);
      served = found >= 0;
    end
    idle(100);
  endtask

  task automatic run_core_reset_bcch();
    logic [31:0] word;
    logic [31:0] fields;
    bit core_error;
    bit write_error;
    bit served;
    int refused;
    int found;

    power_up(32'd0);
    fields = {11'd0, 13'd100, 3'd1, 5'd0};
    ahb_write(BCCH_CMD, fields);
    wait_message(0, 3, 3000, found);
    if (found < 0) fail("the first command was not served");
    idle(20);
    ahb_write(IRQ_STATUS, 32'hF);
    refused = 0;

    for (int address_edge = 6; address_edge <= 28; address_edge += 2) begin
      core_reset_transfer(address_edge, 1'b0, core_error, served);
      core_reset_transfer(address_edge, 1'b1, write_error, served);
      if ($test$plusargs("break") && address_edge == 26) core_error = 1;
      $display("address phase %0d core cycles after the fall: STATUS %s, BCCH_CMD %s, %s", address_edge,
               core_error ? "ERROR" : "OKAY", write_error ? "ERROR" : "OKAY", served ? "served" : "not served");
      if (address_edge >= 8 && address_edge <= 20 && !write_error) begin
        fail($sformatf("BCCH_CMD write with its address phase %0d core cycles into the core reset got OKAY", address_edge));
      end
      if (write_error != core_error) fail($sformatf("edge %0d: BCCH_CMD write and core-side read answer differently", address_edge));
      if (write_error) begin
        refused++;
        if (served) fail("a refused BCCH_CMD write was served");
        ahb_read(BCCH_CMD, word);
        if (word != fields) fail($sformatf("BCCH_CMD reads %h after a refused write, expected %h", word, fields));
      end else begin
        fields = {11'd0, 13'd777, 3'd5, 5'd1};
        if (!served) fail($sformatf("BCCH_CMD write at edge %0d got OKAY but was not served", address_edge));
        ahb_read(BCCH_CMD, word);
        if (word != fields) fail($sformatf("BCCH_CMD reads %h after a served write", word));
      end
      ahb_read(IRQ_STATUS, word);
      if (word[3] || word[2] != !write_error) fail($sformatf("IRQ_STATUS reads %h after the write at edge %0d", word, address_edge));
      ahb_write(IRQ_STATUS, 32'hF);
    end
    if (refused == 0) fail("no write fell inside the reset");
  endtask

  // Run the case that the plusarg names, each in a process of its own to keep the compiled testbench small
  string name;

  function automatic bit chosen(input string wanted);
    string given;
    if (!$value$plusargs("case=%s", given)) given = "none";
    return given == wanted;
  endfunction

  task automatic finish_case();
    $display("%0d tunes, %0d aborts, %0d layer-1 messages", tunes.size(), aborts.size(), messages.size());
    if (errors == 0) $display("PASS sched_ahb_%s", name);
    else $display("FAIL sched_ahb_%s (%0d errors)", name, errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "none";
    if ($test$plusargs("break")) $display("break: one expected value of %s changed", name);
    if (name != "hreset_bcch" && name != "pass_write" && name != "entry_launch" && name != "stale_message" &&
        name != "failure_irq" && name != "core_reset_bcch" && name != "stale_failure") begin
      fail($sformatf("unknown case %s", name));
      finish_case();
    end
  end

  initial if (chosen("hreset_bcch")) begin
    run_hreset_bcch();
    finish_case();
  end

  initial if (chosen("pass_write")) begin
    run_pass_write();
    finish_case();
  end

  initial if (chosen("entry_launch")) begin
    run_entry_launch();
    finish_case();
  end

  initial if (chosen("stale_message")) begin
    run_stale_message();
    finish_case();
  end

  initial if (chosen("failure_irq")) begin
    run_failure_irq();
    finish_case();
  end

  initial if (chosen("core_reset_bcch")) begin
    run_core_reset_bcch();
    finish_case();
  end

  initial if (chosen("stale_failure")) begin
    run_stale_failure();
    finish_case();
  end

  // Stop a run that hangs
  initial begin
    #200ms;
    $display("ERROR watchdog expired");
    $display("FAIL sched_ahb (watchdog)");
    $finish;
  end

endmodule
