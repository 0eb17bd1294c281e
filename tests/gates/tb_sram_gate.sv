// SRAM wrapper clock gate test
`timescale 1ns / 1ps

module tb_sram_gate;
  localparam int QUIET     = 8;
  localparam int GAPS      = 3000;
  localparam int BURSTS    = 1500;
  localparam int TEST      = 60;
  localparam int TEST_SPAN = 16;

  // Burst kinds
  localparam int READ       = 0;
  localparam int WRITE      = 1;
  localparam int WRITE_READ = 2;
  localparam int MIXED      = 3;

  reg clk = 1'b0;
  reg test_mode = 1'b0;

  always #6.6665 clk = !clk;

  // Inputs of the 512x32 (0), 256x32 (1) and 1024x8 (2) wrappers
  reg        cs [3];
  reg        we [3];
  reg [3:0]  wmask [3];
  reg [9:0]  addr [3];
  reg [31:0] wdata [3];
  wire [31:0] wide_rdata;
  wire [31:0] word_rdata;
  wire [7:0]  byte_rdata;

  ncm_sram_512x32 u_wide (
    .clk       (clk),
    .free_clk  (clk),
    .test_mode (test_mode),
    .cs        (cs[0]),
    .we        (we[0]),
    .wmask     (wmask[0]),
    .addr      (addr[0][8:0]),
    .wdata     (wdata[0]),
    .rdata     (wide_rdata)
  );

  ncm_sram_256x32 u_word (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (cs[1]),
    .we        (we[1]),
    .wmask     (wmask[1]),
    .addr      (addr[1][7:0]),
    .wdata     (wdata[1]),
    .rdata     (word_rdata)
  );

  ncm_sram_1024x8 u_byte (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (cs[2]),
    .we        (we[2]),
    .addr      (addr[2]),
    .wdata     (wdata[2][7:0]),
    .rdata     (byte_rdata)
  );

  // Keep the kit models from printing every access
  defparam u_wide.u_mem.VERBOSE = 0;
  defparam u_word.u_mem.VERBOSE = 0;
  defparam u_byte.u_mem.VERBOSE = 0;

  integer words [3];
  reg [31:0] data_mask [3];
  reg [8 * 8 - 1:0] names [3];

  initial begin
    words[0]     = 512;
    words[1]     = 256;
    words[2]     = 1024;
    data_mask[0] = 32'hFFFF_FFFF;
    data_mask[1] = 32'hFFFF_FFFF;
    data_mask[2] = 32'h0000_00FF;
    names[0]     = "512x32";
    names[1]     = "256x32";
    names[2]     = "1024x8";
    for (integer k = 0; k < 3; k = k + 1) begin
      cs[k]    = 1'b0;
      we[k]    = 1'b0;
      wmask[k] = 4'hF;
      addr[k]  = 10'd0;
      wdata[k] = 32'd0;
    end
  end

  function automatic [31:0] read_data(input integer k);
    case (k)
      0:       read_data = wide_rdata;
      1:       read_data = word_rdata;
      default: read_data = {24'd0, byte_rdata};
    endcase
  endfunction

  // Own random generator, so that the stimulus does not depend on the simulator
  logic [31:0] random_state = 32'h6A09E667;

  function automatic integer draw(input integer range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    draw = random_state % range;
  endfunction

  integer errors = 0;

  task automatic fail(input string text);
    if (errors < 10) $display("ERROR at %0.3f ns: %0s", $realtime, text);
    errors = errors + 1;
  endtask

  // Reference memories, updated at the edge that ends a write cycle
  reg [31:0] reference [3][1024];
  reg        due_valid [3][4];
  reg [31:0] due_data [3][4];
  reg [9:0]  due_addr [3][4];
  integer    edge_number = 0;

  // Coverage and edge counts of each wrapper
  integer closed_for [3];
  reg     last_access [3];
  reg     last_write [3];
  reg [9:0] last_addr [3];
  integer reads_after_quiet [3];
  integer writes_after_quiet [3];
  integer back_to_back [3];
  integer write_then_read [3];
  integer masked_writes [3];
  integer reads_checked [3];
  integer selected_cycles [3];
  integer test_cycles [3];
  integer idle_cycles [3];
  integer macro_edges [3];
  integer edges_seen [3];
  integer extra_edges [3];
  integer missing_edges [3];
  reg     want_edge [3];

  initial begin
    for (integer k = 0; k < 3; k = k + 1) begin
      closed_for[k]         = 0;
      last_access[k]        = 1'b0;
      last_write[k]         = 1'b0;
      last_addr[k]          = 10'd0;
      reads_after_quiet[k]  = 0;
      writes_after_quiet[k] = 0;
      back_to_back[k]       = 0;
      write_then_read[k]    = 0;
      masked_writes[k]      = 0;
      reads_checked[k]      = 0;
      selected_cycles[k]    = 0;
      test_cycles[k]        = 0;
      idle_cycles[k]        = 0;
      macro_edges[k]        = 0;
      edges_seen[k]         = 0;
      extra_edges[k]        = 0;
      missing_edges[k]      = 0;
      want_edge[k]          = 1'b0;
      for (integer slot = 0; slot < 4; slot = slot + 1) due_valid[k][slot] = 1'b0;
      for (integer word = 0; word < 1024; word = word + 1) reference[k][word] = 32'bx;
    end
  end

  always @(posedge u_wide.u_mem.clk0) macro_edges[0] = macro_edges[0] + 1;
  always @(posedge u_word.u_mem.clk0) macro_edges[1] = macro_edges[1] + 1;
  always @(posedge u_byte.u_mem.clk0) macro_edges[2] = macro_edges[2] + 1;

  // Take each request at the edge that ends its cycle
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    for (integer k = 0; k < 3; k = k + 1) begin
      reg access;
      reg [31:0] bits;
      access       = cs[k] && !test_mode;
      want_edge[k] = cs[k] || test_mode;
      if (test_mode) test_cycles[k] = test_cycles[k] + 1;
      else if (cs[k]) selected_cycles[k] = selected_cycles[k] + 1;
      else idle_cycles[k] = idle_cycles[k] + 1;

      if (access) begin
        if (closed_for[k] >= QUIET && we[k]) writes_after_quiet[k] = writes_after_quiet[k] + 1;
        if (closed_for[k] >= QUIET && !we[k]) reads_after_quiet[k] = reads_after_quiet[k] + 1;
        if (last_access[k]) back_to_back[k] = back_to_back[k] + 1;
        if (last_access[k] && last_write[k] && !we[k] && last_addr[k] == addr[k]) begin
          write_then_read[k] = write_then_read[k] + 1;
        end
        if (we[k]) begin
          bits = 32'd0;
          for (integer lane = 0; lane < 4; lane = lane + 1) begin
            if (wmask[k][lane] || k == 2) bits[8 * lane +: 8] = 8'hFF;
          end
          if (k < 2 && wmask[k] != 4'hF) masked_writes[k] = masked_writes[k] + 1;
          reference[k][addr[k]] = (reference[k][addr[k]] & ~bits) | (wdata[k] & bits & data_mask[k]);
        end else begin
          due_valid[k][edge_number % 4] = 1'b1;
          due_data[k][edge_number % 4]  = reference[k][addr[k]];
          due_addr[k][edge_number % 4]  = addr[k];
        end
      end
      closed_for[k]  = (cs[k] || test_mode) ? 0 : closed_for[k] + 1;
      last_access[k] = access;
      last_write[k]  = access && we[k];
      last_addr[k]   = addr[k];
    end

    // Count the macro clock edges at this edge
    #0.5;
    for (integer k = 0; k < 3; k = k + 1) begin
      if (macro_edges[k] - edges_seen[k] > (want_edge[k] ? 1 : 0)) begin
        extra_edges[k] = extra_edges[k] + 1;
        fail($sformatf("%0s: macro clocked in a cycle without select or test_mode", names[k]));
      end
      if (macro_edges[k] - edges_seen[k] < (want_edge[k] ? 1 : 0)) begin
        missing_edges[k] = missing_edges[k] + 1;
        fail($sformatf("%0s: macro not clocked in a %0s cycle", names[k], test_mode ? "test_mode" : "selected"));
      end
      edges_seen[k] = macro_edges[k];
    end
  end

  // Read data is registered and must be there during the second cycle after the request
  always @(negedge clk) begin
    for (integer k = 0; k < 3; k = k + 1) begin
      integer slot;
      slot = (edge_number - 1) % 4;
      if (edge_number > 0 && due_valid[k][slot]) begin
        due_valid[k][slot] = 1'b0;
        reads_checked[k] = reads_checked[k] + 1;
        if (read_data(k) !== due_data[k][slot]) begin
          fail($sformatf("%0s: word %0d reads %h, expected %h", names[k], due_addr[k][slot], read_data(k),
                         due_data[k][slot]));
        end
      end
    end
  end

  // Drive one wrapper for the next cycle
  task automatic idle(input integer k);
    cs[k]    = 1'b0;
    we[k]    = draw(2);
    addr[k]  = 10'(draw(1024));
    wdata[k] = draw(32'h7FFF_FFFF) ^ (draw(2) << 31);
  endtask

  task automatic access(input integer k, input reg write, input integer word);
    cs[k]    = 1'b1;
    we[k]    = write;
    addr[k]  = 10'(word);
    wdata[k] = draw(32'h7FFF_FFFF) ^ (draw(2) << 31);
    wmask[k] = (draw(4) == 0) ? 4'(draw(16)) : 4'hF;
  endtask

  // Bursts after stretches with the gate closed
  integer quiet_left [3];
  integer burst_left [3];
  integer burst_kind [3];
  integer burst_word [3];

  task automatic burst_step(input integer k);
    if (burst_left[k] > 0) begin
      burst_left[k] = burst_left[k] - 1;
      case (burst_kind[k])
        READ: access(k, 1'b0, draw(words[k]));
        WRITE: access(k, 1'b1, draw(words[k]));
        WRITE_READ: begin
          if (burst_left[k] == 1) begin
            burst_word[k] = draw(words[k]);
            access(k, 1'b1, burst_word[k]);
          end else begin
            access(k, 1'b0, burst_word[k]);
          end
        end
        default: begin
          if (draw(2) == 0) burst_word[k] = draw(words[k]);
          access(k, draw(2), burst_word[k]);
        end
      endcase
    end else if (quiet_left[k] > 0) begin
      quiet_left[k] = quiet_left[k] - 1;
      idle(k);
    end else begin
      burst_kind[k] = draw(4);
      burst_left[k] = (burst_kind[k] == WRITE_READ) ? 2 : (burst_kind[k] == MIXED) ? 2 + draw(12) : 1;
      quiet_left[k] = QUIET + draw(24);
      burst_step(k);
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Scenario
  integer seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
    $display("SRAM gate test: seed %0d", seed);
    next_cycle();
    repeat (20) next_cycle();

    // Fill every word back to back
    for (integer cycle = 0; cycle < 1024; cycle = cycle + 1) begin
      for (integer k = 0; k < 3; k = k + 1) begin
        if (cycle < words[k]) begin
          access(k, 1'b1, cycle);
          wmask[k] = 4'hF;
        end else begin
          idle(k);
        end
      end
      next_cycle();
    end
    for (integer k = 0; k < 3; k = k + 1) idle(k);
    repeat (QUIET + 4) next_cycle();
    $display("progress: every word written, %0d errors", errors);

    // Single accesses and short bursts after the gate has been closed
    for (integer k = 0; k < 3; k = k + 1) begin
      quiet_left[k] = QUIET + draw(8);
      burst_left[k] = 0;
      burst_word[k] = 0;
    end
    if ($test$plusargs("break_shut")) begin
      $display("break: the 256x32 macro clock is held low for 200 cycles");
      force u_word.mem_clk = 1'b0;
    end
    for (integer cycle = 0; cycle < GAPS; cycle = cycle + 1) begin
      if (cycle == 200) release u_word.mem_clk;
      for (integer k = 0; k < 3; k = k + 1) burst_step(k);
      next_cycle();
    end
    for (integer k = 0; k < 3; k = k + 1) idle(k);
    repeat (QUIET + 4) next_cycle();
    $display("progress: bursts after closed stretches done, %0d errors", errors);

    // Back to back with the gate open throughout
    for (integer cycle = 0; cycle < BURSTS; cycle = cycle + 1) begin
      for (integer k = 0; k < 3; k = k + 1) begin
        if (draw(3) == 0) begin
          access(k, draw(2), burst_word[k]);
        end else begin
          burst_word[k] = draw(words[k]);
          access(k, draw(2), burst_word[k]);
        end
      end
      next_cycle();
    end
    for (integer k = 0; k < 3; k = k + 1) idle(k);
    if ($test$plusargs("break_open")) begin
      $display("break: the 1024x8 macro clock runs ungated for %0d idle cycles", QUIET + 4);
      force u_byte.mem_clk = clk;
    end
    repeat (QUIET + 4) next_cycle();
    release u_byte.mem_clk;
    $display("progress: back-to-back accesses done, %0d errors", errors);

    // test_mode deselects the macros and clocks them every cycle, so no write may land
    test_mode = 1'b1;
    for (integer cycle = 0; cycle < TEST; cycle = cycle + 1) begin
      for (integer k = 0; k < 3; k = k + 1) begin
        if (draw(2) == 0) access(k, draw(2), draw(TEST_SPAN));
        else idle(k);
      end
      next_cycle();
    end
    test_mode = 1'b0;
    for (integer k = 0; k < 3; k = k + 1) idle(k);
    repeat (QUIET + 4) next_cycle();
    for (integer word = 0; word < TEST_SPAN; word = word + 1) begin
      for (integer k = 0; k < 3; k = k + 1) access(k, 1'b0, word);
      next_cycle();
    end
    for (integer k = 0; k < 3; k = k + 1) idle(k);
    repeat (4) next_cycle();
    $display("progress: test_mode stretch and read-back done, %0d errors", errors);

    // Report
    for (integer k = 0; k < 3; k = k + 1) begin
      $display("%0s: %0d reads checked, %0d selected cycles, %0d macro edges, %0d extra, %0d missing, %0d idle and %0d test_mode cycles",
               names[k], reads_checked[k], selected_cycles[k], macro_edges[k], extra_edges[k], missing_edges[k],
               idle_cycles[k], test_cycles[k]);
      $display("%0s: after a closed stretch %0d reads and %0d writes, %0d back to back, %0d write then read, %0d masked writes",
               names[k], reads_after_quiet[k], writes_after_quiet[k], back_to_back[k], write_then_read[k],
               masked_writes[k]);
      if (reads_after_quiet[k] == 0 || writes_after_quiet[k] == 0 || back_to_back[k] == 0 || write_then_read[k] == 0 ||
          test_cycles[k] == 0 || idle_cycles[k] == 0 || (k < 2 && masked_writes[k] == 0)) begin
        fail($sformatf("%0s: a case was never driven", names[k]));
      end
      if (macro_edges[k] != selected_cycles[k] + test_cycles[k]) begin
        fail($sformatf("%0s: %0d macro edges for %0d selected and test_mode cycles", names[k], macro_edges[k],
                       selected_cycles[k] + test_cycles[k]));
      end
    end
    if (errors == 0) $display("PASS sram_gate seed %0d", seed);
    else $display("FAIL sram_gate seed %0d (%0d errors)", seed, errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL sram_gate (watchdog)");
    $finish;
  end

endmodule
