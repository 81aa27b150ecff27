// Reset synchronizer whose assertion and release both follow the clock.
module vue_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  // No kit scan flop has an asynchronous reset, so the reset is sampled like any other input.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Scan mode holds the reset released, so capture cycles see the shifted state.
  assign reset_n_out = second_stage | scan_mode;

endmodule
