// GSM channel decoder
module ncm_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Command and result
  input  logic        dec_start,
  input  logic        dec_sch,
  input  logic [9:0]  dec_soft_base,
  input  logic [4:0]  dec_ba_index,
  input  logic [9:0]  dec_arfcn,
  input  logic [10:0] dec_sch_pos,
  input  logic [15:0] dec_freq,
  input  logic        dec_cancel,
  output logic        dec_busy,
  output logic        dec_done,
  output logic        dec_ok,
  output logic        dec_sent,
  output logic [5:0]  dec_bsic,
  output logic [18:0] dec_fn,

  // Equalizer writes
  input  logic        soft_wr_en,
  input  logic [9:0]  soft_wr_addr,
  input  logic [7:0]  soft_wr_data,

  // Scheduler reports
  input  logic        rep_valid,
  input  logic [31:0] rep_data,
  input  logic        rep_last,
  output logic        rep_ready,
  output logic        rep_sent,

  // Layer-1 stream
  output logic [31:0] l1_data,
  output logic        l1_valid,
  output logic        l1_last,
  input  logic        l1_ready
);

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    TRACE,
    CHECK,
    REPORT,
    WAIT
  } state_t;

  localparam logic [39:0] FIRE_TAPS   = 40'h00_0482_0009;
  localparam logic [9:0]  PARITY_TAPS = 10'h175;

  state_t state;
  logic   start;
  logic   trace_begin;
  logic   gclk;
  logic   l1_busy;

  assign start    = dec_start & (state == IDLE);
  assign dec_busy = (state != IDLE);

  // Gate the datapath and the layer-1 output register
  // Scheduler reports pass through the output register while the decoder is idle, so a report or a message in
  // the register also opens the gate.
  ncm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | dec_busy | rep_valid | l1_busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Select block sizes
  logic       sch_mode;
  logic [8:0] coded_last;
  logic [7:0] step_last;
  logic [7:0] info_last;

  assign coded_last = sch_mode ? 9'd77 : 9'd455;
  assign step_last  = sch_mode ? 8'd38 : 8'd227;
  assign info_last  = sch_mode ? 8'd34 : 8'd223;

  // Message fields
  logic [9:0]  soft_base;
  logic [4:0]  ba_index;
  logic [9:0]  arfcn;
  logic [10:0] sch_pos;
  logic [15:0] freq;
  logic        cancel_seen;

  // Generate soft read addresses
  // BCCH coded bit k sits at 114 * (k mod 4) + 2 * ((49 * k) mod 57) + bit 2 of k.
  logic       read_active;
  logic [8:0] read_count;
  logic [5:0] read_phase;
  logic [9:0] read_addr;
  logic       soft_read;
  logic [8:0] next_count;
  logic [5:0] next_phase;
  logic [8:0] burst_offset;
  logic [8:0] next_offset;

  assign soft_read  = (state == FORWARD) & read_active & ~soft_wr_en;
  assign next_count = read_count + 9'd1;
  assign next_phase = (read_phase >= 6'd8) ? (read_phase - 6'd8) : (read_phase + 6'd49);

  always_comb begin
    case (next_count[1:0])
      2'd0:    burst_offset = 9'd0;
      2'd1:    burst_offset = 9'd114;
      2'd2:    burst_offset = 9'd228;
      default: burst_offset = 9'd342;
    endcase
  end

  assign next_offset = sch_mode ? next_count : (burst_offset + {2'd0, next_phase, next_count[2]});

  // Share the soft-decision buffer
  // Equalizer writes always win, and a read that meets one waits a cycle.
  logic [7:0] soft_data;

  ncm_sram_1024x8 u_soft (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (soft_wr_en | soft_read),
    .we        (soft_wr_en),
    .addr      (soft_wr_en ? soft_wr_addr : read_addr),
    .wdata     (soft_wr_data),
    .rdata     (soft_data)
  );

  // Form branch costs
  logic       soft_fetch_1;
  logic       soft_fetch_2;
  logic       soft_second;
  logic [7:0] soft_first;
  logic [6:0] zero_cost_first;
  logic [6:0] one_cost_first;
  logic [6:0] zero_cost_second;
  logic [6:0] one_cost_second;
  logic [7:0] cost [4];
  logic       step_go;

  // Read -128 as -127 so that a cost fits in seven bits
  always_comb begin
    zero_cost_first  = 7'd0;
    one_cost_first   = soft_first[6:0];
    zero_cost_second = 7'd0;
    one_cost_second  = soft_data[6:0];
    if (soft_first[7]) begin
      zero_cost_first = (soft_first == 8'h80) ? 7'd127 : (~soft_first[6:0] + 7'd1);
      one_cost_first  = 7'd0;
    end
    if (soft_data[7]) begin
      zero_cost_second = (soft_data == 8'h80) ? 7'd127 : (~soft_data[6:0] + 7'd1);
      one_cost_second  = 7'd0;
    end
  end

  // Update all 16 states each step
  logic [11:0] metric [16];
  logic [11:0] metric_next [16];
  logic [15:0] decision;
  logic [7:0]  step_count;
  logic        force_zero;

  // Force the zero branch for the first four steps, because the encoder starts in state 0
  assign force_zero = (step_count < 8'd4);

  for (genvar s = 0; s < 16; s++) begin : g_acs
    localparam logic [3:0] STATE = 4'(s);
    localparam logic       C0 = STATE[0] ^ STATE[3];
    localparam logic       C1 = STATE[0] ^ STATE[1] ^ STATE[3];

    ncm_decoder_acs u_acs (
      .metric_zero (metric[s / 2]),
      .metric_one  (metric[8 + s / 2]),
      .cost_zero   (cost[{C0, C1}]),
      .cost_one    (cost[{~C0, ~C1}]),
      .force_zero  (force_zero),
      .metric      (metric_next[s]),
      .decision    (decision[s])
    );
  end

  // Store and read survivors
  logic        survivor_write;
  logic [7:0]  survivor_addr;
  logic [15:0] survivor_word;
  logic [31:0] survivor_data;
  logic [15:0] survivor_decisions;
  logic        trace_active;
  logic [7:0]  trace_addr;
  logic        trace_read;

  assign trace_read         = (state == TRACE) & trace_active;
  assign survivor_decisions = survivor_data[15:0];

  ncm_sram_256x32 u_decs (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (survivor_write | trace_read),
    .we        (survivor_write),
    .wmask     (4'b0011),
    .addr      (survivor_write ? survivor_addr : trace_addr),
    .wdata     ({16'd0, survivor_word}),
    .rdata     (survivor_data)
  );

  // Traceback and checks
  logic         trace_fetch_1;
  logic         trace_fetch_2;
  logic [7:0]   trace_step;
  logic [3:0]   trace_state;
  logic [223:0] info;
  logic [7:0]   check_count;
  logic [39:0]  fire;
  logic [9:0]   parity;
  logic         check_bit;
  logic [24:0]  sch_bits;
  logic         result_sent;
  logic         result_closing;
  logic         result_dropped;
  logic         report_sent;

  assign check_bit = info[223];

  // Map SCH information bits after the check rotation, which leaves b(j) in info[34 - j]
  for (genvar j = 0; j < 25; j++) begin : g_sch_bits
    assign sch_bits[j] = info[34 - j];
  end

  // Step the sequencer and datapath
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sch_mode       <= 1'b0;
      soft_base      <= 10'd0;
      ba_index       <= 5'd0;
      arfcn          <= 10'd0;
      sch_pos        <= 11'd0;
      freq           <= 16'd0;
      cancel_seen    <= 1'b0;
      read_active    <= 1'b0;
      read_count     <= 9'd0;
      read_phase     <= 6'd0;
      read_addr      <= 10'd0;
      soft_fetch_1   <= 1'b0;
      soft_fetch_2   <= 1'b0;
      soft_second    <= 1'b0;
      soft_first     <= 8'd0;
      step_go        <= 1'b0;
      step_count     <= 8'd0;
      survivor_write <= 1'b0;
      survivor_addr  <= 8'd0;
      survivor_word  <= 16'd0;
      trace_active   <= 1'b0;
      trace_addr     <= 8'd0;
      trace_fetch_1  <= 1'b0;
      trace_fetch_2  <= 1'b0;
      trace_step     <= 8'd0;
      trace_state    <= 4'd0;
      info           <= 224'd0;
      check_count    <= 8'd0;
      fire           <= 40'd0;
      parity         <= 10'd0;
      dec_done       <= 1'b0;
      dec_ok         <= 1'b0;
      dec_bsic       <= 6'd0;
      dec_fn         <= 19'd0;
      for (int i = 0; i < 4; i++) begin
        cost[i] <= 8'd0;
      end
      for (int i = 0; i < 16; i++) begin
        metric[i] <= 12'd0;
      end
    end else begin
      dec_done <= 1'b0;

      // Latch a cancel until the next start
      if (dec_cancel) begin
        cancel_seen <= 1'b1;
      end

      // Take the command
      if (start) begin
        sch_mode    <= dec_sch;
        soft_base   <= dec_soft_base;
        ba_index    <= dec_ba_index;
        arfcn       <= dec_arfcn;
        sch_pos     <= dec_sch_pos;
        freq        <= dec_freq;
        cancel_seen <= dec_cancel;
        read_active <= 1'b1;
        read_count  <= 9'd0;
        read_phase  <= 6'd0;
        read_addr   <= dec_soft_base;
        soft_second <= 1'b0;
        step_count  <= 8'd0;
        trace_addr  <= dec_sch ? 8'd38 : 8'd227;
        trace_step  <= dec_sch ? 8'd38 : 8'd227;
        trace_state <= 4'd0;
        for (int i = 0; i < 16; i++) begin
          metric[i] <= 12'd0;
        end
      end

      // Issue soft reads
      if (soft_read) begin
        read_count  <= next_count;
        read_phase  <= next_phase;
        read_addr   <= soft_base + {1'b0, next_offset};
        read_active <= (read_count != coded_last);
      end
      soft_fetch_1 <= soft_read;
      soft_fetch_2 <= soft_fetch_1;

      // Pair soft values into branch costs
      step_go <= soft_fetch_2 & soft_second;
      if (soft_fetch_2) begin
        soft_second <= ~soft_second;
        if (!soft_second) begin
          soft_first <= soft_data;
        end else begin
          cost[0] <= {1'b0, zero_cost_first} + {1'b0, zero_cost_second};
          cost[1] <= {1'b0, zero_cost_first} + {1'b0, one_cost_second};
          cost[2] <= {1'b0, one_cost_first} + {1'b0, zero_cost_second};
          cost[3] <= {1'b0, one_cost_first} + {1'b0, one_cost_second};
        end
      end

      // Update the trellis
      survivor_write <= step_go;
      if (step_go) begin
        for (int i = 0; i < 16; i++) begin
          metric[i] <= metric_next[i];
        end
        survivor_word <= decision;
        survivor_addr <= step_count;
        step_count    <= step_count + 8'd1;
      end

      // Start the traceback after the last survivor write
      if (trace_begin) begin
        trace_active <= 1'b1;
      end

      // Issue survivor reads from the last step down
      if (trace_read) begin
        trace_addr <= trace_addr - 8'd1;
        if (trace_addr == 8'd0) begin
          trace_active <= 1'b0;
        end
      end
      trace_fetch_1 <= trace_read;
      trace_fetch_2 <= trace_fetch_1;

      // Trace one step back and keep the bits before the tail
      if (trace_fetch_2) begin
        trace_state <= {survivor_decisions[trace_state], trace_state[3:1]};
        trace_step  <= trace_step - 8'd1;
        if (trace_step <= info_last) begin
          info <= {trace_state[0], info[223:1]};
        end
        if (trace_step == 8'd0) begin
          check_count <= 8'd0;
          fire        <= 40'd0;
          parity      <= 10'd0;
        end
      end

      // Divide by the code polynomials, first bit first
      if (state == CHECK) begin
        info        <= {info[222:0], check_bit};
        fire        <= {fire[38:0], check_bit} ^ (fire[39] ? FIRE_TAPS : 40'd0);
        parity      <= {parity[8:0], check_bit} ^ (parity[9] ? PARITY_TAPS : 10'd0);
        check_count <= check_count + 8'd1;
      end

      // Report the result, where inverted parity leaves an all-ones remainder
      if (state == REPORT) begin
        dec_done <= 1'b1;
        dec_ok   <= sch_mode ? (&parity) : (&fire);
        if (sch_mode) begin
          dec_bsic <= sch_bits[7:2];
          dec_fn   <= {sch_bits[1], sch_bits[0], sch_bits[15:8], sch_bits[23],
                       sch_bits[22:18], sch_bits[17], sch_bits[16], sch_bits[24]};
        end
      end
    end
  end

  // Step the state for both values of l1_ready
  // l1_ready arrives late in the cycle and only ends WAIT, so it selects between the two in the last multiplexer.
  state_t state_waiting;
  state_t state_taken;

  assign trace_begin = (state == FORWARD) && survivor_write && (survivor_addr == step_last);

  function automatic state_t advance(input logic sent);
    state_t next;

    next = state;
    if (start) begin
      next = FORWARD;
    end
    if (trace_begin) begin
      next = TRACE;
    end
    if (trace_fetch_2 && (trace_step == 8'd0)) begin
      next = CHECK;
    end
    if ((state == CHECK) && (check_count == info_last)) begin
      next = REPORT;
    end
    if (state == REPORT) begin
      next = WAIT;
    end

    // Wait for the message to leave or be dropped
    if ((state == WAIT) && (sent || result_dropped)) begin
      next = IDLE;
    end
    return next;
  endfunction

  always_comb begin
    state_waiting = advance(1'b0);
    state_taken   = advance(result_closing);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= l1_ready ? state_taken : state_waiting;
    end
  end

  // Select message words
  logic [2:0]  result_index;
  logic [31:0] result_data;
  logic [31:0] header;

  assign header = {sch_mode ? 4'd2 : 4'd3, sch_mode ? 4'd2 : 4'd6, dec_ok, 2'd0, ba_index, 6'd0, arfcn};

  always_comb begin
    result_data = header;
    if (sch_mode) begin
      case (result_index)
        3'd1:    result_data = {7'd0, dec_bsic, dec_fn};
        3'd2:    result_data = {5'd0, sch_pos, freq};
        default: result_data = header;
      endcase
    end else begin
      case (result_index)
        3'd1:    result_data = info[223:192];
        3'd2:    result_data = info[191:160];
        3'd3:    result_data = info[159:128];
        3'd4:    result_data = info[127:96];
        3'd5:    result_data = info[95:64];
        3'd6:    result_data = {info[63:40], 8'd0};
        default: result_data = header;
      endcase
    end
  end

  // Merge results and reports
  ncm_decoder_l1 u_l1 (
    .clk            (gclk),
    .rst_n          (rst_n),
    .result_valid   (state == WAIT),
    .result_cancel  (cancel_seen | dec_cancel),
    .result_words   (sch_mode ? 3'd2 : 3'd6),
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

  // Register the sent pulses on the free-running clock, because each falls after the message has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_sent <= 1'b0;
      rep_sent <= 1'b0;
    end else begin
      dec_sent <= result_sent;
      rep_sent <= report_sent;
    end
  end

endmodule
