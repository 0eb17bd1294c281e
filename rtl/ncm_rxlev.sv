// Received level and AGC
module ncm_rxlev (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        rf_clk,
  input  logic [11:0] rf_i,
  input  logic [11:0] rf_q,
  input  logic        rf_valid,

  input  logic        l1_gap,
  input  logic [7:0]  cfg_settle,
  input  logic [1:0]  cfg_window,
  input  logic [1:0]  cfg_windows,
  input  logic [7:0]  cfg_agc_target,
  input  logic [7:0]  cfg_rxlev_offset,

  input  logic        meas_start,
  input  logic [1:0]  meas_mode,
  input  logic [9:0]  meas_arfcn,
  input  logic [5:0]  meas_gain,
  input  logic [12:0] meas_offset,
  input  logic        meas_abort,
  output logic        meas_busy,
  output logic        meas_done,
  output logic        meas_ok,
  output logic [5:0]  meas_level,
  output logic [5:0]  meas_gain_out,

  output logic        cap_wr_en,
  output logic [10:0] cap_wr_addr,
  output logic [23:0] cap_wr_data,

  output logic [5:0]  seq_gain,
  output logic [9:0]  seq_arfcn,
  output logic        seq_strobe
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SETTLE  = 3'd1;
  localparam logic [2:0] WINDOW  = 3'd2;
  localparam logic [2:0] FINAL   = 3'd3;
  localparam logic [2:0] CAPTURE = 3'd4;
  localparam logic [2:0] SKIP    = 3'd5;
  localparam logic [2:0] BURST   = 3'd6;
  localparam logic [2:0] CLOSE   = 3'd7;

  localparam logic [12:0] FRAME_GAP = 13'd1102;

  // Sample FIFO
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        core_clr_n;
  logic [2:0]  write_gray_core;
  logic [2:0]  read_gray;

  ncm_rxlev_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .rf_clk          (rf_clk),
    .rf_i            (rf_i),
    .rf_q            (rf_q),
    .rf_valid        (rf_valid),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .core_clr_n      (core_clr_n),
    .write_gray_core (write_gray_core),
    .read_gray       (read_gray)
  );

  // Gap and command inputs
  logic [2:0] state;
  logic       gap;
  logic       running;
  logic       stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
    end else begin
      gap <= l1_gap;
    end
  end

  assign running = (state != IDLE);
  assign stop    = running && (meas_abort || !gap);

  // Dwell clock gate
  logic db_valid;
  logic dwell_enable;
  logic dwell_clk;

  // Build the enable from registers alone in a module that synthesis keeps until the logic is mapped, because it
  // otherwise shares gates with the next-state logic and misses the gate's setup. Between samples it stays closed.
  ncm_rxlev_dwell_enable u_dwell_enable (
    .rst_n           (rst_n),
    .core_clr_n      (core_clr_n),
    .write_gray_core (write_gray_core),
    .read_gray       (read_gray),
    .meas_start      (meas_start),
    .meas_abort      (meas_abort),
    .gap             (gap),
    .db_valid        (db_valid),
    .state           (state),
    .meas_done       (meas_done),
    .seq_strobe      (seq_strobe),
    .enable          (dwell_enable)
  );

  ncm_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (dwell_enable),
    .test_enable (scan_en),
    .gclk        (dwell_clk)
  );

  // Settings held for the dwell
  logic [1:0]  mode;
  logic [7:0]  settle;
  logic [1:0]  window_code;
  logic [7:0]  target;
  logic [7:0]  offset;

  always_ff @(posedge dwell_clk) begin
    if (meas_start && !running) begin
      mode        <= meas_mode;
      settle      <= cfg_settle;
      window_code <= cfg_window;
      target      <= cfg_agc_target;
      offset      <= cfg_rxlev_offset;
    end
  end

  // Sample sequencing
  logic [7:0]  count;
  logic [7:0]  window_end;
  logic [1:0]  windows_left;
  logic        measured;
  logic [12:0] skip;
  logic [10:0] address;
  logic [2:0]  after_window;
  logic [2:0]  after_settle;
  logic        window_sample;
  logic        write_sample;
  logic        last_write;
  logic        power_valid;
  logic        power_first;
  logic        power_last;

  assign window_end    = {window_code == 2'd3, window_code >= 2'd2, window_code != 2'd0, 5'h1F};
  assign window_sample = sample_valid && (state == WINDOW);
  assign write_sample  = sample_valid && !stop && ((state == CAPTURE) || (state == BURST) || ((state == SKIP) && (skip == 13'd0)));
  assign last_write    = (mode == 2'd1) ? (address == 11'd2047) : (address == {2'd3, 9'd147});

  always_comb begin
    if (mode == 2'd1) begin
      after_settle = measured ? CAPTURE : WINDOW;
    end else if (mode == 2'd2) begin
      after_settle = measured ? SKIP : WINDOW;
    end else begin
      after_settle = WINDOW;
    end
  end

  always_comb begin
    if ((mode == 2'd1) || (mode == 2'd2) || (windows_left != 2'd0)) begin
      after_window = (settle == 8'd0) ? ((mode == 2'd1) ? CAPTURE : (mode == 2'd2) ? SKIP : WINDOW) : SETTLE;
    end else begin
      after_window = FINAL;
    end
  end

  // AGC step and level of the window
  logic        [8:0]  db;
  logic signed [10:0] gain_error;
  logic signed [7:0]  gain_step;
  logic signed [8:0]  gain_moved;
  logic        [5:0]  gain_next;
  logic signed [10:0] level_raw;
  logic        [5:0]  level_next;

  assign gain_error = $signed({2'b00, db}) - $signed({3'b000, target}) + 11'sd4;
  assign gain_step  = 8'(gain_error >>> 3);
  assign gain_moved = $signed({3'b000, seq_gain}) - 9'(gain_step);
  assign gain_next  = gain_moved[8] ? 6'd0 : (gain_moved > 9'sd63) ? 6'd63 : gain_moved[5:0];

  assign level_raw  = $signed({4'd0, db[8:2]} + {10'd0, db[1]}) - $signed({4'd0, seq_gain, 1'b0}) + 11'(signed'(offset));
  assign level_next = level_raw[10] ? 6'd0 : (level_raw > 11'sd63) ? 6'd63 : level_raw[5:0];

  // Dwell control
  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      count         <= 8'd0;
      windows_left  <= 2'd0;
      measured      <= 1'b0;
      skip          <= 13'd0;
      address       <= 11'd0;
      meas_busy     <= 1'b0;
      meas_done     <= 1'b0;
      meas_ok       <= 1'b0;
      meas_level    <= 6'd0;
      meas_gain_out <= 6'd0;
      seq_gain      <= 6'd0;
      seq_arfcn     <= 10'd0;
      seq_strobe    <= 1'b0;
    end else begin
      meas_done  <= 1'b0;
      seq_strobe <= 1'b0;

      // Apply the AGC result
      if (db_valid && !stop) begin
        seq_gain      <= gain_next;
        seq_strobe    <= 1'b1;
        meas_level    <= level_next;
        meas_gain_out <= gain_next;
      end

      case (state)
        IDLE: begin
          if (meas_start) begin
            count         <= 8'd0;
            windows_left  <= cfg_windows;
            measured      <= 1'b0;
            address       <= 11'd0;
            skip          <= meas_offset;
            meas_gain_out <= meas_gain;
            if (gap) begin
              state      <= (cfg_settle == 8'd0) ? WINDOW : SETTLE;
              meas_busy  <= 1'b1;
              seq_gain   <= meas_gain;
              seq_arfcn  <= meas_arfcn;
              seq_strobe <= 1'b1;
            end else begin
              meas_done <= 1'b1;
              meas_ok   <= 1'b0;
            end
          end
        end

        SETTLE: begin
          if (sample_valid) begin
            count <= count + 8'd1;
            if (count == settle - 8'd1) begin
              count <= 8'd0;
              state <= after_settle;
            end
          end
        end

        WINDOW: begin
          if (sample_valid) begin
            count <= count + 8'd1;
            if (count == window_end) begin
              count        <= 8'd0;
              measured     <= 1'b1;
              windows_left <= windows_left - 2'd1;
              state        <= after_window;
            end
          end
        end

        FINAL: begin
          if (db_valid) begin
            state     <= IDLE;
            meas_busy <= 1'b0;
            meas_done <= 1'b1;
            meas_ok   <= 1'b1;
          end
        end

        CAPTURE: begin
          if (write_sample) begin
            address <= address + 11'd1;
            if (last_write) begin
              state <= CLOSE;
            end
          end
        end

        SKIP: begin
          if (sample_valid) begin
            skip <= skip - 13'd1;
            if (skip == 13'd0) begin
              address <= address + 11'd1;
              state   <= BURST;
            end
          end
        end

        BURST: begin
          if (write_sample) begin
            address <= address + 11'd1;
            if (last_write) begin
              state <= CLOSE;
            end else if (address[8:0] == 9'd147) begin
              address <= {address[10:9] + 2'd1, 9'd0};
              skip    <= FRAME_GAP;
              state   <= SKIP;
            end
          end
        end

        default: begin
          state     <= IDLE;
          meas_busy <= 1'b0;
          meas_done <= 1'b1;
          meas_ok   <= 1'b1;
        end
      endcase

      // End the dwell at once on abort or a closed gap
      if (stop) begin
        state     <= IDLE;
        meas_busy <= 1'b0;
        meas_done <= 1'b1;
        meas_ok   <= 1'b0;
      end
    end
  end

  // Window power
  assign power_valid = window_sample && !stop;
  assign power_first = (count == 8'd0);
  assign power_last  = (count == window_end);

  ncm_rxlev_power u_power (
    .clk          (clk),
    .dwell_clk    (dwell_clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .flush        (stop || (meas_start && !running)),
    .sample_valid (power_valid),
    .sample_first (power_first),
    .sample_last  (power_last),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .window_code  (window_code),
    .db_valid     (db_valid),
    .db           (db)
  );

  // Capture writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_wr_en <= 1'b0;
    end else begin
      cap_wr_en <= write_sample;
    end
  end

  always_ff @(posedge dwell_clk) begin
    if (write_sample) begin
      cap_wr_addr <= address;
      cap_wr_data <= {sample_q, sample_i};
    end
  end

endmodule
