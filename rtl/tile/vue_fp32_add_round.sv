// FP32 add, last stage: round to nearest even and special results.
module vue_fp32_add_round
  import vue_pkg::*;
(
  input  logic sign,
  input  logic [7:0] exponent,
  input  logic [25:0] mantissa,
  input  logic overflow,
  input  logic zero,
  input  logic zero_sign,
  input  logic special_nan,
  input  logic special_infinity,
  output logic [31:0] result
);

  // ROUNDING
  // The increment runs into the exponent field, which covers a mantissa carry, the step
  // from subnormal to normal and the overflow from the largest finite value to infinity.
  logic round_up;
  logic [30:0] magnitude;

  assign round_up = mantissa[2] && (mantissa[1] || mantissa[0] || mantissa[3]);
  assign magnitude = {exponent, mantissa[25:3]} + 31'(round_up);

  // RESULT SELECT
  always_comb begin
    if (special_nan)
      result = FP32_CANONICAL_NAN;
    else if (special_infinity || overflow)
      result = {sign, 8'hFF, 23'd0};
    else if (zero)
      result = {zero_sign, 31'd0};
    else
      result = {sign, magnitude};
  end

endmodule
