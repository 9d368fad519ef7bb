// FP32 lane that adds a BF16 operand to a stored partial sum in two register stages.
module srb_fp32_lane (
  input  logic        clk,
  input  logic        first,      // store operand widened (after FTZ) instead of adding
  input  logic [31:0] sum,        // FP32 partial sum (from SRAM or forwarded)
  input  logic [15:0] operand,    // BF16 contribution
  output logic [31:0] result      // registered, valid two edges after the inputs
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // INPUT DECODE
  logic [31:0] widened;
  logic        sum_sign;
  logic        operand_sign;
  logic [7:0]  sum_exponent;
  logic [7:0]  operand_exponent;
  logic        sum_zero;
  logic        operand_zero;
  logic        sum_max;
  logic        operand_max;
  logic        sum_nan;
  logic        operand_nan;
  logic [23:0] sum_significand;
  logic [23:0] operand_significand;
  logic        subtract;

  assign widened = {operand, 16'h0000};
  assign sum_sign = sum[31];
  assign operand_sign = operand[15];
  assign sum_exponent = sum[30:23];
  assign operand_exponent = operand[14:7];
  assign sum_zero = (sum_exponent == 8'h00);
  assign operand_zero = (operand_exponent == 8'h00);
  assign sum_max = (sum_exponent == 8'hFF);
  assign operand_max = (operand_exponent == 8'hFF);
  assign sum_nan = sum_max & (|sum[22:0]);
  assign operand_nan = operand_max & (|operand[6:0]);
  assign sum_significand = sum_zero ? 24'd0 : {1'b1, sum[22:0]};
  assign operand_significand = operand_zero ? 24'd0 : {1'b1, operand[6:0], 16'h0000};
  assign subtract = sum_sign ^ operand_sign;

  // EXPONENT COMPARE
  logic [8:0]  forward_difference;
  logic [7:0]  backward_difference;
  logic        swap;
  logic [7:0]  shift;
  logic        late_swap;

  assign forward_difference = {1'b0, sum_exponent} - {1'b0, operand_exponent};
  assign backward_difference = operand_exponent - sum_exponent;
  assign swap = forward_difference[8];
  assign shift = swap ? backward_difference : forward_difference[7:0];

  // The operand's low sixteen significand bits are zero, so eight bits decide the order.
  assign late_swap = (sum_exponent == operand_exponent) & (operand_significand[23:16] > sum_significand[23:16]);

  // ALIGN SHIFT
  logic [23:0] large_early;
  logic [23:0] small_early;
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] sticky_mask;
  logic        sticky;
  logic [26:0] small_aligned;
  logic        shift_big;

  assign large_early = swap ? operand_significand : sum_significand;
  assign small_early = swap ? sum_significand : operand_significand;
  assign small_extended = {small_early, 3'b000};
  assign shift_big = |shift[7:5];
  assign small_shifted = shift_big ? 27'd0 : (small_extended >> shift[4:0]);
  assign sticky_mask = ~(27'h7FF_FFFF << shift[4:0]);
  assign sticky = shift_big ? (|small_early) : (|(small_extended & sticky_mask));
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | sticky};

  // SPECIAL VALUES AND FIRST
  logic        bypass;
  logic [31:0] bypass_value;

  assign bypass = first | sum_max | operand_max;

  always_comb begin
    if (first)
      bypass_value = operand_zero ? {operand_sign, 31'd0} : widened;
    else if (sum_nan | operand_nan)
      bypass_value = QUIET_NAN;
    else if (sum_max & operand_max & subtract)
      bypass_value = QUIET_NAN;
    else if (sum_max)
      bypass_value = sum;
    else
      bypass_value = widened;
  end

  // ALIGN REGISTER
  logic        align_bypass;
  logic [31:0] align_bypass_value;
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [23:0] align_large;
  logic [26:0] align_small;

  always_ff @(posedge clk) begin
    align_bypass <= bypass;
    align_bypass_value <= bypass_value;
    align_sign <= (swap | late_swap) ? operand_sign : sum_sign;
    align_subtract <= subtract;
    align_exponent <= swap ? operand_exponent : sum_exponent;
    align_large <= late_swap ? operand_significand : large_early;
    align_small <= (late_swap ? {sum_significand, 3'b000} : small_aligned) ^ {27{subtract}};
  end

  // ADD OR SUBTRACT
  // The small significand is registered already inverted for a subtraction, which keeps the select off the adder.
  logic [27:0] raw_sum;
  logic        near;

  assign raw_sum = {1'b0, align_large, 3'b000} + {align_subtract, align_small} + {27'd0, align_subtract};
  assign near = ~(|raw_sum[27:25]);

  // ROUNDED PATH
  // Carry, no shift or one left shift, the only cases that can be inexact.
  logic [23:0] round_significand;
  logic        guard;
  logic        round_sticky;
  logic [9:0]  round_exponent_base;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  round_exponent;
  logic [22:0] round_fraction;

  always_comb begin
    if (raw_sum[27]) begin
      round_significand = raw_sum[27:4];
      guard = raw_sum[3];
      round_sticky = |raw_sum[2:0];
      round_exponent_base = {2'b00, align_exponent} + 10'd1;
    end else if (raw_sum[26]) begin
      round_significand = raw_sum[26:3];
      guard = raw_sum[2];
      round_sticky = |raw_sum[1:0];
      round_exponent_base = {2'b00, align_exponent};
    end else begin
      round_significand = raw_sum[25:2];
      guard = raw_sum[1];
      round_sticky = raw_sum[0];
      round_exponent_base = {2'b00, align_exponent} - 10'd1;
    end
  end

  assign round_up = guard & (round_sticky | round_significand[0]);
  assign rounded = {1'b0, round_significand} + {24'd0, round_up};
  assign round_exponent = round_exponent_base + {9'd0, rounded[24]};
  assign round_fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  // NORMALIZED PATH
  // Two or more left shifts happen only for an exact difference, where bit 0 is zero and no rounding is needed.
  logic [4:0]  leading_zeros;
  logic [22:0] normal_fraction;
  logic [9:0]  normal_exponent;
  logic        exact_zero;

  always_comb begin
    leading_zeros = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (raw_sum[i])
        leading_zeros = 5'(24 - i);
    end
  end

  assign normal_fraction = raw_sum[23:1] << leading_zeros;
  assign normal_exponent = {2'b00, align_exponent} - 10'd2 - {5'd0, leading_zeros};
  assign exact_zero = near & (leading_zeros == 5'd25);

  // RANGE LIMITS
  logic        round_underflow;
  logic        round_overflow;
  logic        normal_underflow;

  assign round_underflow = round_exponent[9] | (round_exponent == 10'd0);
  assign round_overflow = ~round_exponent[9] & (round_exponent >= 10'd255);
  assign normal_underflow = normal_exponent[9] | (normal_exponent == 10'd0);

  // RESULT SELECT
  logic [7:0]  final_exponent;
  logic [22:0] final_fraction;
  logic        underflow;
  logic        overflow;
  logic [31:0] next_result;

  assign final_exponent = near ? normal_exponent[7:0] : round_exponent[7:0];
  assign final_fraction = near ? normal_fraction : round_fraction;
  assign underflow = near ? normal_underflow : round_underflow;
  assign overflow = ~near & round_overflow;

  always_comb begin
    if (align_bypass)
      next_result = align_bypass_value;
    else if (exact_zero)
      next_result = {align_sign & ~align_subtract, 31'd0};
    else if (underflow)
      next_result = {align_sign, 31'd0};
    else if (overflow)
      next_result = {align_sign, 8'hFF, 23'd0};
    else
      next_result = {align_sign, final_exponent, final_fraction};
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result <= next_result;
  end

endmodule
