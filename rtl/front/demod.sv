// ============================================================================
// demod.sv
// Time-multiplexed LE 1M demodulator and packet decoder
// ============================================================================

module demod
  import hb_pkg::*;
#(
  parameter logic        RX_ID = 1'b0,
  parameter logic [15:0] BASE  = hb_regs_pkg::BASE_DEMOD_A
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  bin_stream_t bin_stream,

  output pkt_desc_t   desc,
  output logic        desc_valid,

  input  logic [12:0] pay_addr,
  output logic [31:0] pay_data,

  input  tbl_cmd_t    tbl_cmd,
  input  logic        tbl_cmd_valid,
  output tbl_rsp_t    tbl_rsp,
  output logic        tbl_busy,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp
);

  // --------------------------------------------------------------------------
  // Sizes and defaults
  // --------------------------------------------------------------------------
  localparam int CLEAR_SAMPLES   = 2 * BINS;
  localparam int CORDIC_STEPS    = 10;
  localparam int TS_LO_W         = 20;
  localparam int POWER_SHIFT     = 9;
  localparam int PSUM_W          = 34;
  localparam int ALIAS_ENTRIES   = 4;
  localparam int ALIAS_LIVE      = 4;

  localparam logic [11:0] ALT_THRESHOLD_RESET   = 12'd256;
  localparam logic [7:0]  ALIAS_THRESHOLD_RESET = 8'd80;

  // offset estimate and eye
  localparam logic [2:0]         RUN_START = 3'd2;
  localparam logic [2:0]         RUN_LOCK  = 3'd4;
  localparam logic signed [15:0] EYE_LEVEL = 16'sd1800;
  localparam int                 EST_SHIFT = 4;
  localparam int                 AMP_SHIFT = 4;

  localparam logic [11:0] ATAN [CORDIC_STEPS] = '{
    12'd512, 12'd302, 12'd160, 12'd81, 12'd41, 12'd20, 12'd10, 12'd5, 12'd3, 12'd1
  };

  // stage of the context read, the table probe and the write back
  localparam int S_READ  = 14;
  localparam int S_CTX   = 16;
  localparam int S_LAST  = 24;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    RX     = 2'd1,
    DROP   = 2'd2,
    CAND   = 2'd3
  } bin_state_e;

  // --------------------------------------------------------------------------
  // Context layouts
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [19:0]        ts_lo;
    logic [SLOT_W-1:0]  slot;
    logic               hit;
    logic               adv;
    logic [31:0]        aa;
    logic [7:0]         strength;
    logic [PSUM_W-1:0]  power;      // lp in SEARCH, amp in CAND, psum in RX
    logic               par;
    logic [1:0]         since;
    bin_state_e         state;
  } shared_t;

  // Keep est on the same bits in both phase views, because stage 17 reads it
  // through the search view whatever the state.
  typedef struct packed {
    logic [11:0]        pad;
    logic signed [13:0] m;
    logic signed [14:0] est;
    logic signed [12:0] prevg;
    logic [11:0]        amp;
    logic               dsign;
    logic [2:0]         run;
    logic [5:0]         pre;
    logic [31:0]        bits;
  } search_t;

  typedef struct packed {
    logic [1:0]         pad2;
    logic [23:0]        crc;
    logic signed [14:0] est;
    logic [7:0]         length;
    logic [7:0]         hdr0;
    logic [6:0]         wht;
    logic [11:0]        nbit;
    logic [31:0]        acc;
  } receive_t;

  localparam int CTX_W = $bits(shared_t);

  localparam search_t SEARCH_RESET = '{pre: 6'd63, default: '0};
  localparam shared_t SHARED_RESET = '{state: SEARCH, default: '0};

  typedef struct packed {
    logic             valid;
    logic             first;
    logic             clear;
    logic             par;
    logic [BIN_W-1:0] bin;
  } tag_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [5:0] bit_length(logic [PSUM_W-1:0] x);
    logic [5:0] n;
    n = '0;
    for (int k = 0; k < PSUM_W; k++) if (x[k]) n = 6'(k + 1);
    return n;
  endfunction

  function automatic logic [8:0] log8(logic [PSUM_W-1:0] x, logic [5:0] len);
    logic [2:0] frac;
    if (len == 0) return '0;
    frac = 3'({x, 3'b000} >> (len - 1));
    return {len - 6'd1, 3'b000} + 9'(frac);
  endfunction

  function automatic logic [23:0] reverse24(logic [23:0] x);
    logic [23:0] r;
    for (int k = 0; k < 24; k++) r[k] = x[23 - k];
    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [11:0] alt_threshold;
  logic [7:0]  alias_threshold;
  logic [31:0] count_syncs, count_packets, count_crc_errors, count_alias;
  logic        inc_syncs, inc_packets, inc_crc_errors, inc_alias;
  logic [3:0]  reg_index;
  logic        reg_hit;

  assign reg_hit   = reg_req.strobe && reg_req.addr[15:6] == BASE[15:6];
  assign reg_index = reg_req.addr[5:2];

  always_ff @(posedge clk) begin
    reg_rsp <= REG_RSP_IDLE;
    if (inc_syncs)      count_syncs      <= count_syncs + 1'b1;
    if (inc_packets)    count_packets    <= count_packets + 1'b1;
    if (inc_crc_errors) count_crc_errors <= count_crc_errors + 1'b1;
    if (inc_alias)      count_alias      <= count_alias + 1'b1;

    if (reg_hit) begin
      reg_rsp.ack <= 1'b1;
      case (reg_index)
        4'd0: begin
          reg_rsp.rdata <= 32'(alt_threshold);
          if (reg_req.write) alt_threshold <= reg_req.wdata[11:0];
        end
        4'd1: begin
          reg_rsp.rdata <= 32'(alias_threshold);
          if (reg_req.write) alias_threshold <= reg_req.wdata[7:0];
        end
        4'd2: begin
          reg_rsp.rdata <= count_syncs;
          if (reg_req.write) count_syncs <= '0;
        end
        4'd3: begin
          reg_rsp.rdata <= count_packets;
          if (reg_req.write) count_packets <= '0;
        end
        4'd4: begin
          reg_rsp.rdata <= count_crc_errors;
          if (reg_req.write) count_crc_errors <= '0;
        end
        4'd5: begin
          reg_rsp.rdata <= count_alias;
          if (reg_req.write) count_alias <= '0;
        end
        default: reg_rsp.err <= 1'b1;
      endcase
    end

    if (rst) begin
      reg_rsp          <= REG_RSP_IDLE;
      alt_threshold    <= ALT_THRESHOLD_RESET;
      alias_threshold  <= ALIAS_THRESHOLD_RESET;
      count_syncs      <= '0;
      count_packets    <= '0;
      count_crc_errors <= '0;
      count_alias      <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  tag_t                tag [S_LAST+1];
  logic signed [15:0]  in_i, in_q;
  logic [TS_W-1:0]     frame_ts;
  logic                frame_par;
  logic [6:0]          clear_left;
  logic                clearing;

  assign clearing = flush || clear_left != 0;

  always_ff @(posedge clk) begin
    tag[0].valid <= bin_stream.valid;
    tag[0].first <= bin_stream.valid && bin_stream.first;
    tag[0].clear <= bin_stream.valid && clearing;
    tag[0].par   <= (bin_stream.valid && bin_stream.first) ? !frame_par : frame_par;
    tag[0].bin   <= bin_stream.bin;
    in_i         <= bin_stream.i;
    in_q         <= bin_stream.q;

    if (bin_stream.valid && bin_stream.first) begin
      frame_par <= !frame_par;
      frame_ts  <= bin_stream.frame_ts;
    end

    if (flush)
      clear_left <= 7'(CLEAR_SAMPLES - (bin_stream.valid ? 1 : 0));
    else if (bin_stream.valid && clear_left != 0)
      clear_left <= clear_left - 1'b1;

    if (rst) begin
      tag[0].valid <= 1'b0;
      frame_par    <= 1'b1;
      clear_left   <= 7'(CLEAR_SAMPLES);
    end
  end

  always_ff @(posedge clk)
    for (int k = 1; k <= S_LAST; k++) tag[k] <= rst ? '0 : tag[k - 1];

  // --------------------------------------------------------------------------
  // Conjugate product and power
  // --------------------------------------------------------------------------
  (* ram_style = "distributed" *) logic [31:0] prev_mem [64];

  logic signed [15:0] s1_i, s1_q, s1_pi, s1_pq;
  logic signed [31:0] s2_ii, s2_qq, s2_qi, s2_iq, s2_pi, s2_pq;
  logic signed [32:0] s3_re, s3_im;
  logic [31:0]        s3_power;

  always_ff @(posedge clk) begin
    if (tag[0].valid) prev_mem[tag[0].bin] <= {in_i, in_q};

    s1_i  <= in_i;
    s1_q  <= in_q;
    {s1_pi, s1_pq} <= tag[0].clear ? 32'd0 : prev_mem[tag[0].bin];

    s2_ii <= s1_i * s1_pi;
    s2_qq <= s1_q * s1_pq;
    s2_qi <= s1_q * s1_pi;
    s2_iq <= s1_i * s1_pq;
    s2_pi <= s1_i * s1_i;
    s2_pq <= s1_q * s1_q;

    s3_re    <= 33'(s2_ii) + 33'(s2_qq);
    s3_im    <= 33'(s2_qi) - 33'(s2_iq);
    s3_power <= 32'(s2_pi) + 32'(s2_pq);
  end

  // --------------------------------------------------------------------------
  // Normalization and level
  // --------------------------------------------------------------------------
  logic signed [32:0] s4_re, s4_im;
  logic [4:0]         s4_shift;
  logic [31:0]        s4_power;
  logic [5:0]         s4_power_len;
  logic signed [15:0] s5_x, s5_y;
  logic [7:0]         level [5:S_CTX+1];
  logic [22:0]        drop_power [5:S_CTX+1];
  logic [31:0]        magnitude;
  logic [4:0]         magnitude_shift;

  assign magnitude     = (s3_re[31:0] ^ {32{s3_re[32]}}) | (s3_im[31:0] ^ {32{s3_im[32]}});
  // shift that leaves 15 magnitude bits
  always_comb begin
    magnitude_shift = '0;
    for (int k = 15; k < 32; k++) if (magnitude[k]) magnitude_shift = 5'(k - 14);
  end

  always_ff @(posedge clk) begin
    s4_re        <= s3_re;
    s4_im        <= s3_im;
    s4_shift     <= magnitude_shift;
    s4_power     <= s3_power;
    s4_power_len <= bit_length(PSUM_W'(s3_power));

    s5_x          <= 16'(s4_re >>> s4_shift);
    s5_y          <= 16'(s4_im >>> s4_shift);
    level[5]      <= 8'(log8(PSUM_W'(s4_power), s4_power_len));
    drop_power[5] <= s4_power[31:POWER_SHIFT];

    for (int k = 6; k <= S_CTX + 1; k++) begin
      level[k]      <= level[k - 1];
      drop_power[k] <= drop_power[k - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Vectoring CORDIC
  // --------------------------------------------------------------------------
  logic signed [17:0] cx [6:16];
  logic signed [17:0] cy [6:16];
  logic        [11:0] cz [6:16];

  always_ff @(posedge clk) begin
    if (s5_x < 0) begin
      cx[6] <= -18'(s5_x);
      cy[6] <= -18'(s5_y);
      cz[6] <= 12'd2048;
    end else begin
      cx[6] <= 18'(s5_x);
      cy[6] <= 18'(s5_y);
      cz[6] <= 12'd0;
    end

    for (int k = 0; k < CORDIC_STEPS; k++) begin
      if (!cy[6 + k][17]) begin
        cx[7 + k] <= cx[6 + k] + (cy[6 + k] >>> k);
        cy[7 + k] <= cy[6 + k] - (cx[6 + k] >>> k);
        cz[7 + k] <= cz[6 + k] + ATAN[k];
      end else begin
        cx[7 + k] <= cx[6 + k] - (cy[6 + k] >>> k);
        cy[7 + k] <= cy[6 + k] + (cx[6 + k] >>> k);
        cz[7 + k] <= cz[6 + k] - ATAN[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Previous phase step
  // --------------------------------------------------------------------------
  (* ram_style = "distributed" *) logic [11:0] step_mem [64];
  logic signed [11:0] last_step;

  always_ff @(posedge clk) begin
    if (tag[16].valid) step_mem[tag[16].bin] <= cz[16];
    last_step <= tag[15].clear ? 12'd0 : step_mem[tag[15].bin];
  end

  // --------------------------------------------------------------------------
  // Context memories
  // --------------------------------------------------------------------------
  shared_t    shared_mem [64];
  logic [CTX_W-1:0] phase_mem [128];

  shared_t          shared_rd, s16_shared;
  logic [CTX_W-1:0] phase_rd, s16_phase;

  shared_t          wb_shared;
  logic [CTX_W-1:0] wb_phase;
  logic             wb_enable;

  always_ff @(posedge clk) begin
    shared_rd  <= shared_mem[tag[S_READ].bin];
    phase_rd   <= phase_mem[{tag[S_READ].bin, tag[S_READ].par}];
    s16_shared <= shared_rd;
    s16_phase  <= phase_rd;
  end

  always_ff @(posedge clk) begin
    if (wb_enable) begin
      shared_mem[tag[S_LAST].bin]                   <= wb_shared;
      phase_mem[{tag[S_LAST].bin, tag[S_LAST].par}] <= wb_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 17: context select, symbol step, difference, error
  // --------------------------------------------------------------------------
  shared_t            s17_shared;
  logic [CTX_W-1:0]   s17_phase;
  logic signed [12:0] s17_g;
  logic signed [13:0] s17_diff, s17_sum;
  logic signed [15:0] s17_error;
  logic               s17_search, s17_cand, s17_rx_bit, s17_rx_other;

  shared_t            ctx_shared;
  search_t            ctx_search;
  logic               ctx_reset;
  logic signed [12:0] g16;

  // phase step over one symbol
  assign g16        = 13'($signed(cz[16])) + 13'(last_step);
  assign ctx_reset  = tag[S_CTX].clear || s16_shared.state == DROP;
  assign ctx_shared = ctx_reset ? SHARED_RESET : s16_shared;
  assign ctx_search = ctx_reset ? SEARCH_RESET : search_t'(s16_phase);

  always_ff @(posedge clk) begin
    s17_shared   <= ctx_shared;
    s17_phase    <= ctx_search;
    s17_g        <= g16;
    s17_diff     <= 14'(g16) - 14'(ctx_search.prevg);
    s17_sum      <= 14'(g16) + 14'(ctx_search.prevg);
    s17_error    <= (16'(g16) <<< 1) - 16'(ctx_search.est);
    s17_search   <= ctx_shared.state == SEARCH;
    s17_cand     <= ctx_shared.state == CAND;
    s17_rx_bit   <= ctx_shared.state == RX && ctx_shared.par == tag[S_CTX].par;
    s17_rx_other <= ctx_shared.state == RX && ctx_shared.par != tag[S_CTX].par;
  end

  // --------------------------------------------------------------------------
  // Stage 18: alternation run, bit decode, estimate steps
  // --------------------------------------------------------------------------
  shared_t            s18_shared;
  logic [CTX_W-1:0]   s18_phase;
  logic signed [12:0] s18_g;
  logic               s18_bit;
  logic signed [13:0] s18_sum;
  logic signed [14:0] s18_mean_step;
  logic signed [15:0] s18_est_step;
  logic signed [12:0] s18_amp_step;
  logic signed [11:0] s18_level_step;
  logic               s18_search, s18_cand, s18_rx_bit, s18_rx_other;
  logic [PSUM_W-1:0]  s18_psum;

  search_t            n18_search;
  receive_t           n18_receive;
  logic               qualifies, diff_sign, decision, data_bit, white_bit, crc_feedback;
  logic [2:0]         run_next;
  logic signed [14:0] run_threshold;
  logic [15:0]        magnitude_error;
  logic [11:0]        eye;
  // context views use a few fields each
  /* verilator lint_off UNUSEDSIGNAL */
  search_t            c17_search;
  receive_t           c17_receive;
  /* verilator lint_on UNUSEDSIGNAL */

  assign c17_search  = search_t'(s17_phase);
  assign c17_receive = receive_t'(s17_phase);
  assign run_threshold = $signed({2'b00, alt_threshold, 1'b0});
  assign qualifies     = 15'(s17_diff) >= run_threshold || -15'(s17_diff) >= run_threshold;
  assign diff_sign     = s17_diff > 0;
  assign decision      = !s17_error[15];

  // ones' complement magnitude, clamped to 12 bits
  assign magnitude_error = s17_error[15] ? ~s17_error : s17_error;
  assign eye             = magnitude_error[15:12] != 0 ? 12'hFFF : magnitude_error[11:0];

  always_comb begin
    if (!qualifies)
      run_next = 3'd0;
    else if (c17_search.run != 0 && diff_sign != c17_search.dsign)
      run_next = (c17_search.run == 3'd7) ? 3'd7 : c17_search.run + 1'b1;
    else
      run_next = 3'd1;

    n18_search       = c17_search;
    n18_search.run   = run_next;
    n18_search.dsign = qualifies ? diff_sign : c17_search.dsign;

    white_bit    = c17_receive.wht[0];
    data_bit     = decision ^ white_bit;
    crc_feedback = c17_receive.crc[0] ^ data_bit;

    n18_receive      = c17_receive;
    n18_receive.wht  = {white_bit, c17_receive.wht[6:1]} ^ {1'b0, 3'b000, white_bit, 2'b00};
    n18_receive.crc  = {crc_feedback, c17_receive.crc[23:1]}
                       ^ (crc_feedback ? 24'h5A6000 : 24'h0);
    n18_receive.acc  = {data_bit, c17_receive.acc[31:1]};
    n18_receive.nbit = c17_receive.nbit + 1'b1;
    if (c17_receive.nbit == 12'd15) begin
      n18_receive.hdr0   = n18_receive.acc[23:16];
      n18_receive.length = n18_receive.acc[31:24];
    end
  end

  always_ff @(posedge clk) begin
    s18_shared     <= s17_shared;
    s18_phase      <= s17_rx_bit ? CTX_W'(n18_receive) : CTX_W'(n18_search);
    s18_g          <= s17_g;
    s18_bit        <= decision;
    s18_sum        <= s17_sum;
    s18_mean_step  <= 15'(s17_sum) - 15'(c17_search.m);
    s18_est_step   <= s17_error - (decision ? EYE_LEVEL : -EYE_LEVEL);
    s18_amp_step   <= $signed({1'b0, eye}) - $signed({1'b0, c17_search.amp});
    s18_level_step <= $signed({1'b0, level[S_CTX + 1], 3'b000}) - $signed({1'b0, s17_shared.power[10:0]});
    s18_psum       <= s17_shared.power + PSUM_W'(drop_power[S_CTX + 1]);
    s18_search     <= s17_search;
    s18_cand       <= s17_cand;
    s18_rx_bit     <= s17_rx_bit;
    s18_rx_other   <= s17_rx_other;
  end

  // --------------------------------------------------------------------------
  // Stage 19: estimate update, end of packet, payload word
  // --------------------------------------------------------------------------
  shared_t            s19_shared;
  logic [CTX_W-1:0]   s19_phase;
  logic signed [12:0] s19_g;
  logic               s19_bit;
  logic [10:0]        s19_lp;
  logic               s19_search, s19_cand, s19_rx_bit, s19_rx_other, s19_end;
  logic               s19_write;
  logic [6:0]         s19_word;
  logic [31:0]        s19_data;

  // context views use a few fields each
  /* verilator lint_off UNUSEDSIGNAL */
  search_t            c18_search, n19_search;
  receive_t           c18_receive;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0] mean_next;
  logic [11:0]        end_bits;

  assign c18_search  = search_t'(s18_phase);
  assign c18_receive = receive_t'(s18_phase);
  // A run's first and last steps straddle its edges. The mean restarts on
  // the second alternation, and the estimate takes the mean before this step.
  assign mean_next   = c18_search.run == RUN_START ? s18_sum
                                                   : c18_search.m + 14'(s18_mean_step >>> 2);
  assign end_bits    = {1'b0, c18_receive.length, 3'b000} + 12'd40;

  always_comb begin
    n19_search     = c18_search;
    n19_search.m   = mean_next;
    n19_search.amp = c18_search.amp + 12'(s18_amp_step >>> AMP_SHIFT);
    if (c18_search.run >= RUN_LOCK) begin
      n19_search.est = 15'(c18_search.m);
      n19_search.pre = '0;
    end else begin
      n19_search.est = c18_search.est + 15'(s18_est_step >>> EST_SHIFT);
      n19_search.pre = (c18_search.pre == 6'd63) ? 6'd63 : c18_search.pre + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    s19_shared   <= s18_shared;
    s19_phase    <= s18_rx_bit ? s18_phase : CTX_W'(n19_search);
    if (s18_rx_bit) s19_shared.power <= s18_psum;
    s19_g        <= s18_g;
    s19_bit      <= s18_bit;
    s19_lp       <= 11'($signed({1'b0, s18_shared.power[10:0]}) + (s18_level_step >>> 2));
    s19_search   <= s18_search;
    s19_cand     <= s18_cand;
    s19_rx_bit   <= s18_rx_bit;
    s19_rx_other <= s18_rx_other;
    s19_end      <= c18_receive.nbit == end_bits;
    s19_write    <= c18_receive.nbit[4:0] == 5'd0 || c18_receive.nbit == end_bits;
    s19_word     <= 7'((c18_receive.nbit - 1'b1) >> 5);
    case (c18_receive.nbit[4:3])
      2'd1:    s19_data <= c18_receive.acc >> 24;
      2'd2:    s19_data <= c18_receive.acc >> 16;
      2'd3:    s19_data <= c18_receive.acc >> 8;
      default: s19_data <= c18_receive.acc;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 20: search bit, payload write, end of packet sums
  // --------------------------------------------------------------------------
  shared_t            s20_shared;
  logic [CTX_W-1:0]   s20_phase;
  logic               s20_search, s20_cand, s20_rx_other, s20_end;
  logic               probe_valid;
  logic               pay_write;
  logic [11:0]        pay_write_addr;
  logic [31:0]        pay_write_data;
  logic [5:0]         s20_psum_len, s20_nbit_len;
  logic [TS_LO_W-1:0] s20_delta;
  logic [TS_W-1:0]    end_frame_ts;

  // context views use a few fields each
  /* verilator lint_off UNUSEDSIGNAL */
  search_t            c19_search, n20_search;
  receive_t           c19_receive;
  /* verilator lint_on UNUSEDSIGNAL */

  assign c19_search  = search_t'(s19_phase);
  assign c19_receive = receive_t'(s19_phase);

  always_comb begin
    n20_search       = c19_search;
    n20_search.bits  = {s19_bit, c19_search.bits[31:1]};
    n20_search.prevg = s19_g;
  end

  function automatic logic [11:0] pay_map(logic [BIN_W-1:0] bin, logic [6:0] word);
    return word[6] ? {6'b101100, bin} : {bin, word[5:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (tag[19].valid && tag[19].first) end_frame_ts <= frame_ts;

    s20_shared   <= s19_shared;
    s20_phase    <= s19_rx_bit ? s19_phase : CTX_W'(n20_search);
    if (s19_search) s20_shared.power <= PSUM_W'(s19_lp);
    s20_search   <= s19_search;
    s20_cand     <= s19_cand;
    probe_valid  <= tag[19].valid && (s19_search || s19_cand) && n20_search.pre <= 6'd32;
    s20_rx_other <= s19_rx_other;
    s20_end      <= s19_end && s19_rx_bit && tag[19].valid;

    pay_write      <= tag[19].valid && s19_rx_bit && s19_write;
    pay_write_addr <= pay_map(tag[19].bin, s19_word);
    pay_write_data <= s19_data;

    s20_psum_len <= bit_length(s19_shared.power);
    s20_nbit_len <= bit_length(PSUM_W'(c19_receive.nbit));
    s20_delta    <= (tag[19].first ? frame_ts[TS_LO_W-1:0] : end_frame_ts[TS_LO_W-1:0])
                    - s19_shared.ts_lo;
  end

  // --------------------------------------------------------------------------
  // Payload buffer
  // --------------------------------------------------------------------------
  logic [31:0] pay_mem [3072];
  logic [31:0] pay_rd;

  always_ff @(posedge clk) if (pay_write) pay_mem[pay_write_addr] <= pay_write_data;

  always_ff @(posedge clk) begin
    pay_rd   <= pay_mem[pay_map(pay_addr[12:7], pay_addr[6:0])];
    pay_data <= pay_rd;
  end

  // --------------------------------------------------------------------------
  // Stages 21 to 23: sync word, table probe, descriptor
  // --------------------------------------------------------------------------
  shared_t            s21_shared, s22_shared, s23_shared;
  logic [CTX_W-1:0]   s21_phase, s22_phase, s23_phase;
  logic               s21_search, s22_search, s23_search;
  logic               s21_cand, s22_cand, s23_cand;
  logic               s21_rx_other, s22_rx_other, s23_rx_other;
  logic               s21_end, s22_end, s23_end, s24_end;
  logic               s22_adv, s23_adv;
  logic [31:0]        s21_flips;
  logic               s21_candidate, s22_candidate, s23_candidate;
  logic [TS_W-1:0]    s21_ts, s22_ts;
  logic [8:0]         s21_psum_log, s21_nbit_log;
  logic [7:0]         s22_rssi;
  logic [TS_LO_W-1:0] sync_frame_ts;

  logic               probe_hit;
  logic [SLOT_W-1:0]  probe_slot;
  logic [23:0]        probe_crc_init;
  // context views use a few fields each
  /* verilator lint_off UNUSEDSIGNAL */
  search_t            c20_search;
  receive_t           c20_receive;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0]  rssi_wide;

  assign c20_search  = search_t'(s20_phase);
  assign c20_receive = receive_t'(s20_phase);

  assign rssi_wide  = 10'(s21_psum_log) - 10'(s21_nbit_log) + 10'(8 * POWER_SHIFT);

  always_ff @(posedge clk) begin
    s21_shared    <= s20_shared;
    s22_shared    <= s21_shared;
    s23_shared    <= s22_shared;
    s21_phase     <= s20_phase;
    s22_phase     <= s21_phase;
    s23_phase     <= s22_phase;
    s21_search    <= s20_search;
    s22_search    <= s21_search;
    s23_search    <= s22_search;
    s21_cand      <= s20_cand;
    s22_cand      <= s21_cand;
    s23_cand      <= s22_cand;
    s21_rx_other  <= s20_rx_other;
    s22_rx_other  <= s21_rx_other;
    s23_rx_other  <= s22_rx_other;
    s21_end       <= s20_end;
    s22_end       <= s21_end;
    s23_end       <= s22_end;
    s24_end       <= s23_end;

    // advertising address, one bit error allowed
    s21_flips     <= c20_search.bits ^ ADV_ACCESS_ADDRESS;
    s21_candidate <= probe_valid && bin_to_channel(tag[20].bin) != CHAN_NONE;
    s22_adv       <= (s21_flips & (s21_flips - 1'b1)) == '0;
    s23_adv       <= s22_adv;
    s22_candidate <= s21_candidate;
    s23_candidate <= s22_candidate;

    s21_ts        <= end_frame_ts - TS_W'(s20_delta);
    s21_psum_log  <= log8(s20_shared.power, s20_psum_len);
    s21_nbit_log  <= log8(PSUM_W'(c20_receive.nbit), s20_nbit_len);
    s22_ts        <= s21_ts;
    s22_rssi      <= rssi_wide < 0 ? 8'd0 : rssi_wide > 255 ? 8'd255 : 8'(rssi_wide);

    if (tag[22].valid && tag[22].first) sync_frame_ts <= frame_ts[TS_LO_W-1:0];
  end

  addr_table table_copy (
    .clk            (clk),
    .rst            (rst),
    .probe_aa       (c20_search.bits),
    .probe_valid    (probe_valid),
    .probe_hit      (probe_hit),
    .probe_slot     (probe_slot),
    .probe_crc_init (probe_crc_init),
    .cmd            (tbl_cmd),
    .cmd_valid      (tbl_cmd_valid),
    .rsp            (tbl_rsp),
    .busy           (tbl_busy)
  );

  // descriptor
  // context views use a few fields each
  /* verilator lint_off UNUSEDSIGNAL */
  receive_t c22_receive;
  /* verilator lint_on UNUSEDSIGNAL */
  assign c22_receive = receive_t'(s22_phase);

  always_ff @(posedge clk) begin
    desc_valid <= tag[22].valid && s22_end;

    desc            <= '0;
    desc.rx         <= RX_ID;
    desc.bin        <= tag[22].bin;
    desc.chan       <= bin_to_channel(tag[22].bin);
    desc.aa         <= s22_shared.aa;
    desc.aa_adv     <= s22_shared.adv;
    desc.table_hit  <= s22_shared.hit;
    desc.table_slot <= s22_shared.hit ? s22_shared.slot : SLOT_NONE;
    desc.ts         <= s22_ts;
    desc.header     <= {c22_receive.length, c22_receive.hdr0};
    desc.length     <= c22_receive.length;
    desc.crc        <= c22_receive.acc[31:8];
    desc.crc_ok     <= c22_receive.crc == 24'd0;
    desc.rssi       <= s22_rssi;
    desc.slot       <= SLOT_NONE;
    desc.dir        <= DIR_UNKNOWN;

    if (rst) desc_valid <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Stage 23: alias list compare
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [31:0] aa;
    logic [7:0]  strength;
    logic [2:0]  age;
  } alias_t;

  alias_t                     alias_list [ALIAS_ENTRIES];
  logic [ALIAS_ENTRIES-1:0]   s24_match;
  logic                       s24_same_as_prev;
  logic                       s24_found, s24_sync, s24_check, s24_search, s24_rx_other;
  logic                       s24_cand, s24_agrees, s24_wider;
  logic                       s24_hit, s24_adv;
  logic [SLOT_W-1:0]          s24_slot;
  logic [23:0]                s24_crc_init;
  logic [31:0]                s24_aa;
  shared_t                    s24_shared;
  logic [CTX_W-1:0]           s24_phase;
  logic [TS_LO_W-1:0]         s24_ts_lo;
  logic [31:0]                aa23;
  // context views use a few fields each
  /* verilator lint_off UNUSEDSIGNAL */
  search_t                    c23_search;
  /* verilator lint_on UNUSEDSIGNAL */

  // The strength comparisons are made one clock early. The entry that the
  // sample ahead updates is corrected at stage 24 with over_new.
  logic [7:0]               own23, s24_own;
  logic [ALIAS_ENTRIES-1:0] s24_over_old;
  logic                     s24_over_new;

  function automatic logic stronger_by(logic [7:0] high, logic [7:0] low,
                                       logic [7:0] threshold);
    return threshold != 0 && high >= low && high - low >= threshold;
  endfunction

  assign c23_search = search_t'(s23_phase);
  assign aa23       = s23_search ? c23_search.bits : s23_shared.aa;
  assign own23      = s23_search ? s23_shared.power[10:3] : s23_shared.strength;

  always_ff @(posedge clk) begin
    for (int k = 0; k < ALIAS_ENTRIES; k++) begin
      s24_match[k]    <= alias_list[k].valid && alias_list[k].aa == aa23;
      s24_over_old[k] <= stronger_by(alias_list[k].strength, own23, alias_threshold);
    end
    s24_over_new     <= stronger_by(s24_own, own23, alias_threshold);
    s24_own          <= own23;
    s24_same_as_prev <= aa23 == s24_aa;
    s24_aa           <= aa23;
    s24_found        <= tag[23].valid && s23_candidate && (s23_adv || probe_hit);
    s24_sync         <= tag[23].valid && s23_cand;
    s24_cand         <= s23_cand;
    s24_agrees       <= s23_adv ? s23_shared.adv : c23_search.bits == s23_shared.aa;
    s24_wider        <= c23_search.amp > s23_shared.power[11:0];
    s24_check        <= tag[23].valid && s23_rx_other && s23_shared.since == 2'd2;
    s24_hit          <= probe_hit && !s23_adv;
    s24_adv          <= s23_adv;
    s24_slot         <= probe_slot;
    s24_crc_init     <= s23_adv ? ADV_CRC_INIT : probe_crc_init;
    s24_shared       <= s23_shared;
    s24_phase        <= s23_phase;
    s24_search       <= s23_search;
    s24_rx_other     <= s23_rx_other;
    s24_ts_lo        <= sync_frame_ts;
  end

  // --------------------------------------------------------------------------
  // Stage 24: alias list update, next context
  // --------------------------------------------------------------------------
  // Ages step when the first sample of a frame reaches stage 23, one clock
  // early. The sample then at stage 24 is bin 43 or a bubble, which never
  // uses the list, so the liveness can be kept registered.
  logic [ALIAS_ENTRIES-1:0] alias_live, found, over, free_first, touched_hot;
  logic [ALIAS_ENTRIES-1:0] s25_touched_hot;
  logic                     s25_allocated;
  logic                     any_found, reject, frame_tick, alias_clear;
  logic [7:0]               own_strength;
  logic [2:0]               age_next [ALIAS_ENTRIES];
  logic                     valid_next [ALIAS_ENTRIES];

  assign frame_tick   = tag[23].valid && tag[23].first;
  assign alias_clear  = tag[S_LAST].valid && tag[S_LAST].clear;
  assign own_strength = s24_own;

  always_comb begin
    for (int k = 0; k < ALIAS_ENTRIES; k++) begin
      found[k] = alias_live[k] && (s25_touched_hot[k] ? s24_same_as_prev : s24_match[k]);
      over[k]  = s25_touched_hot[k] ? s24_over_new || (!s25_allocated && s24_over_old[k])
                                    : s24_over_old[k];
    end
    any_found = |found;

    free_first = '0;
    for (int k = ALIAS_ENTRIES - 1; k >= 0; k--)
      if (!alias_live[k]) free_first = ALIAS_ENTRIES'(1) << k;

    touched_hot = s24_sync ? (any_found ? found : free_first) : '0;
    reject      = s24_check && |(found & over);

    for (int k = 0; k < ALIAS_ENTRIES; k++) begin
      if (touched_hot[k])
        age_next[k] = '0;
      else if (frame_tick && alias_list[k].age != 3'd7)
        age_next[k] = alias_list[k].age + 1'b1;
      else
        age_next[k] = alias_list[k].age;
      valid_next[k] = !alias_clear && (touched_hot[k] || alias_list[k].valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ALIAS_ENTRIES; k++) begin
      alias_list[k].age   <= age_next[k];
      alias_list[k].valid <= valid_next[k];
      alias_live[k]       <= valid_next[k] && age_next[k] <= 3'(ALIAS_LIVE);
      if (touched_hot[k]) begin
        alias_list[k].aa       <= s24_aa;
        alias_list[k].strength <= (any_found && alias_list[k].strength > own_strength)
                                  ? alias_list[k].strength : own_strength;
      end
    end
    s25_touched_hot <= touched_hot;
    s25_allocated   <= !any_found;

    if (rst) begin
      for (int k = 0; k < ALIAS_ENTRIES; k++) alias_list[k].valid <= 1'b0;
      alias_live      <= '0;
      s25_touched_hot <= '0;
    end
  end

  // next context
  /* verilator lint_off UNUSEDSIGNAL */
  search_t  c24_search;
  /* verilator lint_on UNUSEDSIGNAL */
  receive_t start_receive;

  assign c24_search  = search_t'(s24_phase);

  always_comb begin
    start_receive        = '0;
    start_receive.est    = c24_search.est;
    start_receive.wht    = {1'b1, bin_to_channel(tag[S_LAST].bin)};
    start_receive.crc    = reverse24(s24_crc_init);

    wb_enable = tag[S_LAST].valid;
    wb_shared = s24_shared;
    wb_phase  = s24_phase;

    // A sync word found on one sample phase waits one sample as CAND. The
    // other phase takes the packet only if it finds the same word with a
    // wider eye, because the first phase to match is often the worse one.
    if (s24_search) begin
      if (s24_found) begin
        wb_shared          = SHARED_RESET;
        wb_shared.state    = CAND;
        wb_shared.par      = tag[S_LAST].par;
        wb_shared.strength = own_strength;
        wb_shared.aa       = s24_adv ? ADV_ACCESS_ADDRESS : s24_aa;
        wb_shared.adv      = s24_adv;
        wb_shared.hit      = s24_hit;
        wb_shared.slot     = s24_hit ? s24_slot : '0;
        wb_shared.ts_lo    = s24_ts_lo;
        wb_shared.power    = PSUM_W'(c24_search.amp);
        wb_phase           = CTX_W'(start_receive);
      end
    end else if (s24_cand) begin
      if (s24_found && s24_agrees && s24_wider) begin
        wb_shared          = SHARED_RESET;
        wb_shared.state    = RX;
        wb_shared.par      = tag[S_LAST].par;
        wb_shared.strength = own_strength;
        wb_shared.aa       = s24_aa;
        wb_shared.adv      = s24_adv;
        wb_shared.hit      = s24_hit;
        wb_shared.slot     = s24_hit ? s24_slot : '0;
        wb_shared.ts_lo    = s24_ts_lo;
        wb_phase           = CTX_W'(start_receive);
      end else begin
        wb_shared.state = RX;
        wb_shared.since = 2'd1;
        wb_shared.power = '0;
        wb_phase        = CTX_W'(SEARCH_RESET);
      end
    end else begin
      wb_shared.since = (s24_shared.since == 2'd3) ? 2'd3 : s24_shared.since + 1'b1;
      if (s24_rx_other) begin
        wb_phase = CTX_W'(SEARCH_RESET);
        if (reject) wb_shared.state = DROP;
      end else if (s24_end) begin
        wb_shared = SHARED_RESET;
        wb_phase  = CTX_W'(SEARCH_RESET);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  assign inc_syncs      = tag[S_LAST].valid && s24_sync;
  assign inc_alias      = tag[S_LAST].valid && reject;
  assign inc_packets    = desc_valid;
  assign inc_crc_errors = desc_valid && !desc.crc_ok;

endmodule
