// FP32 add, third stage: leading-zero shift bounded by the exponent, or a carry shift.
module vue_fp32_add_normalize (
  input  logic [7:0] exponent,
  input  logic [27:0] sum,
  output logic [7:0] result_exponent,
  output logic [25:0] mantissa,          // fraction, guard, round and sticky
  output logic overflow,
  output logic zero
);

  // SHIFT LIMIT
  // A marker bit at position 27 - exponent stops the leading-zero count where the
  // exponent would reach zero, so small results stay subnormal.
  logic [26:0] limit;
  logic [26:0] marked;

  always_comb begin
    for (int position = 0; position < 27; position++) begin
      limit[position] = exponent == 8'(27 - position);
    end
  end

  assign marked = sum[26:0] | limit;

  // LEADING ZERO COUNT
  // A one-hot first-one select lets synthesis balance the OR chains.
  logic [26:0] first_one;
  logic [4:0] shift;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int position = 26; position >= 0; position--) begin
      first_one[position] = marked[position] && !seen;
      seen = seen || marked[position];
    end
  end

  always_comb begin
    shift = 5'd0;
    for (int position = 0; position < 27; position++) begin
      shift = shift | ({5{first_one[position]}} & 5'(26 - position));
    end
  end

  // LEFT AND CARRY SHIFTS
  logic [26:0] left_mantissa;
  logic [7:0] left_exponent;
  logic [25:0] carry_mantissa;
  logic [7:0] carry_exponent;

  assign left_mantissa = sum[26:0] << shift;
  assign left_exponent = left_mantissa[26] ? exponent - 8'(shift) : 8'd0;
  assign carry_mantissa = {sum[26:2], sum[1] || sum[0]};
  assign carry_exponent = exponent + 8'd1;

  assign mantissa = sum[27] ? carry_mantissa : left_mantissa[25:0];
  assign result_exponent = sum[27] ? carry_exponent : left_exponent;
  assign overflow = sum[27] && exponent == 8'd254;
  assign zero = sum == 28'd0;

endmodule
