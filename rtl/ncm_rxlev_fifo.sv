// RF sample FIFO
module ncm_rxlev_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        rf_clk,
  input  logic [11:0] rf_i,
  input  logic [11:0] rf_q,
  input  logic        rf_valid,

  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,

  output logic        core_clr_n,
  output logic [2:0]  write_gray_core,
  output logic [2:0]  read_gray
);

  // RF side resets
  logic rf_rst_n;
  logic rf_clr_n;

  ncm_reset_sync u_rf_rst (
    .clk        (rf_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rf_rst_n)
  );

  ncm_sync_bit u_rf_clr (
    .clk (rf_clk),
    .d   (core_rst_n | test_mode),
    .q   (rf_clr_n)
  );

  // Core side clear for the read pointer
  ncm_sync_bit u_core_clr (
    .clk (clk),
    .d   (core_rst_n | test_mode),
    .q   (core_clr_n)
  );

  logic [2:0]  write_gray;
  logic [2:0]  read_gray_rf;
  logic [23:0] storage [4];

  // Pointer synchronizers
  for (genvar b = 0; b < 3; b++) begin : g_pointer_sync
    ncm_sync_bit u_write_sync (
      .clk (clk),
      .d   (write_gray[b]),
      .q   (write_gray_core[b])
    );

    ncm_sync_bit u_read_sync (
      .clk (rf_clk),
      .d   (read_gray[b]),
      .q   (read_gray_rf[b])
    );
  end

  // Write side
  logic [2:0] write_bin;
  logic [2:0] write_bin_next;
  logic [2:0] read_bin_rf;
  logic       full;
  logic       push;

  assign read_bin_rf[2] = read_gray_rf[2];
  assign read_bin_rf[1] = read_gray_rf[2] ^ read_gray_rf[1];
  assign read_bin_rf[0] = read_gray_rf[2] ^ read_gray_rf[1] ^ read_gray_rf[0];
  assign full           = (write_bin[2] != read_bin_rf[2]) && (write_bin[1:0] == read_bin_rf[1:0]);
  assign push           = rf_valid && !full;
  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      write_bin <= 3'd0;
    end else if (rf_clr_n && push) begin
      write_bin <= write_bin_next;
    end
  end

  // Clear the Gray write pointer with the write counter when the rf_clk reset synchronizer asserts, so that a core
  // reset empties the FIFO on both sides while rf_clk is stopped; the core side is itself being cleared then, and
  // its own clear ends only after the pointer has settled through its synchronizer. Hold it with the counter until
  // the synchronizer releases, and clear it again at an rf_clk edge with the words.
  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      write_gray <= 3'd0;
    end else if (!rf_clr_n) begin
      write_gray <= 3'd0;
    end else if (push) begin
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // The words are read only where the write pointer shows them written since the clear, so that a word is never torn
  always_ff @(posedge rf_clk) begin
    if (!rf_clr_n) begin
      for (int k = 0; k < 4; k++) begin
        storage[k] <= 24'd0;
      end
    end else if (push) begin
      storage[write_bin[1:0]] <= {rf_q, rf_i};
    end
  end

  // Read side
  logic [2:0] read_bin;
  logic [2:0] read_bin_next;
  logic       pop;

  assign read_bin[2]   = read_gray[2];
  assign read_bin[1]   = read_gray[2] ^ read_gray[1];
  assign read_bin[0]   = read_gray[2] ^ read_gray[1] ^ read_gray[0];
  assign read_bin_next = read_bin + 3'd1;

  // Hold the read pointer until the clear ends, so that it cannot run ahead of a write pointer not yet cleared
  assign pop = core_clr_n && (write_gray_core != read_gray);

  always_ff @(posedge clk) begin
    if (!core_clr_n) begin
      read_gray <= 3'd0;
    end else if (pop) begin
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Pass each word on in the cycle that pops it. Hold it off while rst_n is asserted, because a pointer torn by the
  // reset can pop a word in the core_clk edges before core_clr_n falls.
  assign sample_valid = rst_n && pop;
  assign sample_i     = storage[read_bin[1:0]][11:0];
  assign sample_q     = storage[read_bin[1:0]][23:12];

endmodule
