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
  output logic        result_closing,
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
  logic       holding_last;
  logic       take_result;

  assign busy         = owner != OWNER_NONE;
  assign holding_last = l1_valid & l1_last;

  // Pick the next message
  // Results go first when both wait, and only at a message boundary. A cancel drops a result only before its
  // header is offered, because l1_valid must not fall before the word is accepted.
  assign take_result    = (owner == OWNER_NONE) & result_valid & ~result_cancel;
  assign result_dropped = (owner == OWNER_NONE) & result_valid & result_cancel;

  assign result_index   = take_result ? 3'd0 : index;
  assign result_closing = (owner == OWNER_RESULT) & holding_last;
  assign result_sent    = result_closing & l1_ready;
  assign report_sent    = (owner == OWNER_REPORT) & holding_last & l1_ready;

  // Prepare the next output register for both values of l1_ready
  // l1_ready arrives late in the cycle, so it selects between the two in the last multiplexer.
  typedef struct packed {
    owner_t      owner;
    logic [2:0]  index;
    logic        valid;
    logic [31:0] data;
    logic        last;
    logic        rep_ready;
  } step_t;

  function automatic step_t advance(input logic ready);
    step_t next;
    logic  room;

    room           = ~l1_valid | ready;
    next.owner     = owner;
    next.index     = index;
    next.valid     = l1_valid;
    next.data      = l1_data;
    next.last      = l1_last;
    next.rep_ready = 1'b0;

    case (owner)
      OWNER_NONE: begin
        next.rep_ready = ~result_valid;
        if (take_result) begin
          next.owner = OWNER_RESULT;
          next.index = 3'd1;
          next.valid = 1'b1;
          next.data  = result_data;
          next.last  = 1'b0;
        end else if (rep_valid & ~result_valid) begin
          next.owner = OWNER_REPORT;
          next.valid = 1'b1;
          next.data  = rep_data;
          next.last  = rep_last;
        end
      end

      OWNER_RESULT: begin
        if (holding_last) begin
          if (ready) begin
            next.owner = OWNER_NONE;
            next.valid = 1'b0;
          end
        end else if (room) begin
          next.index = index + 3'd1;
          next.valid = 1'b1;
          next.data  = result_data;
          next.last  = (index == result_words);
        end
      end

      OWNER_REPORT: begin
        next.rep_ready = room & ~holding_last;
        if (holding_last) begin
          if (ready) begin
            next.owner = OWNER_NONE;
            next.valid = 1'b0;
          end
        end else if (room) begin
          next.valid = rep_valid;
          if (rep_valid) begin
            next.data = rep_data;
            next.last = rep_last;
          end
        end
      end

      default: begin
        next.owner = OWNER_NONE;
        next.valid = 1'b0;
      end
    endcase
    return next;
  endfunction

  step_t waiting;
  step_t taken;
  step_t chosen;

  always_comb begin
    waiting = advance(1'b0);
    taken   = advance(1'b1);
  end

  // Keep l1_ready at the last multiplexer, since synthesis keeps this module apart until mapping is done
  ncm_late_select #(
    .WIDTH ($bits(step_t))
  ) u_ready_select (
    .select    (l1_ready),
    .when_low  (waiting),
    .when_high (taken),
    .out       (chosen)
  );

  assign rep_ready = chosen.rep_ready;

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner    <= OWNER_NONE;
      index    <= 3'd0;
      l1_valid <= 1'b0;
      l1_data  <= 32'd0;
      l1_last  <= 1'b0;
    end else begin
      owner    <= chosen.owner;
      index    <= chosen.index;
      l1_valid <= chosen.valid;
      l1_data  <= chosen.data;
      l1_last  <= chosen.last;
    end
  end

endmodule
