// ============================================================================
// follower_channel.sv
// Pipelined channel selection, CSA #1 and CSA #2
// ============================================================================

module follower_channel
  import hb_pkg::*;
#(
  parameter int SLOTS = 48
) (
  input  logic              clk,
  input  logic              rst,

  // request, sampled every clock
  input  logic [SLOT_W-1:0] in_slot,
  input  logic              in_bank,
  input  logic [15:0]       in_counter,
  input  logic [15:0]       in_ident,
  input  logic [5:0]        in_unmapped,     // CSA #1 unmapped channel of the event
  input  logic              in_csa2,
  input  logic [36:0]       in_map,
  input  logic [5:0]        in_used,

  // result, LATENCY clocks later
  output logic [5:0]        out_channel,     // by in_csa2
  output logic [5:0]        out_csa1_direct, // CSA #1 channel, 63 if remapped with in_csa2 clear

  // used-channel list builder
  input  logic              build_start,
  input  logic [SLOT_W-1:0] build_slot,
  input  logic              build_bank,
  input  logic [36:0]       build_map,
  output logic              build_busy,
  output logic [SLOT_W-1:0] build_busy_slot
);

  localparam int LATENCY    = 9;
  localparam int LIST_SPAN  = 37;      // list_base multiplies by 2 * LIST_SPAN = 74
  localparam int LIST_DEPTH = SLOTS * 2 * LIST_SPAN;
  localparam int LIST_AW    = $clog2(LIST_DEPTH);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [7:0] reverse8(logic [7:0] value);
    for (int i = 0; i < 8; i++) reverse8[i] = value[7 - i];
  endfunction

  function automatic logic [15:0] round_mam(logic [15:0] value, logic [15:0] ident);
    logic [15:0] permuted;
    permuted = {reverse8(value[15:8]), reverse8(value[7:0])};
    return (permuted << 4) + permuted + ident;
  endfunction

  // ceil(4096 / n), so that (u * r) >> 12 == u / n for u < 37
  function automatic logic [12:0] reciprocal(logic [5:0] n);
    case (n)
      6'd1: return 13'd4096;  6'd2: return 13'd2048;  6'd3: return 13'd1366;  6'd4: return 13'd1024;
      6'd5: return 13'd820;   6'd6: return 13'd683;   6'd7: return 13'd586;   6'd8: return 13'd512;
      6'd9: return 13'd456;   6'd10: return 13'd410;  6'd11: return 13'd373;  6'd12: return 13'd342;
      6'd13: return 13'd316;  6'd14: return 13'd293;  6'd15: return 13'd274;  6'd16: return 13'd256;
      6'd17: return 13'd241;  6'd18: return 13'd228;  6'd19: return 13'd216;  6'd20: return 13'd205;
      6'd21: return 13'd196;  6'd22: return 13'd187;  6'd23: return 13'd179;  6'd24: return 13'd171;
      6'd25: return 13'd164;  6'd26: return 13'd158;  6'd27: return 13'd152;  6'd28: return 13'd147;
      6'd29: return 13'd142;  6'd30: return 13'd137;  6'd31: return 13'd133;  6'd32: return 13'd128;
      6'd33: return 13'd125;  6'd34: return 13'd121;  6'd35: return 13'd118;  6'd36: return 13'd114;
      6'd37: return 13'd111;
      default: return 13'd0;
    endcase
  endfunction

  // Small product as shift-and-add, so that it stays out of the multipliers
  function automatic logic [5:0] low_product(logic [5:0] a, logic [5:0] b);
    low_product = '0;
    for (int i = 0; i < 6; i++) if (b[i]) low_product += a << i;
  endfunction

  function automatic logic [LIST_AW-1:0] list_base(logic [SLOT_W-1:0] slot, logic bank);
    logic [LIST_AW-1:0] wide;
    wide = LIST_AW'(slot);
    return (wide << 6) + (wide << 3) + (wide << 1) + (bank ? LIST_AW'(LIST_SPAN) : '0);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1, first round and list base
  // --------------------------------------------------------------------------
  logic [15:0]        r1_value, r1_ident;
  logic [5:0]         r1_unmapped, r1_used;
  logic [36:0]        r1_map;
  logic               r1_csa2;
  logic [12:0]        r1_recip;
  logic [LIST_AW-1:0] r1_base;

  always_ff @(posedge clk) begin
    r1_value    <= round_mam(in_counter ^ in_ident, in_ident);
    r1_ident    <= in_ident;
    r1_unmapped <= in_unmapped;
    r1_used     <= in_used;
    r1_map      <= in_map;
    r1_csa2     <= in_csa2;
    r1_recip    <= reciprocal(in_used);
    r1_base     <= list_base(in_slot, in_bank);
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3, remaining rounds
  // --------------------------------------------------------------------------
  logic [15:0]        r2_value, r2_ident, r3_prn;
  logic [5:0]         r2_unmapped, r2_used, r3_unmapped, r3_used;
  logic [36:0]        r2_map, r3_map;
  logic               r2_csa2, r3_csa2;
  logic [12:0]        r2_recip, r3_recip;
  logic [LIST_AW-1:0] r2_base, r3_base;

  always_ff @(posedge clk) begin
    r2_value    <= round_mam(r1_value, r1_ident);
    r2_ident    <= r1_ident;
    r2_unmapped <= r1_unmapped;
    r2_used     <= r1_used;
    r2_map      <= r1_map;
    r2_csa2     <= r1_csa2;
    r2_recip    <= r1_recip;
    r2_base     <= r1_base;

    r3_prn      <= round_mam(r2_value, r2_ident) ^ r2_ident;
    r3_unmapped <= r2_unmapped;
    r3_used     <= r2_used;
    r3_map      <= r2_map;
    r3_csa2     <= r2_csa2;
    r3_recip    <= r2_recip;
    r3_base     <= r2_base;
  end

  // --------------------------------------------------------------------------
  // Stage 4, products
  // --------------------------------------------------------------------------
  // prn_e / 37 is (prn_e * 7085) >> 18, exact for every 16-bit prn_e
  logic [28:0]        r4_quotient_product;
  logic [21:0]        r4_remap_product;
  logic [18:0]        r4_csa1_partial [3];
  logic [15:0]        r4_prn;
  logic [5:0]         r4_unmapped, r4_used;
  logic [36:0]        r4_map;
  logic               r4_csa2;
  logic [LIST_AW-1:0] r4_base;

  always_ff @(posedge clk) begin
    r4_quotient_product <= r3_prn * 13'd7085;
    r4_remap_product    <= r3_prn * r3_used;
    for (int i = 0; i < 3; i++)
      r4_csa1_partial[i] <= (r3_unmapped[2*i]   ? 19'(r3_recip) << (2*i)     : '0)
                          + (r3_unmapped[2*i+1] ? 19'(r3_recip) << (2*i + 1) : '0);
    r4_prn              <= r3_prn;
    r4_unmapped         <= r3_unmapped;
    r4_used             <= r3_used;
    r4_map              <= r3_map;
    r4_csa2             <= r3_csa2;
    r4_base             <= r3_base;
  end

  // --------------------------------------------------------------------------
  // Stage 5, CSA #2 residue, CSA #1 quotient
  // --------------------------------------------------------------------------
  logic [5:0]         quotient_low;
  logic [18:0]        csa1_sum;
  logic [5:0]         r5_unmapped2, r5_remap2, r5_unmapped1, r5_quotient1, r5_used;
  logic [36:0]        r5_map;
  logic               r5_csa2;
  logic [LIST_AW-1:0] r5_base;

  assign quotient_low = r4_quotient_product[23:18];
  assign csa1_sum     = r4_csa1_partial[0] + r4_csa1_partial[1] + r4_csa1_partial[2];

  // Only the low six bits of prn_e - 37q are kept, since the residue is below 37
  always_ff @(posedge clk) begin
    r5_unmapped2 <= r4_prn[5:0] - ((quotient_low << 5) + (quotient_low << 2) + quotient_low);
    r5_remap2    <= r4_remap_product[21:16];
    r5_unmapped1 <= r4_unmapped;
    r5_quotient1 <= 6'(csa1_sum >> 12);
    r5_used      <= r4_used;
    r5_map       <= r4_map;
    r5_csa2      <= r4_csa2;
    r5_base      <= r4_base;
  end

  // --------------------------------------------------------------------------
  // Stage 6, CSA #1 residue and map test
  // --------------------------------------------------------------------------
  logic [5:0]         r6_unmapped2, r6_remap2, r6_unmapped1, r6_remap1_low;
  logic [2:0]         r6_remap1_high;
  logic               r6_used2, r6_used1, r6_csa2;
  logic [LIST_AW-1:0] r6_base;

  // The product q x used is split at bit 3. Its upper part only reaches
  // bits 5:3 and is taken off in stage 7.
  always_ff @(posedge clk) begin
    r6_unmapped2   <= r5_unmapped2;
    r6_remap2      <= r5_remap2;
    r6_unmapped1   <= r5_unmapped1;
    r6_remap1_low  <= r5_unmapped1 - low_product(r5_quotient1, {3'b0, r5_used[2:0]});
    r6_remap1_high <= 3'(low_product({3'b0, r5_quotient1[2:0]}, {3'b0, r5_used[5:3]}));
    r6_used2       <= r5_map[r5_unmapped2];
    r6_used1       <= r5_map[r5_unmapped1];
    r6_csa2        <= r5_csa2;
    r6_base        <= r5_base;
  end

  // --------------------------------------------------------------------------
  // Stage 7, list address
  // --------------------------------------------------------------------------
  logic [LIST_AW-1:0] list_read_addr, list_alt_addr;
  logic [5:0]         r6_remap1;
  logic [5:0]         r7_unmapped2, r7_unmapped1;
  logic               r7_used2, r7_used1, r7_csa2;

  assign r6_remap1 = {r6_remap1_low[5:3] - r6_remap1_high, r6_remap1_low[2:0]};

  always_ff @(posedge clk) begin
    list_read_addr <= r6_base + LIST_AW'(r6_csa2 ? r6_remap2 : r6_remap1);
    list_alt_addr  <= r6_base + LIST_AW'(r6_remap1);
    r7_unmapped2   <= r6_unmapped2;
    r7_unmapped1   <= r6_unmapped1;
    r7_used2       <= r6_used2;
    r7_used1       <= r6_used1;
    r7_csa2        <= r6_csa2;
  end

  // --------------------------------------------------------------------------
  // Used-channel list
  // --------------------------------------------------------------------------
  // A CSA #2 request of an undecided slot needs its CSA #1 channel as well,
  // so the list has a second read port for the CSA #1 remapping
  (* ram_style = "block", no_rw_check *) logic [5:0] list_ram [LIST_DEPTH];
  logic [5:0]         list_q, list_alt_q;
  logic               list_we;
  logic [LIST_AW-1:0] list_waddr;
  logic [5:0]         list_wdata;

  always_ff @(posedge clk) begin
    if (list_we) list_ram[list_waddr] <= list_wdata;
    list_q     <= list_ram[list_read_addr];
    list_alt_q <= list_ram[list_alt_addr];
  end

  // --------------------------------------------------------------------------
  // Stages 8 and 9, channel select
  // --------------------------------------------------------------------------
  logic [5:0] r8_unmapped2, r8_unmapped1;
  logic       r8_used2, r8_used1, r8_csa2;

  always_ff @(posedge clk) begin
    r8_unmapped2 <= r7_unmapped2;
    r8_unmapped1 <= r7_unmapped1;
    r8_used2     <= r7_used2;
    r8_used1     <= r7_used1;
    r8_csa2      <= r7_csa2;

    if (r8_csa2) out_channel <= r8_used2 ? r8_unmapped2 : list_q;
    else         out_channel <= r8_used1 ? r8_unmapped1 : list_q;
    out_csa1_direct <= r8_used1 ? r8_unmapped1 : r8_csa2 ? list_alt_q : CHAN_NONE;
  end

  // --------------------------------------------------------------------------
  // List builder
  // --------------------------------------------------------------------------
  // The start is registered and the list base computed one clock later, to
  // keep the multiply-add off the issue path that raises build_start.
  logic [36:0]        build_bits;
  logic [5:0]         build_channel;
  logic [LIST_AW-1:0] build_next;
  logic               build_setup, build_run, build_bank_held;

  // build_busy is its own register, equal to build_setup || build_run ||
  // list_we in every clock, so that the loop's request gate does not wait on
  // list_we, which sits beside the list RAM
  always_ff @(posedge clk) begin
    list_we    <= 1'b0;
    build_busy <= 1'b0;
    if (rst) begin
      build_setup <= 1'b0;
      build_run   <= 1'b0;
    end else if (build_start && !build_busy) begin
      build_busy      <= 1'b1;
      build_setup     <= 1'b1;
      build_busy_slot <= build_slot;
      build_bank_held <= build_bank;
      build_bits      <= build_map;
      build_channel   <= '0;
    end else if (build_setup) begin
      build_busy  <= 1'b1;
      build_setup <= 1'b0;
      build_run   <= 1'b1;
      build_next  <= list_base(build_busy_slot, build_bank_held);
    end else if (build_run) begin
      build_busy <= build_bits[0] || build_channel != 6'd36;
      if (build_bits[0]) begin
        list_we    <= 1'b1;
        list_waddr <= build_next;
        list_wdata <= build_channel;
        build_next <= build_next + 1'b1;
      end
      build_bits    <= build_bits >> 1;
      build_channel <= build_channel + 1'b1;
      if (build_channel == 6'd36) build_run <= 1'b0;
    end
  end

endmodule
