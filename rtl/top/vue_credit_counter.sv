// Credit counter of one tile lane queue.
module vue_credit_counter
  import vue_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic spend,
  input  logic refund,
  output logic available,
  output logic full
);

  localparam int unsigned COUNT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam logic [COUNT_WIDTH-1:0] ALL_CREDITS = COUNT_WIDTH'(LANE_CREDITS);

  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clock) begin
    if (!reset_n)
      count <= ALL_CREDITS;
    else
      count <= count - COUNT_WIDTH'(spend) + COUNT_WIDTH'(refund);
  end

  assign available = count != '0;
  assign full = count == ALL_CREDITS;

endmodule
