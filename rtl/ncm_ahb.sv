// AHB-Lite register slave
module ncm_ahb (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Settings read by the core
  output logic [319:0] ba_arfcn,
  output logic [5:0]   ba_count,
  output logic [31:0]  ba_gen,
  output logic         ba_clear_gen,
  output logic         ctrl_run,
  output logic         ctrl_reconf,
  output logic [7:0]   cfg_settle,
  output logic [1:0]   cfg_window,
  output logic [1:0]   cfg_windows,
  output logic [5:0]   cfg_gain_init,
  output logic [7:0]   cfg_agc_target,
  output logic [7:0]   cfg_rxlev_offset,
  output logic         bcch_gen,
  output logic [4:0]   bcch_entry,
  output logic [2:0]   bcch_tsc,
  output logic [12:0]  bcch_offset,
  output logic         irq_line,

  // Results from the core
  input  logic [319:0] lev_table,
  input  logic [71:0]  rank_table,
  input  logic [31:0]  sched_status,
  input  logic [63:0]  sch_result,
  input  logic [3:0]   evt_gen,
  input  logic         bcch_busy,
  input  logic [31:0]  perf_sch_cycles,
  input  logic [31:0]  perf_eq_cycles,
  input  logic [31:0]  perf_eq_symbols,
  input  logic [7:0]   sch_taps
);

  localparam logic [31:0] ID_VALUE           = 32'h4E43_4D01;
  localparam logic [7:0]  SETTLE_RESET       = 8'd16;
  localparam logic [1:0]  WINDOW_RESET       = 2'd1;
  localparam logic [1:0]  WINDOWS_RESET      = 2'd1;
  localparam logic [5:0]  GAIN_INIT_RESET    = 6'd32;
  localparam logic [7:0]  AGC_TARGET_RESET   = 8'd200;
  localparam logic [7:0]  RXLEV_OFFSET_RESET = 8'd46;

  // Register word addresses
  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_BA_COUNT   = 10'h001;
  localparam logic [9:0] ADDR_MEAS_CFG   = 10'h002;
  localparam logic [9:0] ADDR_AGC_CFG    = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_BCCH_CMD   = 10'h006;
  localparam logic [9:0] ADDR_ID         = 10'h007;
  localparam logic [9:0] ADDR_CONFIG     = 10'h008;
  localparam logic [9:0] ADDR_STATUS     = 10'h0A8;
  localparam logic [9:0] ADDR_SCH_HIGH   = 10'h0A9;
  localparam logic [9:0] ADDR_SCH_LOW    = 10'h0AA;
  localparam logic [9:0] ADDR_PERF_SCH   = 10'h0AB;
  localparam logic [9:0] ADDR_PERF_EQ    = 10'h0AC;
  localparam logic [9:0] ADDR_PERF_SYM   = 10'h0AD;

  // Reset views in hclk
  logic clear_n;
  logic clear;
  logic core_ready;

  // Clear the registers that core_clk reads at an hclk edge, because an asynchronous
  // clear could land inside a core_clk setup window
  ncm_sync_bit u_clear_sync (
    .clk (hclk),
    .d   (hresetn | test_mode),
    .q   (clear_n)
  );

  assign clear = ~clear_n;

  ncm_sync_bit u_core_sync (
    .clk (hclk),
    .d   (core_rst_n | test_mode),
    .q   (core_ready)
  );

  // Address phase decode
  logic       transfer;
  logic [9:0] word_addr;
  logic       in_level;
  logic       in_rank;
  logic       in_core_misc;
  logic       core_space;
  logic       core_write;
  logic       bad_access;

  assign transfer     = hsel & hready & htrans[1];
  assign word_addr    = haddr[11:2];
  assign in_level     = word_addr[9:5] == 5'b00100;
  assign in_rank      = (word_addr[9:3] == 7'b0010100) & (word_addr[2:0] <= 3'd5);
  assign in_core_misc = (word_addr >= ADDR_STATUS) & (word_addr <= ADDR_PERF_SYM);
  assign core_space   = in_level | in_rank | in_core_misc;
  assign core_write   = hwrite & (word_addr == ADDR_BCCH_CMD);
  assign bad_access   = (hsize != 3'd2) | ((core_space | core_write) & ~core_ready);

  // Data phase state
  logic       write_phase;
  logic       read_phase;
  logic       core_phase;
  logic [9:0] data_addr;
  logic [31:0] core_word;
  logic [31:0] core_hold;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      write_phase <= 1'b0;
      read_phase  <= 1'b0;
      core_phase  <= 1'b0;
      data_addr   <= 10'd0;
    end else if (!hreadyout) begin
      // Finish an ERROR response or a core-side read
      hreadyout   <= 1'b1;
      read_phase  <= ~hresp;
    end else if (transfer) begin
      data_addr   <= word_addr;
      write_phase <= hwrite & ~bad_access;
      read_phase  <= ~hwrite & ~bad_access & ~core_space;
      core_phase  <= ~hwrite & ~bad_access & core_space;
      hreadyout   <= ~bad_access & (hwrite | ~core_space);
      hresp       <= bad_access;
    end else begin
      write_phase <= 1'b0;
      read_phase  <= 1'b0;
      core_phase  <= 1'b0;
      hresp       <= 1'b0;
    end
  end

  // Configuration and read hold on their own gated clock
  // The registers behind this gate change only at a write, at the clear, or when a core-side word is held.
  logic config_clk;
  logic hold_load;

  assign hold_load = core_phase & ~hreadyout;

  ncm_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (write_phase | hold_load | clear),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // Hold a core-side word for one hclk cycle to avoid a half-cycle path to hrdata
  always_ff @(posedge config_clk) begin
    if (hold_load) begin
      core_hold <= core_word;
    end
  end

  // Write strobes at the end of the data phase
  logic write_ctrl;
  logic write_count;
  logic write_meas;
  logic write_agc;
  logic write_status;
  logic write_enable;
  logic write_bcch;
  logic write_entry;

  assign write_ctrl   = write_phase & (data_addr == ADDR_CTRL);
  assign write_count  = write_phase & (data_addr == ADDR_BA_COUNT);
  assign write_meas   = write_phase & (data_addr == ADDR_MEAS_CFG);
  assign write_agc    = write_phase & (data_addr == ADDR_AGC_CFG);
  assign write_status = write_phase & (data_addr == ADDR_IRQ_STATUS);
  assign write_enable = write_phase & (data_addr == ADDR_IRQ_ENABLE);
  assign write_bcch   = write_phase & (data_addr == ADDR_BCCH_CMD);
  assign write_entry  = write_phase & (data_addr[9:5] == 5'b00010);

  // Control and configuration
  always_ff @(posedge config_clk) begin
    if (write_ctrl) begin
      ctrl_run    <= hwdata[0];
      ctrl_reconf <= hwdata[1];
    end else if (clear) begin
      ctrl_run    <= 1'b0;
      ctrl_reconf <= 1'b0;
    end
  end

  always_ff @(posedge config_clk) begin
    if (write_meas) begin
      cfg_settle    <= hwdata[7:0];
      cfg_window    <= hwdata[9:8];
      cfg_windows   <= hwdata[11:10];
      cfg_gain_init <= hwdata[21:16];
    end else if (clear) begin
      cfg_settle    <= SETTLE_RESET;
      cfg_window    <= WINDOW_RESET;
      cfg_windows   <= WINDOWS_RESET;
      cfg_gain_init <= GAIN_INIT_RESET;
    end
  end

  always_ff @(posedge config_clk) begin
    if (write_agc) begin
      cfg_agc_target   <= hwdata[7:0];
      cfg_rxlev_offset <= hwdata[15:8];
    end else if (clear) begin
      cfg_agc_target   <= AGC_TARGET_RESET;
      cfg_rxlev_offset <= RXLEV_OFFSET_RESET;
    end
  end

  // BA list size, saturating at 32
  logic [5:0] count_value;

  assign count_value = (hwdata[5:0] > 6'd32) ? 6'd32 : hwdata[5:0];

  always_ff @(posedge config_clk) begin
    if (write_count) begin
      ba_count <= count_value;
    end else if (clear) begin
      ba_count <= 6'd0;
    end
  end

  always_ff @(posedge config_clk) begin
    if (write_count & (count_value == 6'd0)) begin
      ba_clear_gen <= ~ba_clear_gen;
    end else if (clear) begin
      ba_clear_gen <= 1'b0;
    end
  end

  // BA list bank on its own gated clock
  logic ba_clk;

  ncm_clock_gate u_ba_gate (
    .clk         (hclk),
    .enable      (write_entry | clear),
    .test_enable (scan_en),
    .gclk        (ba_clk)
  );

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic hit;

    assign hit = write_entry & (data_addr[4:0] == 5'(e));

    always_ff @(posedge ba_clk) begin
      if (hit) begin
        ba_arfcn[10*e +: 10] <= hwdata[9:0];
      end else if (clear) begin
        ba_arfcn[10*e +: 10] <= 10'd0;
      end
    end

    always_ff @(posedge ba_clk) begin
      if (hit) begin
        ba_gen[e] <= ~ba_gen[e];
      end else if (clear) begin
        ba_gen[e] <= 1'b0;
      end
    end
  end

  // BCCH command
  logic bcch_issued;
  logic busy_seen;

  always_ff @(posedge config_clk) begin
    if (write_bcch) begin
      bcch_entry  <= hwdata[4:0];
      bcch_tsc    <= hwdata[7:5];
      bcch_offset <= hwdata[20:8];
      bcch_gen    <= ~bcch_gen;
    end else if (clear) begin
      bcch_entry  <= 5'd0;
      bcch_tsc    <= 3'd0;
      bcch_offset <= 13'd0;
      bcch_gen    <= 1'b0;
    end
  end

  // Sample evt_gen twice. A core reset clears it, and the extra stage lets the
  // synchronized reset mask those edges before they set a status bit.
  logic [3:0] event_now;
  logic [3:0] event_last;
  logic [3:0] event_set;

  always_ff @(posedge hclk) begin
    event_now  <= evt_gen;
    event_last <= event_now;
    busy_seen  <= bcch_busy;
  end

  assign event_set = (event_now ^ event_last) & {4{core_ready}};

  // The busy bit covers the cycles before the core has taken the command
  always_ff @(posedge hclk) begin
    if (write_bcch) begin
      bcch_issued <= 1'b1;
    end else if (clear | ~core_ready | busy_seen | event_set[3]) begin
      bcch_issued <= 1'b0;
    end
  end

  // Interrupt status and enable
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_clear;

  assign irq_clear = write_status ? hwdata[3:0] : 4'd0;

  always_ff @(posedge hclk) begin
    if (clear) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_set;
    end
  end

  always_ff @(posedge config_clk) begin
    if (write_enable) begin
      irq_enable <= hwdata[3:0];
    end else if (clear) begin
      irq_enable <= 4'd0;
    end
  end

  assign irq_line = |(irq_status & irq_enable);

  // Read mux for hclk registers
  logic [31:0] local_word;

  always_comb begin
    local_word = 32'd0;
    case (data_addr)
      ADDR_CTRL:       local_word = {30'd0, ctrl_reconf, ctrl_run};
      ADDR_BA_COUNT:   local_word = {26'd0, ba_count};
      ADDR_MEAS_CFG:   local_word = {10'd0, cfg_gain_init, 4'd0, cfg_windows, cfg_window, cfg_settle};
      ADDR_AGC_CFG:    local_word = {16'd0, cfg_rxlev_offset, cfg_agc_target};
      ADDR_IRQ_STATUS: local_word = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: local_word = {28'd0, irq_enable};
      ADDR_BCCH_CMD:   local_word = {bcch_issued | busy_seen, 10'd0, bcch_offset, bcch_tsc, bcch_entry};
      ADDR_ID:         local_word = ID_VALUE;
      ADDR_CONFIG:     local_word = {24'd0, sch_taps};
      default:         local_word = 32'd0;
    endcase
    if (data_addr[9:5] == 5'b00010) begin
      local_word = {22'd0, ba_arfcn[10*data_addr[4:0] +: 10]};
    end
  end

  // Read mux for core registers
  logic [9:0]  level_field;
  logic [11:0] rank_field;

  assign level_field = lev_table[10*data_addr[4:0] +: 10];
  assign rank_field  = rank_table[12*data_addr[2:0] +: 12];

  always_comb begin
    core_word = 32'd0;
    case (data_addr)
      ADDR_STATUS:   core_word = sched_status;
      ADDR_SCH_HIGH: core_word = sch_result[63:32];
      ADDR_SCH_LOW:  core_word = sch_result[31:0];
      ADDR_PERF_SCH: core_word = perf_sch_cycles;
      ADDR_PERF_EQ:  core_word = perf_eq_cycles;
      ADDR_PERF_SYM: core_word = perf_eq_symbols;
      default:       core_word = 32'd0;
    endcase
    if (data_addr[9:5] == 5'b00100) begin
      core_word = {20'd0, level_field[9:6], 2'd0, level_field[5:0]};
    end
    if ((data_addr[9:3] == 7'b0010100) & (data_addr[2:0] <= 3'd5)) begin
      core_word = {rank_field[11], 10'd0, rank_field[10:6], 10'd0, rank_field[5:0]};
    end
  end

  // Read data only during an OKAY read data phase
  always_comb begin
    hrdata = 32'd0;
    if (read_phase & hreadyout) begin
      hrdata = core_phase ? core_hold : local_word;
    end
  end

endmodule
