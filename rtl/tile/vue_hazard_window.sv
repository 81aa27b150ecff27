// Row and half of the last six grants of one bank.
module vue_hazard_window
  import vue_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic grant,
  input  logic [ROW_WIDTH-1:0] grant_row,
  input  logic grant_half,
  output logic [WINDOW_DEPTH-1:0] entry_valid,
  output logic [WINDOW_DEPTH-1:0][ROW_WIDTH-1:0] entry_row,
  output logic [WINDOW_DEPTH-1:0] entry_half
);

  // The window shifts in every cycle, and a cycle without a grant enters an empty entry.
  // A blocked head is therefore released six cycles after the grant it matches at the latest.
  always_ff @(posedge clock) begin
    if (reset)
      entry_valid <= '0;
    else
      entry_valid <= {entry_valid[WINDOW_DEPTH-2:0], grant};
  end

  always_ff @(posedge clock) begin
    entry_row <= {entry_row[WINDOW_DEPTH-2:0], grant_row};
    entry_half <= {entry_half[WINDOW_DEPTH-2:0], grant_half};
  end

endmodule
