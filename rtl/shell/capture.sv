// ============================================================================
// capture.sv
// LVDS lane capture through DELAYF and IDDRX1F
// ============================================================================

module capture #(
  parameter int LANES = hb_pkg::SAMPLE_W
) (
  input  logic                  clk,

  input  logic [LANES-1:0]      lane,

  input  logic                  delay_loadn,
  input  logic [LANES-1:0]      delay_move,
  input  logic [LANES-1:0]      delay_direction,
  output logic [LANES-1:0]      delay_cflag,

  // Lane one bit early: its I bit came on the previous falling edge
  input  logic [LANES-1:0]      slip,

  output hb_pkg::sample_t       sample
);

  logic [LANES-1:0] delayed;
  logic [LANES-1:0] rise_bit;
  logic [LANES-1:0] fall_bit;

  // --------------------------------------------------------------------------
  // I/O cells
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (lane[k]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[k]),
      .DIRECTION (delay_direction[k]),
      .Z         (delayed[k]),
      .CFLAG     (delay_cflag[k])
    );

    IDDRX1F u_iddr (
      .D    (delayed[k]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (rise_bit[k]),
      .Q1   (fall_bit[k])
    );
  end

  // Fabric register, I from the rising edge and Q from the falling edge,
  // or for a slipped lane I from the last falling edge and Q from the rising
  logic [LANES-1:0] fall_previous;

  always_ff @(posedge clk) begin
    fall_previous <= fall_bit;
    for (int k = 0; k < LANES; k++) begin
      sample.i[k] <= slip[k] ? fall_previous[k] : rise_bit[k];
      sample.q[k] <= slip[k] ? rise_bit[k]      : fall_bit[k];
    end
  end

endmodule
