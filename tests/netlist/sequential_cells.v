// Two-state models of the kit's flops and clock gate for Verilator, which has no UDP tables.
`timescale 1ns/1ps

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK)
    state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// The latch is open while CLK is low, so an enable that a flop changes on the rising edge waits for the next low phase.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_held;
  always_latch
    if (!CLK)
      enable_held = ENA | SE;
  assign GCLK = CLK & enable_held;
endmodule
