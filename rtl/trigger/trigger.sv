// ============================================================================
// trigger.sv
// Match-and-trigger capture gate
// ============================================================================

module trigger
  import hb_pkg::*;
  import hb_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] ts_now,

  input  pkt_desc_t   in_desc,
  input  logic        in_desc_valid,
  output logic        in_desc_ready,
  input  pay_word_t   in_pay,
  input  logic        in_pay_valid,
  output logic        in_pay_ready,
  input  rec_word_t   in_rec,
  input  logic        in_rec_valid,
  output logic        in_rec_ready,

  output pkt_desc_t   out_desc,
  output logic        out_desc_valid,
  input  logic        out_desc_ready,
  output pay_word_t   out_pay,
  output logic        out_pay_valid,
  input  logic        out_pay_ready,
  output rec_word_t   out_rec,
  output logic        out_rec_valid,
  input  logic        out_rec_ready,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int BUFFER_WORDS   = 4096;
  localparam int HOLD_WORDS     = 3072;
  localparam int ITEM_MAX_WORDS = 512;
  localparam int HELD_ITEMS     = 1024;
  localparam int RULES          = 4;
  localparam int TIME_W         = 40;
  localparam int SEGMENTS       = 4;
  localparam int OUT_DEPTH      = 4;
  localparam int DESC_WORDS     = 6;

  localparam int AW = $clog2(BUFFER_WORDS);
  localparam int HW = $clog2(HELD_ITEMS);

  localparam logic [31:0] PRE_TIME_RESET  = 32'd10_000;
  localparam logic [31:0] POST_TIME_RESET = 32'd1_000_000;

  typedef enum logic [1:0] {
    MODE_IDLE  = 2'd0,
    MODE_ARMED = 2'd1,
    MODE_POST  = 2'd2
  } mode_e;

  typedef enum logic [1:0] {
    SEG_RELEASE = 2'd0,
    SEG_SKIP    = 2'd1,
    SEG_TRIGGER = 2'd2
  } segment_e;

  typedef enum logic [2:0] {
    IN_SELECT,
    IN_DESC,
    IN_PAYLOAD,
    IN_RECORD,
    IN_DONE
  } intake_e;

  typedef enum logic [3:0] {
    E_IDLE,
    E_SETTLE,
    E_DECIDE,
    E_TRIM,
    E_MATCH,
    E_FIRE_CLOSE,
    E_FIRE_MARK,
    E_DONE
  } engine_e;

  typedef enum logic [2:0] {
    F_IDLE,
    F_DESC,
    F_DESC_OUT,
    F_PAYLOAD,
    F_RECORD
  } format_e;

  // Buffer word: packet item, last word of the item, data
  typedef struct packed {
    logic [1:0]  spare;
    logic        packet;
    logic        last;
    logic [31:0] data;
  } buffer_word_t;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic              gate;
  logic              rearm;
  logic              arm_write;
  logic              open_write;
  logic [31:0]       pre_time;
  logic [31:0]       post_time;
  logic [38:0]       pre_samples;
  logic [38:0]       post_samples;
  logic [RULES-1:0]  rule_write;
  logic [2:0]        rule_select;
  logic [31:0]       rule_data;

  mode_e             mode;
  logic              overflowed;
  logic [AW:0]       held_words;
  logic [31:0]       discarded;

  logic [1:0]        rule_slot;
  logic              rule_range;

  assign rule_slot  = 2'(reg_req.addr[7:5] - 3'd2);
  assign rule_range = reg_req.addr[7:5] >= 3'd2 && reg_req.addr[7:5] <= 3'd5;

  always_ff @(posedge clk) begin
    reg_rsp    <= REG_RSP_IDLE;
    rule_write <= '0;
    arm_write  <= 1'b0;
    open_write <= 1'b0;

    if (reg_req.strobe && reg_req.addr[15:8] == BASE_TRIGGER[15:8]) begin
      reg_rsp.ack <= 1'b1;
      rule_select <= reg_req.addr[4:2];
      rule_data   <= reg_req.wdata;
      if (rule_range) begin
        if (reg_req.addr[4:2] == 3'd7) reg_rsp.err <= 1'b1;
        else if (reg_req.write)        rule_write[rule_slot] <= 1'b1;
      end else if (reg_req.addr[7:6] != 2'd0) begin
        reg_rsp.err <= 1'b1;
      end else begin
        case (reg_req.addr[5:2])
          4'd0: if (reg_req.write) begin
            gate       <= reg_req.wdata[0];
            open_write <= !reg_req.wdata[0];
            arm_write  <= reg_req.wdata[1];
            rearm      <= reg_req.wdata[2];
          end
          4'd1: begin
            reg_rsp.rdata <= {4'd0, 12'(held_words), 7'd0, overflowed, 6'd0, mode};
            if (reg_req.write) reg_rsp.err <= 1'b1;
          end
          4'd2: if (reg_req.write) pre_time <= reg_req.wdata;
          4'd3: if (reg_req.write) post_time <= reg_req.wdata;
          4'd4: begin
            reg_rsp.rdata <= discarded;
            if (reg_req.write) reg_rsp.err <= 1'b1;
          end
          default: reg_rsp.err <= 1'b1;
        endcase
      end
    end

    // Times to samples, 88 per microsecond, by shifts to keep multipliers free
    pre_samples  <= (39'(pre_time) << 6) + (39'(pre_time) << 4) + (39'(pre_time) << 3);
    post_samples <= (39'(post_time) << 6) + (39'(post_time) << 4) + (39'(post_time) << 3);

    if (rst) begin
      reg_rsp      <= REG_RSP_IDLE;
      rule_write   <= '0;
      arm_write    <= 1'b0;
      open_write   <= 1'b0;
      gate         <= 1'b0;
      rearm        <= 1'b0;
      pre_time     <= PRE_TIME_RESET;
      post_time    <= POST_TIME_RESET;
    end
  end

  // ==========================================================================
  // Buffer memory
  // ==========================================================================
  (* ram_style = "block", no_rw_check *) buffer_word_t buffer_ram [BUFFER_WORDS];

  logic         buffer_write;
  logic [AW:0]  write_pointer;
  buffer_word_t buffer_write_word;
  logic [AW:0]  read_pointer;
  buffer_word_t buffer_read_word;
  logic         buffer_full;
  logic         buffer_room;

  always_ff @(posedge clk) begin
    if (buffer_write) buffer_ram[write_pointer[AW-1:0]] <= buffer_write_word;
    buffer_read_word <= buffer_ram[read_pointer[AW-1:0]];
  end

  // The room flag is registered and asks for two free words, which still
  // leaves one after the write of the cycle in which it was taken.
  always_ff @(posedge clk) begin
    buffer_room <= (write_pointer - read_pointer) <= (AW+1)'(BUFFER_WORDS - 2);
    if (rst) buffer_room <= 1'b0;
  end

  assign buffer_full = !buffer_room;

  // ==========================================================================
  // Intake
  // ==========================================================================
  intake_e      intake;
  pkt_desc_t    item_desc;
  logic         item_packet;
  logic [AW:0]  item_start;
  logic [9:0]   item_words;
  logic         item_cut;
  logic [63:0]  item_time;
  logic [2:0]   desc_index;
  logic [6:0]   payload_index;

  logic         engine_done;
  logic         engine_drop;

  logic         desc_take;
  logic         pay_take;
  logic         rec_take;
  logic         word_last;
  logic [31:0]  word_data;
  logic         item_limit;

  assign in_desc_ready = !rst && intake == IN_SELECT && !in_rec_valid;
  assign in_pay_ready  = !rst && intake == IN_PAYLOAD && (item_cut || !buffer_full);
  assign in_rec_ready  = !rst && intake == IN_RECORD && (item_cut || !buffer_full);

  assign desc_take  = in_desc_valid && in_desc_ready;
  assign pay_take   = in_pay_valid && in_pay_ready;
  assign rec_take   = in_rec_valid && in_rec_ready;
  assign word_last  = (intake == IN_PAYLOAD) ? in_pay.last : in_rec.last;
  assign word_data  = (intake == IN_PAYLOAD) ? in_pay.data : in_rec.data;
  assign item_limit = item_words == 10'(ITEM_MAX_WORDS - 1);

  // Descriptor words. crc, table_slot and rssi are not kept, because the
  // record builder does not use them, so a packet takes exactly the words of
  // its PACKET record.
  logic [31:0] desc_word;

  always_comb begin
    case (desc_index)
      3'd0:    desc_word = item_desc.ts[31:0];
      3'd1:    desc_word = item_desc.ts[63:32];
      3'd2:    desc_word = item_desc.aa;
      3'd3:    desc_word = {item_desc.flags, item_desc.length, item_desc.event_counter};
      3'd4:    desc_word = {item_desc.rssi_b, item_desc.rssi_a, item_desc.header};
      default: desc_word = {item_desc.bin, item_desc.chan, item_desc.slot, item_desc.dir,
                            item_desc.rx_seen, item_desc.rx, item_desc.aa_adv,
                            item_desc.crc_ok, item_desc.table_hit, 5'd0};
    endcase
  end

  always_comb begin
    buffer_write      = 1'b0;
    buffer_write_word = '0;
    case (intake)
      IN_DESC: begin
        buffer_write             = !buffer_full;
        buffer_write_word.packet = 1'b1;
        buffer_write_word.data   = desc_word;
      end
      IN_PAYLOAD, IN_RECORD: begin
        buffer_write             = (pay_take || rec_take) && !item_cut;
        buffer_write_word.packet = intake == IN_PAYLOAD;
        buffer_write_word.last   = word_last || item_limit;
        buffer_write_word.data   = word_data;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      write_pointer <= write_pointer + 1'b1;
      item_words    <= item_words + 10'd1;
    end

    case (intake)
      IN_SELECT: begin
        item_words <= '0;
        item_cut   <= 1'b0;
        desc_index <= '0;
        if (in_rec_valid) begin
          item_packet <= 1'b0;
          intake      <= IN_RECORD;
        end else if (desc_take) begin
          item_desc     <= in_desc;
          item_packet   <= 1'b1;
          payload_index <= '0;
          intake        <= IN_DESC;
        end
      end

      IN_DESC:
        if (!buffer_full) begin
          desc_index <= desc_index + 3'd1;
          if (desc_index == 3'(DESC_WORDS - 1)) intake <= IN_PAYLOAD;
        end

      IN_PAYLOAD, IN_RECORD:
        if (pay_take || rec_take) begin
          payload_index <= payload_index + 7'd1;
          if (buffer_write && item_limit && !word_last) item_cut <= 1'b1;
          if (word_last) begin
            item_time <= ts_now;
            intake    <= IN_DONE;
          end
        end

      default:
        if (engine_done) begin
          if (engine_drop) write_pointer <= item_start;
          else             item_start    <= write_pointer;
          intake <= IN_SELECT;
        end
    endcase

    if (rst) begin
      intake        <= IN_SELECT;
      write_pointer <= '0;
      item_start    <= '0;
      item_words    <= '0;
      item_cut      <= 1'b0;
      item_packet   <= 1'b0;
      item_time     <= '0;
      desc_index    <= '0;
      payload_index <= '0;
    end
  end

  // ==========================================================================
  // Rules
  // ==========================================================================
  logic [RULES-1:0] rule_chained;
  logic [RULES-1:0] rule_active;
  logic [RULES-1:0] rule_hit;
  logic [RULES-1:0] rule_reached;
  logic [RULES-1:0] rule_step;
  logic             clear_matches;

  for (genvar k = 0; k < RULES; k++) begin : g_rule
    trigger_rule u_rule (
      .clk, .rst,
      .write        (rule_write[k]),
      .select       (rule_select),
      .write_data   (rule_data),
      .desc         (item_desc),
      .packet_start (desc_take),
      .word_valid   (pay_take),
      .word_index   (payload_index),
      .word_data    (in_pay.data),
      .clear        (clear_matches),
      .step         (rule_step[k]),
      .chained      (rule_chained[k]),
      .active       (rule_active[k]),
      .hit          (rule_hit[k]),
      .reached      (rule_reached[k])
    );
  end

  // A chained rule counts once the rule before it has fired, on an earlier
  // packet or on this one. A rule whose active successor is chained to it
  // only arms that successor, so a chain fires the gate on its last rule.
  logic [RULES-1:0] rule_counts;
  logic [RULES-1:0] rule_fires;
  logic [RULES-1:0] rule_done;
  logic [RULES-1:0] rule_ends;
  logic [RULES-1:0] gate_fires;
  logic [2:0]       fire_rule;

  always_comb begin
    logic previous;
    previous = 1'b0;
    for (int k = 0; k < RULES; k++) begin
      rule_counts[k] = rule_hit[k] && !rule_done[k]
                       && (k == 0 || !rule_chained[k] || rule_done[(k + RULES - 1) % RULES] || previous);
      rule_fires[k]  = rule_counts[k] && rule_reached[k];
      previous       = rule_fires[k];
      rule_ends[k]   = (k == RULES - 1) || !(rule_chained[(k + 1) % RULES] && rule_active[(k + 1) % RULES]);
      gate_fires[k]  = rule_fires[k] && rule_ends[k];
    end
    fire_rule = 3'd0;
    for (int k = RULES - 1; k >= 0; k--)
      if (gate_fires[k]) fire_rule = 3'(k);
  end

  always_ff @(posedge clk) begin
    if (rst || clear_matches) rule_done <= '0;
    else if (rule_step != '0)  rule_done <= rule_done | rule_fires;
  end

  // ==========================================================================
  // Held items
  // ==========================================================================
  // One entry per held item, oldest first: completion time bits 39:0 and
  // word count. The head passes two registers after the memory and its age
  // two more, so the head and its flags are valid when settle is zero, five
  // cycles after the queue last changed.
  (* ram_style = "block", no_rw_check *) logic [TIME_W+9:0] held_ram [HELD_ITEMS];

  logic [HW:0]       held_head;
  logic [HW:0]       held_tail;
  logic [HW:0]       held_items;
  logic              held_any;
  logic              held_limit;
  logic [TIME_W+9:0] held_read;
  logic [TIME_W-1:0] head_time;
  logic [9:0]        head_words;
  logic [2:0]        settle;
  logic [63:0]       newest;
  logic              held_push;
  logic              held_pop;
  logic              held_clear;


  always_ff @(posedge clk) begin
    if (held_push) held_ram[held_tail[HW-1:0]] <= {item_time[TIME_W-1:0], item_words};
    held_read  <= held_ram[held_head[HW-1:0]];
    head_time  <= held_read[TIME_W+9:10];
    head_words <= held_read[9:0];
  end

  always_ff @(posedge clk) begin
    if (held_clear) begin
      held_head <= held_tail;
    end else begin
      if (held_push) held_tail <= held_tail + 1'b1;
      if (held_pop)  held_head <= held_head + 1'b1;
    end
    if (held_push) newest <= item_time;

    if (held_clear) begin
      held_items <= '0;
      held_any   <= 1'b0;
      held_limit <= 1'b0;
    end else if (held_push) begin
      held_items <= held_items + 1'b1;
      held_any   <= 1'b1;
      held_limit <= held_items == (HW+1)'(HELD_ITEMS - 1);
    end else if (held_pop) begin
      held_items <= held_items - 1'b1;
      held_any   <= held_items != (HW+1)'(1);
      held_limit <= 1'b0;
    end

    if (held_push || held_pop || held_clear) settle <= 3'd5;
    else if (settle != 3'd0)                 settle <= settle - 3'd1;

    if (rst) begin
      held_head  <= '0;
      held_tail  <= '0;
      held_items <= '0;
      held_any   <= 1'b0;
      held_limit <= 1'b0;
      newest     <= '0;
      settle    <= 3'd5;
    end
  end

  // Ages are taken on 40 bits. Every held item is within PRE_TIME of the
  // newest after each decision, and a step of 2^39 samples or more past the
  // newest expires everything, so the 40-bit difference never wraps.
  // The time since the firing is kept on 64 bits, because the next item can
  // come hours later, and is compared with the POST_TIME in force so that a
  // write during the post time moves its end. POST_TIME is below 2^39 samples.
  logic              expired_now;
  logic              expired_item;
  logic              held_over;
  logic              gap_now;
  logic              gap_item;
  logic              post_active;
  logic [63:0]       fire_time;
  logic [63:0]       since_now;
  logic [63:0]       since_item;
  logic [63:0]       since_fire;
  logic [38:0]       fire_age;
  logic              fire_far;
  logic [TIME_W-1:0] age_now;
  logic [TIME_W-1:0] age_item;

  assign since_now  = ts_now - newest;
  assign since_item = item_time - newest;
  assign since_fire = item_time - fire_time;

  always_ff @(posedge clk) begin
    age_now      <= ts_now[TIME_W-1:0] - head_time;
    age_item     <= item_time[TIME_W-1:0] - head_time;
    expired_now  <= age_now > TIME_W'(pre_samples);
    expired_item <= age_item > TIME_W'(pre_samples);
    held_over    <= held_words > (AW+1)'(HOLD_WORDS);
    gap_now      <= since_now[63:39] != '0;
    gap_item     <= since_item[63:39] != '0;
    fire_age     <= since_fire[38:0];
    fire_far     <= since_fire[63:39] != '0;
    post_active  <= !fire_far && fire_age <= post_samples;
  end

  // ==========================================================================
  // Release segments
  // ==========================================================================
  // The buffer is read out as a sequence of segments: RELEASE words go to the
  // output, SKIP words are stepped over, and TRIGGER stands for the record
  // made from the trigger registers. Closed segments wait in a short queue.
  // The open segment after them only grows at its end, so the reader can
  // follow it while the engine extends it.
  segment_e    segment_kind [SEGMENTS];
  logic [AW:0] segment_end  [SEGMENTS];
  logic [2:0]  segment_count;
  segment_e    open_kind;
  logic [AW:0] open_end;
  logic        segment_room;
  logic        segment_pop;

  logic        extend;
  segment_e    extend_kind;
  logic [AW:0] extend_end;
  logic        extend_push;
  logic        extend_ok;
  logic        release_ok;
  logic        skip_ok;
  logic        close_push;
  logic        mark_push;

  assign segment_room = segment_count != 3'(SEGMENTS);
  assign release_ok   = open_kind == SEG_RELEASE || segment_room;
  assign skip_ok      = open_kind == SEG_SKIP || segment_room;
  assign extend_push  = extend && extend_kind != open_kind;
  assign extend_ok    = (extend_kind == SEG_RELEASE) ? release_ok : skip_ok;

  logic        push_valid;
  segment_e    push_kind;
  logic [AW:0] push_end;

  always_comb begin
    push_valid = 1'b0;
    push_kind  = open_kind;
    push_end   = open_end;
    if (mark_push) begin
      push_valid = 1'b1;
      push_kind  = SEG_TRIGGER;
    end else if (close_push || (extend_push && extend_ok)) begin
      push_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_pop) begin
      for (int k = 0; k < SEGMENTS - 1; k++) begin
        segment_kind[k] <= segment_kind[k + 1];
        segment_end[k]  <= segment_end[k + 1];
      end
    end
    if (push_valid) begin
      segment_kind[2'(segment_count - 3'(segment_pop))] <= push_kind;
      segment_end[2'(segment_count - 3'(segment_pop))]  <= push_end;
    end
    segment_count <= segment_count + 3'(push_valid) - 3'(segment_pop);

    if (extend && extend_ok) begin
      open_kind <= extend_kind;
      open_end  <= extend_end;
    end
    if (mark_push) begin
      open_kind <= SEG_RELEASE;
      open_end  <= write_pointer;
    end

    if (rst) begin
      segment_count <= '0;
      open_kind     <= SEG_RELEASE;
      open_end      <= '0;
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  engine_e    engine;
  logic       arm_pending;
  logic       open_pending;
  logic [1:0] pause;
  logic       item_drop;
  logic       trigger_busy;
  logic       trigger_sent;
  logic [2:0] trigger_index;
  logic       trigger_full;
  logic [31:0] trigger_released;
  logic [31:0] trigger_discarded;
  logic [63:0] trigger_ts;

  logic [2:0] fire_rule_held;
  logic       discard_head;
  logic       discard_all;
  logic       set_overflow;
  mode_e      decide_mode;

  assign decide_mode = mode_e'((mode != MODE_POST) ? mode : (rearm ? MODE_ARMED : MODE_IDLE));

  always_comb begin
    extend        = 1'b0;
    extend_kind   = SEG_RELEASE;
    extend_end    = open_end;
    close_push    = 1'b0;
    mark_push     = 1'b0;
    held_push     = 1'b0;
    held_pop      = 1'b0;
    held_clear    = 1'b0;
    discard_head  = 1'b0;
    discard_all   = 1'b0;
    set_overflow  = 1'b0;
    clear_matches = 1'b0;
    rule_step     = '0;
    engine_done   = 1'b0;
    engine_drop   = item_drop;

    case (engine)
      // A gate clear is kept until the held items are out, because the gate
      // can be set again while the segment list is full.
      E_IDLE:
        if (open_pending) begin
          extend     = held_any;
          extend_end = item_start;
          held_clear = release_ok && held_any;
        end else if (arm_pending) begin
          clear_matches = 1'b1;
        end else if (intake != IN_DONE && gate && mode == MODE_ARMED && held_any
                     && settle == 3'd0) begin
          if (gap_now)          discard_all  = 1'b1;
          else if (expired_now) discard_head = 1'b1;
        end

      E_DECIDE:
        if (!gate || (mode == MODE_POST && post_active)) begin
          extend     = 1'b1;
          extend_end = write_pointer;
          held_clear = release_ok && held_any;
        end else if (decide_mode == MODE_ARMED) begin
          if (gap_item && held_any)
            discard_all = 1'b1;
          else if (held_limit) begin
            discard_head = settle == 3'd0;
            set_overflow = 1'b1;
          end else
            held_push = 1'b1;
          clear_matches = mode == MODE_POST;
        end

      E_TRIM:
        if (settle == 3'd0) begin
          if (expired_item) begin
            discard_head = 1'b1;
          end else if (held_over) begin
            discard_head = 1'b1;
            set_overflow = 1'b1;
          end
        end

      E_MATCH:
        rule_step = rule_counts;

      E_FIRE_CLOSE:
        close_push = !trigger_busy && segment_room;

      E_FIRE_MARK:
        if (segment_room) begin
          mark_push  = 1'b1;
          held_clear = 1'b1;
        end

      E_DONE:
        engine_done = 1'b1;

      default: ;
    endcase

    if (discard_head) begin
      extend      = 1'b1;
      extend_kind = SEG_SKIP;
      extend_end  = open_end + (AW+1)'(head_words);
      held_pop    = skip_ok;
    end
    if (discard_all) begin
      extend      = 1'b1;
      extend_kind = SEG_SKIP;
      extend_end  = item_start;
      held_clear  = skip_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_write)  arm_pending  <= 1'b1;
    if (open_write) open_pending <= 1'b1;

    if (held_pop) begin
      held_words <= held_words - (AW+1)'(head_words);
      discarded  <= discarded + 32'd1;
      if (set_overflow) overflowed <= 1'b1;
    end else if (held_clear && discard_all) begin
      held_words <= '0;
      discarded  <= discarded + 32'(held_items);
    end else if (held_clear) begin
      held_words <= '0;
    end else if (held_push) begin
      held_words <= held_words + (AW+1)'(item_words);
    end

    case (engine)
      E_IDLE:
        if (open_pending) begin
          if (release_ok || !held_any) open_pending <= open_write;
        end else if (arm_pending) begin
          arm_pending <= arm_write;
          mode        <= MODE_ARMED;
          overflowed  <= 1'b0;
        end else if (intake == IN_DONE) begin
          pause  <= 2'd2;
          engine <= E_SETTLE;
        end

      E_SETTLE: begin
        pause <= pause - 2'd1;
        if (pause == 2'd1) engine <= E_DECIDE;
      end

      E_DECIDE:
        if (!gate || (mode == MODE_POST && post_active)) begin
          if (release_ok) begin
            item_drop <= 1'b0;
            engine    <= E_DONE;
          end
        end else begin
          mode <= decide_mode;
          if (decide_mode == MODE_IDLE) begin
            item_drop <= 1'b1;
            discarded <= discarded + 32'd1;
            engine    <= E_DONE;
          end else if (held_push) begin
            item_drop <= 1'b0;
            engine    <= E_TRIM;
          end
        end

      E_TRIM:
        if (settle == 3'd0 && !discard_head) begin
          if (item_packet) engine <= E_MATCH;
          else             engine <= E_DONE;
        end

      // The counts move on as this state ends, so the rule is held
      E_MATCH: begin
        fire_rule_held <= fire_rule;
        if (gate_fires != '0) engine <= E_FIRE_CLOSE;
        else                  engine <= E_DONE;
      end

      E_FIRE_CLOSE:
        if (close_push) begin
          trigger_index     <= fire_rule_held;
          trigger_full      <= overflowed;
          trigger_released  <= 32'(held_items);
          trigger_discarded <= discarded;
          trigger_ts        <= item_desc.ts;
          engine            <= E_FIRE_MARK;
        end

      E_FIRE_MARK:
        if (mark_push) begin
          discarded  <= '0;
          overflowed <= 1'b0;
          mode       <= MODE_POST;
          fire_time  <= item_time;
          engine     <= E_DONE;
        end

      default:
        engine <= E_IDLE;
    endcase

    if (trigger_sent)   trigger_busy <= 1'b0;
    if (mark_push)      trigger_busy <= 1'b1;

    if (rst) begin
      engine       <= E_IDLE;
      mode         <= MODE_IDLE;
      arm_pending  <= 1'b0;
      open_pending <= 1'b0;
      pause        <= '0;
      item_drop    <= 1'b0;
      overflowed   <= 1'b0;
      held_words   <= '0;
      discarded    <= '0;
      fire_time    <= '0;
      trigger_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  segment_e    current_kind;
  logic [AW:0] current_end;
  logic        current_closed;
  logic        fetch_room;
  logic        fetch_read;
  logic        fetch_mark;
  logic [2:0]  mark_index;
  logic        landing;
  logic        landing_mark;
  logic [2:0]  landing_index;
  logic [2:0]  out_count;
  logic        out_pop;

  assign current_closed = segment_count != '0;
  assign current_kind   = segment_e'(current_closed ? segment_kind[0] : open_kind);
  assign current_end    = current_closed ? segment_end[0]  : open_end;
  assign fetch_room     = out_count + 3'(landing) <= 3'(OUT_DEPTH - 2);

  always_comb begin
    fetch_read   = 1'b0;
    fetch_mark   = 1'b0;
    segment_pop  = 1'b0;
    trigger_sent = 1'b0;
    case (current_kind)
      SEG_SKIP:
        segment_pop = current_closed;
      SEG_RELEASE:
        if (read_pointer != current_end) fetch_read  = fetch_room;
        else                             segment_pop = current_closed;
      default:
        if (fetch_room) begin
          fetch_mark = 1'b1;
          if (mark_index == 3'(DESC_WORDS - 1)) begin
            segment_pop  = 1'b1;
            trigger_sent = 1'b1;
          end
        end
    endcase
  end

  always_ff @(posedge clk) begin
    if (current_kind == SEG_SKIP) read_pointer <= current_end;
    else if (fetch_read)          read_pointer <= read_pointer + 1'b1;

    if (fetch_mark) mark_index <= (mark_index == 3'(DESC_WORDS - 1)) ? 3'd0 : mark_index + 3'd1;

    landing       <= fetch_read || fetch_mark;
    landing_mark  <= fetch_mark;
    landing_index <= mark_index;

    if (rst) begin
      read_pointer <= '0;
      mark_index   <= '0;
      landing      <= 1'b0;
      landing_mark <= 1'b0;
    end
  end

  // TRIGGER record words
  buffer_word_t mark_word;

  always_comb begin
    mark_word      = '0;
    mark_word.last = landing_index == 3'(DESC_WORDS - 1);
    case (landing_index)
      3'd0:    mark_word.data = {REC_TRIGGER, 8'h00, 16'd6};
      3'd1:    mark_word.data = trigger_ts[31:0];
      3'd2:    mark_word.data = trigger_ts[63:32];
      3'd3:    mark_word.data = {23'd0, trigger_full, 5'd0, trigger_index};
      3'd4:    mark_word.data = trigger_released;
      default: mark_word.data = trigger_discarded;
    endcase
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  buffer_word_t out_queue [OUT_DEPTH];
  buffer_word_t landing_word;
  buffer_word_t out_head;
  logic         out_head_valid;

  assign landing_word   = landing_mark ? mark_word : buffer_read_word;
  assign out_head       = out_queue[0];
  assign out_head_valid = out_count != '0;

  always_ff @(posedge clk) begin
    if (out_pop) begin
      for (int k = 0; k < OUT_DEPTH - 1; k++) out_queue[k] <= out_queue[k + 1];
    end
    if (landing) out_queue[2'(out_count - 3'(out_pop))] <= landing_word;
    out_count <= out_count + 3'(landing) - 3'(out_pop);

    if (rst) out_count <= '0;
  end

  // --------------------------------------------------------------------------
  // Output items, one at a time
  // --------------------------------------------------------------------------
  format_e     format;
  logic [2:0]  format_index;
  logic [31:0] desc_words [DESC_WORDS];

  assign out_pay_valid  = format == F_PAYLOAD && out_head_valid;
  assign out_pay        = {out_head.data, out_head.last};
  assign out_rec_valid  = format == F_RECORD && out_head_valid;
  assign out_rec        = {out_head.data, out_head.last};
  assign out_desc_valid = format == F_DESC_OUT;

  always_comb begin
    case (format)
      F_DESC:    out_pop = out_head_valid;
      F_PAYLOAD: out_pop = out_head_valid && out_pay_ready;
      F_RECORD:  out_pop = out_head_valid && out_rec_ready;
      default:   out_pop = 1'b0;
    endcase
  end

  always_comb begin
    out_desc               = '0;
    out_desc.ts            = {desc_words[1], desc_words[0]};
    out_desc.aa            = desc_words[2];
    out_desc.flags         = desc_words[3][31:24];
    out_desc.length        = desc_words[3][23:16];
    out_desc.event_counter = desc_words[3][15:0];
    out_desc.rssi_b        = desc_words[4][31:24];
    out_desc.rssi_a        = desc_words[4][23:16];
    out_desc.header        = desc_words[4][15:0];
    out_desc.bin           = desc_words[5][31:26];
    out_desc.chan          = desc_words[5][25:20];
    out_desc.slot          = desc_words[5][19:13];
    out_desc.dir           = direction_e'(desc_words[5][12:11]);
    out_desc.rx_seen       = desc_words[5][10:9];
    out_desc.rx            = desc_words[5][8];
    out_desc.aa_adv        = desc_words[5][7];
    out_desc.crc_ok        = desc_words[5][6];
    out_desc.table_hit     = desc_words[5][5];
  end

  always_ff @(posedge clk) begin
    case (format)
      F_IDLE: begin
        format_index <= '0;
        if (out_head_valid && out_head.packet)  format <= F_DESC;
        if (out_head_valid && !out_head.packet) format <= F_RECORD;
      end

      F_DESC:
        if (out_head_valid) begin
          desc_words[format_index] <= out_head.data;
          format_index <= format_index + 3'd1;
          if (format_index == 3'(DESC_WORDS - 1)) format <= F_DESC_OUT;
        end

      F_DESC_OUT:
        if (out_desc_ready) format <= F_PAYLOAD;

      F_PAYLOAD:
        if (out_pop && out_head.last) format <= F_IDLE;

      F_RECORD:
        if (out_pop && out_head.last) format <= F_IDLE;

      default:
        format <= F_IDLE;
    endcase

    if (rst) begin
      format       <= F_IDLE;
      format_index <= '0;
    end
  end

  logic unused;
  assign unused = ^{out_head.spare, since_now[38:0], since_item[38:0], item_desc.crc,
                    item_desc.table_slot, item_desc.rssi};

endmodule
