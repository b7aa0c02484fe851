// ============================================================================
// reset_control.sv
// Per-domain reset requests and alive flags
// ============================================================================

module reset_control (
  input  logic       clk_ctrl,
  input  logic       clk_core,
  input  logic       clk_rxb,
  input  logic       clk_sdram,
  input  logic       clk_host,

  output logic       rst_ctrl,
  output logic       rst_core,
  output logic       rst_rxb,
  output logic       rst_sdram,
  output logic       rst_host,

  input  logic [3:0] domain_reset_request,
  input  logic       core_started,
  input  logic       core_running,
  input  logic       b_ok,
  input  logic       sdram_ok,
  input  logic       host_ok,

  output logic       core_alive,
  output logic       sdram_alive,
  output logic       b_ready
);

  // ==========================================================================
  // Power-up
  // ==========================================================================
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_up = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ctrl)
    if (power_up != '1) power_up <= power_up + 4'd1;

  always_ff @(posedge clk_ctrl) rst_ctrl <= power_up != '1;

  // ==========================================================================
  // Requests, registered in clk_ctrl so the asynchronous inputs are clean
  // ==========================================================================
  logic request_core;
  logic request_rxb;
  logic request_sdram;
  logic request_host;
  logic core_reset_pending;
  logic core_in_reset;
  logic host_reset_pending;
  logic host_in_reset;

  // A host reset of clk_core is held until the reset is seen, because the
  // core clock is gated during a gap and reset_sync takes the request only
  // on a clock edge. A clock-loss request of clk_host is held the same way,
  // because the bridge clock's gate opens only after the clock is good
  // again. The other domains' requests outlast any clock stop that their
  // monitors do not report.
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      request_core       <= 1'b1;
      request_rxb        <= 1'b1;
      request_sdram      <= 1'b1;
      request_host       <= 1'b1;
      core_reset_pending <= 1'b0;
      host_reset_pending <= 1'b0;
    end else begin
      core_reset_pending <= domain_reset_request[0] || (core_reset_pending && !core_in_reset);
      host_reset_pending <= !host_ok || (host_reset_pending && !host_in_reset);
      request_core  <= domain_reset_request[0] || !core_started || core_reset_pending;
      request_sdram <= domain_reset_request[1] || !sdram_ok;
      request_host  <= domain_reset_request[2] || !host_ok || host_reset_pending;
      request_rxb   <= domain_reset_request[3] || !b_ok;
    end
  end

  // ==========================================================================
  // Release in each domain
  // ==========================================================================
  reset_sync u_sync_core  (.clk (clk_core),  .reset_request (request_core),  .rst (rst_core));
  reset_sync u_sync_rxb   (.clk (clk_rxb),   .reset_request (request_rxb),   .rst (rst_rxb));
  reset_sync u_sync_sdram (.clk (clk_sdram), .reset_request (request_sdram), .rst (rst_sdram));
  reset_sync u_sync_host  (.clk (clk_host),  .reset_request (request_host),  .rst (rst_host));

  // ==========================================================================
  // Domain states seen from clk_ctrl
  // ==========================================================================
  logic rxb_in_reset;
  logic sdram_in_reset;

  cdc_sync #(.WIDTH(4), .RESET_VALUE(4'b1111)) u_sync_state (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   ({rst_host, rst_sdram, rst_rxb, rst_core}),
    .q   ({host_in_reset, sdram_in_reset, rxb_in_reset, core_in_reset})
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      core_alive       <= 1'b0;
      sdram_alive      <= 1'b0;
      b_ready          <= 1'b0;
    end else begin
      core_alive       <= core_running && !domain_reset_request[0] && !core_reset_pending &&
                          !core_in_reset;
      sdram_alive      <= sdram_ok && !domain_reset_request[1] && !sdram_in_reset;
      b_ready          <= b_ok && !domain_reset_request[3] && !rxb_in_reset;
    end
  end

endmodule
