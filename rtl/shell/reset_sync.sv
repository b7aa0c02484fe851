// ============================================================================
// reset_sync.sv
// Reset asserted and released on the clock
// ============================================================================

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_request,
  output logic rst
);

  // The reset is asserted on the clock too, because the crossing pointers
  // use it as a synchronous input. A request made while the clock is
  // stopped therefore takes effect only once the clock runs again.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] request_sync = '1;
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) request_sync <= {request_sync[0], reset_request};

  always_ff @(posedge clk)
    if (request_sync[1]) chain <= '1;
    else                 chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
