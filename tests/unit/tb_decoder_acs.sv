// Decoder add-compare-select unit test
module tb_decoder_acs;
  localparam int MODULUS    = 4096;
  localparam int MAX_SPREAD = 1270;
  localparam int NEAR_TIE   = 8;
  localparam int RANDOM_CASES = 1000000;

  logic [11:0] metric_zero = '0;
  logic [11:0] metric_one = '0;
  logic [7:0]  cost_zero = '0;
  logic [7:0]  cost_one = '0;
  logic        force_zero = 1'b0;
  logic [11:0] metric;
  logic        decision;

  ncm_decoder_acs dut (.*);

  int  errors = 0;
  int  cases = 0;
  int  ties = 0;
  int  ones = 0;
  int  wraps = 0;
  bit  corrupt = 1'b0;

  task automatic fail(input string what);
    if (errors < 30) $display("ERROR case %0d: %s", cases, what);
    errors++;
  endtask

  // Reduce an integer modulo 2^12
  function automatic logic [11:0] wrap(input int value);
    return 12'(((value % MODULUS) + MODULUS) % MODULUS);
  endfunction

  // Apply one case with force_zero low and high, and check both against the rule
  // total_zero and total_one are the candidate sums before the wrap, so that each case also checks that the
  // modular sign orders them.
  task automatic run_case(input int total_zero, input int total_one, input int cost_zero_value,
                          input int cost_one_value);
    logic [11:0] difference;
    logic        choose_one;
    logic [11:0] expected_metric;

    metric_zero = wrap(total_zero - cost_zero_value);
    metric_one  = wrap(total_one - cost_one_value);
    cost_zero   = 8'(cost_zero_value);
    cost_one    = 8'(cost_one_value);

    difference = wrap((int'(metric_one) - int'(metric_zero)) + (cost_one_value - cost_zero_value));
    choose_one = difference[11];
    if (total_one - total_zero <= MAX_SPREAD && total_zero - total_one <= MAX_SPREAD &&
        choose_one != (total_one < total_zero))
      fail($sformatf("rule and order disagree for sums %0d and %0d", total_zero, total_one));
    if (difference == 12'd0) ties++;
    if (choose_one) ones++;
    if ((wrap(total_zero) < wrap(total_one)) != (total_zero < total_one)) wraps++;
    if (corrupt) begin
      choose_one = !choose_one;
      corrupt    = 1'b0;
    end
    expected_metric = choose_one ? wrap(total_one) : wrap(total_zero);

    force_zero = 1'b0;
    #1;
    if (decision !== choose_one || metric !== expected_metric)
      fail($sformatf("metrics %0d %0d costs %0d %0d: decision %b metric %0d, expected %b %0d", metric_zero,
                     metric_one, cost_zero_value, cost_one_value, decision, metric, choose_one, expected_metric));

    force_zero = 1'b1;
    #1;
    if (decision !== 1'b0 || metric !== wrap(total_zero))
      fail($sformatf("metrics %0d %0d costs %0d %0d force_zero: decision %b metric %0d, expected 0 %0d",
                     metric_zero, metric_one, cost_zero_value, cost_one_value, decision, metric,
                     wrap(total_zero)));
    cases++;
  endtask

  // Print the counts of one group
  task automatic report(input string group, input int first_case, input int first_error);
    $display("%s: %0d cases, %0d errors", group, cases - first_case, errors - first_error);
  endtask

  initial begin
    int first_case;
    int first_error;
    int total_zero;
    int spread;

    if ($test$plusargs("break")) begin
      corrupt = 1'b1;
      $display("break: expected decision of case 0 inverted");
    end

    // Sweep every cost pair near a tie, once at a random place and once at the wrap
    first_case  = cases;
    first_error = errors;
    for (int cost_zero_value = 0; cost_zero_value < 256; cost_zero_value++) begin
      for (int cost_one_value = 0; cost_one_value < 256; cost_one_value++) begin
        for (int gap = -NEAR_TIE; gap <= NEAR_TIE; gap++) begin
          total_zero = 256 + $urandom_range(MODULUS - 1);
          run_case(total_zero, total_zero + gap, cost_zero_value, cost_one_value);
          total_zero = MODULUS - NEAR_TIE + $urandom_range(2 * NEAR_TIE - 1);
          run_case(total_zero, total_zero + gap, cost_zero_value, cost_one_value);
        end
      end
      if (cost_zero_value % 64 == 63)
        $display("near ties: cost_zero 0 to %0d done, %0d errors", cost_zero_value, errors - first_error);
    end
    report("near ties", first_case, first_error);

    // Check the spread limits in both directions
    first_case  = cases;
    first_error = errors;
    for (int step = 0; step < 2 * MODULUS; step++) begin
      spread     = step[0] ? MAX_SPREAD - step / 2 % 16 : -MAX_SPREAD + step / 2 % 16;
      total_zero = MODULUS - MAX_SPREAD + step / 2;
      run_case(total_zero, total_zero + spread, $urandom_range(255), $urandom_range(255));
    end
    report("spread limits", first_case, first_error);

    // Draw random cases within the spread
    first_case  = cases;
    first_error = errors;
    for (int index = 0; index < RANDOM_CASES; index++) begin
      total_zero = 256 + $urandom_range(MODULUS - 1);
      spread     = int'($urandom_range(2 * MAX_SPREAD)) - MAX_SPREAD;
      run_case(total_zero, total_zero + spread, $urandom_range(255), $urandom_range(255));
    end
    report("random within the spread", first_case, first_error);

    // Draw random cases over every input value, where only the modular rule applies
    first_case  = cases;
    first_error = errors;
    for (int index = 0; index < RANDOM_CASES; index++) begin
      run_case($urandom_range(2 * MODULUS - 1), $urandom_range(2 * MODULUS - 1), $urandom_range(255),
               $urandom_range(255));
    end
    report("random over all inputs", first_case, first_error);

    $display("%0d cases, each with force_zero low and high, %0d ties, %0d decisions for one, %0d across the wrap",
             cases, ties, ones, wraps);
    if (ties == 0 || ones == 0 || wraps == 0) fail("a group of cases never occurred");
    if (errors == 0) $display("PASS decoder_acs");
    else $display("FAIL decoder_acs (%0d errors)", errors);
    $finish;
  end

endmodule
