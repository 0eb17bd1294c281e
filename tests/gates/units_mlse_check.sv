// Equalizer gate check
module units_mlse_check;

  // Equalizer with its gate held open
  logic        eq_busy;
  logic        eq_done;
  logic        rd_req;
  logic [10:0] rd_addr;
  logic        soft_wr_en;
  logic [9:0]  soft_wr_addr;
  logic [7:0]  soft_wr_data;
  logic [31:0] perf_eq_cycles;
  logic [31:0] perf_eq_symbols;

  ncm_mlse u_open (
    .clk             (`UNITS_MLSE.clk),
    .rst_n           (`UNITS_MLSE.rst_n),
    .srst_n          (`UNITS_MLSE.srst_n),
    .test_mode       (`UNITS_MLSE.test_mode),
    .scan_en         (1'b1),
    .eq_start        (`UNITS_MLSE.eq_start),
    .eq_sch          (`UNITS_MLSE.eq_sch),
    .eq_tsc          (`UNITS_MLSE.eq_tsc),
    .eq_base         (`UNITS_MLSE.eq_base),
    .eq_soft_base    (`UNITS_MLSE.eq_soft_base),
    .eq_busy         (eq_busy),
    .eq_done         (eq_done),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_gnt          (`UNITS_MLSE.rd_gnt),
    .rd_valid        (`UNITS_MLSE.rd_valid),
    .rd_i            (`UNITS_MLSE.rd_i),
    .rd_q            (`UNITS_MLSE.rd_q),
    .soft_wr_en      (soft_wr_en),
    .soft_wr_addr    (soft_wr_addr),
    .soft_wr_data    (soft_wr_data),
    .perf_eq_cycles  (perf_eq_cycles),
    .perf_eq_symbols (perf_eq_symbols)
  );

  // Compare every output in mid-cycle, once the first reset has cleared both copies
  logic   armed = 1'b0;
  longint compared = 0;
  longint mismatches = 0;

  task automatic differ(input string name);
    mismatches++;
    if (mismatches <= 10) begin
      $display("ERROR at %.1f ns: equalizer output %s differs from the open-gate copy", $realtime, name);
    end
  endtask

  always @(posedge `UNITS_MLSE.clk) begin
    if (!`UNITS_MLSE.srst_n) begin
      armed <= 1'b1;
    end
  end

  always @(negedge `UNITS_MLSE.clk) begin
    if (armed) begin
      compared++;
      if (`UNITS_MLSE.eq_busy !== eq_busy) differ("eq_busy");
      if (`UNITS_MLSE.eq_done !== eq_done) differ("eq_done");
      if (`UNITS_MLSE.rd_req !== rd_req) differ("rd_req");
      if (`UNITS_MLSE.rd_addr !== rd_addr) differ("rd_addr");
      if (`UNITS_MLSE.soft_wr_en !== soft_wr_en) differ("soft_wr_en");
      if (`UNITS_MLSE.soft_wr_addr !== soft_wr_addr) differ("soft_wr_addr");
      if (`UNITS_MLSE.soft_wr_data !== soft_wr_data) differ("soft_wr_data");
      if (`UNITS_MLSE.perf_eq_cycles !== perf_eq_cycles) differ("perf_eq_cycles");
      if (`UNITS_MLSE.perf_eq_symbols !== perf_eq_symbols) differ("perf_eq_symbols");
    end
  end

  // Count gated edges that end an idle cycle, unless a core reset started within it: no burst, no command and no count outstanding
  logic   idle = 1'b0;
  longint idle_cycles = 0;
  longint idle_edges = 0;

  always @(negedge `UNITS_MLSE.clk) begin
    idle <= armed & `UNITS_MLSE.srst_n & (`UNITS_MLSE.phase == `UNITS_MLSE.IDLE) & ~`UNITS_MLSE.eq_start
          & ~`UNITS_MLSE.count_cycle & ~`UNITS_MLSE.count_symbol;
  end

  always @(posedge `UNITS_MLSE.clk) begin
    if (idle & `UNITS_MLSE.rst_n) idle_cycles++;
  end

  always @(posedge `UNITS_MLSE.gclk) begin
    if (idle & `UNITS_MLSE.rst_n) idle_edges++;
  end

  final begin
    $display("CHECK equalizer: %0d cycles compared, %0d mismatches", compared, mismatches);
    $display("CHECK equalizer gate u_gate: %0d edges in %0d idle cycles", idle_edges, idle_cycles);
  end

endmodule
