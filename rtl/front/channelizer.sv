// ============================================================================
// channelizer.sv
// 44-bin odd-stacked polyphase channelizer
// ============================================================================

module channelizer
  import hb_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  sample_stream_t in,
  output bin_stream_t    out
);

  /* verilator lint_off UNUSEDPARAM */
  `include "channelizer_coeffs.svh"
  /* verilator lint_on UNUSEDPARAM */

  localparam int TAPS        = 8;
  localparam int COEFF_W     = 12;
  localparam int BRANCH_W    = 27;
  localparam int U_W         = 17;
  localparam int V_W         = 17;
  localparam int T_W         = 18;
  localparam int Y_W         = 17;
  localparam int BRANCH_SHIFT  = 7;
  localparam int TWIDDLE_SHIFT = 16;

  // Good-Thomas input map, four-point index fastest
  function automatic int branch_of_slot(int slot);
    return (11 * (slot % 4) + 4 * (slot / 4)) % BINS;
  endfunction

  function automatic logic [5:0] read_phase(logic [5:0] slot);
    logic [5:0] table_out;
    table_out = '0;
    for (int s = 0; s < BINS; s++)
      if (slot == 6'(s)) table_out = 6'(BINS - 1 - branch_of_slot(s));
    return table_out;
  endfunction

  // ==========================================================================
  // Input framing
  // ==========================================================================
  logic       running;
  logic [5:0] expect_phase;
  logic [3:0] frame_index;
  logic [2:0] history;
  logic       negate;
  logic       frame_start;
  logic       frame_take;
  logic       frame_done;
  logic [TS_W-1:0] frame_ts;

  // A sample that breaks the phase sequence ends the run like a gap, so a
  // frame never mixes samples from both sides of a discontinuity.
  assign frame_start = !rst && in.valid && in.phase == 6'd0;
  assign frame_take  = frame_start || (!rst && in.valid && running && in.phase == expect_phase);
  assign frame_done  = frame_take && in.phase == 6'(BINS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      expect_phase <= '0;
    end else begin
      running      <= frame_take;
      expect_phase <= (in.phase == 6'(BINS - 1)) ? 6'd0 : in.phase + 6'd1;
    end
  end

  // The framing decisions and the sample are registered once before they fan
  // out to the eight banks, the slot sequencer and the DFT, so the decision
  // logic next to the input and its loads across the unit are two paths.
  // Everything after this register runs one clock later, in the same order.
  logic                  take_q;
  logic                  start_q;
  logic                  done_q;
  logic                  restart_q;
  logic [5:0]            phase_q;
  logic [2*SAMPLE_W-1:0] sample_q;
  logic [TS_W-1:0]       ts_q;

  always_ff @(posedge clk) begin
    take_q    <= frame_take;
    start_q   <= frame_start;
    done_q    <= frame_done;
    restart_q <= frame_start && !(running && expect_phase == 6'd0);
    phase_q   <= in.phase;
    sample_q  <= {in.sample.i, in.sample.q};
    ts_q      <= in.ts;
    if (rst) begin
      take_q    <= 1'b0;
      start_q   <= 1'b0;
      done_q    <= 1'b0;
      restart_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_index  <= '0;
      history      <= '0;
      negate       <= 1'b0;
    end else begin
      // restart
      if (restart_q) begin
        history <= '0;
        negate  <= 1'b0;
      end

      if (done_q) begin
        frame_index <= frame_index + 4'd1;
        negate      <= ~negate;
        if (history != 3'd7)
          history <= history + 3'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (start_q)
      frame_ts <= ts_q;

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // Frame j is kept in bank j mod 8, half j[3], so the frame being written
  // and the oldest frame being read never share a half.
  logic [5:0]  slot;
  logic        slot_active;
  logic [2:0]  slot_rotation;
  logic        slot_half;
  logic [2:0]  slot_history;
  logic        slot_negate;
  logic [5:0]  slot_phase;
  logic [2*SAMPLE_W-1:0] bank_data [TAPS];

  assign slot_phase = read_phase(slot);

  for (genvar b = 0; b < TAPS; b++) begin : g_bank
    (* no_rw_check, ram_style = "block" *) logic [2*SAMPLE_W-1:0] memory [128];
    logic read_half;
    logic [2*SAMPLE_W-1:0] read_word;

    if (b == 0) begin : g_first
      assign read_half = slot_half;
    end else begin : g_other
      assign read_half = (slot_rotation >= 3'(b)) ? slot_half : ~slot_half;
    end

    always_ff @(posedge clk)
      if (take_q && frame_index[2:0] == 3'(b))
        memory[{frame_index[3], phase_q}] <= sample_q;

    always_ff @(posedge clk)
      read_word <= memory[{read_half, slot_phase}];

    assign bank_data[b] = read_word;
  end

  // ==========================================================================
  // Branch slot sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot        <= '0;
    end else if (done_q) begin
      slot_active <= 1'b1;
      slot        <= '0;
    end else if (slot_active) begin
      slot_active <= slot != 6'(BINS - 1);
      slot        <= slot + 6'd1;
    end
  end

  always_ff @(posedge clk)
    if (done_q) begin
      slot_rotation <= frame_index[2:0];
      slot_half     <= frame_index[3];
      slot_history  <= history;
      slot_negate   <= negate;
    end

  // ==========================================================================
  // Coefficient and twiddle tables
  // ==========================================================================
  // Row {rotation, slot} holds, for bank b, the tap (rotation - b) mod 8 of
  // the branch in that slot, with the odd-stacking sign of the tap.
  logic [TAPS*COEFF_W-1:0] coeff_rom [512];
  logic [35:0]             twiddle_rom [128];

  initial begin
    for (int rotation = 0; rotation < TAPS; rotation++)
      for (int s = 0; s < BINS; s++)
        for (int b = 0; b < TAPS; b++) begin
          automatic int tap = (rotation - b + TAPS) % TAPS;
          automatic logic signed [COEFF_W-1:0] value = PROTOTYPE[BINS * tap + branch_of_slot(s)];
          coeff_rom[64 * rotation + s][COEFF_W*b +: COEFF_W] = (tap % 2 == 1) ? -value : value;
        end
    for (int s = 0; s < BINS; s++) begin
      twiddle_rom[s]      = {TWIDDLE_RE[branch_of_slot(s)], TWIDDLE_IM[branch_of_slot(s)]};
      twiddle_rom[64 + s] = {-TWIDDLE_RE[branch_of_slot(s)], -TWIDDLE_IM[branch_of_slot(s)]};
    end
  end

  // ==========================================================================
  // Branch filters
  // ==========================================================================
  localparam int TAG_STAGES = 10;

  logic [TAPS*COEFF_W-1:0] coeff_row;
  logic [TAPS*COEFF_W-1:0] coeff_hold;
  logic [TAPS-1:0]         tap_stale;
  logic [TAPS-1:0]         tap_stale_hold;

  logic [TAG_STAGES-1:0] tag_valid;
  logic [5:0]            tag_slot     [TAG_STAGES];
  logic                  tag_negate   [TAG_STAGES];
  logic [2:0]            tag_rotation [TAG_STAGES];

  always_ff @(posedge clk)
    coeff_row <= coeff_rom[{slot_rotation, slot}];

  // Taps older than the run read as zero, as after reset
  always_comb
    for (int b = 0; b < TAPS; b++)
      tap_stale[b] = 3'(slot_rotation - 3'(b)) > slot_history;

  always_ff @(posedge clk) begin
    tag_valid <= rst ? '0 : {tag_valid[TAG_STAGES-2:0], slot_active};
    tag_slot[0]     <= slot;
    tag_negate[0]   <= slot_negate;
    tag_rotation[0] <= slot_rotation;
    for (int k = 1; k < TAG_STAGES; k++) begin
      tag_slot[k]     <= tag_slot[k-1];
      tag_negate[k]   <= tag_negate[k-1];
      tag_rotation[k] <= tag_rotation[k-1];
    end
    tap_stale_hold <= tap_stale;
  end

  // Stage 2, operands
  logic signed [SAMPLE_W-1:0] tap_i [TAPS];
  logic signed [SAMPLE_W-1:0] tap_q [TAPS];
  logic signed [COEFF_W-1:0]  tap_coeff [TAPS];

  always_ff @(posedge clk) begin
    coeff_hold <= coeff_row;
    for (int b = 0; b < TAPS; b++) begin
      tap_i[b] <= tap_stale_hold[b] ? '0 : bank_data[b][2*SAMPLE_W-1:SAMPLE_W];
      tap_q[b] <= tap_stale_hold[b] ? '0 : bank_data[b][SAMPLE_W-1:0];
    end
  end

  always_comb
    for (int b = 0; b < TAPS; b++)
      tap_coeff[b] = coeff_hold[COEFF_W*b +: COEFF_W];

  // Stages 3 and 4, products
  logic signed [SAMPLE_W+COEFF_W-1:0] product_i [TAPS];
  logic signed [SAMPLE_W+COEFF_W-1:0] product_q [TAPS];

  for (genvar b = 0; b < TAPS; b++) begin : g_tap
    channelizer_mult #(.A_W(SAMPLE_W), .B_W(COEFF_W)) multiply_i (
      .clk(clk), .a(tap_i[b]), .b(tap_coeff[b]), .product(product_i[b]));
    channelizer_mult #(.A_W(SAMPLE_W), .B_W(COEFF_W)) multiply_q (
      .clk(clk), .a(tap_q[b]), .b(tap_coeff[b]), .product(product_q[b]));
  end

  // Stages 5 to 7, adder tree
  logic signed [BRANCH_W-1:0] pair_i [4];
  logic signed [BRANCH_W-1:0] pair_q [4];
  logic signed [BRANCH_W-1:0] quad_i [2];
  logic signed [BRANCH_W-1:0] quad_q [2];
  // Rounded-off low bits and the sign extension above the 17-bit bound
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [BRANCH_W-1:0] branch_i;
  logic signed [BRANCH_W-1:0] branch_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_i[k] <= BRANCH_W'(product_i[2*k]) + BRANCH_W'(product_i[2*k+1]);
      pair_q[k] <= BRANCH_W'(product_q[2*k]) + BRANCH_W'(product_q[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_i[k] <= pair_i[2*k] + pair_i[2*k+1];
      quad_q[k] <= pair_q[2*k] + pair_q[2*k+1];
    end
    branch_i <= quad_i[0] + quad_i[1] + BRANCH_W'(1 << (BRANCH_SHIFT - 1));
    branch_q <= quad_q[0] + quad_q[1] + BRANCH_W'(1 << (BRANCH_SHIFT - 1));
  end

  // ==========================================================================
  // Half-bin twiddle
  // ==========================================================================
  logic [35:0]             twiddle_word;
  logic signed [17:0]      twiddle_re;
  logic signed [17:0]      twiddle_im;
  logic signed [U_W-1:0]   u_i;
  logic signed [U_W-1:0]   u_q;
  logic signed [U_W+17:0]  rotate_rr;
  logic signed [U_W+17:0]  rotate_qi;
  logic signed [U_W+17:0]  rotate_ri;
  logic signed [U_W+17:0]  rotate_qr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [U_W+18:0]  rotated_i;
  logic signed [U_W+18:0]  rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [V_W-1:0]   v_i;
  logic signed [V_W-1:0]   v_q;

  // Table read two clocks ahead, because block RAM clock-to-out is too slow
  // to feed a multiplier directly
  logic [35:0] twiddle_hold;

  always_ff @(posedge clk) begin
    twiddle_word <= twiddle_rom[{tag_negate[4], tag_slot[4]}];
    twiddle_hold <= twiddle_word;
  end

  assign twiddle_re = twiddle_hold[35:18];
  assign twiddle_im = twiddle_hold[17:0];
  assign u_i = branch_i[BRANCH_SHIFT +: U_W];
  assign u_q = branch_q[BRANCH_SHIFT +: U_W];

  // Stages 8 and 9, products
  channelizer_mult #(.A_W(U_W), .B_W(18)) multiply_rr (
    .clk(clk), .a(u_i), .b(twiddle_re), .product(rotate_rr));
  channelizer_mult #(.A_W(U_W), .B_W(18)) multiply_qi (
    .clk(clk), .a(u_q), .b(twiddle_im), .product(rotate_qi));
  channelizer_mult #(.A_W(U_W), .B_W(18)) multiply_ri (
    .clk(clk), .a(u_i), .b(twiddle_im), .product(rotate_ri));
  channelizer_mult #(.A_W(U_W), .B_W(18)) multiply_qr (
    .clk(clk), .a(u_q), .b(twiddle_re), .product(rotate_qr));

  // Stage 10, sums
  always_ff @(posedge clk) begin
    rotated_i <= (U_W+19)'(rotate_rr) - (U_W+19)'(rotate_qi) + (U_W+19)'(1 << (TWIDDLE_SHIFT - 1));
    rotated_q <= (U_W+19)'(rotate_ri) + (U_W+19)'(rotate_qr) + (U_W+19)'(1 << (TWIDDLE_SHIFT - 1));
  end

  assign v_i = rotated_i[TWIDDLE_SHIFT +: V_W];
  assign v_q = rotated_q[TWIDDLE_SHIFT +: V_W];

  // ==========================================================================
  // Four-point DFTs
  // ==========================================================================
  logic                    v_valid;
  logic [5:0]              v_slot;
  logic [2:0]              v_rotation;
  logic signed [V_W-1:0]   held_i [3];
  logic signed [V_W-1:0]   held_q [3];
  logic signed [T_W-1:0]   butterfly_i [4];
  logic signed [T_W-1:0]   butterfly_q [4];
  logic                    butterfly_valid;
  logic [3:0]              butterfly_group;
  logic [2:0]              butterfly_rotation;

  assign v_valid    = tag_valid[TAG_STAGES-1];
  assign v_slot     = tag_slot[TAG_STAGES-1];
  assign v_rotation = tag_rotation[TAG_STAGES-1];

  // The rounding half for the final 2-bit shift rides on t0 and t1, which
  // enter every output exactly once
  always_ff @(posedge clk) begin
    if (v_valid && v_slot[1:0] != 2'd3) begin
      held_i[v_slot[1:0]] <= v_i;
      held_q[v_slot[1:0]] <= v_q;
    end

    butterfly_valid <= !rst && v_valid && v_slot[1:0] == 2'd3;
    butterfly_group <= v_slot[5:2];
    butterfly_rotation <= v_rotation;
    butterfly_i[0] <= T_W'(held_i[0]) + T_W'(held_i[2]) + T_W'(2);
    butterfly_q[0] <= T_W'(held_q[0]) + T_W'(held_q[2]) + T_W'(2);
    butterfly_i[1] <= T_W'(held_i[0]) - T_W'(held_i[2]) + T_W'(2);
    butterfly_q[1] <= T_W'(held_q[0]) - T_W'(held_q[2]) + T_W'(2);
    butterfly_i[2] <= T_W'(held_i[1]) + T_W'(v_i);
    butterfly_q[2] <= T_W'(held_q[1]) + T_W'(v_q);
    butterfly_i[3] <= T_W'(held_i[1]) - T_W'(v_i);
    butterfly_q[3] <= T_W'(held_q[1]) - T_W'(v_q);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [Y_W-1:0] quarter(logic signed [T_W:0] value);
    return value[T_W:2];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Outputs y[m1] for m1 = 0..3, written one a clock
  logic signed [Y_W-1:0] spill_i [4];
  logic signed [Y_W-1:0] spill_q [4];
  logic [3:0]            spill_valid;
  logic [1:0]            spill_row;
  logic [3:0]            spill_group;
  logic [2:0]            spill_rotation;

  always_ff @(posedge clk) begin
    if (butterfly_valid) begin
      spill_i[0] <= quarter((T_W+1)'(butterfly_i[0]) + (T_W+1)'(butterfly_i[2]));
      spill_q[0] <= quarter((T_W+1)'(butterfly_q[0]) + (T_W+1)'(butterfly_q[2]));
      spill_i[1] <= quarter((T_W+1)'(butterfly_i[1]) - (T_W+1)'(butterfly_q[3]));
      spill_q[1] <= quarter((T_W+1)'(butterfly_q[1]) + (T_W+1)'(butterfly_i[3]));
      spill_i[2] <= quarter((T_W+1)'(butterfly_i[0]) - (T_W+1)'(butterfly_i[2]));
      spill_q[2] <= quarter((T_W+1)'(butterfly_q[0]) - (T_W+1)'(butterfly_q[2]));
      spill_i[3] <= quarter((T_W+1)'(butterfly_i[1]) + (T_W+1)'(butterfly_q[3]));
      spill_q[3] <= quarter((T_W+1)'(butterfly_q[1]) - (T_W+1)'(butterfly_i[3]));
      spill_row      <= '0;
      spill_group    <= butterfly_group;
      spill_rotation <= butterfly_rotation;
    end else begin
      spill_row <= spill_row + 2'd1;
      for (int k = 0; k < 3; k++) begin
        spill_i[k] <= spill_i[k+1];
        spill_q[k] <= spill_q[k+1];
      end
    end
    spill_valid <= rst ? '0 : butterfly_valid ? 4'b1111 : {1'b0, spill_valid[3:1]};
  end

  // ==========================================================================
  // Eleven-point DFTs and bin order
  // ==========================================================================
  logic transpose_last;

  assign transpose_last = spill_valid == 4'b0001 && spill_group == 4'd10;

  channelizer_dft dft (
    .clk            (clk),
    .rst            (rst),
    .frame_done     (done_q),
    .frame_index    (frame_index[2:0]),
    .frame_ts       (frame_ts),
    .write          (spill_valid[0]),
    .write_row      (spill_row),
    .write_column   (spill_group),
    .write_rotation (spill_rotation),
    .write_last     (transpose_last),
    .write_i        (spill_i[0]),
    .write_q        (spill_q[0]),
    .out            (out)
  );

endmodule
