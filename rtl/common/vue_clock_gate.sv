// Integrated clock gate for register groups that load only on an enable.
module vue_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Drive test_enable from scan_mode, not scan_en. The gate then stays open through shift
  // and capture alike, and no chain misses an edge while the functional enables are unknown.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clock),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
