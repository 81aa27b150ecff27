// FP32 add, second stage: mantissa sum or difference.
module vue_fp32_add_sum (
  input  logic [23:0] large_mantissa,
  input  logic [26:0] small_mantissa,
  input  logic subtract,
  output logic [27:0] sum
);

  // The larger magnitude is always first, so a difference is never negative. The subtract
  // bit enters as the lowest bit of both operands, which makes it the carry of one adder.
  // verilator lint_off UNUSEDSIGNAL
  logic [28:0] total;                               // bit 0 only passes the carry on
  // verilator lint_on UNUSEDSIGNAL

  assign total = {1'b0, large_mantissa, 3'b000, subtract} + {{1'b0, small_mantissa} ^ {28{subtract}}, subtract};
  assign sum = total[28:1];

endmodule
