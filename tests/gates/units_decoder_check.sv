// Decoder gate check
module units_decoder_check;

  // Decoder with its gate held open
  logic        dec_busy;
  logic        dec_done;
  logic        dec_ok;
  logic        dec_sent;
  logic [5:0]  dec_bsic;
  logic [18:0] dec_fn;
  logic        rep_ready;
  logic        rep_sent;
  logic [31:0] l1_data;
  logic        l1_valid;
  logic        l1_last;

  ncm_decoder u_open (
    .clk           (`UNITS_DECODER.clk),
    .rst_n         (`UNITS_DECODER.rst_n),
    .test_mode     (`UNITS_DECODER.test_mode),
    .scan_en       (1'b1),
    .dec_start     (`UNITS_DECODER.dec_start),
    .dec_sch       (`UNITS_DECODER.dec_sch),
    .dec_soft_base (`UNITS_DECODER.dec_soft_base),
    .dec_ba_index  (`UNITS_DECODER.dec_ba_index),
    .dec_arfcn     (`UNITS_DECODER.dec_arfcn),
    .dec_sch_pos   (`UNITS_DECODER.dec_sch_pos),
    .dec_freq      (`UNITS_DECODER.dec_freq),
    .dec_cancel    (`UNITS_DECODER.dec_cancel),
    .dec_busy      (dec_busy),
    .dec_done      (dec_done),
    .dec_ok        (dec_ok),
    .dec_sent      (dec_sent),
    .dec_bsic      (dec_bsic),
    .dec_fn        (dec_fn),
    .soft_wr_en    (`UNITS_DECODER.soft_wr_en),
    .soft_wr_addr  (`UNITS_DECODER.soft_wr_addr),
    .soft_wr_data  (`UNITS_DECODER.soft_wr_data),
    .rep_valid     (`UNITS_DECODER.rep_valid),
    .rep_data      (`UNITS_DECODER.rep_data),
    .rep_last      (`UNITS_DECODER.rep_last),
    .rep_ready     (rep_ready),
    .rep_sent      (rep_sent),
    .l1_data       (l1_data),
    .l1_valid      (l1_valid),
    .l1_last       (l1_last),
    .l1_ready      (`UNITS_DECODER.l1_ready)
  );

  // Compare every output in mid-cycle, once the first reset has cleared both copies
  logic   armed = 1'b0;
  longint compared = 0;
  longint mismatches = 0;

  task automatic differ(input string name);
    mismatches++;
    if (mismatches <= 10) begin
      $display("ERROR at %.1f ns: decoder output %s differs from the open-gate copy", $realtime, name);
    end
  endtask

  always @(posedge `UNITS_DECODER.clk) begin
    if (!`UNITS_DECODER.rst_n) begin
      armed <= 1'b1;
    end
  end

  always @(negedge `UNITS_DECODER.clk) begin
    if (armed) begin
      compared++;
      if (`UNITS_DECODER.dec_busy !== dec_busy) differ("dec_busy");
      if (`UNITS_DECODER.dec_done !== dec_done) differ("dec_done");
      if (`UNITS_DECODER.dec_ok !== dec_ok) differ("dec_ok");
      if (`UNITS_DECODER.dec_sent !== dec_sent) differ("dec_sent");
      if (`UNITS_DECODER.dec_bsic !== dec_bsic) differ("dec_bsic");
      if (`UNITS_DECODER.dec_fn !== dec_fn) differ("dec_fn");
      if (`UNITS_DECODER.rep_ready !== rep_ready) differ("rep_ready");
      if (`UNITS_DECODER.rep_sent !== rep_sent) differ("rep_sent");
      if (`UNITS_DECODER.l1_data !== l1_data) differ("l1_data");
      if (`UNITS_DECODER.l1_valid !== l1_valid) differ("l1_valid");
      if (`UNITS_DECODER.l1_last !== l1_last) differ("l1_last");
    end
  end

  // Count gated edges that end an idle cycle, unless a core reset started within it: no decode, no command, no report and an empty output register
  logic   idle = 1'b0;
  longint idle_cycles = 0;
  longint idle_edges = 0;

  always @(negedge `UNITS_DECODER.clk) begin
    idle <= armed & (`UNITS_DECODER.state == `UNITS_DECODER.IDLE) & ~`UNITS_DECODER.dec_start
          & ~`UNITS_DECODER.rep_valid & ~`UNITS_DECODER.l1_valid & (`UNITS_DECODER.u_l1.owner == 2'd0);
  end

  always @(posedge `UNITS_DECODER.clk) begin
    if (idle & `UNITS_DECODER.rst_n) idle_cycles++;
  end

  always @(posedge `UNITS_DECODER.gclk) begin
    if (idle & `UNITS_DECODER.rst_n) idle_edges++;
  end

  final begin
    $display("CHECK decoder: %0d cycles compared, %0d mismatches", compared, mismatches);
    $display("CHECK decoder gate u_clock_gate: %0d edges in %0d idle cycles", idle_edges, idle_cycles);
  end

endmodule
