// Two-flop synchronizer for a level or toggle from another clock domain.
module vue_sync (
  input  logic clock,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // The clear holds both stages at 0 so that a toggle handshake restarts from the idle state.
  always_ff @(posedge clock) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
