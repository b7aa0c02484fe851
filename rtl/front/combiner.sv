// ============================================================================
// combiner.sv
// Diversity combiner of the two demodulators
// ============================================================================

module combiner
  import hb_pkg::*;
#(
  parameter int          STAGES = 2,
  parameter logic [15:0] BASE   = hb_regs_pkg::BASE_COMBINER
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        b_present,

  input  pkt_desc_t   desc_a,
  input  logic        desc_a_valid,
  input  pkt_desc_t   desc_b,
  input  logic        desc_b_valid,

  output logic [12:0] pay_addr_a,
  input  logic [31:0] pay_data_a,
  output logic [12:0] pay_addr_b,
  input  logic [31:0] pay_data_b,

  output pkt_desc_t   pkt_desc,
  output logic        pkt_desc_valid,
  input  logic        pkt_desc_ready,
  output pay_word_t   pay_word,
  output logic        pay_valid,
  input  logic        pay_ready,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int INPUT_DEPTH   = 64;
  localparam int ENTRIES       = 2 ** BIN_W;
  localparam int QUEUE_DEPTH   = 16;
  localparam int PAYLOAD_DEPTH = 2048;
  localparam int TS_SPAN       = 88;
  localparam int READ_LATENCY  = 2 * STAGES + 2;
  localparam int IN_FLIGHT     = 4;
  localparam int LIFETIME      = 5120;

  localparam logic [9:0] WINDOW_RESET = 10'd256;

  typedef struct packed {
    logic [BIN_W-1:0]  bin;
    logic [31:0]       aa;
    logic              adv;
    logic              hit;
    logic [SLOT_W-1:0] slot;
    logic [TS_W-1:0]   ts;
    logic [15:0]       header;
    logic [23:0]       crc;
    logic              crc_ok;
    logic [7:0]        rssi;
  } reception_t;

  typedef struct packed {
    reception_t rec;
    logic       rx;
    logic [1:0] seen;
    logic [7:0] rssi_a;
    logic [7:0] rssi_b;
  } kept_t;

  typedef struct packed {
    logic [31:0] aa;
    logic [7:0]  length;
    logic [15:0] ts;
  } key_t;

  // A pending copy is split by how it is read. The fields that the copy
  // choice and the admission need at once sit in distributed RAM, the rest
  // in block RAM.
  typedef struct packed {
    logic [31:0]       aa;
    logic [SLOT_W-1:0] slot;
    logic [TS_W-1:0]   ts;
    logic [15:0]       header;
    logic [23:0]       crc;
  } stored_t;

  typedef struct packed {
    logic        adv;
    logic        hit;
    logic        crc_ok;
    logic [7:0]  rssi;
    logic [7:0]  length;
    logic [15:0] stamp;
  } aside_t;

  typedef struct packed {
    logic             side;
    logic [BIN_W-1:0] bin;
    logic [7:0]       length;
  } copy_t;

  typedef struct packed {
    reception_t  rec;
    logic [15:0] stamp;
  } input_t;

  typedef enum logic [2:0] {
    ACT_SINGLE = 3'd0,
    ACT_MATCH  = 3'd1,
    ACT_INSERT = 3'd2,
    ACT_DROP   = 3'd3,
    ACT_EVICT  = 3'd4
  } action_e;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic reception_t reception(pkt_desc_t d);
    reception_t r;
    r.bin    = d.bin;
    r.aa     = d.aa;
    r.adv    = d.aa_adv;
    r.hit    = d.table_hit;
    r.slot   = d.table_slot;
    r.ts     = d.ts;
    r.header = d.header;
    r.crc    = d.crc;
    r.crc_ok = d.crc_ok;
    r.rssi   = d.rssi;
    return r;
  endfunction

  // Low timestamp bits suffice because copies complete within the window.
  // The key holds its timestamp less TS_SPAN, so one subtraction tests both
  // bounds.
  function automatic logic is_copy(reception_t x, key_t y);
    logic [15:0] offset;
    offset = x.ts[15:0] - y.ts;
    return x.aa == y.aa && x.header[15:8] == y.length && offset <= 16'(2 * TS_SPAN);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [9:0]  window;
  logic [31:0] count_matched, count_single, count_queue_drops, count_input_drops,
               count_absent_drops;
  logic        inc_matched, inc_single, inc_queue_drops, inc_absent_drops;
  logic [1:0]  inc_input_drops;

  // increments are registered before the counters
  logic        step_matched, step_single, step_queue_drops, step_absent_drops;
  logic [1:0]  step_input_drops;

  always_ff @(posedge clk) begin
    reg_rsp <= REG_RSP_IDLE;
    count_matched      <= count_matched + 32'(step_matched);
    count_single       <= count_single + 32'(step_single);
    count_queue_drops  <= count_queue_drops + 32'(step_queue_drops);
    count_input_drops  <= count_input_drops + 32'(step_input_drops[0]) + 32'(step_input_drops[1]);
    count_absent_drops <= count_absent_drops + 32'(step_absent_drops);
    step_matched       <= inc_matched;
    step_single        <= inc_single;
    step_queue_drops   <= inc_queue_drops;
    step_input_drops   <= inc_input_drops;
    step_absent_drops  <= inc_absent_drops;

    if (reg_req.strobe && reg_req.addr[15:6] == BASE[15:6]) begin
      reg_rsp.ack <= 1'b1;
      case (reg_req.addr[5:2])
        4'd0: begin
          reg_rsp.rdata <= 32'(window);
          if (reg_req.write) window <= reg_req.wdata[9:0];
        end
        4'd1: begin
          reg_rsp.rdata <= count_matched;
          if (reg_req.write) count_matched <= '0;
        end
        4'd2: begin
          reg_rsp.rdata <= count_single;
          if (reg_req.write) count_single <= '0;
        end
        4'd3: begin
          reg_rsp.rdata <= count_queue_drops;
          if (reg_req.write) count_queue_drops <= '0;
        end
        4'd4: begin
          reg_rsp.rdata <= count_input_drops;
          if (reg_req.write) count_input_drops <= '0;
        end
        4'd5: begin
          reg_rsp.rdata <= count_absent_drops;
          if (reg_req.write) count_absent_drops <= '0;
        end
        default: reg_rsp.err <= 1'b1;
      endcase
    end

    if (rst) begin
      reg_rsp            <= REG_RSP_IDLE;
      window             <= WINDOW_RESET;
      count_matched      <= '0;
      count_single       <= '0;
      count_queue_drops  <= '0;
      count_input_drops  <= '0;
      count_absent_drops <= '0;
      step_matched       <= 1'b0;
      step_single        <= 1'b0;
      step_queue_drops   <= 1'b0;
      step_input_drops   <= '0;
      step_absent_drops  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Input paths
  // --------------------------------------------------------------------------
  // The demodulators sit at the left and right edges, so their descriptors
  // cross half the die through STAGES register stages each.
  reception_t in_rec   [2][STAGES+1];
  logic       in_valid [2][STAGES+1];

  assign in_rec[0][0]   = reception(desc_a);
  assign in_valid[0][0] = desc_a_valid;
  assign in_rec[1][0]   = reception(desc_b);
  assign in_valid[1][0] = desc_b_valid;

  always_ff @(posedge clk)
    for (int side = 0; side < 2; side++)
      for (int k = 1; k <= STAGES; k++) begin
        in_rec[side][k]   <= in_rec[side][k - 1];
        in_valid[side][k] <= rst ? 1'b0 : in_valid[side][k - 1];
      end

  // input FIFOs, in block RAM with a registered head
  logic [1:0]  input_pop, input_push, input_valid, input_full, input_empty;
  input_t      input_in [2], input_head [2];
  logic [15:0] now;

  for (genvar side = 0; side < 2; side++) begin : input_fifo
    assign input_push[side] = in_valid[side][STAGES] && !input_full[side];
    assign input_in[side]   = '{rec: in_rec[side][STAGES], stamp: now};

    combiner_fifo #(.WIDTH($bits(input_t)), .DEPTH(INPUT_DEPTH)) queue (
      .clk        (clk),
      .rst        (rst),
      .write      (input_push[side]),
      .write_data (input_in[side]),
      .full       (input_full[side]),
      .empty      (input_empty[side]),
      .out_valid  (input_valid[side]),
      .out_data   (input_head[side]),
      .out_ready  (input_pop[side])
    );
  end

  // Arrival stamps wrap after 65,536 clocks, so a descriptor held longer
  // than that behind a stopped follower reads as young again.
  always_ff @(posedge clk) now <= rst ? '0 : now + 1'b1;

  assign inc_input_drops = {in_valid[1][STAGES] && !input_push[1],
                            in_valid[0][STAGES] && !input_push[0]};

  // --------------------------------------------------------------------------
  // Matcher
  // --------------------------------------------------------------------------
  // Each side keeps one pending copy per bin. A demodulator issues the next
  // descriptor of a bin at least 6,336 clocks after the last, so a burst on
  // every bin fits and a head never waits for room.
  typedef struct packed {
    logic       crc_ok;
    logic [7:0] rssi;
  } rank_t;

  logic [BINS-1:0]      pending_ok [2];
  reception_t           pending_read;
  logic                 pending_write;
  key_t                 key_at_head [2];      // at the other side's head
  rank_t                rank_at_peek [2];
  aside_t               aside_at_read [2];
  logic [15:0]          inserted_at_scan [2];   // last clock of the copy's window
  logic [15:0]          deadline;
  logic [15:0]          overdue [2];
  rank_t                own_rank;
  logic [BIN_W-1:0]     read_bin;
  logic                 read_side;

  logic                 busy, comparing;
  action_e              act_action;
  logic                 peek_side;
  logic                 peek_present;
  logic                 peek_young;
  logic                 peek_lonely;
  logic                 other_ok, own_ok;
  key_t                 other_key;
  reception_t           peek_rec;
  logic [15:0]          peek_stamp;
  logic [1:0]           other_ok_at_head, own_ok_at_head;
  logic                 last_side;
  logic                 room;
  logic                 expire_now;
  logic [15:0]          head_age [2];
  logic [1:0]           head_young;
  logic [9:0]           window_last;

  logic [BIN_W-1:0]     scan_bin [2];
  logic [BIN_W-1:0]     scan_next [2];
  logic [1:0]           found;
  logic [BIN_W-1:0]     found_bin [2];
  logic [1:0]           due, touched_scan, touched_found;
  logic                 expire_any, expire_side;
  logic [BIN_W-1:0]     expire_bin;
  logic                 arrive_any, arrive_side;
  logic                 match;
  action_e              action;

  // An input head is taken in one clock, compared with the pending copy of
  // the other side in its bin in the next and acted on in the third. Nothing
  // else acts in between, so the compare sees the pending state of the take.
  // The head leaves its FIFO at the act, unless an older copy of its own
  // side holds the bin. That copy is passed on first and the head is taken
  // again. A copy whose window has passed still waits while the other input
  // holds descriptors, because its partner can be among them after a stall.
  always_comb begin
    expire_any  = 1'b0;
    expire_side = 1'b0;
    expire_bin  = found_bin[0];
    if (found[0] && input_empty[1]) begin
      expire_any = 1'b1;
    end else if (found[1] && input_empty[0]) begin
      expire_any  = 1'b1;
      expire_side = 1'b1;
      expire_bin  = found_bin[1];
    end

    expire_now   = room && !busy && !comparing && expire_any;
    arrive_any   = room && !busy && !comparing && !expire_any && input_valid != '0;
    arrive_side  = !input_valid[0] || (input_valid[1] && !last_side);
    input_pop[0] = busy && act_action != ACT_EVICT && !peek_side;
    input_pop[1] = busy && act_action != ACT_EVICT && peek_side;

    window_last  = window - 1'b1;
    for (int side = 0; side < 2; side++) begin
      head_age[side]         = now - input_head[side].stamp;
      head_young[side]       = head_age[side] <= 16'(window_last);
      other_ok_at_head[side] = pending_ok[1 - side][input_head[side].rec.bin];
      own_ok_at_head[side]   = pending_ok[side][input_head[side].rec.bin];
    end

    match = other_ok && is_copy(peek_rec, other_key);

    action = ACT_SINGLE;
    if (!peek_present) begin
      action = peek_side ? ACT_DROP : ACT_SINGLE;
    end else if (match) begin
      action = ACT_MATCH;
    end else if (!peek_young && peek_lonely) begin
      action = ACT_SINGLE;
    end else if (!own_ok) begin
      action = ACT_INSERT;
    end else begin
      action = ACT_EVICT;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && act_action == ACT_MATCH)
      pending_ok[!peek_side][peek_rec.bin] <= 1'b0;
    else if (busy && act_action == ACT_INSERT)
      pending_ok[peek_side][peek_rec.bin] <= 1'b1;
    else if (busy && act_action == ACT_EVICT)
      pending_ok[peek_side][peek_rec.bin] <= 1'b0;
    else if (expire_now)
      pending_ok[expire_side][expire_bin] <= 1'b0;

    if (comparing) begin
      comparing  <= 1'b0;
      busy       <= 1'b1;
      act_action <= action;
    end else if (busy) begin
      busy <= 1'b0;
    end else if (arrive_any) begin
      other_ok     <= other_ok_at_head[arrive_side];
      own_ok       <= own_ok_at_head[arrive_side];
      other_key    <= key_at_head[!arrive_side];
      comparing    <= 1'b1;
      peek_side    <= arrive_side;
      peek_present <= b_present;
      peek_young   <= head_young[arrive_side];
      peek_lonely  <= input_empty[!arrive_side];
      peek_rec     <= input_head[arrive_side].rec;
      peek_stamp   <= input_head[arrive_side].stamp;
      last_side    <= arrive_side;
    end

    if (rst) begin
      busy          <= 1'b0;
      comparing     <= 1'b0;
      last_side     <= 1'b1;
      pending_ok[0] <= '0;
      pending_ok[1] <= '0;
    end
  end

  // Pending stores
  // Each side's key is read at the other side's head in the clock of the
  // take, the rank at the taken head's bin for the copy choice, the rest at
  // the bin that the act or expiry passes on, and the deadline at the scan.
  // Reading at both heads keeps the take's side choice off the RAM address.
  assign own_rank = '{crc_ok: peek_rec.crc_ok, rssi: peek_rec.rssi};

  // A copy keeps the WINDOW of its insertion, and 0 gives 1024. It is due
  // once now - deadline - 1 is not negative, which holds for 32,768 clocks.
  assign deadline = now + 16'(window_last);

  for (genvar side = 0; side < 2; side++) begin : g_pending
    key_t        key    [BINS];
    rank_t       rank   [BINS];
    aside_t      aside  [BINS];
    logic [15:0] insert [BINS];

    always_ff @(posedge clk)
      if (pending_write && peek_side == 1'(side)) begin
        key[peek_rec.bin]    <= '{aa: peek_rec.aa, length: peek_rec.header[15:8],
                                  ts: peek_rec.ts[15:0] - 16'(TS_SPAN)};
        rank[peek_rec.bin]   <= own_rank;
        aside[peek_rec.bin]  <= '{adv: peek_rec.adv, hit: peek_rec.hit, crc_ok: peek_rec.crc_ok,
                                  rssi: peek_rec.rssi, length: peek_rec.header[15:8],
                                  stamp: peek_stamp};
        insert[peek_rec.bin] <= deadline;
      end

    assign key_at_head[side]      = key[input_head[1 - side].rec.bin];
    assign rank_at_peek[side]     = rank[peek_rec.bin];
    assign aside_at_read[side]    = aside[read_bin];
    assign inserted_at_scan[side] = insert[scan_bin[side]];
  end

  // Expiry scan
  // Each side looks at one bin a clock and holds the first copy it finds
  // due until that copy is passed on. An act on the held bin, or on the bin
  // being looked at, changes the copy, so the find is dropped.
  always_comb
    for (int side = 0; side < 2; side++) begin
      overdue[side] = now + ~inserted_at_scan[side];
      due[side]     = pending_ok[side][scan_bin[side]] && !overdue[side][15];
      scan_next[side] = (scan_bin[side] == BIN_W'(BINS - 1)) ? '0 : scan_bin[side] + 1'b1;
      touched_scan[side]  = busy && act_action != ACT_SINGLE && act_action != ACT_DROP
                            && ((act_action == ACT_MATCH) != (peek_side == 1'(side)))
                            && peek_rec.bin == scan_bin[side];
      touched_found[side] = busy && act_action != ACT_SINGLE && act_action != ACT_DROP
                            && ((act_action == ACT_MATCH) != (peek_side == 1'(side)))
                            && peek_rec.bin == found_bin[side];
    end

  always_ff @(posedge clk)
    for (int side = 0; side < 2; side++) begin
      if (!found[side]) begin
        found[side]     <= due[side] && !touched_scan[side];
        found_bin[side] <= scan_bin[side];
        scan_bin[side]  <= scan_next[side];
      end else if (touched_found[side] || (expire_now && expire_side == 1'(side))) begin
        found[side] <= 1'b0;
      end

      if (rst) begin
        found[side]    <= 1'b0;
        scan_bin[side] <= '0;
      end
    end

  // --------------------------------------------------------------------------
  // Emission, one clock after the action
  // --------------------------------------------------------------------------
  // The pending copy is read here. Its entry cannot be rewritten in between
  // because an insertion needs a take and a compare first.
  typedef enum logic [1:0] {
    EMIT_NONE   = 2'd0,
    EMIT_MATCH  = 2'd1,
    EMIT_SINGLE = 2'd2,
    EMIT_EXPIRY = 2'd3
  } emit_e;

  emit_e       emit_kind;
  logic        emit_side;
  reception_t  emit_rec;
  logic [15:0] emit_stamp;
  logic        emit_keep_pending, emit_keep_b;
  reception_t  kept;
  logic [7:0]  a_rssi, b_rssi;
  logic        emit;
  kept_t       emit_kept;

  // Copy choice in the clock of the act, from the rank of the pending copy.
  // Registering it keeps the RSSI compare off the 160-bit select.
  rank_t other_rank;
  logic  other_wins;
  logic [15:0] pending_stamp;
  logic [7:0]  pending_length;

  // Equal RSSI keeps receiver A's copy, which is the pending one when B's
  // copy arrives, hence the two compares.
  always_comb begin
    other_wins = (own_rank.crc_ok != other_rank.crc_ok) ? other_rank.crc_ok
               : peek_side ? other_rank.rssi >= own_rank.rssi
               : other_rank.rssi > own_rank.rssi;
  end

  always_ff @(posedge clk) begin
    emit_kind  <= EMIT_NONE;
    if (busy && act_action == ACT_MATCH)     emit_kind <= EMIT_MATCH;
    if (busy && act_action == ACT_SINGLE)    emit_kind <= EMIT_SINGLE;
    if (busy && act_action == ACT_EVICT)     emit_kind <= EMIT_EXPIRY;
    if (expire_now)                          emit_kind <= EMIT_EXPIRY;
    emit_side  <= busy ? peek_side : expire_side;
    emit_rec   <= peek_rec;
    emit_stamp <= peek_stamp;

    emit_keep_pending <= busy ? (act_action == ACT_MATCH && other_wins) || act_action == ACT_EVICT
                              : expire_now;
    emit_keep_b       <= other_wins != peek_side;
    if (rst) emit_kind <= EMIT_NONE;
  end

  // kept copy and diversity fields
  always_comb begin
    a_rssi = emit_side ? pending_read.rssi : emit_rec.rssi;
    b_rssi = emit_side ? emit_rec.rssi : pending_read.rssi;
    kept   = emit_keep_pending ? pending_read : emit_rec;

    emit          = emit_kind != EMIT_NONE;
    emit_kept.rec = kept;
    if (emit_kind == EMIT_MATCH) begin
      emit_kept.rx     = emit_keep_b;
      emit_kept.seen   = 2'b11;
      emit_kept.rssi_a = a_rssi;
      emit_kept.rssi_b = b_rssi;
    end else begin
      emit_kept.rx     = emit_side;
      emit_kept.seen   = emit_side ? 2'b10 : 2'b01;
      emit_kept.rssi_a = emit_side ? 8'd0 : kept.rssi;
      emit_kept.rssi_b = emit_side ? kept.rssi : 8'd0;
    end
  end

  // The read is registered in the clock of the act or expiry, so the
  // block RAM, the copy compare and admit_kept are not one path. A match
  // reads the other side's copy, an eviction and an expiry their own. An
  // insertion emits nothing, so the read in the clock of a write goes
  // unused.
  (* ram_style = "block" *)
  stored_t            stored_memory [2 * ENTRIES];
  stored_t            stored_read;
  aside_t             aside_read;
  logic [BIN_W-1:0]   read_bin_q;

  assign pending_write = busy && act_action == ACT_INSERT;
  assign read_side     = busy ? ((act_action == ACT_MATCH) ? !peek_side : peek_side) : expire_side;
  assign read_bin      = busy ? peek_rec.bin : expire_bin;
  assign other_rank    = rank_at_peek[!peek_side];

  always_ff @(posedge clk) begin
    if (pending_write)
      stored_memory[{peek_side, peek_rec.bin}] <= '{aa: peek_rec.aa, slot: peek_rec.slot,
                                                    ts: peek_rec.ts, header: peek_rec.header,
                                                    crc: peek_rec.crc};
    stored_read <= stored_memory[{read_side, read_bin}];
    aside_read  <= aside_at_read[read_side];
    read_bin_q  <= read_bin;
  end

  always_comb begin
    pending_read.bin    = read_bin_q;
    pending_read.aa     = stored_read.aa;
    pending_read.adv    = aside_read.adv;
    pending_read.hit    = aside_read.hit;
    pending_read.slot   = stored_read.slot;
    pending_read.ts     = stored_read.ts;
    pending_read.header = stored_read.header;
    pending_read.crc    = stored_read.crc;
    pending_read.crc_ok = aside_read.crc_ok;
    pending_read.rssi   = aside_read.rssi;
    pending_stamp       = aside_read.stamp;
    pending_length      = aside_read.length;
  end

  assign inc_matched      = emit_kind == EMIT_MATCH;
  assign inc_single       = emit && emit_kind != EMIT_MATCH;
  assign inc_absent_drops = busy && act_action == ACT_DROP;

  // --------------------------------------------------------------------------
  // Output queue admission
  // --------------------------------------------------------------------------
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH) + 1;
  localparam int RESERVED_W    = $clog2(PAYLOAD_DEPTH) + 1;

  kept_t                          queue_mem [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_write_ptr, queue_read_ptr;
  logic [QUEUE_COUNT_W-1:0]       queue_count;
  copy_t                          copy_mem [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] copy_write_ptr, copy_read_ptr;
  logic [QUEUE_COUNT_W-1:0]       copy_count;
  logic [RESERVED_W-1:0]          payload_free;
  logic                           admit, queue_pop, copy_pop, payload_pop;

  // Admission one clock after the decision. Copies have equal lengths, so the
  // word count is taken before the kept copy is chosen.
  logic                  admit_valid;
  kept_t                 admit_kept;
  logic [RESERVED_W-1:0] admit_words;
  logic                  admit_stale;
  logic [7:0]            emit_length;
  logic [15:0]           stored_age, emit_age;

  assign emit_length = (emit_kind == EMIT_EXPIRY) ? pending_length : emit_rec.header[15:8];
  assign stored_age  = now - pending_stamp;
  assign emit_age    = now - emit_stamp;

  // The demodulator rewrites a payload 6,336 clocks after its packet ended at
  // the earliest, so a kept copy older than LIFETIME is dropped here.
  always_ff @(posedge clk) begin
    admit_valid <= emit && !rst;
    admit_kept  <= emit_kept;
    admit_words <= RESERVED_W'(pdu_words(emit_length));
    admit_stale <= emit_keep_pending ? stored_age >= 16'(LIFETIME) : emit_age >= 16'(LIFETIME);
  end

  // The matcher decides only while the queue and the payload space have room
  // for every decision not yet admitted, so a packet waits upstream instead.
  always_ff @(posedge clk)
    room <= !rst && queue_count <= QUEUE_COUNT_W'(QUEUE_DEPTH - IN_FLIGHT)
            && copy_count <= QUEUE_COUNT_W'(QUEUE_DEPTH - IN_FLIGHT)
            && payload_free >= RESERVED_W'(IN_FLIGHT * PDU_MAX_WORDS);

  assign admit           = admit_valid && !admit_stale;
  assign inc_queue_drops = admit_valid && admit_stale;

  always_ff @(posedge clk) begin
    if (admit) begin
      queue_mem[queue_write_ptr] <= admit_kept;
      copy_mem[copy_write_ptr]   <= '{side: admit_kept.rx, bin: admit_kept.rec.bin,
                                      length: admit_kept.rec.header[15:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (admit) queue_write_ptr <= queue_write_ptr + 1'b1;
    if (queue_pop) queue_read_ptr <= queue_read_ptr + 1'b1;
    queue_count <= queue_count + QUEUE_COUNT_W'(admit) - QUEUE_COUNT_W'(queue_pop);

    if (admit) copy_write_ptr <= copy_write_ptr + 1'b1;
    if (copy_pop) copy_read_ptr <= copy_read_ptr + 1'b1;
    copy_count <= copy_count + QUEUE_COUNT_W'(admit) - QUEUE_COUNT_W'(copy_pop);

    payload_free <= admit ? payload_free + RESERVED_W'(payload_pop) - admit_words
                          : payload_free + RESERVED_W'(payload_pop);

    if (rst) begin
      queue_write_ptr  <= '0;
      queue_read_ptr   <= '0;
      queue_count      <= '0;
      copy_write_ptr   <= '0;
      copy_read_ptr    <= '0;
      copy_count       <= '0;
      payload_free     <= RESERVED_W'(PAYLOAD_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Payload copy
  // --------------------------------------------------------------------------
  logic             copying;
  logic             copy_side;
  logic [BIN_W-1:0] copy_bin;
  logic [6:0]       copy_word, copy_last;
  copy_t            copy_head;

  logic [12:0]      addr_pipe [2][STAGES];
  logic [31:0]      data_pipe [2][STAGES];
  logic             tag_valid [READ_LATENCY];
  logic             tag_side  [READ_LATENCY];
  logic             tag_last  [READ_LATENCY];

  assign copy_head = copy_mem[copy_read_ptr];
  assign copy_pop  = !copying && copy_count != '0;

  always_ff @(posedge clk) begin
    if (copy_pop) begin
      copying   <= 1'b1;
      copy_side <= copy_head.side;
      copy_bin  <= copy_head.bin;
      copy_word <= '0;
      copy_last <= 7'(pdu_words(copy_head.length) - 1);
    end else if (copying) begin
      copy_word <= copy_word + 1'b1;
      if (copy_word == copy_last) copying <= 1'b0;
    end

    addr_pipe[0][0] <= (copying && !copy_side) ? {copy_bin, copy_word} : addr_pipe[0][0];
    addr_pipe[1][0] <= (copying && copy_side)  ? {copy_bin, copy_word} : addr_pipe[1][0];
    data_pipe[0][0] <= pay_data_a;
    data_pipe[1][0] <= pay_data_b;
    for (int side = 0; side < 2; side++)
      for (int k = 1; k < STAGES; k++) begin
        addr_pipe[side][k] <= addr_pipe[side][k - 1];
        data_pipe[side][k] <= data_pipe[side][k - 1];
      end

    tag_valid[0] <= copying;
    tag_side[0]  <= copy_side;
    tag_last[0]  <= copy_word == copy_last;
    for (int k = 1; k < READ_LATENCY; k++) begin
      tag_valid[k] <= tag_valid[k - 1];
      tag_side[k]  <= tag_side[k - 1];
      tag_last[k]  <= tag_last[k - 1];
    end

    if (rst) begin
      copying <= 1'b0;
      for (int k = 0; k < READ_LATENCY; k++) tag_valid[k] <= 1'b0;
    end
  end

  assign pay_addr_a = addr_pipe[0][STAGES-1];
  assign pay_addr_b = addr_pipe[1][STAGES-1];

  logic        payload_write;
  pay_word_t   payload_in;

  assign payload_write   = tag_valid[READ_LATENCY-1];
  assign payload_in.data = tag_side[READ_LATENCY-1] ? data_pipe[1][STAGES-1]
                                                   : data_pipe[0][STAGES-1];
  assign payload_in.last = tag_last[READ_LATENCY-1];

  combiner_fifo #(.WIDTH($bits(pay_word_t)), .DEPTH(PAYLOAD_DEPTH)) payload_queue (
    .clk        (clk),
    .rst        (rst),
    .write      (payload_write),
    .write_data (payload_in),
    .full       (),
    .empty      (),
    .out_valid  (pay_valid),
    .out_data   (pay_word),
    .out_ready  (pay_ready)
  );

  assign payload_pop = pay_valid && pay_ready;

  // --------------------------------------------------------------------------
  // Descriptor output
  // --------------------------------------------------------------------------
  kept_t queue_head;

  assign queue_head     = queue_mem[queue_read_ptr];
  assign pkt_desc_valid = queue_count != '0;
  assign queue_pop      = pkt_desc_valid && pkt_desc_ready;

  always_comb begin
    pkt_desc               = '0;
    pkt_desc.rx            = queue_head.rx;
    pkt_desc.bin           = queue_head.rec.bin;
    pkt_desc.chan          = bin_to_channel(queue_head.rec.bin);
    pkt_desc.aa            = queue_head.rec.aa;
    pkt_desc.aa_adv        = queue_head.rec.adv;
    pkt_desc.table_hit     = queue_head.rec.hit;
    pkt_desc.table_slot    = queue_head.rec.slot;
    pkt_desc.ts            = queue_head.rec.ts;
    pkt_desc.header        = queue_head.rec.header;
    pkt_desc.length        = queue_head.rec.header[15:8];
    pkt_desc.crc           = queue_head.rec.crc;
    pkt_desc.crc_ok        = queue_head.rec.crc_ok;
    pkt_desc.rssi          = queue_head.rec.rssi;
    pkt_desc.rx_seen       = queue_head.seen;
    pkt_desc.rssi_a        = queue_head.rssi_a;
    pkt_desc.rssi_b        = queue_head.rssi_b;
    pkt_desc.slot          = SLOT_NONE;
    pkt_desc.dir           = DIR_UNKNOWN;
  end

endmodule
