// ============================================================================
// OFS1P3BX.v
// Behavioural model of the ECP5 output register, preset
// ============================================================================

`timescale 1ps/1ps

// Also serves as the tristate register when its Q drives a BB's T input
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SP,
  input      SCLK,
  input      PD,
  output reg Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
