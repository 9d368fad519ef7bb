module lane_tb;

  localparam int RANDOM_VECTORS = 250000;
  localparam int ROUND_VECTORS = 200000;
  localparam int WIDE = 288;

  logic        clk;
  logic        first;
  logic [31:0] sum;
  logic [15:0] operand;
  logic [31:0] result;
  logic [31:0] round_value;
  logic [15:0] round_result;

  int passed;
  int failed;
  int seed;

  srb_fp32_lane u_lane (
    .clk     (clk),
    .first   (first),
    .sum     (sum),
    .operand (operand),
    .result  (result)
  );

  srb_bf16_round u_round (
    .value  (round_value),
    .result (round_result)
  );

  // REFERENCE ADDITION
  // Both inputs become exact integers in units of 2^-149, so the sum is exact before it is rounded.
  function automatic logic [WIDE-1:0] magnitude(input logic [31:0] value);
    logic [WIDE-1:0] significand;
    if (value[30:23] == 8'd0)
      return '0;
    significand = {{(WIDE-24){1'b0}}, 1'b1, value[22:0]};
    return significand << (value[30:23] - 1);
  endfunction

  function automatic logic [31:0] reference_add(input logic [31:0] a, input logic [31:0] b);
    logic            a_nan;
    logic            b_nan;
    logic            a_inf;
    logic            b_inf;
    logic [WIDE-1:0] a_magnitude;
    logic [WIDE-1:0] b_magnitude;
    logic [WIDE-1:0] exact;
    logic [WIDE-1:0] remainder;
    logic [WIDE-1:0] half;
    logic [24:0]     kept;
    logic            sign;
    int              top;
    int              drop;
    int              biased;

    a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    if (a_nan || b_nan)
      return 32'h7FC0_0000;
    if (a_inf && b_inf)
      return (a[31] == b[31]) ? a : 32'h7FC0_0000;
    if (a_inf)
      return a;
    if (b_inf)
      return b;

    a_magnitude = magnitude(a);
    b_magnitude = magnitude(b);
    if (a[31] == b[31]) begin
      exact = a_magnitude + b_magnitude;
      sign = a[31];
    end else if (a_magnitude >= b_magnitude) begin
      exact = a_magnitude - b_magnitude;
      sign = a[31];
    end else begin
      exact = b_magnitude - a_magnitude;
      sign = b[31];
    end

    if (exact == 0)
      return {a[31] & b[31], 31'd0};

    top = 0;
    for (int i = 0; i < WIDE; i++) begin
      if (exact[i])
        top = i;
    end

    // Round to 24 bits at any exponent, then apply the range limits.
    drop = (top > 23) ? top - 23 : 0;
    kept = 25'(exact >> drop);
    if (drop > 0) begin
      remainder = exact & ((({{(WIDE-1){1'b0}}, 1'b1}) << drop) - 1);
      half = {{(WIDE-1){1'b0}}, 1'b1} << (drop - 1);
      if ((remainder > half) || ((remainder == half) && kept[0]))
        kept = kept + 1;
    end
    biased = top - 22;
    if (kept[24]) begin
      kept = kept >> 1;
      biased = biased + 1;
    end
    if (biased < 1)
      return {sign, 31'd0};
    if (biased > 254)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [31:0] reference_first(input logic [15:0] value);
    if (value[14:7] == 8'd0)
      return {value[15], 31'd0};
    return {value, 16'h0000};
  endfunction

  // REFERENCE BF16 ROUNDING
  function automatic logic [15:0] reference_round(input logic [31:0] value);
    logic [15:0] down;
    if ((value[30:23] == 8'hFF) && (value[22:0] != 0))
      return 16'h7FC0;
    down = value[31:16];
    if (value[15:0] > 16'h8000)
      return down + 1;
    if ((value[15:0] == 16'h8000) && down[0])
      return down + 1;
    return down;
  endfunction

  // CHECKING PIPELINE
  logic [31:0] expected [2];
  logic        expected_valid [2];
  logic [31:0] applied_sum [2];
  logic [15:0] applied_operand [2];
  logic        applied_first [2];

  task automatic check_result();
    if (!expected_valid[1])
      return;
    if (result === expected[1]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("lane mismatch: first=%0d sum=%08h operand=%04h result=%08h expected=%08h",
                 applied_first[1], applied_sum[1], applied_operand[1], result, expected[1]);
    end
  endtask

  task automatic apply(input logic next_first, input logic [31:0] next_sum, input logic [15:0] next_operand);
    first = next_first;
    sum = next_sum;
    operand = next_operand;
    @(posedge clk);
    #1;
    expected[1] = expected[0];
    expected_valid[1] = expected_valid[0];
    applied_sum[1] = applied_sum[0];
    applied_operand[1] = applied_operand[0];
    applied_first[1] = applied_first[0];
    expected[0] = next_first ? reference_first(next_operand) : reference_add(next_sum, {next_operand, 16'h0000});
    expected_valid[0] = 1'b1;
    applied_sum[0] = next_sum;
    applied_operand[0] = next_operand;
    applied_first[0] = next_first;
    check_result();
  endtask

  task automatic drain();
    for (int i = 0; i < 2; i++) begin
      @(posedge clk);
      #1;
      expected[1] = expected[0];
      expected_valid[1] = expected_valid[0];
      applied_sum[1] = applied_sum[0];
      applied_operand[1] = applied_operand[0];
      applied_first[1] = applied_first[0];
      expected_valid[0] = 1'b0;
      check_result();
    end
  endtask

  task automatic check_round(input logic [31:0] value);
    logic [15:0] want;
    round_value = value;
    #1;
    want = reference_round(value);
    if (round_result === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("round mismatch: value=%08h result=%04h expected=%04h", value, round_result, want);
    end
  endtask

  // STIMULUS TASKS
  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // Fractions with long runs of ones or zeros reach the ties and carries.
  function automatic logic [22:0] random_fraction();
    logic [22:0] fraction;
    case ($urandom_range(5))
      0: fraction = 23'd0;
      1: fraction = 23'h7F_FFFF;
      2: fraction = 23'h7F_FFFF << $urandom_range(22);
      3: fraction = 23'h7F_FFFF >> $urandom_range(22);
      4: fraction = 23'(1 << $urandom_range(22));
      default: fraction = 23'($urandom());
    endcase
    return fraction;
  endfunction

  function automatic logic [7:0] random_exponent();
    case ($urandom_range(9))
      0: return 8'($urandom_range(3));
      1: return 8'(252 + $urandom_range(3));
      2: return 8'hFF;
      default: return 8'($urandom_range(1, 254));
    endcase
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // TESTS
  initial begin
    logic [31:0] a;
    logic [15:0] b;
    logic [7:0]  exponent;
    int          offset;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    first = 1'b0;
    sum = '0;
    operand = '0;
    expected_valid[0] = 1'b0;
    expected_valid[1] = 1'b0;

    // DIRECTED ADDITIONS
    apply(1'b0, 32'h3F80_0000, 16'h3F80);    // 1 + 1
    apply(1'b0, 32'h3F80_0000, 16'hBF80);    // 1 - 1 is +0
    apply(1'b0, 32'hBF80_0000, 16'h3F80);    // -1 + 1 is +0
    apply(1'b0, 32'h8000_0000, 16'h8000);    // -0 + -0
    apply(1'b0, 32'h0000_0000, 16'h8000);    // +0 + -0
    apply(1'b0, 32'h8000_0000, 16'h0000);    // -0 + +0
    apply(1'b0, 32'h0000_0000, 16'h0000);    // +0 + +0
    apply(1'b0, 32'h8000_0001, 16'h8001);    // subnormals are -0
    apply(1'b0, 32'h007F_FFFF, 16'h807F);    // subnormals of both signs
    apply(1'b0, 32'h007F_FFFF, 16'h3F80);    // subnormal sum
    apply(1'b0, 32'h3F80_0000, 16'h0040);    // subnormal operand
    apply(1'b0, 32'h7F80_0000, 16'hFF80);    // inf - inf
    apply(1'b0, 32'hFF80_0000, 16'h7F80);
    apply(1'b0, 32'h7F80_0000, 16'h7F80);    // inf + inf
    apply(1'b0, 32'hFF80_0000, 16'hFF80);
    apply(1'b0, 32'h7F80_0000, 16'hC2F6);    // inf + finite
    apply(1'b0, 32'h4120_0000, 16'hFF80);    // finite - inf
    apply(1'b0, 32'h7FC0_0000, 16'h3F80);    // NaN inputs
    apply(1'b0, 32'h7F80_0001, 16'h3F80);
    apply(1'b0, 32'hFFFF_FFFF, 16'hFF80);
    apply(1'b0, 32'h3F80_0000, 16'h7FC1);
    apply(1'b0, 32'h7F80_0000, 16'hFF81);
    apply(1'b0, 32'h7F7F_FFFF, 16'h7F7F);    // overflow to inf
    apply(1'b0, 32'hFF7F_FFFF, 16'hFF7F);
    apply(1'b0, 32'h7F7F_FFFF, 16'h7300);    // half an ulp at the top, rounds to inf
    apply(1'b0, 32'h7F7F_FFFF, 16'h72FF);    // just below half an ulp, stays finite
    apply(1'b0, 32'h7F7F_FFFF, 16'h7380);
    apply(1'b0, 32'h3F80_0000, 16'h3380);    // tie, even stays
    apply(1'b0, 32'h3F80_0001, 16'h3380);    // tie, odd rounds up
    apply(1'b0, 32'h3F80_0000, 16'h3381);    // above the tie
    apply(1'b0, 32'h3F80_0000, 16'hB380);    // tie below one
    apply(1'b0, 32'h3F80_0001, 16'hB300);    // subtract under the borrow
    apply(1'b0, 32'h4B7F_FFFF, 16'h3F00);    // carry out of rounding
    apply(1'b0, 32'h4B7F_FFFF, 16'h3F80);
    apply(1'b0, 32'h0080_0000, 16'h8000);    // smallest normal
    apply(1'b0, 32'h0080_0001, 16'h8080);    // difference below 2^-126
    apply(1'b0, 32'h8080_0001, 16'h0080);
    apply(1'b0, 32'h00FF_FFFF, 16'h8080);
    apply(1'b0, 32'h0100_0000, 16'h8080);    // difference is exactly 2^-126
    apply(1'b0, 32'h0100_0000, 16'h80C0);
    apply(1'b0, 32'h0080_0000, 16'h0080);
    apply(1'b0, 32'h3F80_0000, 16'hBF7F);    // deep cancellation
    apply(1'b0, 32'h3F80_00FF, 16'hBF80);
    apply(1'b0, 32'h3F7F_FFFF, 16'hBF80);
    apply(1'b0, 32'h4000_0001, 16'hBF80);
    apply(1'b0, 32'h3F80_0000, 16'h0080);    // far apart
    apply(1'b0, 32'h0080_0000, 16'h7F7F);
    apply(1'b0, 32'h3F80_0000, 16'hB3FF);
    apply(1'b0, 32'h3F80_0000, 16'hB400);
    apply(1'b0, 32'h3F80_0000, 16'hB380);
    apply(1'b0, 32'h3F80_0000, 16'hB300);
    apply(1'b1, 32'h7FC0_0000, 16'h3F80);    // first stores the operand
    apply(1'b1, 32'h1234_5678, 16'h0001);
    apply(1'b1, 32'h1234_5678, 16'h807F);
    apply(1'b1, 32'h1234_5678, 16'h8000);
    apply(1'b1, 32'h1234_5678, 16'hFF80);
    apply(1'b1, 32'h1234_5678, 16'h7FC0);
    apply(1'b1, 32'h1234_5678, 16'h0080);

    // SHIFT DISTANCES
    for (int distance = 0; distance < 40; distance++) begin
      for (int k = 0; k < 64; k++) begin
        exponent = 8'($urandom_range(40, 200));
        a = {1'($urandom()), exponent, random_fraction()};
        b = {1'($urandom()), 8'(exponent - distance), 7'(random_fraction())};
        if (k[0])
          apply(1'b0, a, b);
        else
          apply(1'b0, {b, 16'(random_fraction())}, a[31:16]);
      end
    end

    // RANDOM, BIASED TO NEAR EXPONENTS
    for (int k = 0; k < RANDOM_VECTORS; k++) begin
      case ($urandom_range(9))
        0: begin
          a = random_word();
          b = 16'($urandom());
        end
        1: begin
          a = {1'($urandom()), random_exponent(), random_fraction()};
          b = {1'($urandom()), random_exponent(), 7'(random_fraction())};
        end
        2: begin
          // Operand close to minus the sum.
          a = {1'($urandom()), random_exponent(), random_fraction()};
          offset = $urandom_range(4) - 2;
          b = 16'(a[31:16] + offset) ^ 16'h8000;
        end
        default: begin
          exponent = random_exponent();
          offset = $urandom_range(6) - 3;
          a = {1'($urandom()), exponent, random_fraction()};
          b = {1'($urandom()), 8'(int'(exponent) + offset), 7'(random_fraction())};
        end
      endcase
      apply(($urandom_range(31) == 0), a, b);
    end
    drain();

    // BF16 ROUNDING
    check_round(32'h3F80_8000);
    check_round(32'h3F81_8000);
    check_round(32'h3F80_8001);
    check_round(32'h3F80_7FFF);
    check_round(32'h7F7F_FFFF);
    check_round(32'hFF7F_8000);
    check_round(32'h7F7E_8000);
    check_round(32'h7F80_0000);
    check_round(32'hFF80_0000);
    check_round(32'h7F80_0001);
    check_round(32'hFFC0_0000);
    check_round(32'h7FFF_FFFF);
    check_round(32'h0000_0000);
    check_round(32'h8000_0000);
    check_round(32'h007F_FFFF);
    for (int k = 0; k < ROUND_VECTORS; k++) begin
      a = {random_word()};
      case ($urandom_range(3))
        0: a[15:0] = 16'h8000;
        1: a[15:0] = 16'h8000 + 16'($urandom_range(2)) - 16'd1;
        default: ;
      endcase
      check_round(a);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane test failed");
    $finish;
  end

endmodule
