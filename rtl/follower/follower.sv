// ============================================================================
// follower.sv
// Connection follower, request parser and event loop
// ============================================================================

module follower
  import hb_pkg::*;
  import hb_regs_pkg::*;
#(
  parameter int SLOTS          = 48,
  parameter int DECODE_LATENCY = 17_600     // samples, decode and combine
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_issue,     // rst again, from a register of its own for the issue stall
  input  logic [63:0] ts_now,
  input  logic        resume,

  input  pkt_desc_t   in_desc,
  input  logic        in_desc_valid,
  output logic        in_desc_ready,
  input  pay_word_t   in_pay,
  input  logic        in_pay_valid,
  output logic        in_pay_ready,

  output pkt_desc_t   out_desc,
  output logic        out_desc_valid,
  input  logic        out_desc_ready,
  output pay_word_t   out_pay,
  output logic        out_pay_valid,
  input  logic        out_pay_ready,

  output rec_word_t   rec,
  output logic        rec_valid,
  input  logic        rec_ready,

  input  ctrl_pdu_t     ctrl_in,
  input  logic          ctrl_in_valid,
  output logic          ctrl_in_ready,
  output slot_release_t slot_release,

  output tbl_cmd_t    tbl_cmd,
  output logic        tbl_cmd_valid,
  input  tbl_rsp_t    tbl_rsp,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int TW     = 36;                 // stored timestamp bits
  localparam int NW     = 34;                 // next-event timestamp bits
  localparam int STAGES = 13;
  localparam int SW     = $clog2(SLOTS);

  localparam int UNIT_SAMPLES       = 110_000;  // 1.25 ms
  localparam int WIDEN_BASE         = 2_816;    // 32 us
  localparam int WINDOW_GUARD       = 1_100;    // W at most I/2 less this
  localparam int CHAIN_DELAY        = 10 * 8 * 88 + 150 * 88;  // packet overhead and T_IFS
  localparam int CHAIN_TOLERANCE    = 264;      // 3 us
  localparam int LONGEST_PDU        = 187_000;
  localparam int DECIDE             = LONGEST_PDU + DECODE_LATENCY;
  localparam int START_LIMIT        = 212_960 - 13_200;  // T_IFS, longest PDU, T_IFS past chain_next
  localparam int TRACKING_TIMEOUT   = 32 * 88_000_000;   // 32 s, the longest supervision timeout
  localparam int WRONG_LIMIT        = 3;
  localparam int UNESTABLISHED      = 6;        // events without an anchor before release
  localparam int LEGACY_DELAY       = UNIT_SAMPLES;
  localparam int AUX_DELAY          = 2 * UNIT_SAMPLES;
  localparam int REQUEST_LENGTH     = 34;

  // The sync timestamp marks the first bit after the access address, so a
  // request ends (header, payload and CRC) byte times after it
  localparam int REQUEST_AIRTIME    = (2 + REQUEST_LENGTH + 3) * 8 * 88;

  // The transmit window bounds the first packet's start, and its sync
  // timestamp comes a preamble and access address later
  localparam int FIRST_SYNC         = REQUEST_AIRTIME + (1 + 4) * 8 * 88;

  localparam int QUEUE_DEPTH        = 16;
  localparam int QUEUE_LIMIT        = QUEUE_DEPTH - STAGES - 1;

  localparam logic [16:0] UNIT_CONSTANT = 17'd110_000;

  localparam logic [7:0] RELEASE_TIMEOUT   = 8'd0;
  localparam logic [7:0] RELEASE_TERMINATE = 8'd1;
  localparam logic [7:0] RELEASE_PHY       = 8'd2;
  localparam logic [7:0] RELEASE_REPLACED  = 8'd3;

  // ==========================================================================
  // Table entry
  // ==========================================================================
  typedef enum logic [1:0] {
    PEND_MAP  = 2'd0,
    PEND_CONN = 2'd1,
    PEND_PHY  = 2'd2
  } pend_kind_e;

  typedef enum logic [3:0] {
    CTRL_NONE        = 4'd0,
    CTRL_MAP         = 4'd1,
    CTRL_CONN        = 4'd2,
    CTRL_PHY         = 4'd3,
    CTRL_TERMINATE   = 4'd4,
    CTRL_START_ENC   = 4'd5,
    CTRL_PAUSE_ENC   = 4'd6,
    CTRL_MAP_UNKNOWN = 4'd7,
    CTRL_REPLACE     = 4'd8,
    CTRL_CONN_UNKNOWN = 4'd9,
    CTRL_PAUSE_RSP   = 4'd10
  } control_e;

  // Read at stage 1, written at stage 9
  typedef struct packed {
    logic        active;
    logic        established;
    logic        terminate;
    logic        csa2;
    logic        csa_known;
    logic        bank;
    logic        open;
    logic        anchored;
    logic        counted;
    logic        parity;
    logic        counted_prev;
    logic        parity_prev;
    logic        doubt_central;
    logic        doubt_peripheral;
    logic        closed;
    logic        md_last;
    logic [2:0]  unanchored;
    logic        unchecked;
    logic        reacquire;
    logic        update;
    logic        update_next;
    logic        provisional;
    logic [1:0]  wrong;
    logic [5:0]  unmapped;
    logic [15:0] counter;
    logic        sn_central_valid;
    logic        sn_central;
    logic        sn_peripheral_valid;
    logic        sn_peripheral;
    logic        enc_armed;
    logic        readable;
    logic        enc_central;
    logic        enc_peripheral;
    logic        last_enc_central;
    logic        last_enc_peripheral;
    logic        pending;
    pend_kind_e  pend_kind;
    logic [15:0] pend_instant;
    logic [3:0]  resume_step;
    logic [5:0]  resume_hop;
    logic        tracking;
    logic        confirmed;
    logic        armed;
    logic        modulo;
    logic [5:0]  prev_channel;
    logic [3:0]  start_pointer;
    logic [4:0]  start_count;
    logic [3:0]  start_sequence;
  } state_t;

  // Last event anchored without DESYNC after another such event
  typedef struct packed {
    logic [15:0]   counter;
    logic [TW-1:0] anchor;
    logic [5:0]    unmapped;
  } sync_t;

  // Written by RECOVER, applied at the next event start that fits
  typedef struct packed {
    logic [TW-1:0] window_start;
    logic [18:0]   window_width;
    logic [15:0]   counter;
    logic [5:0]    channel;
    logic [5:0]    unmapped;
    logic [28:0]   interval;
    logic          counter_valid;
    logic          modulo;
    logic          provisional;
    logic          changed;
  } schedule_t;

  typedef struct packed {
    logic [TW-1:0] anchor;
    logic [TW-1:0] last_anchor;
    logic [TW-1:0] last_heard;
    logic [TW-1:0] chain_next;
    logic [24:0]   window_extra;
  } times_t;

  // The last anchor and last packet times have their own memories, written
  // only when they change, so that they leave the lane early
  typedef struct packed {
    logic [TW-1:0] anchor;
    logic [24:0]   window_extra;
  } anchor_t;

  typedef struct packed {
    logic [31:0] aa;
    logic [4:0]  hop;
    logic [2:0]  sca;
    logic [31:0] timeout;
    logic [28:0] interval;
  } conf_t;

  typedef struct packed {
    logic [36:0] map;
    logic [5:0]  used;
  } map_t;

  // Read at stage 1, written at stage 13
  typedef struct packed {
    logic [TW-1:0] window_start;
    logic [27:0]   window_width;
    logic [29:0]   prev_span;
  } window_t;

  typedef struct packed {
    logic [5:0] channel;
    logic [5:0] channel_prev;
    logic [5:0] channel_alt;
  } chan_t;

  // Read at stage 5, written at stage 9. A map update keeps its map in
  // {offset[7:0], interval} and its used count in size[5:0], a PHY update its
  // PHYs in size[5:0].
  typedef struct packed {
    logic [28:0] interval;
    logic [28:0] offset;
    logic [24:0] size;
    logic [31:0] timeout;
  } pend_t;

  function automatic logic [36:0] pend_map(pend_t pend);
    return {pend.offset[7:0], pend.interval};
  endfunction

  typedef struct packed {
    logic          active;
    logic          open;
    logic [NW-1:0] time_due;
  } next_t;

  // ==========================================================================
  // Loop lane
  // ==========================================================================
  typedef struct packed {
    logic              valid;
    follow_op_e        op;
    logic              engine_write;
    logic [SLOT_W-1:0] slot;
    logic              from_packet;
    logic              first;
    logic [TW-1:0]     time_packet;
    logic [5:0]        channel;
    logic [5:0]        channel_other;
    logic [15:0]       header;
    logic              crc_ok;
    control_e          control;
    logic              decrypted;
    logic [15:0]       instant;

    state_t            st;
    times_t            tm;
    conf_t             cf;
    window_t           wn;
    chan_t             ch;
    pend_t             pe;
    sync_t             sy;
    schedule_t         rs;

    // stage 4
    logic [TW-1:0]     d_start;
    logic [TW-1:0]     d_heard;
    logic [TW-1:0]     remaining;
    logic [TW-1:0]     shift;
    logic              shift_over;
    logic [15:0]       instant_gap;
    logic [15:0]       step_weight;
    logic [15:0]       step_mask;
    logic [TW-1:0]     open_end;
    logic [5:0]        hop_step;
    logic [9:0]        widen_factor;
    logic [TW-1:0]     elapsed_base;
    logic [TW-1:0]     window_start_old;
    logic [TW-1:0]     d_chain;
    logic [17:0]       chain_delay;
    logic [TW-1:0]     d_apply;

    // stage 5
    logic              in_current;
    logic              in_window;
    logic              in_previous;
    logic              newer;
    logic              start_test;
    logic              fits;
    logic [15:0]       fit_counter;
    logic [5:0]        fit_unmapped;
    logic              step;
    logic [TW-1:0]     advance;
    logic [15:0]       count_step;
    logic [TW-1:0]     close_time;
    logic              chained;

    // stage 6
    logic [TW-1:0]     anchor_next;
    logic [15:0]       counter_next;
    logic [5:0]        unmapped_next;
    logic [TW-1:0]     elapsed_next;
    logic [TW-1:0]     idle;
    logic              apply;
    logic [15:0]       label_counter;
    direction_e        label_dir;
    logic [7:0]        label_flags;
    logic              reanchor;
    logic              accept;
    logic              first_packet;
    logic              late_first;
    logic              outside;
    logic [5:0]        predicted;
    logic              start_reacquire;
    logic              decided_csa1;
    logic              recovered;
    logic              stray;
    logic              opens;
    logic              good;
    logic              sync_event;

    // stage 7
    logic              apply_map;
    logic              apply_conn;
    logic              leave;
    logic              expired;
    logic [2:0]        unanchored_next;
    logic              unanchored_full;
    logic              record;
    logic [3:0]        ring_pointer;
    logic              engine_request;
    logic              sync_write;
    logic              recover_write;

    // stage 8
    logic              moved;
    logic              reopen;
    logic              missed;
    logic              release_slot;
    logic [7:0]        release_reason;
    logic              resume_done;
    logic [31:0]       elapsed;
    logic [TW-1:0]     anchor_low;
    logic [TW-1:0]     span;
    logic [25:0]       extra_total;
    logic [TW-1:0]     chain_end;
    logic [21:0]       widen_cap;

    // stages 9 to 11
    logic [27:0]       product_low;
    logic [23:0]       product_high;
    logic [21:0]       widen;
    logic [TW-1:0]     window_start;
    logic [27:0]       window_width;
    logic [29:0]       prev_span;
  } lane_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // (ppm + 50) x 2^20 / 10^6 rounded up, so that the shift by 20 scales by
  // no less than 10^-6. With ppm + 50 alone a 4 s window fell 6,153 samples
  // short at 550 ppm.
  function automatic logic [9:0] widen_per_sca(logic [2:0] sca);
    case (sca)
      3'd0:    return 10'd577;
      3'd1:    return 10'd315;
      3'd2:    return 10'd210;
      3'd3:    return 10'd158;
      3'd4:    return 10'd132;
      3'd5:    return 10'd105;
      3'd6:    return 10'd84;
      default: return 10'd74;
    endcase
  endfunction

  function automatic logic [5:0] add37(logic [5:0] a, logic [5:0] b);
    logic [6:0] sum;
    sum = 7'(a) + 7'(b);
    return (sum >= 7'd37) ? 6'(sum - 7'd37) : 6'(sum);
  endfunction

  // Halving modulo 37, the inverse of doubling
  function automatic logic [5:0] half37(logic [5:0] value);
    return value[0] ? 6'((7'(value) + 7'd37) >> 1) : value >> 1;
  endfunction

  // hop * 2^15 mod 37, the hop step of the first RESUME pass (2^15 mod 37 = 23)
  function automatic logic [5:0] hop_first_step(logic [4:0] hop);
    case (hop)
      5'd0: return 6'd0;    5'd1: return 6'd23;   5'd2: return 6'd9;    5'd3: return 6'd32;
      5'd4: return 6'd18;   5'd5: return 6'd4;    5'd6: return 6'd27;   5'd7: return 6'd13;
      5'd8: return 6'd36;   5'd9: return 6'd22;   5'd10: return 6'd8;   5'd11: return 6'd31;
      5'd12: return 6'd17;  5'd13: return 6'd3;   5'd14: return 6'd26;  5'd15: return 6'd12;
      5'd16: return 6'd35;  5'd17: return 6'd21;  5'd18: return 6'd7;   5'd19: return 6'd30;
      5'd20: return 6'd16;  5'd21: return 6'd2;   5'd22: return 6'd25;  5'd23: return 6'd11;
      5'd24: return 6'd34;  5'd25: return 6'd20;  5'd26: return 6'd6;   5'd27: return 6'd29;
      5'd28: return 6'd15;  5'd29: return 6'd1;   5'd30: return 6'd24;  5'd31: return 6'd10;
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] popcount37(logic [36:0] bits);
    popcount37 = '0;
    for (int i = 0; i < 37; i++) popcount37 += 6'(bits[i]);
  endfunction

  // ==========================================================================
  // Timestamp, reset sweep
  // ==========================================================================
  logic [63:0] now;
  always_ff @(posedge clk) now <= ts_now;

  // A stored timestamp back to 64 bits, taken as the nearest to now
  function automatic logic [63:0] widen_time(logic [TW-1:0] value);
    logic [TW-1:0] delta;
    delta = value - now[TW-1:0];
    return now + {{(64 - TW){delta[TW-1]}}, delta};
  endfunction

  logic              init_busy;
  logic [SLOT_W-1:0] init_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_slot <= '0;
    end else if (init_busy) begin
      init_slot <= init_slot + 1'b1;
      if (init_slot == SLOT_W'(SLOTS - 1)) init_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic              enable;
  logic [SLOT_W-1:0] slot_select;
  logic [31:0]       count_created, count_released, count_insert_failed, count_no_slot;
  logic [31:0]       count_missed, count_desync, count_outside, count_reacquire;
  logic [31:0]       count_phy_left, count_labelled;
  logic [7:0]        slots_in_use;
  logic [22:0]       slot_status [SLOTS];
  logic              resume_running;
  logic              build_busy;

  always_ff @(posedge clk) begin
    logic [7:0] offset;
    reg_rsp <= REG_RSP_IDLE;
    offset  = reg_req.addr[7:0];
    if (rst) begin
      enable      <= 1'b1;
      slot_select <= '0;
    end else if (reg_req.strobe && reg_req.addr[15:8] == BASE_FOLLOWER[15:8]) begin
      reg_rsp.ack <= 1'b1;
      if (reg_req.write) begin
        case (offset)
          8'h00:   enable      <= reg_req.wdata[0];
          8'h08:   slot_select <= reg_req.wdata[SLOT_W-1:0];
          default: reg_rsp.err <= 1'b1;
        endcase
      end else begin
        case (offset)
          8'h00: reg_rsp.rdata <= {31'b0, enable};
          8'h04: reg_rsp.rdata <= {8'b0, 8'(SLOTS), 6'b0, build_busy, resume_running,
                                   slots_in_use};
          8'h08: reg_rsp.rdata <= {25'b0, slot_select};
          8'h0C: reg_rsp.rdata <= (slot_select < SLOT_W'(SLOTS))
                                  ? {slot_status[SW'(slot_select)][22:7], 9'b0,
                                     slot_status[SW'(slot_select)][6:0]}
                                  : 32'b0;
          8'h10: reg_rsp.rdata <= count_created;
          8'h14: reg_rsp.rdata <= count_released;
          8'h18: reg_rsp.rdata <= count_insert_failed;
          8'h1C: reg_rsp.rdata <= count_no_slot;
          8'h20: reg_rsp.rdata <= count_missed;
          8'h24: reg_rsp.rdata <= count_desync;
          8'h28: reg_rsp.rdata <= count_outside;
          8'h2C: reg_rsp.rdata <= count_reacquire;
          8'h30: reg_rsp.rdata <= count_phy_left;
          8'h34: reg_rsp.rdata <= count_labelled;
          default: reg_rsp.err <= 1'b1;
        endcase
      end
    end
  end

  // ==========================================================================
  // Table memories
  // ==========================================================================
  lane_t s [1:STAGES];

  (* ram_style = "block", no_rw_check *) state_t  state_ram  [SLOTS];
  (* ram_style = "block", no_rw_check *) anchor_t anchor_ram [SLOTS];
  (* ram_style = "block", no_rw_check *) logic [TW-1:0] last_anchor_ram [SLOTS];
  (* ram_style = "block", no_rw_check *) logic [TW-1:0] last_heard_ram  [SLOTS];
  (* ram_style = "block", no_rw_check *) logic [TW-1:0] chain_ram       [SLOTS];
  (* ram_style = "block", no_rw_check *) conf_t   conf_ram   [SLOTS];
  (* ram_style = "block", no_rw_check *) map_t    map_ram    [SLOTS];
  (* ram_style = "block", no_rw_check *) pend_t   pend_ram   [SLOTS];
  (* ram_style = "block", no_rw_check *) window_t window_ram [SLOTS];
  (* ram_style = "block", no_rw_check *) chan_t   chan_ram   [SLOTS];
  (* ram_style = "block", no_rw_check *) next_t   next_ram   [SLOTS];
  (* ram_style = "block", no_rw_check *) sync_t     sync_ram     [SLOTS];
  (* ram_style = "block", no_rw_check *) schedule_t schedule_ram [SLOTS];

  state_t  state_q;
  anchor_t anchor_q;
  logic [TW-1:0] last_anchor_q, last_heard_q, chain_q;
  conf_t   conf_q;
  map_t    map_q;
  pend_t   pend_q;
  window_t window_q;
  chan_t   chan_q;
  sync_t     sync_q;
  schedule_t schedule_q;

  always_ff @(posedge clk) begin
    state_q  <= state_ram[SW'(s[1].slot)];
    anchor_q      <= anchor_ram[SW'(s[1].slot)];
    last_anchor_q <= last_anchor_ram[SW'(s[1].slot)];
    last_heard_q  <= last_heard_ram[SW'(s[1].slot)];
    chain_q       <= chain_ram[SW'(s[1].slot)];
    conf_q   <= conf_ram[SW'(s[1].slot)];
    map_q    <= map_ram[SW'(s[1].slot)];
    window_q <= window_ram[SW'(s[1].slot)];
    chan_q   <= chan_ram[SW'(s[1].slot)];
    sync_q     <= sync_ram[SW'(s[1].slot)];
    schedule_q <= schedule_ram[SW'(s[1].slot)];
    pend_q   <= pend_ram[SW'(s[5].slot)];
  end

  // Early write back, stage 8
  logic          early_state, early_conf, early_map, early_pend, early_sync, early_schedule;
  sync_t         early_sync_data;
  schedule_t     early_schedule_data;
  logic          early_last_anchor, early_last_heard;
  logic [TW-1:0] early_chain_data;
  logic [SW-1:0] early_slot;
  state_t        early_state_data;
  anchor_t       early_anchor_data;
  logic [TW-1:0] early_last_anchor_data, early_last_heard_data;
  conf_t         early_conf_data;
  map_t          early_map_data;
  pend_t         early_pend_data;

  always_ff @(posedge clk) begin
    if (early_state) begin
      state_ram[early_slot]  <= early_state_data;
      anchor_ram[early_slot] <= early_anchor_data;
    end
    if (early_last_anchor) last_anchor_ram[early_slot] <= early_last_anchor_data;
    if (early_last_heard) begin
      last_heard_ram[early_slot] <= early_last_heard_data;
      chain_ram[early_slot]      <= early_chain_data;
    end
    if (early_conf) conf_ram[early_slot] <= early_conf_data;
    if (early_map)  map_ram[early_slot]  <= early_map_data;
    if (early_pend) pend_ram[early_slot] <= early_pend_data;
    if (early_sync) sync_ram[early_slot] <= early_sync_data;
    if (early_schedule) schedule_ram[early_slot] <= early_schedule_data;
  end

  // Late write back, stage 12
  logic          late_window, late_chan, late_next;
  logic [SW-1:0] late_slot;
  window_t       late_window_data;
  chan_t         late_chan_data;
  next_t         late_next_data;

  always_ff @(posedge clk) begin
    if (late_window) window_ram[late_slot] <= late_window_data;
    if (late_chan)   chan_ram[late_slot]   <= late_chan_data;
    if (late_next)   next_ram[late_slot]   <= late_next_data;
  end

  // ==========================================================================
  // Packet path requests (driven by the packet path below)
  // ==========================================================================
  logic          request_valid;
  lane_t         request_lane;
  logic          request_taken;
  conf_t         request_conf;
  map_t          request_map;
  pend_t         request_pend;
  logic          request_csa2, request_known;
  logic [TW-1:0] request_end;
  logic [24:0]   request_extra;

  // A control PDU on its way from the packet path holds its slot's CLOSE,
  // and a control PDU caught by a clock gap holds RESUME
  logic              control_hold, control_frozen;
  logic [SLOT_W-1:0] control_slot;

  // ==========================================================================
  // Scan
  // ==========================================================================
  logic [SLOT_W-1:0] scan_slot, scan_slot_read, scan_slot_held;
  next_t             scan_q, scan_held;
  logic [NW-1:0]     due_diff;
  logic              scan_hold;
  logic              hit_valid, hit_open;
  logic [SLOT_W-1:0] hit_slot;
  logic              ghost_valid [2];
  logic [SLOT_W-1:0] ghost_slot [2];

  assign due_diff = now[NW-1:0] - scan_held.time_due;

  always_ff @(posedge clk) begin
    scan_q         <= next_ram[SW'(scan_slot)];
    scan_slot_read <= scan_slot;
    scan_held      <= scan_q;
    scan_slot_held <= scan_slot_read;
    if (rst || scan_slot == SLOT_W'(SLOTS - 1)) scan_slot <= '0;
    else                                         scan_slot <= scan_slot + 1'b1;

    hit_valid <= !rst && !scan_hold && scan_held.active && !due_diff[NW-1];
    hit_slot  <= scan_slot_held;
    hit_open  <= scan_held.open;

    // Slots whose next-event word was written after the hit's read
    ghost_valid[0] <= s[STAGES].valid;
    ghost_slot[0]  <= s[STAGES].slot;
    ghost_valid[1] <= ghost_valid[0];
    ghost_slot[1]  <= ghost_slot[0];
  end

  // ==========================================================================
  // RESUME sequencer
  // ==========================================================================
  logic [SLOTS-1:0]  resume_todo, resume_first;
  logic [SLOT_W-1:0] resume_slot;

  logic resume_seen;

  always_ff @(posedge clk) begin
    resume_running <= |resume_todo;
    resume_seen    <= resume;
  end

  always_ff @(posedge clk) begin
    if (rst || resume_slot == SLOT_W'(SLOTS - 1)) resume_slot <= '0;
    else                                           resume_slot <= resume_slot + 1'b1;
    scan_hold <= rst || init_busy || !enable || resume || resume_seen || resume_running;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic [4:0]        queue_fill;
  logic              build_start;
  logic [SLOT_W-1:0] build_busy_slot;

  logic  issue_stall, issue_resume, issue_request, issue_scan;
  lane_t issue_lane;

  // The interlock is evaluated one clock ahead for each candidate's slot:
  // a slot is blocked next clock when it sits in stages 1 to 12 now, is
  // being issued now or has its list under construction. The issue term is
  // kept apart to stay short.
  function automatic logic staged_next(logic [SLOT_W-1:0] slot);
    staged_next = build_busy && build_busy_slot == slot;
    for (int k = 1; k < STAGES; k++) staged_next |= s[k].valid && s[k].slot == slot;
  endfunction

  logic              resume_candidate, resume_candidate_first, resume_blocked;
  logic              request_blocked, hit_blocked, issue_full;
  logic [2:0]        resume_staged, request_staged, hit_staged;
  logic              engine_valid, engine_recover, engine_blocked, issue_engine;
  logic              engine_request, engine_arm, engine_request_recover;
  logic [SLOT_W-1:0] engine_slot, engine_request_slot;
  logic [1:0]        engine_staged;
  logic [SLOT_W-1:0] resume_slot_next, request_slot;

  // The slot after resume_slot, kept in a flip-flop of its own so that the
  // interlock compare of the next RESUME candidate starts from a register
  always_ff @(posedge clk) begin
    if (rst)                                         resume_slot_next <= SLOT_W'(1);
    else if (resume_slot_next == SLOT_W'(SLOTS - 1)) resume_slot_next <= '0;
    else                                             resume_slot_next <= resume_slot_next + 1'b1;
  end

  always_ff @(posedge clk) begin
    resume_candidate       <= resume_todo[SW'(resume_slot_next)]
                              && !(s[STAGES].valid && s[STAGES].op == OP_RESUME
                                   && s[STAGES].resume_done && s[STAGES].slot == resume_slot_next);
    resume_candidate_first <= resume_first[SW'(resume_slot_next)];
    resume_staged <= {staged_next(resume_slot_next),
                      issue_lane.valid && issue_lane.slot == resume_slot_next, 1'b0};
    request_staged <= {staged_next(request_slot),
                       issue_lane.valid && issue_lane.slot == request_slot, 1'b0};
    engine_staged  <= {staged_next(engine_slot),
                       issue_lane.valid && issue_lane.slot == engine_slot};
    hit_staged <= {staged_next(scan_slot_held),
                   issue_lane.valid && issue_lane.slot == scan_slot_held,
                   (s[STAGES].valid && s[STAGES].slot == scan_slot_held)
                   || (ghost_valid[0] && ghost_slot[0] == scan_slot_held)
                   || (ghost_valid[1] && ghost_slot[1] == scan_slot_held)
                   || (scan_held.open && control_hold && scan_slot_held == control_slot)};

    // One more operation may be issued before the stall takes effect
    issue_full <= queue_fill >= 5'(QUEUE_LIMIT);
  end

  assign resume_blocked = |resume_staged;
  assign request_blocked = |request_staged;
  assign hit_blocked     = |hit_staged;

  assign engine_blocked  = |engine_staged;

  // rst_issue equals rst in every clock; its own register has few loads, so it
  // sits beside this logic instead of wherever the reset's fan-out puts rst
  assign issue_stall   = rst_issue || init_busy || issue_full;
  // Priority: RESUME, then the engine, then the scan hit, then the packet path
  assign issue_resume  = !issue_stall && !control_frozen && resume_candidate && !resume_blocked;
  assign issue_engine  = !issue_stall && !issue_resume && engine_valid && !engine_blocked;
  assign issue_scan    = !issue_stall && !issue_resume && !issue_engine && hit_valid && !scan_hold
                         && !resume && !hit_blocked;
  assign issue_request = !issue_stall && !issue_resume && !issue_engine && !issue_scan
                         && request_valid && !request_blocked;
  assign request_taken = issue_request;

  always_comb begin
    issue_lane = '0;
    if (issue_resume) begin
      issue_lane.valid = 1'b1;
      issue_lane.op    = OP_RESUME;
      issue_lane.slot  = resume_slot;
      issue_lane.first = resume_candidate_first;
    end else if (issue_engine) begin
      issue_lane.valid        = 1'b1;
      issue_lane.op           = OP_ENGINE;
      issue_lane.engine_write = engine_recover;
      issue_lane.slot         = engine_slot;
    end else if (issue_scan) begin
      issue_lane.valid = 1'b1;
      issue_lane.op    = hit_open ? OP_CLOSE : OP_OPEN;
      issue_lane.slot  = hit_slot;
    end else if (issue_request) begin
      issue_lane       = request_lane;
      issue_lane.valid = 1'b1;
    end
  end

  // ==========================================================================
  // Stages 1 to 3, table read
  // ==========================================================================
  map_t map_s3;

  always_ff @(posedge clk) begin
    s[1] <= issue_lane;
    s[2] <= s[1];
    map_s3 <= map_q;

    s[3]    <= s[2];
    s[3].st <= state_q;
    s[3].tm <= '{anchor: anchor_q.anchor, last_anchor: last_anchor_q, last_heard: last_heard_q,
                 chain_next: chain_q, window_extra: anchor_q.window_extra};
    s[3].cf <= conf_q;
    s[3].wn <= window_q;
    s[3].ch <= chan_q;
    s[3].sy <= sync_q;
    s[3].rs <= schedule_q;

    // A CREATE loads only the fields that its first window needs. The rest of
    // its row is written at stage 9 from request_conf and request_end.
    if (s[2].op == OP_CREATE) begin
      s[3].st              <= '0;
      s[3].st.active       <= 1'b1;
      s[3].st.prev_channel <= CHAN_NONE;
      s[3].st.csa2         <= request_csa2;
      s[3].st.csa_known    <= request_known;
      s[3].st.unmapped     <= 6'(request_conf.hop);
      s[3].tm.anchor       <= s[2].time_packet;
      s[3].tm.last_anchor  <= request_end;
      s[3].tm.window_extra <= request_extra;
      s[3].cf.sca          <= request_conf.sca;
      s[3].cf.interval     <= request_conf.interval;
      s[3].wn              <= '0;
      s[3].ch              <= '{CHAN_NONE, CHAN_NONE, CHAN_NONE};
    end
    if (rst) for (int k = 1; k <= 3; k++) s[k].valid <= 1'b0;
  end

  // ==========================================================================
  // Channel computation, stages 3 to 12
  // ==========================================================================
  logic [5:0]        channel_result, channel_direct;
  logic              build_bank;
  logic [SLOT_W-1:0] build_slot;
  logic [36:0]       build_map;

  follower_channel #(.SLOTS(SLOTS)) u_channel (
    .clk, .rst,
    .in_slot         (s[3].slot),
    .in_bank         (s[3].st.bank),
    .in_counter      (s[3].st.counter),
    .in_ident        (s[3].cf.aa[31:16] ^ s[3].cf.aa[15:0]),
    .in_unmapped     (s[3].st.unmapped),
    .in_csa2         (s[3].st.csa2),
    .in_map          (map_s3.map),
    .in_used         (map_s3.used),
    .out_channel     (channel_result),
    .out_csa1_direct (channel_direct),
    .build_start, .build_slot, .build_bank, .build_map,
    .build_busy, .build_busy_slot
  );

  // ==========================================================================
  // Re-acquisition engine
  // ==========================================================================
  logic [3:0] recover_sequence;
  schedule_t  recover_result;

  follower_recover #(.SLOTS(SLOTS)) u_recover (
    .clk, .rst,
    .request_valid        (!init_busy && s[9].valid && s[9].engine_request),
    .request_slot         (s[9].slot),
    .release_valid        (!init_busy && s[9].valid && s[9].release_slot),
    .release_slot         (s[9].slot),
    .ring_write           (!init_busy && s[9].valid && s[9].record),
    .ring_slot            (s[9].slot),
    .ring_pointer         (s[9].ring_pointer),
    .ring_time            (s[9].time_packet),
    .ring_channel         (s[9].channel),
    .ring_counter         (s[9].label_counter),
    .op_request           (engine_request),
    .op_recover           (engine_request_recover),
    .op_slot              (engine_request_slot),
    .op_taken             (issue_engine),
    .fetch_seen           (s[3].valid && s[3].op == OP_ENGINE && !s[3].engine_write),
    .fetch_active         (s[3].st.active),
    .fetch_reacquire      (s[3].st.reacquire),
    .fetch_update         (s[3].st.update),
    .fetch_interval       (s[3].cf.interval),
    .fetch_csa2           (s[3].st.csa2),
    .fetch_checked        (s[3].st.csa_known && !s[3].st.unchecked),
    .fetch_sequence       (s[3].st.start_sequence),
    .fetch_pointer        (s[3].st.start_pointer),
    .fetch_count          (s[3].st.start_count),
    .fetch_ident          (s[3].cf.aa[31:16] ^ s[3].cf.aa[15:0]),
    .fetch_hop            (s[3].cf.hop),
    .fetch_factor         (widen_per_sca(s[3].cf.sca)),
    .fetch_map            (map_s3.map),
    .fetch_used           (map_s3.used),
    .fetch_sync_counter   (s[3].sy.counter),
    .fetch_sync_time      (s[3].sy.anchor),
    .fetch_sync_unmapped  (s[3].sy.unmapped),
    .result_window_start  (recover_result.window_start),
    .result_window_width  (recover_result.window_width),
    .result_counter       (recover_result.counter),
    .result_channel       (recover_result.channel),
    .result_unmapped      (recover_result.unmapped),
    .result_interval      (recover_result.interval),
    .result_counter_valid (recover_result.counter_valid),
    .result_modulo        (recover_result.modulo),
    .result_provisional   (recover_result.provisional),
    .result_changed       (recover_result.changed),
    .result_sequence      (recover_sequence),
    .attempt_done         (),
    .attempt_clocks       (),
    .attempt_evaluations  ()
  );

  assign early_schedule_data = recover_result;

  // The engine's request is held here, near the issue logic. The slot is
  // taken a clock before the request is raised, so that its interlock is
  // staged in time.
  always_ff @(posedge clk) begin
    engine_arm <= !rst && engine_request;
    if (engine_request) begin
      engine_slot    <= engine_request_slot;
      engine_recover <= engine_request_recover;
    end
    if (rst)               engine_valid <= 1'b0;
    else if (engine_arm)   engine_valid <= 1'b1;
    else if (issue_engine) engine_valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 4, differences
  // ==========================================================================
  always_ff @(posedge clk) begin
    logic [3:0]  step_index;
    logic [44:0] shifted;
    s[4] <= s[3];
    step_index = s[3].first ? 4'd15 : s[3].st.resume_step;
    shifted    = 45'(s[3].cf.interval) << step_index;

    s[4].d_start      <= s[3].time_packet - s[3].wn.window_start;
    s[4].d_heard      <= s[3].time_packet - s[3].tm.last_heard;
    s[4].remaining    <= now[TW-1:0] - s[3].tm.anchor;
    s[4].shift        <= TW'(shifted);
    s[4].shift_over   <= |shifted[44:TW-1];
    s[4].instant_gap  <= s[3].st.pend_instant - s[3].st.counter;
    s[4].step_weight  <= 16'd1 << step_index;
    s[4].step_mask    <= 16'hFFFF << step_index;
    s[4].open_end     <= s[3].wn.window_start + TW'(s[3].wn.window_width);
    s[4].widen_factor <= widen_per_sca(s[3].cf.sca);
    s[4].elapsed_base <= s[3].tm.anchor - s[3].tm.last_anchor;
    s[4].window_start_old <= s[3].wn.window_start;
    s[4].d_chain      <= s[3].time_packet - s[3].tm.chain_next;
    s[4].d_apply      <= s[3].time_packet - s[3].rs.window_start;
    s[4].chain_delay  <= 18'({s[3].header[15:8], 9'd0}) + 18'({s[3].header[15:8], 7'd0})
                         + 18'({s[3].header[15:8], 6'd0}) + 18'(CHAIN_DELAY);
    if (s[3].op == OP_RESUME) begin
      s[4].st.resume_step <= step_index;
      s[4].hop_step       <= s[3].first ? hop_first_step(s[3].cf.hop) : s[3].st.resume_hop;
    end else begin
      s[4].hop_step       <= 6'(s[3].cf.hop);
    end
    if (rst) s[4].valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 5, window tests and step size
  // ==========================================================================
  always_ff @(posedge clk) begin
    logic [TW-1:0] previous_sum;
    logic          step, allowed;
    logic [3:0]    hit;
    logic [1:0]    entry;
    s[5] <= s[4];
    previous_sum = s[4].d_start + TW'(s[4].wn.prev_span);

    // A provisional result has no end and four entries, the first equal one
    // taken. CHAN_NONE as a full result's channel takes any channel.
    hit   = {s[4].channel == s[4].rs.interval[17:12], s[4].channel == s[4].rs.interval[11:6],
             s[4].channel == s[4].rs.interval[5:0], s[4].channel == s[4].rs.channel};
    entry = (hit[0] || !s[4].rs.provisional) ? 2'd0 : hit[1] ? 2'd1 : hit[2] ? 2'd2 : 2'd3;

    s[5].in_current  <= !s[4].d_start[TW-1];
    s[5].in_window   <= !s[4].d_start[TW-1] && s[4].d_start <= TW'(s[4].wn.window_width);
    s[5].in_previous <= s[4].d_start[TW-1] && !previous_sum[TW-1] && s[4].wn.prev_span != '0;
    s[5].newer       <= !s[4].d_heard[TW-1];
    s[5].start_test  <= s[4].channel != s[4].st.prev_channel
                        || (!s[4].d_chain[TW-1] && s[4].d_chain > TW'(START_LIMIT));
    s[5].fits        <= !s[4].d_apply[TW-1]
                        && (s[4].rs.provisional || s[4].d_apply <= TW'(s[4].rs.window_width))
                        && (!s[4].rs.counter_valid
                            || (s[4].rs.provisional ? |hit
                                : hit[0] || s[4].rs.channel == CHAN_NONE));
    s[5].fit_counter  <= s[4].rs.counter + 16'(entry);
    s[5].fit_unmapped <= entry == 2'd0 ? s[4].rs.unmapped
                       : entry == 2'd1 ? s[4].rs.window_width[5:0]
                       : entry == 2'd2 ? s[4].rs.window_width[11:6]
                       : s[4].rs.window_width[17:12];
    s[5].close_time  <= s[4].open_end + TW'(DECIDE);
    s[5].chained     <= (s[4].d_chain + TW'(CHAIN_TOLERANCE)) <= TW'(2 * CHAIN_TOLERANCE);

    // A RESUME pass steps 2^j events while that stays at or before now and
    // does not pass a pending instant
    allowed = !s[4].st.pending || |(s[4].instant_gap & s[4].step_mask);
    step    = s[4].op == OP_RESUME && s[4].st.active && allowed && !s[4].shift_over
              && !s[4].remaining[TW-1] && s[4].remaining >= s[4].shift;
    s[5].step <= step;
    case (s[4].op)
      OP_CLOSE: begin
        s[5].advance    <= TW'(s[4].cf.interval);
        s[5].count_step <= 16'd1;
      end
      OP_RESUME: begin
        s[5].advance    <= step ? s[4].shift : '0;
        s[5].count_step <= step ? s[4].step_weight : 16'd0;
      end
      default: begin
        s[5].advance    <= '0;
        s[5].count_step <= '0;
      end
    endcase
    if (rst) s[5].valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 6, counter step, event and direction of a packet
  // ==========================================================================
  always_ff @(posedge clk) begin
    lane_t  l;
    state_t st;
    times_t tm;

    l  = s[5];
    st = l.st;
    tm = l.tm;

    l.anchor_next   = tm.anchor + l.advance;
    l.counter_next  = st.counter + l.count_step;
    l.elapsed_next  = l.elapsed_base + l.advance;
    l.unmapped_next = (l.op == OP_CLOSE || l.step) ? add37(st.unmapped, l.hop_step) : st.unmapped;
    l.idle          = l.close_time - tm.last_heard;
    l.apply         = (l.op == OP_CLOSE || l.op == OP_RESUME) && st.active && st.pending
                      && $signed(l.instant_gap - l.count_step) <= 0;

    l.first_packet  = 1'b0;
    l.late_first    = 1'b0;
    l.outside       = 1'b0;
    l.accept        = 1'b0;
    l.reanchor      = 1'b0;
    l.predicted     = CHAN_NONE;
    l.label_dir     = DIR_UNKNOWN;
    l.label_counter = st.counter;

    // An armed slot applies its recovered schedule at its next event start
    // when that start fits, and drops it otherwise
    l.recovered = l.op == OP_PACKET && st.active && st.armed && l.newer && l.start_test && l.fits;
    if (l.op == OP_PACKET && st.active && st.armed && l.newer && l.start_test) st.armed = 1'b0;

    if (l.op == OP_PACKET && st.active) begin
      if (l.in_current) begin
        l.predicted = st.open ? l.ch.channel : CHAN_NONE;
        l.first_packet = !st.counted;
        l.accept    = !st.counted && l.in_window;
        l.outside   = !st.counted && !l.in_window;
        l.label_dir = st.parity ? DIR_PERIPHERAL : DIR_CENTRAL;
        st.counted  = 1'b1;
        st.parity   = !st.parity;
      end else if (l.in_previous) begin
        l.label_counter = st.counter - 16'd1;
        l.predicted     = l.ch.channel_prev;
        l.outside       = !st.counted_prev;
        l.late_first    = !st.counted_prev;
        l.label_dir     = st.parity_prev ? DIR_PERIPHERAL : DIR_CENTRAL;
        st.counted_prev = 1'b1;
        st.parity_prev  = !st.parity_prev;
      end else begin
        l.label_counter = st.counter - 16'd1;
        l.outside       = 1'b1;
      end

      if (l.accept) begin
        st.anchored     = 1'b1;
        st.established  = 1'b1;
        tm.anchor       = l.time_packet;
        tm.window_extra = '0;
      end

      // Recovered schedule: re-anchor as the first packet of event c1
      if (l.recovered) begin
        l.reanchor      = 1'b1;
        l.accept        = 1'b0;
        l.label_counter = l.rs.counter_valid ? l.fit_counter : st.counter;
        l.label_dir     = DIR_CENTRAL;
        l.outside       = 1'b0;
        l.first_packet  = 1'b1;
        l.predicted     = CHAN_NONE;
        if (l.rs.counter_valid) begin
          st.counter  = l.fit_counter;
          st.unmapped = l.fit_unmapped;
          st.modulo   = l.rs.modulo;
        end

        // A provisional counter keeps the search and the old interval. A
        // full result keeps an unread update only while the schedule is the
        // old one.
        if (l.rs.provisional) begin
          st.provisional = 1'b1;
        end else begin
          l.cf.interval   = l.rs.interval;
          st.reacquire    = 1'b0;
          st.tracking     = 1'b0;
          st.start_count  = '0;
          st.wrong        = 2'd0;
          st.confirmed    = 1'b1;
          st.update       = st.update_next || (st.update && !l.rs.changed && l.in_window);
          st.update_next  = 1'b0;
          st.provisional  = 1'b0;
        end
        st.established  = 1'b1;
        st.open         = 1'b1;
        st.anchored     = 1'b1;
        st.counted      = 1'b1;
        st.parity       = 1'b1;
        st.counted_prev = 1'b0;
        st.doubt_central    = 1'b1;
        st.doubt_peripheral = 1'b1;
        tm.anchor       = l.time_packet;
        tm.window_extra = '0;
      end
    end

    // Control PDUs
    if (l.op == OP_CONTROL && st.active) begin
      if (l.decrypted) st.readable = 1'b1;
      case (l.control)
        // An instant already reached applies at once, and the open event
        // is opened again with the new parameters
        CTRL_MAP, CTRL_CONN, CTRL_PHY: begin
          st.pend_kind    = l.control == CTRL_MAP  ? PEND_MAP
                          : l.control == CTRL_CONN ? PEND_CONN : PEND_PHY;
          st.pend_instant = l.instant;
          l.apply         = $signed(l.instant - l.st.counter) <= 0;
          st.pending      = !l.apply;
          if (l.control == CTRL_MAP) st.unchecked = 1'b0;
          if (l.control == CTRL_CONN) begin
            st.update      = 1'b0;
            st.update_next = 1'b0;
          end
        end
        CTRL_TERMINATE:   st.terminate = 1'b1;
        CTRL_START_ENC: begin
          st.enc_armed = 1'b1;
          st.readable  = 1'b0;
        end
        // The peripheral answers LL_PAUSE_ENC_REQ encrypted, so its direction
        // stays encrypted until an LL_PAUSE_ENC_RSP of either side is seen
        CTRL_PAUSE_ENC: begin
          st.enc_armed   = 1'b0;
          st.enc_central = 1'b0;
        end
        CTRL_PAUSE_RSP: begin
          st.enc_armed      = 1'b0;
          st.enc_central    = 1'b0;
          st.enc_peripheral = 1'b0;
        end
        // Once ccm has returned a decrypted control PDU of this slot, it reads
        // the slot's map updates itself
        CTRL_MAP_UNKNOWN: if (!st.readable) st.unchecked = 1'b1;
        // An update heard while tracking waits for the end of the search
        CTRL_CONN_UNKNOWN: if (!st.readable) begin
          if (st.tracking) st.update_next = 1'b1;
          else             st.update      = 1'b1;
        end
        default: ;
      endcase
    end

    l.st = st;
    l.tm = tm;
    s[6] <= l;
    if (rst) s[6].valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 7, channel check, sequence numbers and encryption
  // ==========================================================================
  always_ff @(posedge clk) begin
    lane_t      l;
    state_t     st;
    logic       sn, md, retransmit, desync, encrypted, opens, stray;
    logic [7:0] flags;

    l    = s[6];
    st   = l.st;
    l.pe = l.op == OP_CONTROL ? request_pend : pend_q;
    sn         = l.header[3];
    retransmit = 1'b0;
    desync     = 1'b0;
    encrypted  = 1'b0;
    l.start_reacquire = 1'b0;
    l.decided_csa1    = 1'b0;
    l.stray           = 1'b0;
    l.opens           = 1'b0;
    l.good            = 1'b0;
    l.sync_event      = 1'b0;

    if (l.op == OP_PACKET && l.st.active) begin
      // Channel check, and the algorithm of an unknown advertiser
      if (l.predicted != CHAN_NONE && !st.unchecked) begin
        if (st.csa_known) begin
          desync = l.channel != l.predicted;
        end else if (l.crc_ok && l.first_packet && !l.outside
                     && (l.channel == l.predicted) != (l.channel == l.ch.channel_alt)) begin
          st.csa_known   = 1'b1;
          st.csa2        = l.channel == l.predicted;
          l.decided_csa1 = l.channel != l.predicted;
        end
      end

      // Only an anchor without DESYNC ends re-acquisition, so that a new
      // schedule falling into the old windows does not
      if (l.accept && !desync && !st.provisional) st.reacquire = 1'b0;

      // Stray events, three in a row start re-acquisition
      opens = (l.first_packet || l.late_first) && !l.reanchor && st.established && !st.reacquire;
      stray = opens && (l.outside || desync);
      if (opens)
        st.wrong = stray ? ((st.wrong == 2'(WRONG_LIMIT)) ? st.wrong : st.wrong + 2'd1) : 2'd0;

      l.start_reacquire = stray && (st.wrong == 2'(WRONG_LIMIT) || st.update);
      if (l.start_reacquire) begin
        st.reacquire = 1'b1;
        st.wrong     = 2'd0;
      end
      l.stray      = stray;
      l.opens      = opens;
      l.good       = l.accept && !desync;
      l.sync_event = (l.first_packet || l.late_first) && !l.reanchor;

      // A later packet of an event that does not start T_IFS after the end of
      // the packet heard before it shows a miss in either direction
      if (!l.chained && ((l.in_current && !l.first_packet)
                         || (l.in_previous && !l.late_first))) begin
        st.doubt_central    = 1'b1;
        st.doubt_peripheral = 1'b1;
      end
      if (l.in_current && !l.reanchor) begin
        md         = l.header[4] || !l.crc_ok;
        st.closed  = l.label_dir == DIR_PERIPHERAL && l.chained && !st.md_last && !md;
        st.md_last = md;
      end

      // Sequence numbers and encryption, good CRC and known direction only.
      // An encrypted PDU of a direction in doubt is left to ccm's counter.
      if (l.crc_ok && l.label_dir == DIR_CENTRAL) begin
        retransmit          = st.sn_central_valid && st.sn_central == sn;
        if (st.doubt_central && l.header[15:8] != 8'd0 && st.enc_central) retransmit = 1'b0;
        st.doubt_central    = 1'b0;
        st.sn_central       = sn;
        st.sn_central_valid = 1'b1;
        if (l.header[15:8] != 8'd0) begin
          if (!retransmit && st.enc_armed) st.enc_central = 1'b1;
          encrypted           = retransmit ? st.last_enc_central : st.enc_central;
          st.last_enc_central = encrypted;
        end
      end else if (l.crc_ok && l.label_dir == DIR_PERIPHERAL) begin
        retransmit             = st.sn_peripheral_valid && st.sn_peripheral == sn;
        if (st.doubt_peripheral && l.header[15:8] != 8'd0 && st.enc_peripheral) retransmit = 1'b0;
        st.doubt_peripheral    = 1'b0;
        st.sn_peripheral       = sn;
        st.sn_peripheral_valid = 1'b1;
        if (l.header[15:8] != 8'd0) begin
          if (!retransmit && st.enc_armed) st.enc_peripheral = 1'b1;
          encrypted              = retransmit ? st.last_enc_peripheral : st.enc_peripheral;
          st.last_enc_peripheral = encrypted;
        end
      end else if (l.label_dir == DIR_CENTRAL) begin
        st.doubt_central = 1'b1;
      end else if (l.label_dir == DIR_PERIPHERAL) begin
        st.doubt_peripheral = 1'b1;
      end
    end

    flags = '0;
    flags[PKT_RETRANSMIT] = retransmit;
    flags[PKT_DESYNC]     = desync;
    flags[PKT_OUTSIDE]    = l.outside;
    flags[PKT_ENCRYPTED]  = encrypted;
    flags[PKT_CONTROL]    = l.crc_ok && l.label_dir != DIR_UNKNOWN && l.header[1:0] == 2'd3;
    l.label_flags = flags;

    // Supervision and unanchored count. A tracking slot may have moved to an
    // interval longer than its old timeout, so it is held to the longest one.
    l.expired         = !l.idle[TW-1]
                        && l.idle > (st.tracking ? TW'(TRACKING_TIMEOUT) : TW'(l.cf.timeout));
    l.unanchored_next = st.anchored ? 3'd0
                      : (st.unanchored == 3'd7 ? 3'd7 : st.unanchored + 3'd1);
    l.unanchored_full = l.unanchored_next >= 3'(UNESTABLISHED);

    l.st = st;
    s[7] <= l;
    if (rst) s[7].valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 8, pending updates and closing decisions
  // ==========================================================================
  always_ff @(posedge clk) begin
    lane_t l;
    logic  began;
    l = s[7];

    // Event starts are kept from the first stray event on, and in
    // re-acquisition each one asks the engine for an attempt
    l.record         = 1'b0;
    l.engine_request = 1'b0;
    l.sync_write     = l.recovered && !l.rs.provisional;
    l.recover_write  = 1'b0;
    l.ring_pointer   = l.st.start_pointer;
    if (l.op == OP_PACKET && l.st.active) begin
      began = l.stray && !l.st.tracking;
      if (began) begin
        l.st.tracking    = 1'b1;
        l.st.start_count = '0;
      end else if (l.opens && !l.stray && !l.st.reacquire) begin
        l.st.tracking    = 1'b0;
        l.st.start_count = '0;
        l.st.armed       = 1'b0;
        l.st.update      = l.st.update || l.st.update_next;
        l.st.update_next = 1'b0;
      end
      l.record = l.st.tracking && l.newer && (began || l.start_test);
      if (l.record) begin
        l.st.armed          = 1'b0;
        l.st.start_pointer  = l.st.start_pointer + 1'b1;
        l.st.start_sequence = l.st.start_sequence + 1'b1;
        if (l.st.start_count != 5'd16) l.st.start_count = l.st.start_count + 1'b1;
      end
      l.engine_request = l.record && l.st.reacquire;

      // The sync point moves only at the second good event in a row
      if (l.sync_event) begin
        l.sync_write   = l.good && l.st.confirmed;
        l.st.confirmed = l.good;
      end
      if (l.newer) l.st.prev_channel = l.channel;
    end
    if (l.op == OP_CLOSE && l.st.active && !l.st.anchored) l.st.confirmed = 1'b0;

    // A clock gap ends the window of a waiting result
    if (l.op == OP_RESUME && l.first && l.st.active) begin
      l.st.confirmed      = 1'b0;
      l.st.armed          = 1'b0;
      l.st.start_sequence = l.st.start_sequence + 1'b1;
      l.st.prev_channel   = CHAN_NONE;
    end

    // A result is taken only while no start has been recorded since FETCH
    if (l.op == OP_ENGINE && l.engine_write && l.st.active && l.st.tracking
        && l.st.start_sequence == recover_sequence) begin
      l.st.armed      = 1'b1;
      l.recover_write = 1'b1;
    end

    l.apply_map  = l.apply && l.st.pend_kind == PEND_MAP;
    l.apply_conn = l.apply && l.st.pend_kind == PEND_CONN;

    // Both directions in doubt after an event that no heard exchange closed,
    // and after a RESUME step
    if ((l.op == OP_CLOSE && !l.st.closed) || (l.op == OP_RESUME && (l.step || l.apply))) begin
      l.st.doubt_central    = 1'b1;
      l.st.doubt_peripheral = 1'b1;
    end
    if (l.op == OP_CLOSE || (l.op == OP_RESUME && (l.step || l.apply))) l.st.closed = 1'b0;

    // A PHY update leaves LE 1M unless both directions stay on it (0 is no change)
    l.leave = l.apply && l.st.pend_kind == PEND_PHY
              && (l.pe.size[2:0] > 3'd1 || l.pe.size[5:3] > 3'd1);

    if (l.apply) l.st.pending = 1'b0;
    if (l.apply_map) l.st.bank = !l.st.bank;
    if (l.apply_conn) begin
      l.anchor_next     = l.anchor_next + TW'(l.pe.offset);
      l.elapsed_next    = l.elapsed_next + TW'(l.pe.offset);
      l.tm.window_extra = l.pe.size;
    end

    // Release and move decisions, registered for the write back of stage 9
    l.release_slot   = 1'b0;
    l.release_reason = RELEASE_TIMEOUT;
    l.moved          = 1'b0;
    l.reopen         = 1'b0;
    l.missed         = l.op == OP_CLOSE && l.st.active && !l.st.anchored;

    case (l.op)
      OP_CREATE: l.moved = 1'b1;

      OP_CLOSE: if (l.st.active) begin
        if (l.st.terminate || (l.st.established ? l.expired : l.unanchored_full)) begin
          l.release_slot   = 1'b1;
          l.release_reason = l.st.terminate ? RELEASE_TERMINATE : RELEASE_TIMEOUT;
          l.apply_map      = 1'b0;
          l.apply_conn     = 1'b0;
          l.leave          = 1'b0;
        end else begin
          l.moved = 1'b1;
        end
      end

      OP_RESUME: if (l.st.active) l.moved = l.step || l.apply;

      OP_CONTROL: if (l.st.active) begin
        l.moved  = l.apply_conn;
        l.reopen = l.apply_map && l.st.open;
        if (l.control == CTRL_REPLACE) begin
          l.release_slot   = 1'b1;
          l.release_reason = RELEASE_REPLACED;
        end
      end

      default: ;
    endcase

    if (l.leave) begin
      l.release_slot   = 1'b1;
      l.release_reason = RELEASE_PHY;
    end

    s[8] <= l;
    if (rst) s[8].valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 9, state update and early write back
  // ==========================================================================
  always_ff @(posedge clk) begin
    lane_t  l;
    state_t st;
    l  = s[8];
    st = l.st;

    if (l.op == OP_CLOSE && st.active) st.unanchored = l.unanchored_next;
    if (l.op == OP_CONTROL && st.active && (l.apply_map || l.apply_conn)) st.open = 1'b0;

    if (l.moved && l.op == OP_CONTROL) l.tm.anchor = l.anchor_next;
    if (l.moved && (l.op == OP_CLOSE || l.op == OP_RESUME)) begin
      st.counter      = l.counter_next;
      st.unmapped     = l.unmapped_next;
      st.open         = 1'b0;
      st.anchored     = 1'b0;
      st.counted      = 1'b0;
      st.parity       = 1'b0;
      st.counted_prev = l.op == OP_CLOSE && l.st.counted;
      st.parity_prev  = l.op == OP_CLOSE && l.st.parity;
      l.tm.anchor     = l.anchor_next;
    end

    if (l.op == OP_OPEN && st.active) st.open = 1'b1;

    if (l.op == OP_RESUME && st.active) begin
      st.resume_step = l.apply ? 4'd15 : st.resume_step - 4'd1;
      st.resume_hop  = l.apply ? hop_first_step(l.cf.hop) : half37(l.hop_step);
    end
    l.resume_done = !st.active || (!l.apply && l.st.resume_step == 4'd0);

    if (l.release_slot) st.active = 1'b0;

    l.elapsed     = l.elapsed_next[TW-1] ? '0
                  : (|l.elapsed_next[TW-1:32] ? '1 : l.elapsed_next[31:0]);
    l.anchor_low  = l.anchor_next - TW'(WIDEN_BASE);
    l.span        = l.anchor_next - l.window_start_old;
    l.extra_total = 26'(l.tm.window_extra) + 26'(2 * WIDEN_BASE);
    l.chain_end   = l.time_packet + TW'(l.chain_delay);

    // A new slot's sync point has time 0, and a CREATE reads no packet time
    // from here on
    if (l.op == OP_CREATE) l.time_packet = '0;

    l.st = st;
    s[9] <= l;
    if (rst) s[9].valid <= 1'b0;
  end

  assign early_slot       = init_busy ? SW'(init_slot) : SW'(s[9].slot);
  assign early_state      = init_busy || s[9].valid;
  assign early_state_data = init_busy ? '0 : s[9].st;
  assign early_anchor_data = init_busy ? '0 : '{s[9].tm.anchor, s[9].tm.window_extra};
  assign early_last_anchor = init_busy || (s[9].valid && (s[9].op == OP_CREATE
                             || (s[9].op == OP_PACKET && (s[9].accept || s[9].reanchor))));
  assign early_last_anchor_data = init_busy ? '0
                                : s[9].op == OP_CREATE ? request_end : s[9].time_packet;
  assign early_last_heard  = init_busy || (s[9].valid && s[9].st.active
                             && (s[9].op == OP_CREATE || (s[9].op == OP_PACKET && s[9].newer)
                                 || (s[9].op == OP_RESUME && s[9].first)));
  assign early_last_heard_data  = init_busy ? '0
                                : s[9].op == OP_CREATE ? request_end
                                : s[9].op == OP_RESUME ? now[TW-1:0] : s[9].time_packet;
  assign early_chain_data       = (init_busy || s[9].op != OP_PACKET) ? '0 : s[9].chain_end;
  assign early_conf       = !init_busy && s[9].valid
                            && (s[9].op == OP_CREATE || s[9].apply_conn
                                || (s[9].recovered && !s[9].rs.provisional));
  assign early_conf_data  = s[9].op == OP_CREATE ? request_conf
                          : s[9].recovered ? '{aa: s[9].cf.aa, hop: s[9].cf.hop, sca: s[9].cf.sca,
                                               timeout: 32'(TRACKING_TIMEOUT),
                                               interval: s[9].cf.interval}
                          : '{aa: s[9].cf.aa, hop: s[9].cf.hop, sca: s[9].cf.sca,
                              timeout: s[9].pe.timeout, interval: s[9].pe.interval};
  assign early_sync       = !init_busy && s[9].valid && (s[9].op == OP_CREATE || s[9].sync_write);
  assign early_sync_data  = '{counter: s[9].st.counter, anchor: s[9].time_packet,
                              unmapped: s[9].st.unmapped};
  assign early_schedule   = !init_busy && s[9].valid && s[9].recover_write;
  assign early_map        = !init_busy && s[9].valid && (s[9].op == OP_CREATE || s[9].apply_map);
  assign early_map_data   = s[9].op == OP_CREATE ? request_map
                          : '{map: pend_map(s[9].pe), used: s[9].pe.size[5:0]};
  assign early_pend       = !init_busy && s[9].valid && s[9].op == OP_CONTROL
                            && (s[9].control == CTRL_MAP || s[9].control == CTRL_CONN
                                || s[9].control == CTRL_PHY);
  assign early_pend_data  = request_pend;

  // ==========================================================================
  // Stages 10 to 13, window widening and bounds
  // ==========================================================================
  always_ff @(posedge clk) begin
    logic [TW-1:0] span;
    logic [28:0]   interval, half_less;

    s[10]              <= s[9];
    s[10].product_low  <= 28'(s[9].elapsed[17:0]) * 28'(s[9].widen_factor);
    s[10].product_high <= 24'(s[9].elapsed[31:18]) * 24'(s[9].widen_factor);
    s[10].span         <= s[9].span - TW'(WIDEN_BASE);

    // Widening cap, W = WIDEN_BASE + widen at most I/2 - WINDOW_GUARD
    interval  = s[9].apply_conn ? s[9].pe.interval : s[9].cf.interval;
    half_less = 29'(interval[28:1]) - 29'(WINDOW_GUARD + WIDEN_BASE);
    s[10].widen_cap <= half_less[28] ? '0 : (|half_less[27:22] ? '1 : half_less[21:0]);

    s[11]       <= s[10];
    s[11].widen <= 22'(((44'(s[10].product_high) << 18) + 44'(s[10].product_low)) >> 20);

    s[12]       <= s[11];
    s[12].widen <= (s[11].widen > s[11].widen_cap) ? s[11].widen_cap : s[11].widen;

    span = s[12].span - TW'(s[12].widen);
    s[13]               <= s[12];
    s[13].window_start  <= s[12].anchor_low - TW'(s[12].widen);
    s[13].window_width  <= 28'(s[12].widen << 1) + 28'(s[12].extra_total);
    s[13].prev_span     <= (span[TW-1] || |span[TW-2:30]) ? '0 : span[29:0];
    s[13].channel       <= channel_result;
    s[13].channel_other <= channel_direct;

    if (rst) for (int k = 10; k <= 13; k++) s[k].valid <= 1'b0;
  end

  // ==========================================================================
  // Stage 13, late write back
  // ==========================================================================
  lane_t w;
  assign w = s[13];

  always_comb begin
    late_slot        = SW'(w.slot);
    late_window      = 1'b0;
    late_window_data = '{w.window_start, w.window_width,
                         w.op == OP_CLOSE ? w.prev_span : 30'd0};
    late_chan        = 1'b0;
    late_chan_data   = w.ch;
    late_next        = 1'b0;
    late_next_data   = '{active: 1'b1, open: 1'b0, time_due: w.window_start[NW-1:0]};

    if (w.valid && w.moved) begin
      late_window  = 1'b1;
      late_chan    = 1'b1;
      late_next    = 1'b1;
      late_chan_data.channel      = CHAN_NONE;
      late_chan_data.channel_prev = w.op == OP_CLOSE   ? w.ch.channel
                                  : w.op == OP_CONTROL ? w.ch.channel_prev : CHAN_NONE;
    end

    if (w.valid && w.reopen) begin
      late_chan              = 1'b1;
      late_chan_data.channel = CHAN_NONE;
      late_next              = 1'b1;
      late_next_data         = '{active: 1'b1, open: 1'b0, time_due: now[NW-1:0]};
    end

    if (w.valid && w.op == OP_OPEN && w.st.active) begin
      late_chan      = 1'b1;
      late_chan_data = '{w.channel, w.ch.channel_prev, w.channel_other};
      late_next      = 1'b1;
      late_next_data = '{active: 1'b1, open: 1'b1, time_due: w.close_time[NW-1:0]};
    end

    if (w.valid && w.decided_csa1) begin
      late_chan              = 1'b1;
      late_chan_data.channel = w.ch.channel_alt;
    end

    if (w.valid && w.reanchor) begin
      late_window      = 1'b1;
      late_window_data = '{w.time_packet, 28'd0, 30'd0};
      late_chan        = 1'b1;
      late_chan_data   = '{CHAN_NONE, CHAN_NONE, CHAN_NONE};
      late_next        = 1'b1;
      late_next_data   = '{active: 1'b1, open: 1'b1,
                           time_due: NW'(w.time_packet[NW-1:0] + NW'(DECIDE))};
    end

    if (w.valid && w.release_slot) begin
      late_next      = 1'b1;
      late_next_data = '0;
    end

    if (init_busy) begin
      late_slot      = SW'(init_slot);
      late_next      = 1'b1;
      late_next_data = '0;
      late_window    = 1'b0;
      late_chan      = 1'b0;
    end
  end

  // ==========================================================================
  // Resume bookkeeping, status shadow, counters
  // ==========================================================================
  lane_t e;
  logic  early_valid;
  assign e           = s[9];
  assign early_valid = e.valid && !init_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_todo  <= '0;
      resume_first <= '0;
    end else if (resume) begin
      resume_todo  <= '1;
      resume_first <= '1;
    end else begin
      if (issue_resume) resume_first[SW'(resume_slot)] <= 1'b0;
      if (w.valid && w.op == OP_RESUME && w.resume_done) resume_todo[SW'(w.slot)] <= 1'b0;
    end

    if (init_busy)        slot_status[SW'(init_slot)] <= '0;
    else if (early_valid) slot_status[SW'(e.slot)] <= {e.st.counter, e.st.open, e.st.reacquire,
                                                        e.st.enc_armed, e.st.csa_known, e.st.csa2,
                                                        e.st.pending, e.st.active};

    if (rst) begin
      count_missed    <= '0;
      count_desync    <= '0;
      count_outside   <= '0;
      count_reacquire <= '0;
      count_phy_left  <= '0;
      count_released  <= '0;
      count_labelled  <= '0;
    end else if (early_valid) begin
      if (e.missed) count_missed <= count_missed + 1'b1;
      if (e.op == OP_PACKET && e.label_flags[PKT_DESYNC])  count_desync  <= count_desync + 1'b1;
      if (e.op == OP_PACKET && e.label_flags[PKT_OUTSIDE]) count_outside <= count_outside + 1'b1;
      if (e.op == OP_PACKET && e.st.active)                count_labelled <= count_labelled + 1'b1;
      if (e.start_reacquire) count_reacquire <= count_reacquire + 1'b1;
      if (e.leave)           count_phy_left  <= count_phy_left + 1'b1;
      if (e.release_slot)    count_released  <= count_released + 1'b1;
    end
  end

  // ==========================================================================
  // Release queues
  // ==========================================================================
  typedef struct packed {
    rec_type_e   rec_type;
    logic [3:0]  words;
    logic        chain;        // a CONN_RELEASE follows this PHY_LEFT
    logic        short_ts;     // ts holds a stored timestamp, widened when sent
    logic [63:0] ts;
    logic [31:0] body0;
    logic [31:0] body1;
    logic [31:0] body2;
  } job_t;

  typedef struct packed {
    logic [31:0]       aa;
    logic [SLOT_W-1:0] slot;
  } removal_t;

  job_t       job_queue [QUEUE_DEPTH];
  removal_t   removal_queue [QUEUE_DEPTH];
  logic [3:0] job_write, job_read, removal_write, removal_read;
  logic [4:0] job_count, removal_count;
  logic       job_push, job_pop, removal_pop;
  job_t       release_job;

  assign queue_fill = (job_count > removal_count) ? job_count : removal_count;
  assign job_push   = early_valid && e.release_slot;

  always_comb begin
    release_job = '0;
    if (e.leave) begin
      release_job.rec_type = REC_PHY_LEFT;
      release_job.words    = 4'd6;
      release_job.chain    = 1'b1;
      release_job.short_ts = 1'b1;
      release_job.ts       = 64'(e.anchor_next);
      release_job.body0    = {8'b0, 5'b0, e.pe.size[5:3], 5'b0, e.pe.size[2:0], 1'b0, e.slot};
      release_job.body1    = {16'b0, e.counter_next};
      release_job.body2    = e.cf.aa;
    end else begin
      release_job.rec_type = REC_CONN_RELEASE;
      release_job.words    = 4'd5;
      release_job.short_ts = 1'b1;
      release_job.ts       = 64'(e.op == OP_CONTROL ? e.time_packet : e.close_time);
      release_job.body0    = {e.st.counter, e.release_reason, 1'b0, e.slot};
      release_job.body1    = e.cf.aa;
    end
  end

  always_ff @(posedge clk) begin
    slot_release.valid <= !rst && job_push;
    slot_release.slot  <= e.slot;
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[job_write]         <= release_job;
      removal_queue[removal_write] <= '{aa: e.cf.aa, slot: e.slot};
    end
    if (rst) begin
      job_write     <= '0;
      job_read      <= '0;
      job_count     <= '0;
      removal_write <= '0;
      removal_read  <= '0;
      removal_count <= '0;
    end else begin
      if (job_push) begin
        job_write     <= job_write + 1'b1;
        removal_write <= removal_write + 1'b1;
      end
      if (job_pop)     job_read     <= job_read + 1'b1;
      if (removal_pop) removal_read <= removal_read + 1'b1;
      job_count     <= job_count + 5'(job_push) - 5'(job_pop);
      removal_count <= removal_count + 5'(job_push) - 5'(removal_pop);
    end
  end

  // ==========================================================================
  // Packet path
  // ==========================================================================
  // The states that request an operation share bits 4:3, and bit 2 marks
  // those that need no list build, so that the issue logic decodes three bits
  typedef enum logic [4:0] {
    P_CREATE  = 5'b11_000,
    P_CONTROL = 5'b11_001,
    P_PACKET  = 5'b11_100,
    P_REPLACE = 5'b11_101,
    P_IDLE    = 5'b00_000,
    P_LOAD, P_PARSE, P_CONVERT, P_REQUEST, P_LOOKUP, P_DUPLICATE, P_REPLACE_WAIT, P_SLOT,
    P_INSERT, P_INSERT_WAIT, P_CREATE_WAIT, P_CREATE_RECORD, P_FULL_RECORD, P_PACKET_WAIT,
    P_CTRL_LOAD, P_CHECK, P_CHECK_INSTANT, P_DECIDE, P_CONTROL_PREP, P_CONTROL_WAIT, P_EMIT,
    P_DRAIN
  } path_e;

  path_e             path;

  // Copies of path == P_IDLE and P_LOAD and a one-hot load_index, held in
  // their own flip-flops to keep the state decode off the descriptor and
  // header word enables
  logic              path_idle, path_load, path_parse, path_decide;
  logic [8:0]        head_select;
  pkt_desc_t         desc;
  pay_word_t         buffer [128];
  logic [6:0]        load_index, drain_index;
  logic              load_full;

  // The drain's end is decided when each word is taken from the buffer, so
  // that out_pay_ready meets a flip-flop instead of the index compare
  logic              drain_end;

  // A primary advertising PDU long enough for the ChSel cache, decided when
  // the descriptor is taken to keep its compares off the cache write enable
  logic              desc_advert;
  logic [31:0]       head [9];
  logic              head_clear;
  logic [287:0]      head_bytes;
  logic [SLOT_W-1:0] label_slot;
  logic [15:0]       label_counter;
  direction_e        label_dir;
  logic [7:0]        label_flags;
  logic              result_valid;
  lane_t             result;

  assign head_bytes = {head[8], head[7], head[6], head[5], head[4], head[3], head[2], head[1],
                       head[0]};

  function automatic logic [7:0] pdu_byte(int index);
    return head_bytes[8 * index +: 8];
  endfunction

  function automatic logic [15:0] pdu_half(int index);
    return head_bytes[8 * index +: 16];
  endfunction

  // Request fields
  logic [47:0]       req_adv;
  logic              req_adv_random, req_chsel, req_aux;
  logic [23:0]       req_crc_init;
  logic [7:0]        req_win_size;
  logic [15:0]       req_win_offset, req_interval, req_latency, req_timeout;
  logic [36:0]       req_map;
  logic [4:0]        req_hop;
  logic [2:0]        req_sca;
  logic [TW-1:0]     req_window;
  logic [SLOT_W-1:0] req_slot;
  logic              req_cause;
  control_e          ctrl_kind;
  logic [15:0]       ctrl_instant;

  // Units to samples, one shared shift-and-add multiplier
  logic [1:0]        convert_index;
  logic [4:0]        convert_bit;
  logic [35:0]       convert_sum, convert_shifted;
  logic [35:0]       converted [4];
  logic              convert_run;

  // ChSel cache, direct mapped
  typedef struct packed {
    logic [47:0] addr;
    logic        random;
    logic        chsel;
  } chsel_entry_t;

  chsel_entry_t chsel_cache [32];
  logic [31:0]  chsel_valid;

  function automatic logic [4:0] chsel_index(logic [47:0] addr);
    return addr[4:0] ^ addr[12:8] ^ addr[20:16] ^ addr[28:24] ^ addr[36:32] ^ addr[44:40];
  endfunction

  // Slot searches, one slot a clock from slot 0: the slot that follows the
  // request's address, then the lowest free slot
  logic [SLOTS-1:0]  slot_used;
  logic [SLOT_W-1:0] search_slot, search_slot_read;
  logic              search_free, search_started, search_read_last;
  logic [1:0]        search_wait;

  // The address copy is compared two clocks after its read, because the RAM
  // output has no register of its own
  (* ram_style = "block", no_rw_check *) logic [31:0] aa_copy [SLOTS];
  logic [31:0]       copy_aa, copy_aa_held;
  logic [SLOT_W-1:0] copy_slot, same_slot;
  logic              copy_used, same_used, same_aa;

  always_ff @(posedge clk) begin
    search_slot_read <= search_slot;
    search_read_last <= search_slot == SLOT_W'(SLOTS - 1);
    search_free      <= !slot_used[SW'(search_slot)];
    copy_aa          <= aa_copy[SW'(search_slot)];
    if (path == P_CREATE && request_taken) aa_copy[SW'(req_slot)] <= request_conf.aa;

    copy_aa_held <= copy_aa;
    copy_slot    <= search_slot_read;
    copy_used    <= !search_free;
    same_aa      <= copy_aa_held == request_conf.aa;
    same_slot    <= copy_slot;
    same_used    <= copy_used;
  end

  // Decrypted control PDUs from ccm, one held until the packet path is idle
  ctrl_pdu_t ctrl_held;
  logic      ctrl_held_valid, ctrl_take, ctrl_accept, control_only;

  assign ctrl_in_ready = !rst && ctrl_accept && !ctrl_held_valid;

  always_ff @(posedge clk) begin
    ctrl_accept <= !rst && !init_busy;
    if (rst) begin
      ctrl_held_valid <= 1'b0;
    end else if (ctrl_in_valid && ctrl_in_ready) begin
      ctrl_held       <= ctrl_in;
      ctrl_held_valid <= 1'b1;
    end else if (ctrl_take) begin
      ctrl_held_valid <= 1'b0;
    end
  end

  // Table command port, one command outstanding
  logic tbl_busy, tbl_insert_pending, insert_done, insert_ok;

  assign removal_pop = !rst && !tbl_busy && removal_count != 0;

  always_ff @(posedge clk) begin
    tbl_cmd_valid <= 1'b0;
    insert_done   <= 1'b0;
    if (rst) begin
      tbl_busy           <= 1'b0;
      tbl_insert_pending <= 1'b0;
    end else begin
      if (removal_pop) begin
        tbl_cmd_valid <= 1'b1;
        tbl_cmd       <= '{insert: 1'b0, aa: removal_queue[removal_read].aa,
                           slot: removal_queue[removal_read].slot, crc_init: 24'b0};
        tbl_busy      <= 1'b1;
      end else if (!tbl_busy && path == P_INSERT) begin
        tbl_cmd_valid      <= 1'b1;
        tbl_cmd            <= '{insert: 1'b1, aa: request_conf.aa, slot: req_slot,
                                crc_init: req_crc_init};
        tbl_busy           <= 1'b1;
        tbl_insert_pending <= 1'b1;
      end
      if (tbl_busy && tbl_rsp.done) begin
        tbl_busy           <= 1'b0;
        tbl_insert_pending <= 1'b0;
        insert_done        <= tbl_insert_pending;
        insert_ok          <= tbl_rsp.ok;
      end
    end
  end

  // Loop results for the packet path
  always_ff @(posedge clk) begin
    result_valid <= early_valid && e.from_packet;
    result       <= e;
  end

  // A descriptor is not taken while RESUME runs, so that no operation after
  // a clock gap reaches a slot before its RESUME
  logic accept_allowed;
  always_ff @(posedge clk)
    accept_allowed <= !rst && !init_busy && !resume && !resume_seen && !resume_running;

  // A decrypted control PDU held when a gap ends is applied before RESUME
  assign ctrl_take     = (accept_allowed || control_frozen) && !resume && path_idle
                         && ctrl_held_valid;
  assign in_desc_ready = accept_allowed && !resume && path_idle && !ctrl_held_valid;
  assign control_hold  = path == P_PACKET || path == P_PACKET_WAIT || path == P_CTRL_LOAD
                         || path == P_CHECK || path == P_CHECK_INSTANT || path == P_DECIDE
                         || path == P_CONTROL_PREP || path == P_CONTROL || path == P_CONTROL_WAIT;
  assign control_slot  = desc.table_slot;
  assign request_slot  = desc.aa_adv ? req_slot : desc.table_slot;

  always_ff @(posedge clk) begin
    if (rst || !(control_hold || ctrl_held_valid)) control_frozen <= 1'b0;
    else if (resume)                               control_frozen <= 1'b1;
  end
  assign in_pay_ready  = !rst && path_load;
  assign request_valid = path[4:3] == 2'b11 && (path[2] || !build_busy);

  // List builds start a clock after the CREATE issue, or after the map
  // CONTROL's early write back, into the bank that the new map will use.
  // The operation itself holds the slot meanwhile.
  logic              create_build, control_build, control_build_bank;
  logic [SLOT_W-1:0] control_build_slot;

  always_ff @(posedge clk) begin
    create_build       <= !rst && path == P_CREATE && request_taken;
    control_build      <= early_valid && e.op == OP_CONTROL && e.control == CTRL_MAP
                          && e.st.active;
    control_build_slot <= e.slot;
    control_build_bank <= e.apply_map ? e.st.bank : !e.st.bank;
  end

  always_comb begin
    build_start = create_build || control_build;
    build_slot  = create_build ? req_slot : control_build_slot;
    build_bank  = create_build ? 1'b0 : control_build_bank;
    build_map   = create_build ? req_map : pend_map(request_pend);
  end

  // Control PDU fields, registered ahead of P_DECIDE
  logic [7:0]   control_opcode;
  logic [15:0]  control_instant, control_delta;
  logic         control_ready, control_encrypted, control_instant_ok, control_phy_leaves;
  logic [17:0]  control_length;             // bit k: length at least k
  logic [5:0]   control_map_used;
  logic [4:0]   control_map_low, control_map_high;
  chsel_entry_t cached_entry;
  logic         cached_valid;
  control_e     decided_kind;

  assign control_instant_ok = control_delta != 16'd0 && !control_delta[15];

  // The kind of control operation, decided a clock ahead of P_DECIDE
  always_ff @(posedge clk) begin
    decided_kind <= CTRL_NONE;
    if (control_ready) begin
      if (control_encrypted) begin
        if (control_length[12] && !control_length[13]) decided_kind <= CTRL_MAP_UNKNOWN;
        if (control_length[16] && !control_length[17] && label_dir == DIR_CENTRAL)
          decided_kind <= CTRL_CONN_UNKNOWN;
      end else begin
        case (control_opcode)
          8'h00: if (control_length[12] && control_instant_ok) decided_kind <= CTRL_CONN;
          8'h01: if (control_length[8] && control_instant_ok)  decided_kind <= CTRL_MAP;
          8'h02: if (control_length[2])                        decided_kind <= CTRL_TERMINATE;
          8'h05: if (label_dir == DIR_PERIPHERAL)              decided_kind <= CTRL_START_ENC;
          8'h0A:                                               decided_kind <= CTRL_PAUSE_ENC;
          8'h0B:                                               decided_kind <= CTRL_PAUSE_RSP;
          8'h18: if (control_length[5] && control_instant_ok && control_phy_leaves)
                   decided_kind <= CTRL_PHY;
          default: ;
        endcase
      end
    end
  end


  always_ff @(posedge clk) begin
    control_opcode <= pdu_byte(2);
    case (pdu_byte(2))
      8'h00:   control_instant <= pdu_half(12);
      8'h01:   control_instant <= pdu_half(8);
      default: control_instant <= pdu_half(5);
    endcase
    control_delta      <= control_instant - label_counter;
    control_ready      <= label_slot != SLOT_NONE && desc.crc_ok && label_dir != DIR_UNKNOWN
                          && desc.header[1:0] == 2'd3 && !label_flags[PKT_RETRANSMIT];
    control_encrypted  <= label_flags[PKT_ENCRYPTED];
    for (int k = 0; k < 18; k++) control_length[k] <= desc.length >= 8'(k);
    // A map's used count is summed from two halves a clock later, to keep the
    // popcount short. P_DECIDE reads it four or more clocks after the header.
    control_map_low    <= 5'(popcount37(37'(head_bytes[8*3 +: 19])));
    control_map_high   <= 5'(popcount37(37'(head_bytes[8*3+19 +: 18])));
    control_map_used   <= 6'(control_map_low) + 6'(control_map_high);
    control_phy_leaves <= pdu_byte(3) > 8'd1 || pdu_byte(4) > 8'd1;
  end

  // Create and table-full records
  logic        create_job_valid, create_job_taken;
  job_t        create_job;
  logic [31:0] create_body [5];

  // Counts step a clock after their states, so that the state decode does not
  // drive the counters' enables
  logic        step_created, step_insert_failed, step_no_slot;

  always_ff @(posedge clk) begin
    logic [3:0]  pdu_type;
    logic [47:0] adv_addr;
    logic [4:0]  index;
    pkt_desc_t   control_desc;

    create_job_valid   <= 1'b0;
    step_created       <= 1'b0;
    step_insert_failed <= 1'b0;
    step_no_slot       <= 1'b0;

    if (rst) begin
      path                <= P_IDLE;
      path_idle           <= 1'b1;
      path_load           <= 1'b0;
      path_parse          <= 1'b0;
      path_decide         <= 1'b0;
      slot_used           <= '0;
      chsel_valid         <= '0;
      slots_in_use        <= '0;
      count_created       <= '0;
      count_insert_failed <= '0;
      count_no_slot       <= '0;
      out_desc_valid      <= 1'b0;
      out_pay_valid       <= 1'b0;
      convert_run         <= 1'b0;
      head_clear          <= 1'b0;
      for (int k = 0; k < 9; k++) head[k] <= '0;
    end else begin
      // The header words are cleared a clock after the packet is done with
      // them, to keep the state decode out of their enables. A load in the
      // same clock takes precedence.
      head_clear <= 1'b0;
      if (head_clear) for (int k = 0; k < 9; k++) head[k] <= '0;

      if (step_created)       count_created       <= count_created + 1'b1;
      if (step_insert_failed) count_insert_failed <= count_insert_failed + 1'b1;
      if (step_no_slot)       count_no_slot       <= count_no_slot + 1'b1;

      if (early_valid && e.release_slot) begin
        slot_used[SW'(e.slot)] <= 1'b0;
        slots_in_use           <= slots_in_use - 1'b1;
      end

      // Descriptor take in P_IDLE. A decrypted control PDU is laid out as a
      // plaintext one, header first, and goes straight to the control checks.
      if (ctrl_take) begin
        control_desc            = '0;
        control_desc.ts         = now;
        control_desc.crc_ok     = 1'b1;
        control_desc.header     = {ctrl_held.length, 8'h03};
        control_desc.length     = ctrl_held.length;
        control_desc.table_hit  = 1'b1;
        control_desc.table_slot = ctrl_held.slot;
        control_desc.slot       = SLOT_NONE;
        control_only    <= 1'b1;
        desc            <= control_desc;
        desc_advert     <= 1'b0;
        label_slot      <= ctrl_held.slot;
        label_counter   <= ctrl_held.event_counter;
        label_dir       <= ctrl_held.dir;
        label_flags     <= '0;
        head[0]         <= {ctrl_held.bytes[15:0], ctrl_held.length, 8'h03};
        head[1]         <= ctrl_held.bytes[47:16];
        head[2]         <= ctrl_held.bytes[79:48];
        head[3]         <= ctrl_held.bytes[111:80];
        for (int k = 4; k < 9; k++) head[k] <= '0;
        path            <= P_CTRL_LOAD;
        path_idle       <= 1'b0;
      end else if (in_desc_ready && in_desc_valid) begin
        control_only  <= 1'b0;
        desc          <= in_desc;
        desc_advert   <= in_desc.crc_ok && in_desc.chan >= 6'd37 && in_desc.length >= 8'd6;
        load_index    <= '0;
        load_full     <= 1'b0;
        head_select   <= 9'd1;
        label_slot    <= SLOT_NONE;
        label_counter <= '0;
        label_dir     <= DIR_UNKNOWN;
        label_flags   <= '0;
        path          <= P_LOAD;
        path_idle     <= 1'b0;
        path_load     <= 1'b1;
      end

      // Payload words of P_LOAD
      if (path_load && in_pay_valid) begin
        buffer[load_index] <= in_pay;
        for (int k = 0; k < 9; k++) if (head_select[k]) head[k] <= in_pay.data;
        head_select <= head_select << 1;
        load_index  <= load_index + 1'b1;
        load_full   <= load_index == 7'd126;
        if (in_pay.last || load_full) begin
          path      <= P_PARSE;
          path_load <= 1'b0;
        end
      end

      // The multiplier is loaded in P_PARSE and P_DECIDE, each a single
      // clock, from copies of those states, and started only for a request.
      // This keeps the state decode and the descriptor out of its enables.
      if (path_parse || path_decide) begin
        convert_index   <= 2'd0;
        convert_bit     <= '0;
        convert_sum     <= '0;
        convert_shifted <= 36'(path_parse ? pdu_half(24) : pdu_half(6));
      end

      // Request fields are taken on every parse, from the P_PARSE copy, to
      // keep the descriptor and header checks out of their wide enable. Only
      // the request path reads them, and no other packet is parsed while it runs.
      if (path_parse) begin
        req_adv         <= head_bytes[8*8 +: 48];
        req_chsel       <= head_bytes[5];
        req_adv_random  <= head_bytes[7];
        req_aux         <= desc.chan < 6'd37;
        request_conf.aa <= head_bytes[8*14 +: 32];
        req_crc_init    <= head_bytes[8*18 +: 24];
        req_win_size    <= pdu_byte(21);
        req_win_offset  <= pdu_half(22);
        req_interval    <= pdu_half(24);
        req_latency     <= pdu_half(26);
        req_timeout     <= pdu_half(28);
        req_map         <= head_bytes[8*30 +: 37];
        req_hop         <= head_bytes[8*35 +: 5];
        req_sca         <= head_bytes[8*35+5 +: 3];
      end
      path_parse  <= 1'b0;
      path_decide <= 1'b0;
      if (path_load && in_pay_valid && (in_pay.last || load_full)) path_parse <= 1'b1;

      case (path)
        P_IDLE, P_LOAD: ;

        P_PARSE: begin
          pdu_type = pdu_byte(0)[3:0];
          adv_addr = head_bytes[8*2 +: 48];
          if (!enable) begin
            path <= P_EMIT;
          end else if (desc.aa_adv) begin
            if (desc.crc_ok && pdu_type == 4'd5 && desc.length == 8'(REQUEST_LENGTH)) begin
              convert_run <= 1'b1;
              path        <= P_CONVERT;
            end else begin
              if (desc_advert && (pdu_type == 4'd0 || pdu_type == 4'd1)) begin
                index               = chsel_index(adv_addr);
                chsel_cache[index] <= '{addr: adv_addr, random: head_bytes[6],
                                        chsel: head_bytes[5]};
                chsel_valid[index] <= 1'b1;
              end
              path <= P_EMIT;
            end
          end else if (desc.table_hit) begin
            path <= P_PACKET;
          end else begin
            path <= P_EMIT;
          end
        end

        // Interval, offset, size and timeout, in that order
        P_CONVERT, P_CONTROL_PREP: begin
          if (convert_run) begin
            if (UNIT_CONSTANT[convert_bit]) convert_sum <= convert_sum + convert_shifted;
            convert_shifted <= convert_shifted << 1;
            convert_bit     <= convert_bit + 1'b1;
            if (convert_bit == 5'd16) begin
              converted[convert_index] <= convert_sum
                                          + (UNIT_CONSTANT[16] ? convert_shifted : 36'd0);
              convert_bit   <= '0;
              convert_sum   <= '0;
              convert_index <= convert_index + 1'b1;
              case (convert_index)
                2'd0: convert_shifted <= 36'(path == P_CONVERT ? req_win_offset : pdu_half(4));
                2'd1: convert_shifted <= 36'(path == P_CONVERT ? req_win_size : pdu_byte(3));
                2'd2: convert_shifted <= 36'(path == P_CONVERT ? req_timeout : pdu_half(10));
                default: convert_run <= 1'b0;
              endcase
            end
          end else if (path == P_CONVERT) begin
            path <= P_REQUEST;
          end else begin
            request_pend.interval <= 29'(converted[0]);
            request_pend.offset   <= 29'(converted[1]);
            request_pend.size     <= 25'(converted[2]);
            request_pend.timeout  <= 32'(converted[3] << 3);
            path                  <= P_CONTROL;
          end
        end

        P_REQUEST: begin
          request_conf.hop      <= req_hop;
          request_conf.sca      <= req_sca;
          request_conf.timeout  <= 32'(converted[3] << 3);
          request_conf.interval <= 29'(converted[0]);
          request_map.map       <= req_map;
          request_map.used      <= popcount37(req_map);
          request_extra         <= 25'(converted[2]);
          request_end           <= desc.ts[TW-1:0] + TW'(REQUEST_AIRTIME);
          req_window            <= desc.ts[TW-1:0]
                                   + (req_aux ? TW'(FIRST_SYNC + AUX_DELAY)
                                              : TW'(FIRST_SYNC + LEGACY_DELAY));
          index        = chsel_index(req_adv);
          cached_entry <= chsel_cache[index];
          cached_valid <= chsel_valid[index];
          path         <= P_LOOKUP;
        end

        P_LOOKUP: begin
          req_window <= req_window + TW'(converted[1]);
          if (req_aux) begin
            request_csa2  <= 1'b1;
            request_known <= 1'b1;
          end else if (!req_chsel) begin
            request_csa2  <= 1'b0;
            request_known <= 1'b1;
          end else if (cached_valid && cached_entry.addr == req_adv
                       && cached_entry.random == req_adv_random) begin
            request_csa2  <= cached_entry.chsel;
            request_known <= 1'b1;
          end else begin
            request_csa2  <= 1'b1;
            request_known <= 1'b0;
          end
          search_slot    <= '0;
          search_started <= 1'b0;
          search_wait    <= 2'd3;
          path           <= P_DUPLICATE;
        end

        // The comparison for a slot arrives three clocks after its address
        P_DUPLICATE: begin
          if (search_slot != SLOT_W'(SLOTS)) begin
            search_slot    <= search_slot + 1'b1;
            search_started <= 1'b1;
          end
          if (search_wait != 2'd0) begin
            search_wait <= search_wait - 1'b1;
          end else if (same_used && same_aa) begin
            req_slot  <= same_slot;
            ctrl_kind <= CTRL_REPLACE;
            path      <= P_REPLACE;
          end else if (same_slot == SLOT_W'(SLOTS - 1)) begin
            search_slot    <= '0;
            search_started <= 1'b0;
            path           <= P_SLOT;
          end
        end

        P_REPLACE: if (request_taken) path <= P_REPLACE_WAIT;

        P_REPLACE_WAIT: if (result_valid) begin
          search_slot    <= '0;
          search_started <= 1'b0;
          path           <= P_SLOT;
        end

        P_SLOT: begin
          if (search_slot != SLOT_W'(SLOTS)) begin
            search_slot    <= search_slot + 1'b1;
            search_started <= 1'b1;
          end
          if (search_started && search_free) begin
            req_slot                         <= search_slot_read;
            slot_used[SW'(search_slot_read)] <= 1'b1;
            path                             <= P_INSERT;
          end else if (search_started && search_read_last) begin
            req_cause     <= 1'b0;
            step_no_slot  <= 1'b1;
            path          <= P_FULL_RECORD;
          end
        end

        P_INSERT: if (!tbl_busy && !removal_pop) path <= P_INSERT_WAIT;

        P_INSERT_WAIT: if (insert_done) begin
          if (insert_ok) begin
            path <= P_CREATE;
          end else begin
            slot_used[SW'(req_slot)] <= 1'b0;
            req_cause                <= 1'b1;
            step_insert_failed       <= 1'b1;
            path                     <= P_FULL_RECORD;
          end
        end

        P_CREATE: if (request_taken) path <= P_CREATE_WAIT;

        P_CREATE_WAIT: if (result_valid) begin
          label_slot    <= req_slot;
          label_flags   <= 8'(1) << PKT_CREATE;
          slots_in_use  <= slots_in_use + 1'b1;
          step_created  <= 1'b1;
          path          <= P_CREATE_RECORD;
        end

        P_CREATE_RECORD, P_FULL_RECORD: begin
          create_job_valid <= !create_job_taken;
          if (create_job_taken) path <= P_EMIT;
        end

        P_PACKET: if (request_taken) path <= P_PACKET_WAIT;

        // Control PDUs that the loop must see, read from the plaintext payload
        P_PACKET_WAIT: if (result_valid) begin
          if (result.st.active) begin
            label_slot    <= desc.table_slot;
            label_counter <= result.label_counter;
            label_dir     <= result.label_dir;
            label_flags   <= result.label_flags;
          end
          path <= P_CHECK;
        end

        P_CTRL_LOAD: begin
          path       <= (label_slot < SLOT_W'(SLOTS)) ? P_CHECK : P_IDLE;
          path_idle  <= label_slot >= SLOT_W'(SLOTS);
          head_clear <= label_slot >= SLOT_W'(SLOTS);
        end

        P_CHECK:         path <= P_CHECK_INSTANT;
        P_CHECK_INSTANT: begin
          path        <= P_DECIDE;
          path_decide <= 1'b1;
        end

        P_DECIDE: begin
          ctrl_kind       <= decided_kind;
          ctrl_instant    <= control_instant;
          request_pend    <= '0;
          case (decided_kind)
            CTRL_NONE: path <= control_only ? P_CONTROL : P_EMIT;
            CTRL_CONN: begin
              convert_run <= 1'b1;
              path        <= P_CONTROL_PREP;
            end
            CTRL_MAP: begin
              request_pend.interval <= head_bytes[8*3 +: 29];
              request_pend.offset   <= 29'(head_bytes[8*3+29 +: 8]);
              request_pend.size     <= 25'(control_map_used);
              path                  <= P_CONTROL;
            end
            CTRL_PHY: begin
              request_pend.size <= 25'({pdu_byte(4)[2:0], pdu_byte(3)[2:0]});
              path              <= P_CONTROL;
            end
            default: path <= P_CONTROL;
          endcase
        end

        P_CONTROL: if (request_taken) path <= P_CONTROL_WAIT;

        P_CONTROL_WAIT: if (result_valid) begin
          path       <= control_only ? P_IDLE : P_EMIT;
          path_idle  <= control_only;
          head_clear <= control_only;
        end

        // The header words are cleared for the next packet, whose bytes
        // beyond its length must read as zero
        P_EMIT: begin
          if (!out_desc_valid) begin
            head_clear             <= 1'b1;
            out_desc_valid         <= 1'b1;
            out_desc               <= desc;
            out_desc.slot          <= label_slot;
            out_desc.event_counter <= label_slot == SLOT_NONE ? 16'd0 : label_counter;
            out_desc.dir           <= label_slot == SLOT_NONE ? DIR_UNKNOWN : label_dir;
            out_desc.flags         <= label_flags;
          end else if (out_desc_ready) begin
            out_desc_valid <= 1'b0;
            drain_index    <= '0;
            path           <= P_DRAIN;
          end
        end

        P_DRAIN: begin
          if (!out_pay_valid) begin
            out_pay_valid <= 1'b1;
            out_pay       <= buffer[drain_index];
            drain_index   <= drain_index + 1'b1;
            drain_end     <= buffer[drain_index].last || drain_index + 1'b1 == load_index;
          end else if (out_pay_ready) begin
            if (drain_end) begin
              out_pay_valid <= 1'b0;
              path          <= P_IDLE;
              path_idle     <= 1'b1;
            end else begin
              out_pay     <= buffer[drain_index];
              drain_index <= drain_index + 1'b1;
              drain_end   <= buffer[drain_index].last || drain_index + 1'b1 == load_index;
            end
          end
        end

        default: begin
          path      <= P_IDLE;
          path_idle <= 1'b1;
        end
      endcase
    end
  end

  // Lane handed to the loop by the packet path
  always_comb begin
    request_lane             = '0;
    request_lane.from_packet = 1'b1;
    request_lane.time_packet = desc.ts[TW-1:0];
    request_lane.channel     = desc.chan;
    request_lane.header      = desc.header;
    request_lane.crc_ok      = desc.crc_ok;
    request_lane.control     = ctrl_kind;
    request_lane.decrypted   = control_only;
    request_lane.instant     = ctrl_instant;
    request_lane.slot        = request_slot;
    case (path)
      P_CREATE: begin
        request_lane.op          = OP_CREATE;
        request_lane.time_packet = req_window;
      end
      P_CONTROL, P_REPLACE: request_lane.op = OP_CONTROL;
      default:   request_lane.op = OP_PACKET;
    endcase
  end

  // ==========================================================================
  // Records
  // ==========================================================================
  always_comb begin
    create_job = '0;
    create_job.ts = desc.ts;
    for (int k = 0; k < 5; k++) create_body[k] = '0;
    if (path == P_FULL_RECORD) begin
      create_job.rec_type = REC_TABLE_FULL;
      create_job.words    = 4'd5;
      create_job.body0    = {23'b0, req_cause, 1'b0, SLOT_NONE};
      create_job.body1    = request_conf.aa;
    end else begin
      create_job.rec_type = REC_CONN_CREATE;
      create_job.words    = 4'd10;
      create_job.body0    = {8'b0, req_sca, req_hop, 5'b0, req_aux,
                             request_known ? {1'b0, request_csa2} : 2'd2, 1'b0, req_slot};
      create_job.body1    = request_conf.aa;
      create_job.body2    = {8'b0, req_crc_init};
      create_body[0]      = {req_latency, req_interval};
      create_body[1]      = {req_win_offset, req_timeout};
      create_body[2]      = req_map[31:0];
      create_body[3]      = {16'b0, req_win_size, 3'b0, req_map[36:32]};
    end
  end

  logic        record_busy, record_second;
  logic [63:0] record_ts;

  logic [3:0]  record_index, record_words;
  job_t        record_job;
  logic [31:0] record_body [5];

  always_ff @(posedge clk)
    record_ts <= record_job.short_ts ? widen_time(record_job.ts[TW-1:0]) : record_job.ts;

  assign job_pop          = !rst && !record_busy && job_count != 0;
  assign create_job_taken = !rst && !record_busy && job_count == 0 && create_job_valid;

  // A chained PHY_LEFT is followed by the CONN_RELEASE of the same slot
  always_ff @(posedge clk) begin
    if (rst) begin
      record_busy <= 1'b0;
      rec_valid   <= 1'b0;
    end else if (!record_busy) begin
      rec_valid     <= 1'b0;
      record_second <= 1'b0;
      record_index  <= '0;
      if (job_pop) begin
        record_busy  <= 1'b1;
        record_job   <= job_queue[job_read];
        record_words <= job_queue[job_read].words;
      end else if (create_job_taken) begin
        record_busy  <= 1'b1;
        record_job   <= create_job;
        record_words <= create_job.words;
        record_body  <= create_body;
      end
    end else if (!rec_valid || rec_ready) begin
      if (rec_valid && rec.last) begin
        rec_valid <= 1'b0;
        if (record_job.chain && !record_second) begin
          record_second       <= 1'b1;
          record_index        <= '0;
          record_words        <= 4'd5;
          record_job.rec_type <= REC_CONN_RELEASE;
          record_job.body0    <= {record_job.body1[15:0], RELEASE_PHY, 1'b0,
                                  record_job.body0[6:0]};
          record_job.body1    <= record_job.body2;
        end else begin
          record_busy <= 1'b0;
        end
      end else begin
        rec_valid <= 1'b1;
        rec.last  <= record_index == record_words - 4'd1;
        case (record_index)
          4'd0:    rec.data <= {record_job.rec_type, 8'b0, 12'b0, record_words};
          4'd1:    rec.data <= record_ts[31:0];
          4'd2:    rec.data <= record_ts[63:32];
          4'd3:    rec.data <= record_job.body0;
          4'd4:    rec.data <= record_job.body1;
          4'd5:    rec.data <= record_job.body2;
          default: rec.data <= record_body[3'(record_index - 4'd6)];
        endcase
        record_index <= record_index + 1'b1;
      end
    end
  end

endmodule
