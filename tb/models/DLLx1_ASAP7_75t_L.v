// Behavioural model of the kit's DLLx1 latch for RTL simulation
module DLLx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output reg Q
);

  /* verilator lint_off LATCH */
  always @(CLK or D)
    if (!CLK)
      Q = D;
  /* verilator lint_on LATCH */

endmodule
