// Sample FIFO core reset test
`timescale 1ps/1ps
module tb_fifo_reset;
  localparam int STARTUP  = 400000;
  localparam int RF_HIGH  = 19231;
  localparam int RF_LOW   = 19230;
  localparam int EARLY    = 2000;
  localparam int SETTLE   = 2000000;

  // Reset epochs, also the tag carried in the top bits of rf_q
  localparam int BEFORE = 1;
  localparam int IN_RESET = 2;
  localparam int AFTER = 3;

  logic        core_clk = 1'b0;
  logic        rf_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic [11:0] rf_i = 12'd0;
  logic [11:0] rf_q = 12'd0;
  logic        rf_valid = 1'b0;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  ncm_reset_sync u_core_rst (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  ncm_rxlev_fifo dut (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .rf_clk       (rf_clk),
    .rf_i         (rf_i),
    .rf_q         (rf_q),
    .rf_valid     (rf_valid),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  // Case settings in ps, rf_stop and rf_start negative when unused
  longint core_phase = 0;
  longint rf_phase = 5000;
  longint fall = 1000000;
  longint length = 160000;
  longint rf_stop = -1;
  longint rf_start = -1;
  longint idle = 0;
  string  late = "none";
  int     tear = 0;

  initial begin
    void'($value$plusargs("core_phase=%d", core_phase));
    void'($value$plusargs("rf_phase=%d", rf_phase));
    void'($value$plusargs("fall=%d", fall));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("rf_stop=%d", rf_stop));
    void'($value$plusargs("rf_start=%d", rf_start));
    void'($value$plusargs("idle=%d", idle));
    void'($value$plusargs("late=%s", late));
    void'($value$plusargs("tear=%d", tear));
  end

  // Checks and their error counts
  localparam int SETUP = 0;
  localparam int VALID_IN_RESET = 1;
  localparam int FRESH_ONLY = 2;
  localparam int IN_ORDER_ONCE = 3;
  localparam int EMPTY_AT_FIRST_PUSH = 4;
  localparam int FIRST_PUSH_FRESH = 5;
  localparam int CORE_EMPTY_IN_RF_RESET = 6;
  localparam int ONE_GETS_THROUGH = 7;
  localparam int CHECKS = 8;

  string check_names [CHECKS] = '{"setup", "valid_in_reset", "fresh_only", "in_order_once", "empty_at_first_push",
                                  "first_push_fresh", "core_empty_in_rf_reset", "one_gets_through"};
  int    check_errors [CHECKS];
  int    errors = 0;

  task automatic fail(input int check, input string what);
    errors++;
    check_errors[check]++;
    if (errors <= 20) $display("ERROR %0t ps: %s: %s", $time, check_names[check], what);
  endtask

  // Clocks
  initial begin
    #(core_phase);
    forever begin
      #6667 core_clk = 1'b1;
      #6666 core_clk = 1'b0;
    end
  end

  // Hold rf_clk low from the first rising edge due after rf_stop until rf_start, or for good without a restart
  initial begin
    #(rf_phase);
    while (rf_stop < 0 || longint'($time) < rf_stop || rf_start >= 0) begin
      if (rf_stop >= 0 && longint'($time) >= rf_stop && longint'($time) < rf_start) #(rf_start - longint'($time));
      rf_clk = 1'b1;
      #(RF_HIGH) rf_clk = 1'b0;
      #(RF_LOW);
    end
  end

  // Startup reset, then the reset under test
  int         epoch = 0;
  longint     release_time;
  logic [2:0] gray_at_fall;

  initial begin
    #(STARTUP);
    core_rst_n = 1'b1;
    epoch = BEFORE;
    $display("startup reset released at %0d ps", STARTUP);

    #(fall - STARTUP);
    gray_at_fall = dut.write_gray;
    core_rst_n = 1'b0;
    epoch = IN_RESET;

    #(length);
    core_rst_n = 1'b1;
    epoch = AFTER;
    release_time = $time;
    $display("core_rst_n low from %0d to %0d ps", fall, release_time);
  end

  // Make the chosen first stage resolve one edge late at the release
  // A stage that never saw the reset is left alone, because its input did not change at an edge.
  initial begin
    logic was;

    wait (epoch == AFTER);
    if (late == "u_rf_rst") begin
      @(posedge rf_clk);
      was = dut.u_rf_rst.stage1;
      #1;
      if (!was) force dut.u_rf_rst.stage1 = 1'b0;
      @(posedge rf_clk);
      release dut.u_rf_rst.stage1;
    end else if (late == "u_rf_clr") begin
      @(posedge rf_clk);
      was = dut.u_rf_clr.stage1;
      #1;
      if (!was) force dut.u_rf_clr.stage1 = 1'b0;
      @(posedge rf_clk);
      release dut.u_rf_clr.stage1;
    end else if (late == "u_core_clr") begin
      @(posedge core_clk);
      was = dut.u_core_clr.stage1;
      #1;
      if (!was) force dut.u_core_clr.stage1 = 1'b0;
      @(posedge core_clk);
      release dut.u_core_clr.stage1;
    end else if (late == "u_core_rst") begin
      @(posedge core_clk);
      was = u_core_rst.stage1;
      #1;
      if (!was) force u_core_rst.stage1 = 1'b0;
      @(posedge core_clk);
      release u_core_rst.stage1;
    end else if (late != "none") begin
      fail(SETUP, {"unknown stage ", late});
    end
    if (late != "none" && !was) $display("%s held for one more edge", late);
    if (late != "none" && was) $display("%s left alone, since it never saw the reset", late);
  end

  // Tear one bit of the first pointer stage at the first core_clk edge after the fall
  // The bit keeps the value that the write pointer had before the fall, as a stage caught in its setup window can.
  logic [2:0] stage_seen;
  int         torn = 0;

  initial begin
    wait (epoch == IN_RESET);
    if (tear > 0) begin
      @(posedge core_clk);
      #1;
      stage_seen = {dut.g_pointer_sync[2].u_write_sync.stage1, dut.g_pointer_sync[1].u_write_sync.stage1,
                    dut.g_pointer_sync[0].u_write_sync.stage1};
      torn = stage_seen[tear - 1] != gray_at_fall[tear - 1];
      case (tear)
        1: if (gray_at_fall[0]) force dut.g_pointer_sync[0].u_write_sync.stage1 = 1'b1;
           else force dut.g_pointer_sync[0].u_write_sync.stage1 = 1'b0;
        2: if (gray_at_fall[1]) force dut.g_pointer_sync[1].u_write_sync.stage1 = 1'b1;
           else force dut.g_pointer_sync[1].u_write_sync.stage1 = 1'b0;
        3: if (gray_at_fall[2]) force dut.g_pointer_sync[2].u_write_sync.stage1 = 1'b1;
           else force dut.g_pointer_sync[2].u_write_sync.stage1 = 1'b0;
      endcase
      @(posedge core_clk);
      release dut.g_pointer_sync[0].u_write_sync.stage1;
      release dut.g_pointer_sync[1].u_write_sync.stage1;
      release dut.g_pointer_sync[2].u_write_sync.stage1;
      if (torn) $display("bit %0d of the first pointer stage torn, %b at the fall", tear - 1, gray_at_fall);
      else $display("bit %0d of the first pointer stage already at %b", tear - 1, gray_at_fall[tear - 1]);
    end
  end

  // Offer a sample at every rf_clk edge, numbered in rf_i and tagged with the epoch in rf_q
  // The samples end "idle" ps before rf_clk stops, so that the FIFO drains and both pointer copies settle first.
  logic [11:0] number = 12'd0;
  logic        quiet;

  always @(posedge rf_clk) begin
    #(EARLY);
    number++;
    quiet = rf_stop >= 0 && longint'($time) >= rf_stop - idle && (rf_start < 0 || longint'($time) < rf_start);
    rf_valid = epoch > 0 && !quiet;
    rf_i = number;
    rf_q = {epoch[3:0], 8'h00};
  end

  // Write side at the first push after the release
  int offered_after = 0;
  int dropped = -1;
  int pushes_after = 0;

  always @(posedge rf_clk) begin
    if (epoch == AFTER && rf_valid) begin
      if (dut.rf_rst_n && dut.rf_clr_n && dut.push) begin
        if (pushes_after == 0) begin
          dropped = offered_after;
          $display("first push after the release at %0d ps, %0d samples dropped", $time, offered_after);
          if (dut.write_bin != 0 || dut.write_gray != 0 || dut.read_gray_rf != 0 || dut.read_gray != 0
              || dut.write_gray_core != 0) begin
            fail(EMPTY_AT_FIRST_PUSH, $sformatf(
                 "write_bin %0d write_gray %b read_gray_rf %b read_gray %b write_gray_core %b",
                 dut.write_bin, dut.write_gray, dut.read_gray_rf, dut.read_gray, dut.write_gray_core));
          end
          if (rf_q[11:8] != AFTER) begin
            fail(FIRST_PUSH_FRESH, $sformatf("sample %0d from epoch %0d", rf_i, rf_q[11:8]));
          end
        end
        pushes_after++;
      end
      offered_after++;
    end
  end

  // Core side while the write side is still in reset
  always @(posedge core_clk) begin
    if (epoch == AFTER && dut.core_clr_n && !dut.rf_rst_n && (dut.read_gray != 0 || dut.write_gray_core != 0)) begin
      fail(CORE_EMPTY_IN_RF_RESET, $sformatf("read_gray %b write_gray_core %b", dut.read_gray,
           dut.write_gray_core));
    end
  end

  // Samples at the output
  int pops_in_reset = 0;
  int samples_after = 0;
  int last_number = -1;

  always @(negedge core_rst_n) begin
    #1;
    if (epoch == IN_RESET && sample_valid !== 1'b0) fail(VALID_IN_RESET, "sample_valid high after the fall");
  end

  always @(posedge core_clk) begin
    #100;
    if (epoch == IN_RESET) begin
      if (dut.pop) pops_in_reset++;
      if (sample_valid !== 1'b0) fail(VALID_IN_RESET, $sformatf("sample %0d", sample_i));
    end
    if (epoch == AFTER && sample_valid) begin
      if (sample_q[11:8] != AFTER) begin
        fail(FRESH_ONLY, $sformatf("sample %0d from epoch %0d", sample_i, sample_q[11:8]));
      end else begin
        if (last_number >= 0 && sample_i <= last_number) begin
          fail(IN_ORDER_ONCE, $sformatf("sample %0d after %0d", sample_i, last_number));
        end
        last_number = sample_i;
        samples_after++;
      end
    end
  end

  // End of the case
  initial begin
    wait (epoch == AFTER);
    #(SETTLE);
    if (rf_start > longint'($time)) #(rf_start - longint'($time) + SETTLE);
    if (samples_after == 0) fail(ONE_GETS_THROUGH, $sformatf("%0d pushes, no new sample at the output", pushes_after));
    $write("RESULT %s errors=%0d dropped=%0d pushes=%0d samples=%0d pops_in_reset=%0d gray_at_fall=%0d torn=%0d",
           errors ? "FAIL" : "PASS", errors, dropped, pushes_after, samples_after, pops_in_reset, gray_at_fall, torn);
    for (int k = 0; k < CHECKS; k++) begin
      if (check_errors[k] > 0) $write(" %s=%0d", check_names[k], check_errors[k]);
    end
    $write("\n");
    $finish;
  end

endmodule
