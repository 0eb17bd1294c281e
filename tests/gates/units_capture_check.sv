// Capture gate check
module units_capture_check;

  // Capture buffer with its gate held open
  logic        sync_rd_gnt;
  logic        sync_rd_valid;
  logic [12:0] sync_rd_i;
  logic [12:0] sync_rd_q;
  logic        eq_rd_gnt;
  logic        eq_rd_valid;
  logic [12:0] eq_rd_i;
  logic [12:0] eq_rd_q;

  ncm_capture u_open (
    .clk           (`UNITS_CAPTURE.clk),
    .rst_n         (`UNITS_CAPTURE.rst_n),
    .test_mode     (`UNITS_CAPTURE.test_mode),
    .scan_en       (1'b1),
    .cap_wr_en     (`UNITS_CAPTURE.cap_wr_en),
    .cap_wr_addr   (`UNITS_CAPTURE.cap_wr_addr),
    .cap_wr_data   (`UNITS_CAPTURE.cap_wr_data),
    .sync_rd_req   (`UNITS_CAPTURE.sync_rd_req),
    .sync_rd_addr  (`UNITS_CAPTURE.sync_rd_addr),
    .sync_rd_gnt   (sync_rd_gnt),
    .sync_rd_valid (sync_rd_valid),
    .sync_rd_i     (sync_rd_i),
    .sync_rd_q     (sync_rd_q),
    .eq_rd_req     (`UNITS_CAPTURE.eq_rd_req),
    .eq_rd_addr    (`UNITS_CAPTURE.eq_rd_addr),
    .eq_rd_gnt     (eq_rd_gnt),
    .eq_rd_valid   (eq_rd_valid),
    .eq_rd_i       (eq_rd_i),
    .eq_rd_q       (eq_rd_q)
  );

  // Compare every output in mid-cycle, once the first reset has cleared both copies
  // Read data is compared only while its valid flag is high, because the banks hold no reset.
  logic   armed = 1'b0;
  longint compared = 0;
  longint mismatches = 0;

  task automatic differ(input string name);
    mismatches++;
    if (mismatches <= 10) begin
      $display("ERROR at %.1f ns: capture output %s differs from the open-gate copy", $realtime, name);
    end
  endtask

  always @(posedge `UNITS_CAPTURE.clk) begin
    if (!`UNITS_CAPTURE.rst_n) begin
      armed <= 1'b1;
    end
  end

  always @(negedge `UNITS_CAPTURE.clk) begin
    if (armed) begin
      compared++;
      if (`UNITS_CAPTURE.sync_rd_gnt !== sync_rd_gnt) differ("sync_rd_gnt");
      if (`UNITS_CAPTURE.sync_rd_valid !== sync_rd_valid) differ("sync_rd_valid");
      if (`UNITS_CAPTURE.eq_rd_gnt !== eq_rd_gnt) differ("eq_rd_gnt");
      if (`UNITS_CAPTURE.eq_rd_valid !== eq_rd_valid) differ("eq_rd_valid");
      if (sync_rd_valid && {`UNITS_CAPTURE.sync_rd_i, `UNITS_CAPTURE.sync_rd_q} !== {sync_rd_i, sync_rd_q}) begin
        differ("sync_rd_i/q");
      end
      if (eq_rd_valid && {`UNITS_CAPTURE.eq_rd_i, `UNITS_CAPTURE.eq_rd_q} !== {eq_rd_i, eq_rd_q}) begin
        differ("eq_rd_i/q");
      end
    end
  end

  // Count gated edges that end an idle cycle, unless a core reset started within it: no write, no request and no read in flight
  logic   idle = 1'b0;
  longint idle_cycles = 0;
  longint idle_edges = 0;

  always @(negedge `UNITS_CAPTURE.clk) begin
    idle <= armed & ~`UNITS_CAPTURE.cap_wr_en & ~`UNITS_CAPTURE.sync_rd_req & ~`UNITS_CAPTURE.eq_rd_req
          & ~`UNITS_CAPTURE.sync_pending & ~`UNITS_CAPTURE.eq_pending;
  end

  always @(posedge `UNITS_CAPTURE.clk) begin
    if (idle & `UNITS_CAPTURE.rst_n) idle_cycles++;
  end

  always @(posedge `UNITS_CAPTURE.gclk) begin
    if (idle & `UNITS_CAPTURE.rst_n) idle_edges++;
  end

  final begin
    $display("CHECK capture: %0d cycles compared, %0d mismatches", compared, mismatches);
    $display("CHECK capture gate u_gate: %0d edges in %0d idle cycles", idle_edges, idle_cycles);
  end

endmodule
