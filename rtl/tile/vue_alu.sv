// Reduction ALU of one bank lane, four stages for every operation.
module vue_alu
  import vue_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_mode,
  input  logic [1:0] op,
  input  logic in_valid,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,
  input  logic [ROW_WIDTH:0] in_tag,            // row and half of the update
  output logic out_valid,
  output logic [31:0] result,
  output logic [ROW_WIDTH:0] out_tag,
  output logic busy
);

  localparam int unsigned TAG_WIDTH = ROW_WIDTH + 1;

  logic floating;

  assign floating = op == OP_FP32_ADD;

  // STAGE VALIDS
  logic align_valid;
  logic sum_valid;
  logic normal_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      align_valid <= 1'b0;
      sum_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      align_valid <= in_valid;
      sum_valid <= align_valid;
      normal_valid <= sum_valid;
    end
  end

  assign out_valid = normal_valid;
  assign busy = align_valid || sum_valid || normal_valid;

  // CLOCK GATES
  // Tags load on valid, and each operation loads only its own datapath registers.
  logic align_tag_clock;
  logic align_fp_clock;
  logic align_int_clock;
  logic sum_tag_clock;
  logic sum_fp_clock;
  logic sum_int_clock;
  logic normal_tag_clock;
  logic normal_fp_clock;
  logic normal_int_clock;

  vue_clock_gate u_align_tag_gate (.clock(clock), .enable(in_valid), .test_enable(scan_mode), .gated_clock(align_tag_clock));
  vue_clock_gate u_align_fp_gate (.clock(clock), .enable(in_valid && floating), .test_enable(scan_mode), .gated_clock(align_fp_clock));
  vue_clock_gate u_align_int_gate (.clock(clock), .enable(in_valid && !floating), .test_enable(scan_mode), .gated_clock(align_int_clock));
  vue_clock_gate u_sum_tag_gate (.clock(clock), .enable(align_valid), .test_enable(scan_mode), .gated_clock(sum_tag_clock));
  vue_clock_gate u_sum_fp_gate (.clock(clock), .enable(align_valid && floating), .test_enable(scan_mode), .gated_clock(sum_fp_clock));
  vue_clock_gate u_sum_int_gate (.clock(clock), .enable(align_valid && !floating), .test_enable(scan_mode), .gated_clock(sum_int_clock));
  vue_clock_gate u_normal_tag_gate (.clock(clock), .enable(sum_valid), .test_enable(scan_mode), .gated_clock(normal_tag_clock));
  vue_clock_gate u_normal_fp_gate (.clock(clock), .enable(sum_valid && floating), .test_enable(scan_mode), .gated_clock(normal_fp_clock));
  vue_clock_gate u_normal_int_gate (.clock(clock), .enable(sum_valid && !floating), .test_enable(scan_mode), .gated_clock(normal_int_clock));

  // ALIGN STAGE
  logic align_sign;
  logic [7:0] align_exponent;
  logic [23:0] align_large;
  logic [26:0] align_small;
  logic align_subtract;
  logic align_zero_sign;
  logic align_nan;
  logic align_infinity;

  logic align_sign_d;
  logic [7:0] align_exponent_d;
  logic [23:0] align_large_d;
  logic [26:0] align_small_d;
  logic align_subtract_d;
  logic align_zero_sign_d;
  logic align_nan_d;
  logic align_infinity_d;
  logic [31:0] int_result_d;

  vue_fp32_add_align u_align (
    .first(old_value),
    .second(operand),
    .sign(align_sign_d),
    .exponent(align_exponent_d),
    .large_mantissa(align_large_d),
    .small_mantissa(align_small_d),
    .subtract(align_subtract_d),
    .zero_sign(align_zero_sign_d),
    .special_nan(align_nan_d),
    .special_infinity(align_infinity_d)
  );

  vue_int_alu u_int_alu (
    .op(op),
    .first(old_value),
    .second(operand),
    .result(int_result_d)
  );

  logic [TAG_WIDTH-1:0] align_tag;
  logic [31:0] align_int;

  always_ff @(posedge align_tag_clock) begin
    align_tag <= in_tag;
  end

  always_ff @(posedge align_fp_clock) begin
    align_sign <= align_sign_d;
    align_exponent <= align_exponent_d;
    align_large <= align_large_d;
    align_small <= align_small_d;
    align_subtract <= align_subtract_d;
    align_zero_sign <= align_zero_sign_d;
    align_nan <= align_nan_d;
    align_infinity <= align_infinity_d;
  end

  always_ff @(posedge align_int_clock) begin
    align_int <= int_result_d;
  end

  // SUM STAGE
  logic [27:0] sum_d;

  vue_fp32_add_sum u_sum (
    .large_mantissa(align_large),
    .small_mantissa(align_small),
    .subtract(align_subtract),
    .sum(sum_d)
  );

  logic [TAG_WIDTH-1:0] sum_tag;
  logic [31:0] sum_int;
  logic sum_sign;
  logic [7:0] sum_exponent;
  logic [27:0] sum_mantissa;
  logic sum_zero_sign;
  logic sum_nan;
  logic sum_infinity;

  always_ff @(posedge sum_tag_clock) begin
    sum_tag <= align_tag;
  end

  always_ff @(posedge sum_fp_clock) begin
    sum_sign <= align_sign;
    sum_exponent <= align_exponent;
    sum_mantissa <= sum_d;
    sum_zero_sign <= align_zero_sign;
    sum_nan <= align_nan;
    sum_infinity <= align_infinity;
  end

  always_ff @(posedge sum_int_clock) begin
    sum_int <= align_int;
  end

  // NORMALIZE STAGE
  logic [7:0] normal_exponent_d;
  logic [25:0] normal_mantissa_d;
  logic normal_overflow_d;
  logic normal_zero_d;

  vue_fp32_add_normalize u_normalize (
    .exponent(sum_exponent),
    .sum(sum_mantissa),
    .result_exponent(normal_exponent_d),
    .mantissa(normal_mantissa_d),
    .overflow(normal_overflow_d),
    .zero(normal_zero_d)
  );

  logic [TAG_WIDTH-1:0] normal_tag;
  logic [31:0] normal_int;
  logic normal_sign;
  logic [7:0] normal_exponent;
  logic [25:0] normal_mantissa;
  logic normal_overflow;
  logic normal_zero;
  logic normal_zero_sign;
  logic normal_nan;
  logic normal_infinity;

  always_ff @(posedge normal_tag_clock) begin
    normal_tag <= sum_tag;
  end

  always_ff @(posedge normal_fp_clock) begin
    normal_sign <= sum_sign;
    normal_exponent <= normal_exponent_d;
    normal_mantissa <= normal_mantissa_d;
    normal_overflow <= normal_overflow_d;
    normal_zero <= normal_zero_d;
    normal_zero_sign <= sum_zero_sign;
    normal_nan <= sum_nan;
    normal_infinity <= sum_infinity;
  end

  always_ff @(posedge normal_int_clock) begin
    normal_int <= sum_int;
  end

  // ROUND STAGE
  logic [31:0] rounded;

  vue_fp32_add_round u_round (
    .sign(normal_sign),
    .exponent(normal_exponent),
    .mantissa(normal_mantissa),
    .overflow(normal_overflow),
    .zero(normal_zero),
    .zero_sign(normal_zero_sign),
    .special_nan(normal_nan),
    .special_infinity(normal_infinity),
    .result(rounded)
  );

  assign result = floating ? rounded : normal_int;
  assign out_tag = normal_tag;

endmodule
