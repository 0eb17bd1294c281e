// Layer-1 stream merge
module ncm_decoder_l1 (
  input  logic        clk,
  input  logic        rst_n,

  // Decoder result message
  input  logic        result_valid,
  input  logic        result_cancel,
  input  logic [2:0]  result_words,
  output logic [2:0]  result_index,
  input  logic [31:0] result_data,
  output logic        result_sent,
  output logic        result_dropped,

  // Scheduler reports
  input  logic        rep_valid,
  input  logic [31:0] rep_data,
  input  logic        rep_last,
  output logic        rep_ready,
  output logic        report_sent,

  // Layer-1 stream
  output logic [31:0] l1_data,
  output logic        l1_valid,
  output logic        l1_last,
  input  logic        l1_ready,

  // A message owns the output register
  output logic        busy
);

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_RESULT,
    OWNER_REPORT
  } owner_t;

  owner_t     owner;
  logic [2:0] index;
  logic       accept;
  logic       room;
  logic       holding_last;
  logic       take_result;

  assign busy         = owner != OWNER_NONE;
  assign accept       = l1_valid & l1_ready;
  assign room         = ~l1_valid | l1_ready;
  assign holding_last = l1_valid & l1_last;

  // Pick the next message
  // Results go first when both wait, and only at a message boundary. A cancel drops a result only before its
  // header is offered, because l1_valid must not fall before the word is accepted.
  assign take_result    = (owner == OWNER_NONE) & result_valid & ~result_cancel;
  assign result_dropped = (owner == OWNER_NONE) & result_valid & result_cancel;

  assign result_index = take_result ? 3'd0 : index;
  assign result_sent  = (owner == OWNER_RESULT) & accept & l1_last;
  assign report_sent  = (owner == OWNER_REPORT) & accept & l1_last;

  always_comb begin
    rep_ready = 1'b0;
    if (owner == OWNER_NONE) begin
      rep_ready = ~result_valid;
    end else if (owner == OWNER_REPORT) begin
      rep_ready = room & ~holding_last;
    end
  end

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner    <= OWNER_NONE;
      index    <= 3'd0;
      l1_valid <= 1'b0;
      l1_data  <= 32'd0;
      l1_last  <= 1'b0;
    end else begin
      case (owner)
        OWNER_NONE: begin
          if (take_result) begin
            owner    <= OWNER_RESULT;
            index    <= 3'd1;
            l1_valid <= 1'b1;
            l1_data  <= result_data;
            l1_last  <= 1'b0;
          end else if (rep_valid & rep_ready) begin
            owner    <= OWNER_REPORT;
            l1_valid <= 1'b1;
            l1_data  <= rep_data;
            l1_last  <= rep_last;
          end
        end

        OWNER_RESULT: begin
          if (holding_last) begin
            if (l1_ready) begin
              owner    <= OWNER_NONE;
              l1_valid <= 1'b0;
            end
          end else if (room) begin
            index    <= index + 3'd1;
            l1_valid <= 1'b1;
            l1_data  <= result_data;
            l1_last  <= (index == result_words);
          end
        end

        OWNER_REPORT: begin
          if (holding_last) begin
            if (l1_ready) begin
              owner    <= OWNER_NONE;
              l1_valid <= 1'b0;
            end
          end else if (room) begin
            l1_valid <= rep_valid;
            if (rep_valid) begin
              l1_data <= rep_data;
              l1_last <= rep_last;
            end
          end
        end

        default: begin
          owner    <= OWNER_NONE;
          l1_valid <= 1'b0;
        end
      endcase
    end
  end

endmodule
