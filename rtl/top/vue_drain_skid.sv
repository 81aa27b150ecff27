// Skid stage that drives vtx_out from its port register.
module vue_drain_skid #(
  parameter int unsigned WIDTH = 256
) (
  input  logic clock,
  input  logic early_reset_n,           // synchronized reset, one cycle ahead of reset_n
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // LOAD SELECT
  // out_ready reaches only the port register's load and skid_valid. The buffer behind the stage sees in_ready, which
  // is a flop, because the port's input budget leaves too little of the cycle for the buffer's own control.
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic load;

  assign in_ready = !skid_valid;
  assign load = !out_valid || out_ready;

  // PORT REGISTER
  // Cleared from the synchronized reset ahead of reset_n, so that the beat leaves the port in the first cycle of a
  // core reset while out_valid stays a flop output.
  always_ff @(posedge clock) begin
    if (!early_reset_n)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= skid_valid || in_valid;
  end

  always_ff @(posedge clock) begin
    if (load)
      out_data <= skid_valid ? skid_data : in_data;
  end

  // SKID REGISTER
  // The data follows in_data whenever the register is empty, so its enable stays off the out_ready path.
  always_ff @(posedge clock) begin
    if (!early_reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= !load && (skid_valid || in_valid);
  end

  always_ff @(posedge clock) begin
    if (!skid_valid)
      skid_data <= in_data;
  end

endmodule
