// RXLEV against its mutant
module rxlev_miter (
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
  input  logic        meas_abort
);

  // Outputs of each copy
  logic        busy [2];
  logic        done [2];
  logic        ok [2];
  logic [5:0]  level [2];
  logic [5:0]  gain_out [2];
  logic        wr_en [2];
  logic [10:0] wr_addr [2];
  logic [23:0] wr_data [2];
  logic [5:0]  gain [2];
  logic [9:0]  arfcn [2];
  logic        strobe [2];

  ncm_rxlev original (
    .clk (clk), .rst_n (rst_n), .core_rst_n (core_rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .rf_clk (rf_clk), .rf_i (rf_i), .rf_q (rf_q), .rf_valid (rf_valid), .l1_gap (l1_gap),
    .cfg_settle (cfg_settle), .cfg_window (cfg_window), .cfg_windows (cfg_windows),
    .cfg_agc_target (cfg_agc_target), .cfg_rxlev_offset (cfg_rxlev_offset),
    .meas_start (meas_start), .meas_mode (meas_mode), .meas_arfcn (meas_arfcn), .meas_gain (meas_gain),
    .meas_offset (meas_offset), .meas_abort (meas_abort),
    .meas_busy (busy[0]), .meas_done (done[0]), .meas_ok (ok[0]), .meas_level (level[0]),
    .meas_gain_out (gain_out[0]), .cap_wr_en (wr_en[0]), .cap_wr_addr (wr_addr[0]), .cap_wr_data (wr_data[0]),
    .seq_gain (gain[0]), .seq_arfcn (arfcn[0]), .seq_strobe (strobe[0])
  );

  ncm_rxlev_mutant mutant (
    .clk (clk), .rst_n (rst_n), .core_rst_n (core_rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .rf_clk (rf_clk), .rf_i (rf_i), .rf_q (rf_q), .rf_valid (rf_valid), .l1_gap (l1_gap),
    .cfg_settle (cfg_settle), .cfg_window (cfg_window), .cfg_windows (cfg_windows),
    .cfg_agc_target (cfg_agc_target), .cfg_rxlev_offset (cfg_rxlev_offset),
    .meas_start (meas_start), .meas_mode (meas_mode), .meas_arfcn (meas_arfcn), .meas_gain (meas_gain),
    .meas_offset (meas_offset), .meas_abort (meas_abort),
    .meas_busy (busy[1]), .meas_done (done[1]), .meas_ok (ok[1]), .meas_level (level[1]),
    .meas_gain_out (gain_out[1]), .cap_wr_en (wr_en[1]), .cap_wr_addr (wr_addr[1]), .cap_wr_data (wr_data[1]),
    .seq_gain (gain[1]), .seq_arfcn (arfcn[1]), .seq_strobe (strobe[1])
  );

  // Every register and latch of the unit except the window count
`define SAME(path) (original.path == mutant.path)
  logic same_state;

  assign same_state =
      `SAME(gap) && `SAME(mode) && `SAME(settle) && `SAME(window_code) && `SAME(target) && `SAME(offset)
   && `SAME(state) && `SAME(count) && `SAME(measured) && `SAME(skip) && `SAME(address)
   && `SAME(meas_busy) && `SAME(meas_done) && `SAME(meas_ok) && `SAME(meas_level) && `SAME(meas_gain_out)
   && `SAME(seq_gain) && `SAME(seq_arfcn) && `SAME(seq_strobe)
   && `SAME(cap_wr_en) && `SAME(cap_wr_addr) && `SAME(cap_wr_data)
   && `SAME(u_dwell_gate.u_cell.enable_latched) && `SAME(u_power.u_power_gate.u_cell.enable_latched)
   && `SAME(u_power.split_valid) && `SAME(u_power.split_first) && `SAME(u_power.split_last)
   && `SAME(u_power.energy_valid) && `SAME(u_power.energy_first) && `SAME(u_power.energy_last)
   && `SAME(u_power.power_done) && `SAME(u_power.norm_done) && `SAME(u_power.db_valid)
   && `SAME(u_power.i_high_square) && `SAME(u_power.q_high_square) && `SAME(u_power.i_cross)
   && `SAME(u_power.q_cross) && `SAME(u_power.i_low_square) && `SAME(u_power.q_low_square)
   && `SAME(u_power.energy_sum) && `SAME(u_power.energy_carry) && `SAME(u_power.power)
   && `SAME(u_power.octave) && `SAME(u_power.mantissa) && `SAME(u_power.silent) && `SAME(u_power.db)
   && `SAME(u_fifo.u_rf_rst.stage1) && `SAME(u_fifo.u_rf_rst.stage2)
   && `SAME(u_fifo.u_rf_clr.stage1) && `SAME(u_fifo.u_rf_clr.q)
   && `SAME(u_fifo.u_core_clr.stage1) && `SAME(u_fifo.u_core_clr.q)
   && `SAME(u_fifo.g_pointer_sync[0].u_write_sync.stage1) && `SAME(u_fifo.g_pointer_sync[0].u_write_sync.q)
   && `SAME(u_fifo.g_pointer_sync[1].u_write_sync.stage1) && `SAME(u_fifo.g_pointer_sync[1].u_write_sync.q)
   && `SAME(u_fifo.g_pointer_sync[2].u_write_sync.stage1) && `SAME(u_fifo.g_pointer_sync[2].u_write_sync.q)
   && `SAME(u_fifo.g_pointer_sync[0].u_read_sync.stage1) && `SAME(u_fifo.g_pointer_sync[0].u_read_sync.q)
   && `SAME(u_fifo.g_pointer_sync[1].u_read_sync.stage1) && `SAME(u_fifo.g_pointer_sync[1].u_read_sync.q)
   && `SAME(u_fifo.g_pointer_sync[2].u_read_sync.stage1) && `SAME(u_fifo.g_pointer_sync[2].u_read_sync.q)
   && `SAME(u_fifo.write_bin) && `SAME(u_fifo.write_gray) && `SAME(u_fifo.read_gray)
   && `SAME(u_fifo.storage[0]) && `SAME(u_fifo.storage[1]) && `SAME(u_fifo.storage[2]) && `SAME(u_fifo.storage[3]);

  // The FIFO hands each word on through wires in the cycle that pops it, with no read register
  logic same_sample;

  assign same_sample = `SAME(u_fifo.pop) && `SAME(u_fifo.sample_valid) && `SAME(u_fifo.sample_i) && `SAME(u_fifo.sample_q);

  // Start both copies from the same state, whatever it is
  logic first;

  start_marker u_start (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (same_state && `SAME(windows_left));
    end
  end

  // The count may differ only while idle, where nothing reads it
  always_comb begin
    assert (same_state);
    assert (same_sample);
    assert (`SAME(windows_left[0]));
    assert (original.state == 3'd0 || `SAME(windows_left));
  end

  // Every output in every step
  always_comb begin
    assert (busy[0] == busy[1]);
    assert (done[0] == done[1]);
    assert (ok[0] == ok[1]);
    assert (level[0] == level[1]);
    assert (gain_out[0] == gain_out[1]);
    assert (wr_en[0] == wr_en[1]);
    assert (wr_addr[0] == wr_addr[1]);
    assert (wr_data[0] == wr_data[1]);
    assert (gain[0] == gain[1]);
    assert (arfcn[0] == arfcn[1]);
    assert (strobe[0] == strobe[1]);
  end

  // Show that the count does differ, so that the proof is not vacuous
  always_comb begin
    cover (original.windows_left != mutant.windows_left);
  end

endmodule
