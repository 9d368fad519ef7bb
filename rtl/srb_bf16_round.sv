// Rounds an FP32 value to BF16, to nearest with ties to even.
module srb_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic nan;
  logic round_up;

  assign nan = (value[30:23] == 8'hFF) & (|value[22:0]);
  assign round_up = value[15] & ((|value[14:0]) | value[16]);

  // A carry out of the fraction raises the exponent, which turns the largest values into infinity.
  assign result = nan ? 16'h7FC0 : (value[31:16] + {15'd0, round_up});

endmodule
