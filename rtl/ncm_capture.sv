// Capture buffer
module ncm_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cap_wr_en,
  input  logic [10:0] cap_wr_addr,
  input  logic [23:0] cap_wr_data,

  input  logic        sync_rd_req,
  input  logic [10:0] sync_rd_addr,
  output logic        sync_rd_gnt,
  output logic        sync_rd_valid,
  output logic [12:0] sync_rd_i,
  output logic [12:0] sync_rd_q,

  input  logic        eq_rd_req,
  input  logic [10:0] eq_rd_addr,
  output logic        eq_rd_gnt,
  output logic        eq_rd_valid,
  output logic [12:0] eq_rd_i,
  output logic [12:0] eq_rd_q
);

  // Bank selection
  logic [1:0] write_bank;
  logic [1:0] sync_bank;
  logic [1:0] eq_bank;

  assign write_bank = cap_wr_addr[10:9];
  assign sync_bank  = sync_rd_addr[10:9];
  assign eq_bank    = eq_rd_addr[10:9];

  // Grant the write first, then sync, then the equalizer
  assign sync_rd_gnt = sync_rd_req && !(cap_wr_en && (write_bank == sync_bank));
  assign eq_rd_gnt   = eq_rd_req && !(cap_wr_en && (write_bank == eq_bank)) && !(sync_rd_req && (sync_bank == eq_bank));

  // Read tracking
  logic       sync_pending;
  logic       eq_pending;
  logic [1:0] sync_bank_pending;
  logic [1:0] eq_bank_pending;
  logic [1:0] sync_turn_pending;
  logic [1:0] eq_turn_pending;
  logic [1:0] sync_bank_out;
  logic [1:0] eq_bank_out;
  logic [1:0] sync_turn_out;
  logic [1:0] eq_turn_out;

  // Run the banks and the tracking on the gated clock
  logic gclk;

  ncm_clock_gate u_gate (
    .clk         (clk),
    .enable      (cap_wr_en || sync_rd_req || eq_rd_req || sync_pending || eq_pending),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pending <= 1'b0;
      eq_pending   <= 1'b0;
    end else begin
      sync_pending <= sync_rd_gnt;
      eq_pending   <= eq_rd_gnt;
    end
  end

  // Keep the valid flags on the free-running clock, because each falls in the cycle after the gate closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_rd_valid <= 1'b0;
      eq_rd_valid   <= 1'b0;
    end else begin
      sync_rd_valid <= sync_pending;
      eq_rd_valid   <= eq_pending;
    end
  end

  always_ff @(posedge gclk) begin
    if (sync_rd_gnt) begin
      sync_bank_pending <= sync_bank;
      sync_turn_pending <= sync_rd_addr[1:0];
    end
    if (eq_rd_gnt) begin
      eq_bank_pending <= eq_bank;
      eq_turn_pending <= eq_rd_addr[1:0];
    end
    if (sync_pending) begin
      sync_bank_out <= sync_bank_pending;
      sync_turn_out <= sync_turn_pending;
    end
    if (eq_pending) begin
      eq_bank_out <= eq_bank_pending;
      eq_turn_out <= eq_turn_pending;
    end
  end

  // Banks
  logic [31:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_hit;
    logic       sync_hit;
    logic       eq_hit;
    logic [8:0] address;

    assign write_hit = cap_wr_en && (write_bank == 2'(b));
    assign sync_hit  = sync_rd_gnt && (sync_bank == 2'(b));
    assign eq_hit    = eq_rd_gnt && (eq_bank == 2'(b));
    assign address   = write_hit ? cap_wr_addr[8:0] : sync_hit ? sync_rd_addr[8:0] : eq_rd_addr[8:0];
  end

  ncm_sram_512x32 u_cap0 (
    .clk       (gclk),
    .free_clk  (clk),
    .test_mode (test_mode),
    .cs        (g_bank[0].write_hit || g_bank[0].sync_hit || g_bank[0].eq_hit),
    .we        (g_bank[0].write_hit),
    .wmask     (4'hF),
    .addr      (g_bank[0].address),
    .wdata     ({8'd0, cap_wr_data}),
    .rdata     (bank_data[0])
  );

  ncm_sram_512x32 u_cap1 (
    .clk       (gclk),
    .free_clk  (clk),
    .test_mode (test_mode),
    .cs        (g_bank[1].write_hit || g_bank[1].sync_hit || g_bank[1].eq_hit),
    .we        (g_bank[1].write_hit),
    .wmask     (4'hF),
    .addr      (g_bank[1].address),
    .wdata     ({8'd0, cap_wr_data}),
    .rdata     (bank_data[1])
  );

  ncm_sram_512x32 u_cap2 (
    .clk       (gclk),
    .free_clk  (clk),
    .test_mode (test_mode),
    .cs        (g_bank[2].write_hit || g_bank[2].sync_hit || g_bank[2].eq_hit),
    .we        (g_bank[2].write_hit),
    .wmask     (4'hF),
    .addr      (g_bank[2].address),
    .wdata     ({8'd0, cap_wr_data}),
    .rdata     (bank_data[2])
  );

  ncm_sram_512x32 u_cap3 (
    .clk       (gclk),
    .free_clk  (clk),
    .test_mode (test_mode),
    .cs        (g_bank[3].write_hit || g_bank[3].sync_hit || g_bank[3].eq_hit),
    .we        (g_bank[3].write_hit),
    .wmask     (4'hF),
    .addr      (g_bank[3].address),
    .wdata     ({8'd0, cap_wr_data}),
    .rdata     (bank_data[3])
  );

  // Derotate by (-j)^n on the way out, widened to 13 bits so that -2048 negates
  function automatic logic [25:0] derotate(input logic [23:0] word, input logic [1:0] turn);
    logic signed [12:0] i;
    logic signed [12:0] q;
    i = 13'(signed'(word[11:0]));
    q = 13'(signed'(word[23:12]));
    case (turn)
      2'd0:    return {i, q};
      2'd1:    return {q, -i};
      2'd2:    return {-i, -q};
      default: return {-q, i};
    endcase
  endfunction

  assign {sync_rd_i, sync_rd_q} = derotate(bank_data[sync_bank_out][23:0], sync_turn_out);
  assign {eq_rd_i, eq_rd_q}     = derotate(bank_data[eq_bank_out][23:0], eq_turn_out);

endmodule
