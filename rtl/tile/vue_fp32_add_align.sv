// FP32 add, first stage: operand order, special cases and alignment of the smaller operand.
module vue_fp32_add_align (
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic sign,
  output logic [7:0] exponent,
  output logic [23:0] large_mantissa,
  output logic [26:0] small_mantissa,     // guard, round and sticky below the mantissa
  output logic subtract,
  output logic zero_sign,
  output logic special_nan,
  output logic special_infinity
);

  // SPECIAL OPERANDS
  logic first_top;
  logic second_top;
  logic first_nan;
  logic second_nan;
  logic first_infinity;
  logic second_infinity;

  assign first_top = &first[30:23];
  assign second_top = &second[30:23];
  assign first_nan = first_top && |first[22:0];
  assign second_nan = second_top && |second[22:0];
  assign first_infinity = first_top && !(|first[22:0]);
  assign second_infinity = second_top && !(|second[22:0]);

  assign special_nan = first_nan || second_nan || (first_infinity && second_infinity && first[31] != second[31]);
  assign special_infinity = first_infinity || second_infinity;
  assign zero_sign = first[31] && second[31];

  // OPERAND ORDER
  // Subnormals take exponent 1 with no hidden bit. Both distances are formed beside the
  // magnitude compare, which then picks one.
  logic [7:0] first_exponent;
  logic [7:0] second_exponent;
  logic [7:0] first_distance;
  logic [7:0] second_distance;
  logic swap;

  assign first_exponent = (first[30:23] == 8'd0) ? 8'd1 : first[30:23];
  assign second_exponent = (second[30:23] == 8'd0) ? 8'd1 : second[30:23];
  assign first_distance = first_exponent - second_exponent;
  assign second_distance = second_exponent - first_exponent;
  assign swap = first[30:0] < second[30:0];

  logic [23:0] first_mantissa;
  logic [23:0] second_mantissa;
  logic [23:0] shifted_mantissa;
  logic [7:0] distance;

  assign first_mantissa = {|first[30:23], first[22:0]};
  assign second_mantissa = {|second[30:23], second[22:0]};

  assign sign = swap ? second[31] : first[31];
  assign exponent = swap ? second_exponent : first_exponent;
  assign large_mantissa = swap ? second_mantissa : first_mantissa;
  assign shifted_mantissa = swap ? first_mantissa : second_mantissa;
  assign distance = swap ? second_distance : first_distance;
  assign subtract = first[31] != second[31];

  // ALIGNMENT
  // The sticky bit is formed from the unshifted mantissa and a mask of the bits that the
  // shift drops, in parallel with the shifter. Distances of 32 and more shift by 31, which
  // already drops every mantissa bit.
  logic [4:0] shift;
  logic [26:0] aligned;
  logic [23:0] dropped;
  logic sticky;

  assign shift = distance[4:0] | {5{|distance[7:5]}};
  assign aligned = {shifted_mantissa, 3'b000} >> shift;

  always_comb begin
    for (int position = 0; position < 24; position++) begin
      dropped[position] = 6'(position) + 6'd3 < {1'b0, shift};
    end
  end

  assign sticky = |(shifted_mantissa & dropped);
  assign small_mantissa = {aligned[26:1], aligned[0] || sticky};

endmodule
