// ============================================================================
// l2cap.sv
// L2CAP reassembly per slot and direction
// ============================================================================

module l2cap
  import hb_pkg::*;
#(
  parameter build_e BUILD = BUILD_FULL,
  parameter int     SLOTS = 48
) (
  input  logic          clk,
  input  logic          rst,

  input  pkt_desc_t     in_desc,
  input  logic          in_desc_valid,
  output logic          in_desc_ready,
  input  pay_word_t     in_pay,
  input  logic          in_pay_valid,
  output logic          in_pay_ready,

  output pkt_desc_t     out_desc,
  output logic          out_desc_valid,
  input  logic          out_desc_ready,
  output pay_word_t     out_pay,
  output logic          out_pay_valid,
  input  logic          out_pay_ready,

  input  slot_release_t slot_release,
  input  logic [63:0]   ts_now,

  output rec_word_t     rec,
  output logic          rec_valid,
  input  logic          rec_ready
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int CONTEXTS      = 2 * SLOTS;
  localparam int CONTEXT_W     = $clog2(CONTEXTS);
  localparam int POOL_PAGES    = 384;
  localparam int PAGE_W        = 9;
  localparam int POOL_ADDR_W   = PAGE_W + 6;
  localparam int CAP_BYTES     = 4 * 256;
  localparam int STAGE_WORDS   = 128;
  localparam int RELEASE_DEPTH = 2 ** $clog2(SLOTS + 1);
  localparam int RELEASE_W     = $clog2(RELEASE_DEPTH);
  localparam int FIFO_DEPTH    = 8;

  localparam logic [3:0] REASON_CAP      = 4'd0;
  localparam logic [3:0] REASON_POOL     = 4'd1;
  localparam logic [3:0] REASON_SEQUENCE = 4'd2;

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_STORE,
    MODE_PASS
  } mode_e;

  typedef struct packed {
    mode_e                  mode;
    logic                   pool_reason;     // pass mode: 0 page cap, 1 pool empty
    logic                   decrypted;
    logic [2:0]             pages;
    logic [3:0][PAGE_W-1:0] page;
    logic [15:0]            length;
    logic [15:0]            cid;
    logic [15:0]            offset;
    logic [7:0]             fragments;
    logic [15:0]            first_counter;
    logic [63:0]            first_ts;
  } context_t;

  typedef struct packed {
    logic        sdu;
    logic [63:0] ts;
    logic [31:0] word3;
    logic [31:0] word4;
    logic [31:0] word5;
    logic [10:0] bytes;
  } record_t;

  typedef enum logic [1:0] {
    KIND_SKIP,
    KIND_LOST,
    KIND_START,
    KIND_CONTINUE
  } kind_e;

  typedef enum logic [4:0] {
    INIT,
    IDLE,
    DESC,
    PAYLOAD,
    SCREEN,
    READ,
    READ_HOLD,
    LOAD,
    PREPARE,
    DECIDE,
    DISPATCH,
    ALLOC,
    ALLOC_TAKE,
    STORE,
    STORE_DRAIN,
    EMIT,
    FREE,
    WRITE,
    RELEASE
  } state_e;

  // Steps after a decision, taken in this bit order
  localparam int STEP_STORE_FIRST = 0;
  localparam int STEP_EMIT_POOL   = 1;
  localparam int STEP_EMIT_STAGE  = 2;
  localparam int STEP_FREE        = 3;
  localparam int STEP_STORE_LATE  = 4;
  localparam int STEP_WRITE       = 5;

  function automatic logic [31:0] frag_word3(logic [SLOT_W-1:0] slot, direction_e dir,
                                             logic decrypted, logic [3:0] reason);
    return {12'd0, reason, 5'd0, decrypted, dir, 1'b0, slot};
  endfunction

  function automatic logic [31:0] sdu_word3(logic [SLOT_W-1:0] slot, direction_e dir,
                                            logic decrypted, logic [15:0] last_counter);
    return {last_counter, 5'd0, decrypted, dir, 1'b0, slot};
  endfunction

  state_e                 state;
  logic [5:0]             todo;
  logic                   releasing;
  logic                   release_second;
  logic                   output_idle;

  // ==========================================================================
  // Release queue
  //   Releases are taken between packets. The depth covers every slot once
  //   and the one slot that the packet in flight can create again.
  // ==========================================================================
  logic [SLOT_W-1:0]      release_queue [RELEASE_DEPTH];
  logic [RELEASE_W-1:0]   release_write;
  logic [RELEASE_W-1:0]   release_read;
  logic [RELEASE_W:0]     release_count;
  logic                   release_pop;
  logic [SLOT_W-1:0]      release_slot;

  always_ff @(posedge clk) begin
    if (slot_release.valid && !rst)
      release_queue[release_write] <= slot_release.slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_write <= '0;
      release_read  <= '0;
      release_count <= '0;
    end else begin
      if (slot_release.valid) release_write <= release_write + 1'b1;
      if (release_pop)        release_read  <= release_read + 1'b1;
      release_count <= release_count + (RELEASE_W+1)'(slot_release.valid) - (RELEASE_W+1)'(release_pop);
    end
  end

  assign release_slot = release_queue[release_read];

  // ==========================================================================
  // Descriptor and payload pass-through
  // ==========================================================================
  pkt_desc_t   desc;
  logic        pay_main_valid;
  logic        pay_spare_valid;
  pay_word_t   pay_spare;
  logic        pay_take;

  assign in_desc_ready = !rst && state == IDLE && release_count == '0 && output_idle
                         && !pay_main_valid && !pay_spare_valid;
  assign in_pay_ready  = !rst && state == PAYLOAD && !pay_spare_valid;
  assign pay_take      = in_pay_valid && in_pay_ready;
  assign out_desc      = desc;
  assign out_pay_valid = pay_main_valid;

  // Two-entry skid, so in_pay_ready comes from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      pay_main_valid  <= 1'b0;
      pay_spare_valid <= 1'b0;
    end else if (!pay_main_valid || out_pay_ready) begin
      if (pay_spare_valid) begin
        out_pay         <= pay_spare;
        pay_spare_valid <= 1'b0;
      end else begin
        out_pay         <= in_pay;
        pay_main_valid  <= pay_take;
      end
    end else if (pay_take) begin
      pay_spare       <= in_pay;
      pay_spare_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Staging buffer
  //   Words are stored shifted by two bytes, so that entry j holds payload
  //   bytes 4j to 4j+3 and the information payload of a start fragment
  //   begins at entry 1.
  // ==========================================================================
  logic [31:0] stage [STAGE_WORDS];
  logic [6:0]  capture_index;
  logic [15:0] capture_previous;
  logic [6:0]  stage_read_address;
  logic [31:0] stage_q;
  logic [31:0] stage_hold;
  logic [15:0] header_length;
  logic [15:0] header_cid;

  always_ff @(posedge clk) begin
    if (pay_take && capture_index != 7'd0)
      stage[capture_index - 7'd1] <= {in_pay.data[15:0], capture_previous};
  end

  always_ff @(posedge clk) begin
    stage_q    <= stage[stage_read_address];
    stage_hold <= stage_q;
  end

  always_ff @(posedge clk) begin
    if (state == DESC) begin
      capture_index <= '0;
    end else if (pay_take) begin
      capture_previous <= in_pay.data[31:16];
      if (capture_index != 7'd127) capture_index <= capture_index + 7'd1;
      if (capture_index == 7'd1) begin
        header_length <= capture_previous;
        header_cid    <= in_pay.data[15:0];
      end
    end
  end

  // ==========================================================================
  // Screening
  // ==========================================================================
  logic        encrypted;
  logic        decrypted_payload;
  logic        dir_known;
  logic [1:0]  llid;
  logic [7:0]  plain_count;
  kind_e       screen_kind;
  kind_e       kind;
  logic [7:0]  plain_bytes;
  logic        packet_decrypted;

  assign encrypted         = desc.flags[PKT_ENCRYPTED];
  assign decrypted_payload = BUILD == BUILD_FULL && encrypted && desc.flags[PKT_DECRYPTED];
  assign dir_known         = (desc.dir == DIR_CENTRAL || desc.dir == DIR_PERIPHERAL)
                             && 32'(desc.slot) < SLOTS;
  assign llid              = desc.header[1:0];
  assign plain_count       = !decrypted_payload ? desc.length
                             : desc.length < 8'd4 ? 8'd0 : desc.length - 8'd4;

  // Encrypted payload that was not decrypted is never read, so such a PDU
  // leaves its context as it was. A CRC failure still breaks the open SDU.
  always_comb begin
    if (!desc.crc_ok)                                            screen_kind = dir_known ? KIND_LOST : KIND_SKIP;
    else if (!dir_known || llid == 2'b11)                        screen_kind = KIND_SKIP;
    else if (desc.flags[PKT_MIC_FAIL])                           screen_kind = KIND_LOST;
    else if (encrypted && !decrypted_payload)                    screen_kind = KIND_SKIP;
    else if (desc.flags[PKT_RETRANSMIT] || desc.flags[PKT_OUTSIDE] || plain_count == 8'd0)
                                                                 screen_kind = KIND_SKIP;
    else if (llid == 2'b10)                                      screen_kind = KIND_START;
    else                                                         screen_kind = KIND_CONTINUE;
  end

  // ==========================================================================
  // Context table
  // ==========================================================================
  context_t                 contexts [CONTEXTS];
  logic [CONTEXT_W-1:0]     context_index;
  context_t                 context_q;
  context_t                 context_hold;
  context_t                 current;
  context_t                 next;
  logic                     context_write;
  logic [CONTEXT_W-1:0]     context_write_index;
  context_t                 context_write_data;
  logic [8:0]               init_index;
  logic [3:0][PAGE_W-1:0]   work_pages;
  logic [2:0]               work_count;

  always_ff @(posedge clk) begin
    if (context_write) contexts[context_write_index] <= context_write_data;
  end

  always_ff @(posedge clk) begin
    context_q    <= contexts[context_index];
    context_hold <= context_q;
  end

  always_comb begin
    context_write       = 1'b0;
    context_write_index = context_index;
    context_write_data  = current;
    context_write_data.page  = work_pages;
    context_write_data.pages = work_count;
    if (state == INIT) begin
      context_write       = 32'(init_index) < CONTEXTS;
      context_write_index = CONTEXT_W'(init_index);
      context_write_data  = '0;
    end else if (state == WRITE) begin
      context_write       = 1'b1;
    end
  end

  // ==========================================================================
  // Free page list
  // ==========================================================================
  logic [PAGE_W-1:0] free_list [512];
  logic [8:0]        free_head;
  logic [8:0]        free_tail;
  logic [8:0]        free_count;
  logic [PAGE_W-1:0] free_q;
  logic [2:0]        free_index;
  logic              free_write;
  logic [8:0]        free_write_address;
  logic [PAGE_W-1:0] free_write_data;

  always_comb begin
    free_write         = 1'b0;
    free_write_address = free_tail;
    free_write_data    = work_pages[free_index[1:0]];
    if (state == INIT) begin
      free_write         = 32'(init_index) < POOL_PAGES;
      free_write_address = init_index;
      free_write_data    = init_index;
    end else if (state == FREE && free_index < work_count) begin
      free_write         = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (free_write) free_list[free_write_address] <= free_write_data;
  end

  always_ff @(posedge clk)
    free_q <= free_list[free_head];

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic [7:0]  info_bytes;
  logic [15:0] pass_sum;
  logic [11:0] total;
  logic        need_start;
  logic        need_continue;
  logic        pool_empty;
  record_t     break_record;

  logic        plan_pool_valid;
  record_t     plan_pool;
  logic        plan_stage_valid;
  record_t     plan_stage;
  logic        plan_stage_base;
  logic        plan_free;
  logic        plan_store;
  logic        plan_store_first;
  logic        plan_alloc;
  logic [9:0]  plan_store_offset;
  logic [7:0]  plan_store_bytes;
  logic        plan_store_base;
  logic        store_alloc;
  record_t     stage_record;

  logic        total_over;
  logic        total_equal;
  logic        pass_done;
  logic        info_over;
  logic        info_equal;
  logic        over_cap;

  assign info_bytes = plain_bytes - 8'd4;
  assign need_start = info_bytes != 8'd0;
  assign pool_empty = free_count == 9'd0;

  // Sums and compares, registered ahead of the decision
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      pass_sum      <= current.offset + 16'(plain_bytes);
      total         <= current.offset[11:0] + 12'(plain_bytes);
      need_continue <= 3'((current.offset[11:0] + 12'(plain_bytes) + 12'd255) >> 8) > current.pages;
      total_over    <= 16'(current.offset[11:0] + 12'(plain_bytes)) > current.length;
      total_equal   <= 16'(current.offset[11:0] + 12'(plain_bytes)) == current.length;
      pass_done     <= {1'b0, current.offset} + 17'(plain_bytes) >= {1'b0, current.length};
      info_over     <= 16'(info_bytes) > header_length;
      info_equal    <= 16'(info_bytes) == header_length;
      over_cap      <= header_length > 16'(CAP_BYTES);
    end
  end

  always_comb begin
    break_record       = '0;
    break_record.ts    = current.first_ts;
    break_record.word3 = frag_word3(desc.slot, desc.dir, current.decrypted, REASON_SEQUENCE);
    break_record.word4 = {current.cid, current.length};
    break_record.word5 = {current.offset, 16'd0};
    break_record.bytes = current.offset[10:0];
  end

  always_comb begin
    plan_pool_valid   = 1'b0;
    plan_pool         = break_record;
    plan_stage_valid  = 1'b0;
    plan_stage        = '0;
    plan_stage.ts     = desc.ts;
    plan_stage_base   = 1'b0;
    plan_free         = 1'b0;
    plan_store        = 1'b0;
    plan_store_first  = 1'b0;
    plan_alloc        = 1'b0;
    plan_store_offset = '0;
    plan_store_bytes  = info_bytes;
    plan_store_base   = 1'b1;
    next              = current;

    case (kind)
      KIND_LOST: begin
        plan_pool_valid = current.mode == MODE_STORE;
        plan_free       = 1'b1;
        next.mode       = MODE_NONE;
      end

      KIND_START: begin
        plan_pool_valid = current.mode == MODE_STORE;
        plan_free       = 1'b1;
        next.mode       = MODE_NONE;
        next.decrypted  = packet_decrypted;
        if (plain_bytes < 8'd4) begin
          plan_stage_valid = 1'b1;
          plan_stage.word3 = frag_word3(desc.slot, desc.dir, packet_decrypted, REASON_SEQUENCE);
          plan_stage.word5 = {8'd0, plain_bytes, 16'hFFFF};
          plan_stage.bytes = 11'(plain_bytes);
        end else begin
          next.length        = header_length;
          next.cid           = header_cid;
          next.first_ts      = desc.ts;
          next.first_counter = desc.event_counter;
          next.fragments     = 8'd1;
          next.offset        = 16'(info_bytes);
          plan_stage.word4   = {header_cid, header_length};
          plan_stage.word5   = {8'd0, info_bytes, 16'd0};
          plan_stage.bytes   = 11'(info_bytes);
          plan_stage_base    = 1'b1;
          if (info_over) begin
            plan_stage_valid = 1'b1;
            plan_stage.word3 = frag_word3(desc.slot, desc.dir, packet_decrypted, REASON_SEQUENCE);
          end else if (info_equal) begin
            plan_stage_valid = 1'b1;
            plan_stage.sdu   = 1'b1;
            plan_stage.word3 = sdu_word3(desc.slot, desc.dir, packet_decrypted, desc.event_counter);
            plan_stage.word5 = {16'd1, desc.event_counter};
          end else if (over_cap) begin
            plan_stage_valid = 1'b1;
            plan_stage.word3 = frag_word3(desc.slot, desc.dir, packet_decrypted, REASON_CAP);
            next.mode        = MODE_PASS;
            next.pool_reason = 1'b0;
          end else if (need_start && pool_empty
                       && !(current.mode == MODE_STORE && current.pages != 3'd0)) begin
            plan_stage_valid = 1'b1;
            plan_stage.word3 = frag_word3(desc.slot, desc.dir, packet_decrypted, REASON_POOL);
            next.mode        = MODE_PASS;
            next.pool_reason = 1'b1;
          end else begin
            next.mode  = MODE_STORE;
            plan_store = need_start;
            plan_alloc = need_start;
          end
        end
      end

      KIND_CONTINUE: begin
        plan_stage.word4 = {current.cid, current.length};
        plan_store_bytes = plain_bytes;
        plan_store_base  = 1'b0;
        next.fragments   = current.fragments + 8'd1;
        case (current.mode)
          MODE_NONE: begin
            plan_stage_valid = 1'b1;
            plan_stage.word3 = frag_word3(desc.slot, desc.dir, packet_decrypted, REASON_SEQUENCE);
            plan_stage.word4 = '0;
            plan_stage.word5 = {8'd0, plain_bytes, 16'hFFFF};
            plan_stage.bytes = 11'(plain_bytes);
            next             = current;
          end

          MODE_PASS: begin
            plan_stage_valid = 1'b1;
            plan_stage.word3 = frag_word3(desc.slot, desc.dir, current.decrypted,
                                          {3'd0, current.pool_reason});
            plan_stage.word5 = {8'd0, plain_bytes, current.offset};
            plan_stage.bytes = 11'(plain_bytes);
            next.offset      = pass_sum;
            if (pass_done) next.mode = MODE_NONE;
          end

          default: begin
            if (total_over) begin
              plan_pool_valid = 1'b1;
              plan_free       = 1'b1;
              next.mode       = MODE_NONE;
            end else if (need_continue && pool_empty) begin
              plan_pool_valid         = 1'b1;
              plan_pool.word3         = frag_word3(desc.slot, desc.dir, current.decrypted, REASON_POOL);
              plan_stage_valid        = 1'b1;
              plan_stage.word3        = frag_word3(desc.slot, desc.dir, current.decrypted, REASON_POOL);
              plan_stage.word5        = {8'd0, plain_bytes, current.offset};
              plan_stage.bytes        = 11'(plain_bytes);
              plan_free               = 1'b1;
              next.offset             = {4'd0, total};
              next.mode               = total_equal ? MODE_NONE : MODE_PASS;
              next.pool_reason        = 1'b1;
            end else begin
              plan_store        = 1'b1;
              plan_alloc        = need_continue;
              plan_store_offset = current.offset[9:0];
              next.offset       = {4'd0, total};
              if (total_equal) begin
                plan_pool_valid  = 1'b1;
                plan_pool.sdu    = 1'b1;
                plan_pool.word3  = sdu_word3(desc.slot, desc.dir, current.decrypted, desc.event_counter);
                plan_pool.word5  = {8'd0, current.fragments + 8'd1, current.first_counter};
                plan_pool.bytes  = total[10:0];
                plan_store_first = 1'b1;
                plan_free        = 1'b1;
                next.mode        = MODE_NONE;
              end
            end
          end
        endcase
      end

      default: ;
    endcase
  end

  // ==========================================================================
  // Pool
  //   Four byte lanes, so that a store can start at any byte, in six banks of
  //   64 pages. Each bank's output is registered in the fabric before the
  //   bank select, because the block RAM output is too slow for the mux.
  // ==========================================================================
  localparam int BANKS = POOL_PAGES / 64;

  logic [3:0]             pool_write_enable;
  logic [POOL_ADDR_W-1:0] pool_write_address;
  logic [31:0]            pool_write_data;
  logic [POOL_ADDR_W-1:0] pool_read_address;
  logic [2:0]             read_bank;
  logic [2:0]             hold_bank;
  wire  [BANKS-1:0][31:0] bank_words;
  logic [31:0]            pool_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wire  [31:0] read_word;
    logic [31:0] hold;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [7:0] memory [4096];
      logic [7:0] q;

      always_ff @(posedge clk) begin
        if (pool_write_enable[lane] && pool_write_address[14:12] == 3'(bank))
          memory[pool_write_address[11:0]] <= pool_write_data[8*lane +: 8];
        q <= memory[pool_read_address[11:0]];
      end

      assign read_word[8*lane +: 8] = q;
    end

    always_ff @(posedge clk) hold <= read_word;
    assign bank_words[bank] = hold;
  end

  always_ff @(posedge clk) begin
    read_bank <= pool_read_address[14:12];
    hold_bank <= read_bank;
  end

  assign pool_word = bank_words[hold_bank];

  // ==========================================================================
  // Store
  //   Entry base + k of the staging buffer goes to context byte offset + 4k,
  //   which lands in up to two pool words.
  // ==========================================================================
  logic        store_issue;
  logic [6:0]  store_index;
  logic [6:0]  store_words;
  logic [9:0]  store_offset;
  logic [7:0]  store_bytes;
  logic        store_base;
  logic        store_address_valid;
  logic        store_source_valid;
  logic        store_hold_valid;
  logic [6:0]  store_address_index;
  logic [6:0]  store_source_index;
  logic [6:0]  store_hold_index;
  logic [23:0] store_previous;
  logic        store_pending;
  logic [8:0]  store_lane_position [4];
  logic [7:0]  store_word;
  logic [55:0] store_joined;

  assign store_issue = state == STORE && store_index != store_words;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      store_lane_position[lane] = {store_hold_index, 2'(lane)};
    store_word   = store_offset[9:2] + {1'b0, store_hold_index};
    store_joined = {stage_hold, store_previous};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_address_valid <= 1'b0;
      store_source_valid  <= 1'b0;
      store_hold_valid    <= 1'b0;
      pool_write_enable   <= '0;
    end else begin
      store_address_valid <= store_issue;
      store_source_valid  <= store_address_valid;
      store_hold_valid   <= store_source_valid;
      pool_write_enable  <= '0;
      if (store_hold_valid) begin
        for (int lane = 0; lane < 4; lane++)
          pool_write_enable[lane] <= store_lane_position[lane] >= {7'd0, store_offset[1:0]}
                                     && store_lane_position[lane] < 9'(store_offset[1:0]) + 9'(store_bytes);
      end
    end

    if (store_issue)         store_address_index <= store_index;
    if (store_address_valid) store_source_index  <= store_address_index;
    if (store_source_valid) store_hold_index   <= store_source_index;
    if (store_hold_valid) begin
      store_previous     <= stage_hold[31:8];
      pool_write_address <= {work_pages[store_word[7:6]], store_word[5:0]};
      case (store_offset[1:0])
        2'd0:    pool_write_data <= store_joined[55:24];
        2'd1:    pool_write_data <= store_joined[47:16];
        2'd2:    pool_write_data <= store_joined[39:8];
        default: pool_write_data <= store_joined[31:0];
      endcase
    end
  end

  assign store_pending = store_address_valid || store_source_valid || store_hold_valid || pool_write_enable != '0;

  // ==========================================================================
  // Record emitter
  // ==========================================================================
  logic        emit_busy;
  logic        emit_from_pool;
  logic        emit_base;
  record_t     emit_record;
  logic [8:0]  emit_index;
  logic [8:0]  emit_words;
  logic [7:0]  emit_data_index;
  logic        emit_issue;

  logic        emit1_valid;
  logic        emit1_data;
  logic        emit1_from_pool;
  logic        emit1_last;
  logic [3:0]  emit1_mask;
  logic [31:0] emit1_header;

  logic        emit_wait_valid;
  logic        emit_wait_data;
  logic        emit_wait_from_pool;
  logic        emit_wait_last;
  logic [3:0]  emit_wait_mask;
  logic [31:0] emit_wait_header;

  logic        emit_hold_valid;
  logic        emit_hold_data;
  logic        emit_hold_from_pool;
  logic        emit_hold_last;
  logic [3:0]  emit_hold_mask;
  logic [31:0] emit_hold_header;

  logic        emit2_valid;
  logic [32:0] emit2_word;

  logic [32:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_pop;

  assign emit_issue      = emit_busy && fifo_count < 4'd3;
  assign emit_data_index = 8'(emit_index - 9'd6);

  // Read addresses are registered, because the pool address fans out to
  // every block of the pool
  always_ff @(posedge clk) begin
    if (emit_issue) begin
      stage_read_address <= 7'(emit_data_index) + 7'(emit_base);
      pool_read_address  <= {work_pages[emit_data_index[7:6]], emit_data_index[5:0]};
    end else if (store_issue) begin
      stage_read_address <= 7'(store_index) + 7'(store_base);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit1_valid     <= 1'b0;
      emit_wait_valid <= 1'b0;
      emit_hold_valid <= 1'b0;
      emit2_valid     <= 1'b0;
    end else begin
      emit1_valid     <= emit_issue;
      emit_wait_valid <= emit1_valid;
      emit_hold_valid <= emit_wait_valid;
      emit2_valid     <= emit_hold_valid;
    end

    if (emit_issue) begin
      emit1_data      <= emit_index >= 9'd6;
      emit1_from_pool <= emit_from_pool;
      emit1_last      <= emit_index == emit_words - 9'd1;
      if (emit_data_index < emit_record.bytes[9:2] || emit_record.bytes[10])
        emit1_mask <= 4'hF;
      else
        emit1_mask <= 4'((5'd1 << emit_record.bytes[1:0]) - 5'd1);
      case (emit_index[2:0])
        3'd0:    emit1_header <= {emit_record.sdu ? REC_L2CAP_SDU : REC_L2CAP_FRAG, 8'd0, 7'd0,
                                  emit_words};
        3'd1:    emit1_header <= emit_record.ts[31:0];
        3'd2:    emit1_header <= emit_record.ts[63:32];
        3'd3:    emit1_header <= emit_record.word3;
        3'd4:    emit1_header <= emit_record.word4;
        default: emit1_header <= emit_record.word5;
      endcase
    end

    if (emit1_valid) begin
      emit_wait_data      <= emit1_data;
      emit_wait_from_pool <= emit1_from_pool;
      emit_wait_last      <= emit1_last;
      emit_wait_mask      <= emit1_mask;
      emit_wait_header    <= emit1_header;
    end

    if (emit_wait_valid) begin
      emit_hold_data      <= emit_wait_data;
      emit_hold_from_pool <= emit_wait_from_pool;
      emit_hold_last      <= emit_wait_last;
      emit_hold_mask      <= emit_wait_mask;
      emit_hold_header    <= emit_wait_header;
    end

    if (emit_hold_valid) begin
      emit2_word[0] <= emit_hold_last;
      if (!emit_hold_data) begin
        emit2_word[32:1] <= emit_hold_header;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          emit2_word[1 + 8*lane +: 8] <= emit_hold_mask[lane]
                                         ? (emit_hold_from_pool ? pool_word[8*lane +: 8]
                                                                : stage_hold[8*lane +: 8])
                                         : 8'd0;
      end
    end
  end

  // Output FIFO and register
  always_ff @(posedge clk) begin
    if (emit2_valid) fifo[fifo_write] <= emit2_word;
  end

  assign fifo_pop = fifo_count != 4'd0 && (!rec_valid || rec_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      rec_valid  <= 1'b0;
    end else begin
      if (emit2_valid) fifo_write <= fifo_write + 3'd1;
      if (fifo_pop)    fifo_read  <= fifo_read + 3'd1;
      fifo_count <= fifo_count + 4'(emit2_valid) - 4'(fifo_pop);
      if (fifo_pop)       rec_valid <= 1'b1;
      else if (rec_ready) rec_valid <= 1'b0;
    end
    if (fifo_pop) {rec.data, rec.last} <= fifo[fifo_read];
  end

  assign output_idle = !emit_busy && !emit1_valid && !emit_wait_valid && !emit_hold_valid && !emit2_valid && fifo_count == 4'd0 && !rec_valid;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= INIT;
      init_index     <= '0;
      out_desc_valid <= 1'b0;
      emit_busy      <= 1'b0;
      releasing      <= 1'b0;
      release_second <= 1'b0;
      release_pop    <= 1'b0;
      free_head      <= '0;
      free_tail      <= '0;
      free_count     <= '0;
      todo           <= '0;
    end else begin
      release_pop <= 1'b0;

      if (emit_issue) begin
        emit_index <= emit_index + 9'd1;
        if (emit_index == emit_words - 9'd1) emit_busy <= 1'b0;
      end

      case (state)
        INIT: begin
          init_index <= init_index + 9'd1;
          if (32'(init_index) == POOL_PAGES - 1) begin
            free_tail  <= 9'(POOL_PAGES);
            free_count <= 9'(POOL_PAGES);
            state      <= IDLE;
          end
        end

        IDLE: begin
          releasing <= 1'b0;
          if (release_count != '0 && !release_pop) begin
            releasing      <= 1'b1;
            release_second <= 1'b0;
            state          <= RELEASE;
          end else if (in_desc_valid && in_desc_ready) begin
            desc           <= in_desc;
            out_desc_valid <= 1'b1;
            state          <= DESC;
          end
        end

        RELEASE: begin
          context_index <= CONTEXT_W'({release_slot, release_second});
          state         <= 32'(release_slot) < SLOTS ? READ : IDLE;
          release_pop   <= 32'(release_slot) >= SLOTS;
        end

        DESC: if (out_desc_ready) begin
          out_desc_valid <= 1'b0;
          state          <= PAYLOAD;
        end

        PAYLOAD: if (pay_take && in_pay.last) state <= SCREEN;

        SCREEN: begin
          kind             <= screen_kind;
          plain_bytes      <= plain_count;
          packet_decrypted <= decrypted_payload;
          context_index    <= CONTEXT_W'({desc.slot, desc.dir == DIR_PERIPHERAL});
          state            <= screen_kind == KIND_SKIP ? IDLE : READ;
        end

        READ: state <= READ_HOLD;

        READ_HOLD: state <= LOAD;

        LOAD: begin
          current    <= context_hold;
          work_pages <= context_hold.page;
          work_count <= context_hold.pages;
          if (releasing) begin
            current <= '0;
            todo    <= 6'((1 << STEP_FREE) | (1 << STEP_WRITE));
            state <= DISPATCH;
          end else begin
            state <= PREPARE;
          end
        end

        PREPARE: state <= DECIDE;

        DECIDE: begin
          todo[STEP_STORE_FIRST] <= plan_store && plan_store_first;
          todo[STEP_EMIT_POOL]   <= plan_pool_valid;
          todo[STEP_EMIT_STAGE]  <= plan_stage_valid;
          todo[STEP_FREE]        <= plan_free;
          todo[STEP_STORE_LATE]  <= plan_store && !plan_store_first;
          todo[STEP_WRITE]       <= 1'b1;
          current                <= next;
          emit_record            <= plan_pool;
          emit_from_pool         <= 1'b1;
          emit_base              <= plan_stage_base;
          store_offset           <= plan_store_offset;
          store_bytes            <= plan_store_bytes;
          store_base             <= plan_store_base;
          store_alloc            <= plan_alloc;
          stage_record           <= plan_stage;
          state                  <= DISPATCH;
        end

        DISPATCH: begin
          free_index  <= '0;
          store_index <= '0;
          emit_index  <= '0;
          store_words <= 7'((9'(store_offset[1:0]) + 9'(store_bytes) + 9'd3) >> 2);
          if (todo[STEP_STORE_FIRST]) begin
            todo[STEP_STORE_FIRST] <= 1'b0;
            state                  <= store_alloc ? ALLOC : STORE;
          end else if (todo[STEP_EMIT_POOL]) begin
            todo[STEP_EMIT_POOL] <= 1'b0;
            emit_words           <= 9'd6 + 9'((emit_record.bytes + 11'd3) >> 2);
            emit_busy            <= 1'b1;
            state                <= EMIT;
          end else if (todo[STEP_EMIT_STAGE]) begin
            todo[STEP_EMIT_STAGE] <= 1'b0;
            emit_record           <= stage_record;
            emit_from_pool        <= 1'b0;
            emit_words            <= 9'd6 + 9'((stage_record.bytes + 11'd3) >> 2);
            emit_busy             <= 1'b1;
            state                 <= EMIT;
          end else if (todo[STEP_FREE]) begin
            todo[STEP_FREE] <= 1'b0;
            state           <= FREE;
          end else if (todo[STEP_STORE_LATE]) begin
            todo[STEP_STORE_LATE] <= 1'b0;
            state                 <= store_alloc ? ALLOC : STORE;
          end else begin
            todo  <= '0;
            state <= WRITE;
          end
        end

        ALLOC: state <= ALLOC_TAKE;

        ALLOC_TAKE: begin
          work_pages[work_count[1:0]] <= free_q;
          work_count                  <= work_count + 3'd1;
          free_head                   <= free_head + 9'd1;
          free_count                  <= free_count - 9'd1;
          state                       <= STORE;
        end

        STORE: if (store_index == store_words) state <= STORE_DRAIN;
               else store_index <= store_index + 7'd1;

        STORE_DRAIN: if (!store_pending) state <= DISPATCH;

        EMIT: if (!emit_busy) state <= DISPATCH;

        FREE: begin
          if (free_index < work_count) begin
            free_index <= free_index + 3'd1;
            free_tail  <= free_tail + 9'd1;
            free_count <= free_count + 9'd1;
          end else begin
            work_count <= '0;
            state      <= DISPATCH;
          end
        end

        WRITE: begin
          if (!releasing) begin
            state <= IDLE;
          end else if (!release_second) begin
            release_second <= 1'b1;
            state          <= RELEASE;
          end else begin
            release_pop <= 1'b1;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
