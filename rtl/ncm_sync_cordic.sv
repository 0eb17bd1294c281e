// Vector angle for FCCH
module ncm_sync_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [17:0] vector_i,
  input  logic signed [17:0] vector_q,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int STEPS = 14;

  // Carry-select blocks of the rotation adders, widening toward the top
  localparam int BLOCKS = 5;
  localparam int BLOCK_START [BLOCKS + 1] = '{0, 3, 6, 10, 15, 22};
  localparam int FIRST = BLOCK_START[1];

  logic               running;
  logic               rotate;
  logic [3:0]         step;
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [21:0] x_start;
  logic signed [21:0] y_start;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic [15:0]        arctan;
  logic               y_negative;
  logic [21:0]        x_operand;
  logic [21:0]        y_operand;
  logic [FIRST:0]     x_first;
  logic [FIRST:0]     y_first;
  logic [BLOCKS:1]    x_carry;
  logic [BLOCKS:1]    y_carry;
  logic [21:0]        x_sum;
  logic [21:0]        y_sum;

  // Arctangent of 2^-step in 2^-16 cycles
  always_comb begin
    case (step)
      4'd0:    arctan = 16'd8192;
      4'd1:    arctan = 16'd4836;
      4'd2:    arctan = 16'd2555;
      4'd3:    arctan = 16'd1297;
      4'd4:    arctan = 16'd651;
      4'd5:    arctan = 16'd326;
      4'd6:    arctan = 16'd163;
      4'd7:    arctan = 16'd81;
      4'd8:    arctan = 16'd41;
      4'd9:    arctan = 16'd20;
      4'd10:   arctan = 16'd10;
      4'd11:   arctan = 16'd5;
      4'd12:   arctan = 16'd3;
      default: arctan = 16'd1;
    endcase
  end

  // Add two guard bits
  assign x_start = 22'(vector_i) <<< 2;
  assign y_start = 22'(vector_q) <<< 2;

  // Step sequence
  // Each step takes two cycles, a shift and then a rotation, to keep the barrel shifter and the adders apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rotate  <= 1'b0;
      step    <= 4'd0;
      done    <= 1'b0;
    end else begin
      done <= running && rotate && step == 4'(STEPS - 1);
      if (load) begin
        running <= 1'b1;
        rotate  <= 1'b0;
        step    <= 4'd0;
      end else if (running) begin
        rotate <= !rotate;
        if (rotate) begin
          step <= step + 4'd1;
          if (step == 4'(STEPS - 1)) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // Shift both coordinates
  always_ff @(posedge clk) begin
    x_shifted <= x >>> step;
    y_shifted <= y >>> step;
  end

  // Rotate toward the positive x axis
  // The sign of y inverts the shifted operand and gives the carry in, so each coordinate takes one adder.
  assign y_negative = y[21];
  assign x_operand  = y_shifted ^ {22{y_negative}};
  assign y_operand  = x_shifted ^ {22{!y_negative}};

  // Add the first block with the carry in
  assign x_first          = {1'b0, x[FIRST-1:0]} + {1'b0, x_operand[FIRST-1:0]} + (FIRST + 1)'(y_negative);
  assign y_first          = {1'b0, y[FIRST-1:0]} + {1'b0, y_operand[FIRST-1:0]} + (FIRST + 1)'(!y_negative);
  assign x_sum[FIRST-1:0] = x_first[FIRST-1:0];
  assign y_sum[FIRST-1:0] = y_first[FIRST-1:0];
  assign x_carry[1]       = x_first[FIRST];
  assign y_carry[1]       = y_first[FIRST];

  // Select each further block by the carry into it
  // The selects stay apart from the block sums until mapping is done. Written as plain additions, the adders were
  // merged by mapping into ripple chains that left 19 to 23 levels and missed the stage at the slow corner.
  for (genvar block = 1; block < BLOCKS; block++) begin : g_block
    localparam int LOW   = BLOCK_START[block];
    localparam int WIDTH = BLOCK_START[block + 1] - LOW;

    logic [WIDTH:0] x_without;
    logic [WIDTH:0] x_with;
    logic [WIDTH:0] x_block;
    logic [WIDTH:0] y_without;
    logic [WIDTH:0] y_with;
    logic [WIDTH:0] y_block;

    assign x_without = {1'b0, x[LOW+:WIDTH]} + {1'b0, x_operand[LOW+:WIDTH]};
    assign x_with    = {1'b0, x[LOW+:WIDTH]} + {1'b0, x_operand[LOW+:WIDTH]} + (WIDTH + 1)'(1);
    assign y_without = {1'b0, y[LOW+:WIDTH]} + {1'b0, y_operand[LOW+:WIDTH]};
    assign y_with    = {1'b0, y[LOW+:WIDTH]} + {1'b0, y_operand[LOW+:WIDTH]} + (WIDTH + 1)'(1);

    ncm_late_select #(.WIDTH(WIDTH + 1)) u_x_select (
      .select    (x_carry[block]),
      .when_low  (x_without),
      .when_high (x_with),
      .out       (x_block)
    );

    ncm_late_select #(.WIDTH(WIDTH + 1)) u_y_select (
      .select    (y_carry[block]),
      .when_low  (y_without),
      .when_high (y_with),
      .out       (y_block)
    );

    assign x_sum[LOW+:WIDTH]  = x_block[WIDTH-1:0];
    assign y_sum[LOW+:WIDTH]  = y_block[WIDTH-1:0];
    assign x_carry[block + 1] = x_block[WIDTH];
    assign y_carry[block + 1] = y_block[WIDTH];
  end

  // Load or step the vector
  always_ff @(posedge clk) begin
    if (load) begin
      if (x_start < 0) begin
        x     <= -x_start;
        y     <= -y_start;
        angle <= 16'h8000;
      end else begin
        x     <= x_start;
        y     <= y_start;
        angle <= 16'h0000;
      end
    end else if (running && rotate) begin
      x <= x_sum;
      y <= y_sum;
      if (y_negative) begin
        angle <= angle - arctan;
      end else begin
        angle <= angle + arctan;
      end
    end
  end

endmodule
