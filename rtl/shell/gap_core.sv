// ============================================================================
// gap_core.sv
// Core side of the clock-gap handshake
// ============================================================================

module gap_core (
  input  logic        clk,
  input  logic        rst,

  input  logic        gap_hold,
  input  logic        gap_apply,
  input  logic        clock_lost,
  input  logic [31:0] advance,
  input  logic [5:0]  advance_phase,

  output logic        hold,
  output logic        hold_ack,
  output logic        fast_loss,
  output logic        apply_ack,
  output logic        advance_valid,
  output logic [31:0] advance_value,
  output logic [5:0]  advance_value_phase,
  output logic        realign,
  output logic        flush,
  output logic        resume
);

  logic apply_seen;
  logic hold_seen;
  logic applied;
  logic hold_prev;

  cdc_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({gap_apply, gap_hold}),
    .q   ({apply_seen, hold_seen})
  );

  // The fast detector holds the core by itself until the hold from clk_ctrl
  // arrives, because the PLL can run on for a while without its reference
  always_ff @(posedge clk or posedge rst) begin
    if (rst)            fast_loss <= 1'b0;
    else if (hold_seen) fast_loss <= 1'b0;
    else if (clock_lost) fast_loss <= 1'b1;
  end

  assign hold = hold_seen || fast_loss || clock_lost;

  // advance and advance_phase are steady for a clk_ctrl tick before
  // gap_apply rises and stay until it falls, so they are sampled unsynchronized
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_ack            <= 1'b0;
      hold_prev           <= 1'b0;
      applied             <= 1'b0;
      apply_ack           <= 1'b0;
      advance_valid       <= 1'b0;
      advance_value       <= '0;
      advance_value_phase <= '0;
      realign             <= 1'b0;
      flush               <= 1'b0;
      resume              <= 1'b0;
    end else begin
      hold_ack  <= hold;
      hold_prev <= hold;

      advance_valid <= 1'b0;
      realign       <= 1'b0;
      flush         <= 1'b0;
      resume        <= flush;

      if (apply_seen && !apply_ack) begin
        advance_valid       <= 1'b1;
        advance_value       <= advance;
        advance_value_phase <= advance_phase;
        realign             <= 1'b1;
        applied             <= 1'b1;
        apply_ack           <= 1'b1;
      end else if (!apply_seen) begin
        apply_ack <= 1'b0;
      end

      if (hold_prev && !hold && applied) begin
        flush   <= 1'b1;
        applied <= 1'b0;
      end
    end
  end

endmodule
