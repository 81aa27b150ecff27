// INT32 add with wrap, signed minimum and signed maximum.
module vue_int_alu
  import vue_pkg::*;
(
  input  logic [1:0] op,
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic [31:0] result
);

  logic less;

  assign less = (first[31] != second[31]) ? first[31] : first[30:0] < second[30:0];

  always_comb begin
    case (op)
      OP_INT_MIN: result = less ? first : second;
      OP_INT_MAX: result = less ? second : first;
      default: result = first + second;
    endcase
  end

endmodule
