// ============================================================================
// ccm.sv
// AES-CCM decryption and key store
// ============================================================================

module ccm
  import hb_pkg::*;
  import hb_regs_pkg::*;
#(
  parameter int SLOTS = 48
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

  output ctrl_pdu_t     ctrl,
  output logic          ctrl_valid,
  input  logic          ctrl_ready,

  input  slot_release_t slot_release,

  input  reg_req_t      reg_req,
  output reg_rsp_t      reg_rsp
);

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam int SW        = $clog2(SLOTS);
  localparam int DW        = SW + 1;
  localparam int DIRS      = 2 * SLOTS;
  localparam int TW        = 36;
  localparam int EXHAUSTED = 3;

  localparam logic [7:0] LL_ENC_REQ       = 8'h03;
  localparam logic [7:0] LL_ENC_RSP       = 8'h04;
  localparam logic [7:0] LL_START_ENC_REQ = 8'h05;

  // Slot context words
  localparam logic [4:0] CTX_SK       = 5'd0;
  localparam logic [4:0] CTX_CENTRAL  = 5'd7;
  localparam logic [4:0] CTX_RAND     = 5'd11;

  typedef struct packed {
    logic [38:0]   next;
    logic [TW-1:0] last_ts;
    logic          last_valid;
    logic [1:0]    exhausted;
  } dir_state_t;

  function automatic logic [DW-1:0] dir_index(logic [SW-1:0] slot, direction_e dir);
    return {slot, dir == DIR_PERIPHERAL};
  endfunction

  function automatic logic [4:0] blocks_of(logic [7:0] length);
    return 5'((9'(length) + 9'd11) >> 4);
  endfunction

  // PDU byte k of a word array
  function automatic logic [7:0] pdu_byte(logic [255:0] words, int k);
    return words[8 * k +: 8];
  endfunction

  // ==========================================================================
  // Input: two packet banks
  // ==========================================================================
  // The unload writes only a bank that is not full and every reader uses full
  // banks, so a read that meets a write is never used
  (* no_rw_check *) logic [31:0] bank_cipher [256];
  logic [31:0] bank_plain  [256];
  logic [6:0]  bank_words  [2];
  logic [1:0]  bank_full;
  logic        load_bank;
  logic [6:0]  load_word;
  logic [1:0]  bank_release;
  logic        hold_release;
  logic        hold_bank;

  // --------------------------------------------------------------------------
  // Input FIFO: eight descriptor words, then the payload words
  // --------------------------------------------------------------------------
  // The FIFO holds a burst of 37 aligned 251-byte PDUs together with the
  // combiner's queue, so the follower loop never waits on decryption.
  localparam int FIFO_WORDS = 2048;
  localparam int FIFO_AW    = $clog2(FIFO_WORDS);
  localparam int DESC_WORDS = 8;

  // Each bank keeps its packet's descriptor in its last eight rows, above
  // the 65 payload rows
  localparam logic [6:0] DESC_ROW = 7'd120;
  localparam logic [6:0] DESC_END = DESC_ROW + 7'(DESC_WORDS - 1);

  logic [32:0]       fifo_mem [FIFO_WORDS];
  logic [FIFO_AW:0]  fifo_write_ptr;
  logic [FIFO_AW:0]  fifo_read_ptr;
  logic [FIFO_AW:0]  fifo_fill;
  logic              fifo_write;
  logic [32:0]       fifo_wdata;
  logic [255:0]      desc_in;
  logic [2:0]        desc_word;
  logic              writing_desc;
  logic              writing_pay;

  // The descriptor ready is a flip-flop, so that the follower's drain index
  // (and the payload buffer address behind it) does not wait on the fill
  // compare. It is decided from the clock before: a clock that takes a
  // descriptor, or writes a word, clears it, and with no write the fill can
  // only fall, so the stale compare is never too generous.
  logic desc_room;

  assign fifo_fill     = fifo_write_ptr - fifo_read_ptr;
  assign in_desc_ready = !rst && desc_room;
  assign in_pay_ready  = !rst && writing_pay;

  always_ff @(posedge clk) begin
    desc_room <= !(in_desc_valid && in_desc_ready) && !writing_desc && !writing_pay
                 && fifo_fill <= (FIFO_AW + 1)'(FIFO_WORDS - DESC_WORDS - PDU_MAX_WORDS);
    if (rst) desc_room <= 1'b0;
  end

  always_comb begin
    fifo_write = 1'b0;
    fifo_wdata = '0;
    if (writing_desc) begin
      fifo_write = 1'b1;
      fifo_wdata = {1'b0, desc_in[32 * desc_word +: 32]};
    end else if (in_pay_valid && in_pay_ready) begin
      fifo_write = 1'b1;
      fifo_wdata = {in_pay.last, in_pay.data};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_mem[fifo_write_ptr[FIFO_AW-1:0]] <= fifo_wdata;
      fifo_write_ptr <= fifo_write_ptr + 1'b1;
    end
    if (in_desc_valid && in_desc_ready) begin
      desc_in      <= 256'(in_desc);
      desc_word    <= '0;
      writing_desc <= 1'b1;
    end
    if (writing_desc) begin
      desc_word <= desc_word + 1'b1;
      if (desc_word == 3'(DESC_WORDS - 1)) begin
        writing_desc <= 1'b0;
        writing_pay  <= 1'b1;
      end
    end
    if (in_pay_valid && in_pay_ready && in_pay.last) writing_pay <= 1'b0;
    if (rst) begin
      fifo_write_ptr <= '0;
      writing_desc   <= 1'b0;
      writing_pay    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO to the banks, a word every third clock
  // --------------------------------------------------------------------------
  // The RAM word is registered once more in the fabric before the last flag
  // steers the unload, because the RAM's clock-to-output is 4.3 ns.
  logic [32:0]  fifo_rdata;
  logic [32:0]  fifo_word;
  logic         fifo_read;
  logic         fifo_pending;
  logic         fifo_valid;
  logic [3:0]   unload_word;
  logic         unload_pay;
  logic [7:0]   bank_write_addr;

  assign fifo_read = !rst && !fifo_pending && !fifo_valid && fifo_fill != 0
                     && (unload_pay || !bank_full[load_bank]);

  assign bank_write_addr = unload_pay ? {load_bank, load_word} : {load_bank, DESC_ROW[6:3], unload_word[2:0]};

  always_ff @(posedge clk) begin
    fifo_rdata   <= fifo_mem[fifo_read_ptr[FIFO_AW-1:0]];
    fifo_word    <= fifo_rdata;
    fifo_pending <= fifo_read;
    fifo_valid   <= fifo_pending;
    if (fifo_read) fifo_read_ptr <= fifo_read_ptr + 1'b1;

    if (fifo_valid) begin
      bank_cipher[bank_write_addr] <= fifo_word[31:0];
      if (!unload_pay) begin
        unload_word <= unload_word + 1'b1;
        if (unload_word == 4'(DESC_WORDS - 1)) begin
          unload_pay  <= 1'b1;
          unload_word <= '0;
        end
      end else begin
        load_word <= load_word + 1'b1;
        if (fifo_word[32] || load_word == 7'(PDU_MAX_WORDS - 1)) begin
          unload_pay            <= 1'b0;
          bank_full[load_bank]  <= 1'b1;
          bank_words[load_bank] <= load_word + 1'b1;
          load_bank             <= !load_bank;
        end
      end
    end
    if (!unload_pay) load_word <= '0;

    for (int b = 0; b < 2; b++)
      if (bank_release[b] || (hold_release && hold_bank == 1'(b))) bank_full[b] <= 1'b0;
    if (rst) begin
      fifo_read_ptr <= '0;
      fifo_pending  <= 1'b0;
      fifo_valid    <= 1'b0;
      unload_pay    <= 1'b0;
      unload_word   <= '0;
      bank_full     <= '0;
      load_bank     <= 1'b0;
    end
  end

  // ==========================================================================
  // Key store and registers
  // ==========================================================================
  logic [9:0]  key_addr;
  logic [31:0] key_data;
  logic [95:0] key_valid;
  logic [63:0] key_pair;
  reg_rsp_t    key_rsp;
  reg_rsp_t    count_rsp;

  key_store u_key_store (
    .clk, .rst, .reg_req,
    .reg_rsp     (key_rsp),
    .read_addr   (key_addr),
    .read_data   (key_data),
    .entry_valid (key_valid),
    .entry_pair  (key_pair)
  );

  logic [31:0] count_decrypted;
  logic [31:0] count_mic_fail;
  logic [31:0] count_no_key;
  logic [31:0] count_held_full;
  logic [31:0] count_searches;
  logic [31:0] count_found;
  logic [3:0]  held_count;
  logic        search_running;

  always_ff @(posedge clk) begin
    count_rsp <= REG_RSP_IDLE;
    if (reg_req.strobe && reg_req.addr[15:8] == BASE_CCM[15:8] && reg_req.addr[7:2] > 6'h08) begin
      count_rsp.ack <= 1'b1;
      if (reg_req.write) count_rsp.err <= 1'b1;
      case (reg_req.addr[7:0] & 8'hFC)
        8'h30:   count_rsp.rdata <= {23'd0, search_running, 4'd0, held_count};
        8'h34:   count_rsp.rdata <= count_decrypted;
        8'h38:   count_rsp.rdata <= count_mic_fail;
        8'h3C:   count_rsp.rdata <= count_no_key;
        8'h40:   count_rsp.rdata <= count_searches;
        8'h44:   count_rsp.rdata <= count_found;
        8'h48:   count_rsp.rdata <= count_held_full;
        default: count_rsp.err   <= 1'b1;
      endcase
    end
    if (rst) count_rsp <= REG_RSP_IDLE;
  end

  assign reg_rsp = key_rsp | count_rsp;

  // ==========================================================================
  // Slot and direction state
  // ==========================================================================
  logic [31:0]     context_mem [SLOTS * 32];
  logic [SW+4:0]   context_addr;
  logic [31:0]     context_data;
  logic            context_write;
  logic            context_write_q;
  logic [SW+4:0]   context_waddr;
  logic [31:0]     context_words [6];

  // Writes land a clock after the sequence's step, from registers
  always_ff @(posedge clk) begin
    if (context_write_q) context_mem[context_waddr] <= context_words[0];
    context_data <= context_mem[context_addr];
  end

  // A second register after the RAM, whose clock-to-output is 4.3 ns
  logic [31:0] context_q;

  always_ff @(posedge clk) context_q <= context_data;

  logic [SLOTS-1:0] session_valid;
  logic [SLOTS-1:0] request_valid;

  // Direction counters, written by the foreground or the search, never both
  // for one direction because a direction with held PDUs belongs to the search
  // Kept in distributed RAM: in block RAM the registers that follow it would
  // be taken into the RAM, leaving its slow clock-to-output in the decisions
  (* ram_style = "distributed" *)
  dir_state_t     dir_mem [DIRS];
  logic [DW-1:0]  fg_dir;
  dir_state_t     fg_dir_read;
  dir_state_t     fg_dir_state;
  logic           fg_dir_write;
  dir_state_t     fg_dir_wdata;
  logic [DW-1:0]  fg_dir_windex;
  logic [DW-1:0]  bg_dir;
  dir_state_t     bg_dir_state;
  logic           bg_dir_write;
  dir_state_t     bg_dir_wdata;

  logic           bg_dir_accept;

  assign fg_dir_read   = dir_mem[fg_dir];
  assign bg_dir_state  = dir_mem[bg_dir];
  assign bg_dir_accept = bg_dir_write && !fg_dir_write;

  always_ff @(posedge clk) begin
    if (fg_dir_write)       dir_mem[fg_dir_windex] <= fg_dir_wdata;
    else if (bg_dir_write)  dir_mem[bg_dir] <= bg_dir_wdata;
  end

  // ==========================================================================
  // AES core, two lanes shared block by block
  // ==========================================================================
  // Each client has two request streams, the CBC-MAC chain (0) and the
  // keystream (1), and a core tag of {client, stream}. The search gets the
  // core only while the foreground holds no PDU, so a foreground PDU waits at
  // most for the search blocks in flight.
  logic [1:0]   fg_aes_request;
  logic         fg_aes_same;
  logic [127:0] fg_aes_key;
  logic [127:0] fg_aes_mac_block;
  logic [127:0] fg_aes_stream_block;
  logic [1:0]   fg_aes_started;
  logic [1:0]   fg_aes_done;
  logic [127:0] fg_aes_result;
  logic         fg_hold;
  logic [1:0]   crypt_aes_request;
  logic         crypt_aes_same;
  logic [127:0] crypt_aes_mac_block;
  logic [127:0] crypt_aes_stream_block;
  logic [1:0]   bg_aes_request;
  logic         bg_aes_same;
  logic [127:0] bg_aes_key;
  logic [127:0] bg_aes_mac_block;
  logic [127:0] bg_aes_stream_block;
  logic [1:0]   bg_aes_started;
  logic [1:0]   bg_aes_done;
  logic [127:0] bg_aes_result;

  logic         aes_ready;
  logic [3:0]   aes_want;
  logic [3:0]   aes_pick;
  logic [3:0]   aes_grant;
  logic         aes_start;
  logic [1:0]   aes_tag;
  logic         aes_same_key;
  logic [127:0] aes_key;
  logic [127:0] aes_block;
  logic         aes_done;
  logic [1:0]   aes_done_tag;
  logic [127:0] aes_result;

  // Grant, a stream at most every other clock
  assign aes_want = {bg_aes_request & {2{!fg_hold}}, fg_aes_request} & ~aes_grant;

  always_comb begin
    aes_pick = '0;
    if (aes_ready && aes_grant == 0)
      for (int s = 3; s >= 0; s--)
        if (aes_want[s]) aes_pick = 4'(1 << s);
  end

  always_ff @(posedge clk) begin
    aes_grant <= aes_pick;
    if (rst) aes_grant <= '0;
  end

  assign fg_aes_started = aes_grant[1:0];
  assign bg_aes_started = aes_grant[3:2];
  assign aes_start      = aes_grant != 0;
  assign aes_tag        = {aes_grant[3] || aes_grant[2], aes_grant[3] || aes_grant[1]};
  assign aes_same_key   = aes_tag[1] ? bg_aes_same : fg_aes_same;
  assign aes_key        = aes_tag[1] ? bg_aes_key : fg_aes_key;

  always_comb
    case (aes_grant)
      4'b0010: aes_block = fg_aes_stream_block;
      4'b0100: aes_block = bg_aes_mac_block;
      4'b1000: aes_block = bg_aes_stream_block;
      default: aes_block = fg_aes_mac_block;
    endcase

  aes128 u_aes (
    .clk, .rst,
    .start    (aes_start),
    .tag      (aes_tag),
    .same_key (aes_same_key),
    .key      (aes_key),
    .block    (aes_block),
    .ready    (aes_ready),
    .done     (aes_done),
    .done_tag (aes_done_tag),
    .result   (aes_result)
  );

  // The two lanes can finish on consecutive clocks, so each client takes its
  // result in the clock of its done.
  assign fg_aes_done   = {aes_done && aes_done_tag == 2'b01, aes_done && aes_done_tag == 2'b00};
  assign bg_aes_done   = {aes_done && aes_done_tag == 2'b11, aes_done && aes_done_tag == 2'b10};
  assign fg_aes_result = aes_result;
  assign bg_aes_result = aes_result;

  // ==========================================================================
  // Foreground decryption
  // ==========================================================================
  logic         crypt_start;
  logic         crypt_done;
  logic         crypt_ok;
  logic [127:0] crypt_first;
  logic [7:0]   crypt_read_addr;
  logic [31:0]  crypt_read_data;
  logic         crypt_write;
  logic [7:0]   crypt_write_addr;
  logic [31:0]  crypt_write_data;
  logic [127:0] crypt_aes_key;
  logic [38:0]  try_counter;
  logic         proc_bank;
  pkt_desc_t    desc;
  logic [127:0] session_key;
  logic [63:0]  session_iv;

  ccm_crypt #(.AW(8)) u_crypt (
    .clk, .rst,
    .start       (crypt_start),
    .screen      (1'b0),
    .key         (session_key),
    .iv          (session_iv),
    .counter     (try_counter),
    .central     (desc.dir == DIR_CENTRAL),
    .header      (desc.header[7:0]),
    .length      (desc.length),
    .base        ({proc_bank, 7'd0}),
    .done        (crypt_done),
    .mic_ok      (crypt_ok),
    .first_plain (crypt_first),
    .read_addr   (crypt_read_addr),
    .read_data   (crypt_read_data),
    .write       (crypt_write),
    .write_addr  (crypt_write_addr),
    .write_data  (crypt_write_data),
    .aes_request      (crypt_aes_request),
    .aes_same         (crypt_aes_same),
    .aes_key          (crypt_aes_key),
    .aes_mac_block    (crypt_aes_mac_block),
    .aes_stream_block (crypt_aes_stream_block),
    .aes_started      (fg_aes_started),
    .aes_done         (fg_aes_done),
    .aes_result       (fg_aes_result)
  );

  always_ff @(posedge clk)
    if (crypt_write) bank_plain[crypt_write_addr] <= crypt_write_data;

  // ==========================================================================
  // Background search
  // ==========================================================================
  logic          hold_free;
  logic          hold_alloc;
  logic          hold_tried;
  logic          hold_write;
  logic [6:0]    hold_word;
  logic [31:0]   hold_data;
  logic          hold_commit;
  logic          searching;
  logic          flush_valid;
  logic [SW-1:0] flush_slot;
  logic          release_valid;
  pkt_desc_t     release_desc;
  logic [6:0]    release_words;
  logic [6:0]    release_plain_words;
  logic          release_done;
  logic [6:0]    release_word;
  logic [31:0]   release_cipher;
  logic          release_cipher_valid;
  logic [31:0]   release_plain;
  logic          bg_ctrl_request;
  ctrl_pdu_t     bg_ctrl;
  logic          bg_ctrl_taken;
  logic          bg_found;
  logic          bg_search;
  logic          bg_decrypted;
  logic          bg_failed;

  ccm_search #(.SLOTS(SLOTS)) u_search (
    .clk, .rst,
    .fg_dir, .hold_free, .searching, .hold_alloc, .hold_tried,
    .hold_desc     (desc),
    .hold_key      (session_key),
    .hold_iv       (session_iv),
    .hold_words    (bank_words[proc_bank]),
    .hold_write, .hold_word, .hold_data, .hold_commit,
    .flush_valid, .flush_slot, .slot_release,
    .dir_index     (bg_dir),
    .dir_state     (bg_dir_state),
    .dir_write     (bg_dir_write),
    .dir_accept    (bg_dir_accept),
    .dir_wdata     (bg_dir_wdata),
    .release_valid, .release_desc, .release_words, .release_plain_words, .release_done,
    .release_word, .release_cipher, .release_cipher_valid, .release_plain,
    .ctrl_request  (bg_ctrl_request),
    .ctrl_pdu      (bg_ctrl),
    .ctrl_taken    (bg_ctrl_taken),
    .aes_request      (bg_aes_request),
    .aes_same         (bg_aes_same),
    .aes_key          (bg_aes_key),
    .aes_mac_block    (bg_aes_mac_block),
    .aes_stream_block (bg_aes_stream_block),
    .aes_started      (bg_aes_started),
    .aes_done         (bg_aes_done),
    .aes_result       (bg_aes_result),
    .held_count, .search_running,
    .count_search  (bg_search),
    .count_found   (bg_found),
    .count_decrypted (bg_decrypted),
    .count_failed  (bg_failed)
  );


  // ==========================================================================
  // Foreground sequence
  // ==========================================================================
  typedef enum logic [4:0] {
    F_IDLE, F_DESC, F_DESC_SET, F_LOOKUP, F_DECIDE,
    F_CREATE_READ, F_RESOLVE, F_RESOLVE_PICK, F_RESOLVE_READ, F_RESOLVE_AES, F_RESOLVE_CHECK, F_CREATE_WRITE,
    F_PLAIN_READ, F_PLAIN_ACT, F_REQUEST_WRITE,
    F_DERIVE_READ, F_LTK_NEXT, F_LTK_PICK, F_LTK_READ, F_LTK_MATCH, F_LTK_CHECK, F_LTK_KEY, F_DERIVE_AES,
    F_DERIVE_WRITE,
    F_SESSION_READ, F_DIR_WAIT, F_DIR, F_TRY, F_CTRL, F_HOLD, F_FINISH
  } fg_state_e;

  fg_state_e     fg;
  logic [SW-1:0] slot;
  logic [6:0]    step;
  logic [31:0]   fetched [8];
  logic [255:0]  fetched_bytes;
  logic [7:0]    flags;
  logic          is_retransmit;
  logic [1:0]    llid;
  logic          resolve_peripheral;
  logic          resolve_done;
  logic [48:0]   resolve_address;
  logic [48:0]   address_peripheral;
  logic [48:0]   identity_central;
  logic [48:0]   identity_peripheral;
  logic [4:0]    irk;
  logic [6:0]    ltk;
  logic          ltk_by_pair;
  logic          ltk_match;
  logic [63:0]   skd_peripheral;
  logic [31:0]   iv_peripheral;
  logic [63:0]   request_rand;
  logic [15:0]   request_ediv;
  logic [63:0]   request_skd;
  logic [31:0]   request_iv;
  logic          fg_aes_misc;
  logic [127:0]  misc_block;
  logic [127:0]  misc_key;
  logic          fresh_dirs;
  logic          fresh_second;
  logic [SW-1:0] fresh_slot;
  logic [TW-1:0] fresh_ts;
  logic          retried;
  logic [1:0]    bank_queued;
  logic [7:0]    bank_flags [2];
  logic          queue_bank [2];
  logic          queue_write;
  logic          queue_write_ptr;
  logic          queue_read_ptr;
  logic [1:0]    queue_count;
  logic          finished_bank;
  logic          slot_outside;
  logic          slot_session;
  logic          slot_request;
  logic          slot_released;
  logic          irk_usable;
  logic          ltk_usable;
  logic          dir_at_zero;
  logic [38:0]   dir_previous;
  logic [38:0]   dir_following;
  logic          resolve_match;
  logic          hold_last;
  // High in the first clock of F_HOLD, where step is zero, so that the hold
  // decision does not share the step decode of the sequence
  logic          hold_first;

  always_comb
    for (int k = 0; k < 8; k++) fetched_bytes[32 * k +: 32] = fetched[k];

  assign fg_dir         = dir_index(slot, desc.dir);
  assign fg_aes_request      = {crypt_aes_request[1], fg_aes_misc || crypt_aes_request[0]};
  assign fg_aes_same         = !fg_aes_misc && crypt_aes_same;
  assign fg_aes_key          = fg_aes_misc ? misc_key   : crypt_aes_key;
  assign fg_aes_mac_block    = fg_aes_misc ? misc_block : crypt_aes_mac_block;
  assign fg_aes_stream_block = crypt_aes_stream_block;
  assign fg_hold        = fg == F_TRY || fg == F_RESOLVE_AES || fg == F_DERIVE_AES;

  // --------------------------------------------------------------------------
  // Memory reads, address from the step, data one clock later
  // --------------------------------------------------------------------------
  logic [7:0]  fg_read_addr;
  logic [31:0] fg_read_data;

  always_comb begin
    fg_read_addr = {proc_bank, step};
    if (fg == F_TRY) fg_read_addr = crypt_read_addr;
  end

  always_ff @(posedge clk) fg_read_data <= bank_cipher[fg_read_addr];

  // Descriptor words, a clock after their row address
  logic [DESC_WORDS-1:0] desc_load;

  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_WORDS; k++) desc_load[k] <= fg == F_DESC && step[2:0] == 3'(k) && !rst;
    for (int i = 0; i < $bits(pkt_desc_t); i++)
      if (desc_load[i / 32]) desc[i] <= fg_read_data[i % 32];
  end

  assign crypt_read_data = fg_read_data;

  always_comb begin
    key_addr = {2'b10, irk, step[2:0]};
    if (fg == F_LTK_READ || fg == F_LTK_KEY) key_addr = {ltk, step[2:0]};
  end

  always_comb begin
    context_addr  = {slot, step[4:0]};
    context_write = 1'b0;
    case (fg)
      F_SESSION_READ: context_addr = {slot, CTX_SK + step[4:0]};
      F_DERIVE_READ:  context_addr = {slot, CTX_CENTRAL + step[4:0]};
      F_CREATE_WRITE: begin
        context_addr  = {slot, CTX_CENTRAL + step[4:0]};
        context_write = 1'b1;
      end
      F_REQUEST_WRITE: begin
        context_addr  = {slot, CTX_RAND + step[4:0]};
        context_write = 1'b1;
      end
      F_DERIVE_WRITE: begin
        context_addr  = {slot, CTX_SK + step[4:0]};
        context_write = 1'b1;
      end
      default: ;
    endcase
  end

  // Context words of a write state
  // Every source is settled in the first step of its state, so the words load
  // there and shift out one a step. The RAM's data input then comes from a
  // register instead of a multiplexer over fifteen words.
  always_ff @(posedge clk) begin
    context_write_q <= context_write && !rst;
    context_waddr   <= context_addr;
    for (int k = 0; k < 5; k++) context_words[k] <= context_words[k + 1];
    if (step == 0)
      case (fg)
        F_CREATE_WRITE: context_words <= '{identity_central[31:0], {15'd0, identity_central[48:32]},
                                           identity_peripheral[31:0], {15'd0, identity_peripheral[48:32]},
                                           32'd0, 32'd0};
        F_REQUEST_WRITE: context_words <= '{request_rand[31:0], request_rand[63:32], {16'd0, request_ediv},
                                            request_skd[31:0], request_skd[63:32], request_iv};
        F_DERIVE_WRITE: context_words <= '{session_key[31:0], session_key[63:32], session_key[95:64],
                                           session_key[127:96], request_iv, iv_peripheral};
        default: ;
      endcase
  end

  logic [31:0] read_word;
  logic [31:0] read_q;

  always_ff @(posedge clk) read_q <= read_word;

  always_comb
    case (fg)
      F_RESOLVE_READ, F_LTK_READ, F_LTK_KEY: read_word = key_data;
      default:                               read_word = fg_read_data;
    endcase

  always_ff @(posedge clk)
    if (step != 0 && fg != F_HOLD && fg != F_CREATE_WRITE && fg != F_REQUEST_WRITE && fg != F_DERIVE_WRITE)
      if (step >= 7'd2) fetched[3'(step - 2'd2)] <= (fg == F_SESSION_READ) ? context_q : read_q;

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------
  logic        resolvable;
  logic [48:0] tag_central;
  logic [48:0] tag_peripheral;
  logic        tag_match_legacy;
  logic        tag_match_pair;
  logic [7:0]  opcode;

  assign resolvable       = resolve_address[48] && resolve_address[47:46] == 2'b01;
  assign tag_central      = {fetched[5][16], fetched[5][15:0], fetched[4]};
  assign tag_peripheral   = {fetched[7][16], fetched[7][15:0], fetched[6]};
  assign tag_match_legacy = {fetched[5], fetched[4]} == request_rand && fetched[6][15:0] == request_ediv;
  assign tag_match_pair   = (tag_central == identity_central && tag_peripheral == identity_peripheral)
                         || (tag_central == identity_peripheral && tag_peripheral == identity_central);
  assign opcode           = fetched_bytes[16 +: 8];

  // Slot lookups, registered a clock ahead of the decisions
  // A release in the lookup clock is applied here as well, so the registered
  // bits agree with session_valid and request_valid when they are used.
  assign slot_released = slot_release.valid && slot_release.slot == SLOT_W'(slot);

  always_ff @(posedge clk) begin
    slot_session <= session_valid[slot] && !slot_released;
    slot_request <= request_valid[slot] && !slot_released;
  end

  always_ff @(posedge clk)
    if (fg_aes_done[0]) resolve_match <= fg_aes_result[23:0] == resolve_address[23:0];

  // Last word of a held copy, a clock ahead
  always_ff @(posedge clk) hold_last <= step + 1'b1 == bank_words[proc_bank];

  // Counters next to the direction's next, a clock after fg_dir_state
  always_ff @(posedge clk) begin
    dir_at_zero   <= fg_dir_state.next == 0;
    dir_previous  <= fg_dir_state.next - 1'b1;
    dir_following <= fg_dir_state.next + 1'b1;
  end

  // The AES operands of a key resolution or a session key derivation load in
  // the last step of F_RESOLVE_READ and F_LTK_KEY. Both states advance step
  // every clock, so the load is decided a clock ahead from the step before,
  // and the 256 enables come from one flip-flop each instead of the sequence
  // decode. resolve_address, skd_peripheral and request_skd do not change in
  // either state; fetched and read_q are taken in the load clock itself.
  logic misc_load_resolve;
  logic misc_load_key;

  always_ff @(posedge clk) begin
    misc_load_resolve <= fg == F_RESOLVE_READ && step == 7'd6;
    misc_load_key     <= fg == F_LTK_KEY && step == 7'd4;
    if (misc_load_resolve) begin
      misc_key   <= {fetched[3], fetched[2], fetched[1], fetched[0]};
      misc_block <= {104'd0, resolve_address[47:24]};
    end
    if (misc_load_key) begin
      misc_key   <= {read_q, fetched[2], fetched[1], fetched[0]};
      misc_block <= {skd_peripheral, request_skd};
    end
    if (rst) begin
      misc_load_resolve <= 1'b0;
      misc_load_key     <= 1'b0;
    end
  end

  // Session and request bits
  // The sequence decides each write and the next clock applies it to the slot
  // selected a clock earlier, so the per-slot enables come from flip-flops
  // and not from the step decode. A set is dropped when the slot is released
  // in the deciding clock, and a release in the applying clock wins. Nothing
  // reads the bits of a slot in the clock after a write to it, because the
  // next lookup is at least two clocks after F_FINISH.
  logic             session_set;
  logic             session_clear;
  logic             request_set;
  logic             request_clear;
  logic [SLOTS-1:0] slot_select;

  always_ff @(posedge clk)
    for (int k = 0; k < SLOTS; k++) slot_select[k] <= slot == SW'(k);

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_select[k]) begin
        if (session_set)   session_valid[k] <= 1'b1;
        if (session_clear) session_valid[k] <= 1'b0;
        if (request_set)   request_valid[k] <= 1'b1;
        if (request_clear) request_valid[k] <= 1'b0;
      end
      if (slot_release.valid && slot_release.slot == SLOT_W'(k)) begin
        session_valid[k] <= 1'b0;
        request_valid[k] <= 1'b0;
      end
    end
    if (rst) begin
      session_valid <= '0;
      request_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    crypt_start  <= 1'b0;
    fg_dir_write <= 1'b0;
    hold_alloc   <= 1'b0;
    hold_write   <= 1'b0;
    hold_commit  <= 1'b0;
    flush_valid  <= 1'b0;
    queue_write  <= 1'b0;
    hold_release <= 1'b0;
    hold_first   <= 1'b0;
    session_set   <= 1'b0;
    session_clear <= 1'b0;
    request_set   <= 1'b0;
    request_clear <= 1'b0;
    if (fg_aes_started[0]) fg_aes_misc <= 1'b0;
    // The AES request of a resolution or a derivation follows its operand load
    // in the same clock, from the same registered decision
    if (misc_load_resolve || misc_load_key) fg_aes_misc <= 1'b1;

    case (fg)
      F_IDLE: begin
        step <= '0;
        if (bank_full[proc_bank] && !bank_queued[proc_bank] && !fresh_dirs) begin
          step <= DESC_ROW;
          fg   <= F_DESC;
        end
      end

      // Descriptor rows, read at the step
      F_DESC: begin
        step <= step + 1'b1;
        if (step == DESC_END) fg <= F_DESC_SET;
      end

      // Word 7 lands in this clock. The fields taken here lie in words 0 to 2.
      F_DESC_SET: begin
        step          <= '0;
        slot          <= SW'(desc.slot);
        flags         <= desc.flags;
        is_retransmit <= desc.flags[PKT_RETRANSMIT];
        llid          <= desc.header[1:0];
        fg            <= F_LOOKUP;
      end

      F_LOOKUP: begin
        slot_outside <= int'(desc.slot) >= SLOTS;
        fg           <= F_DECIDE;
      end

      F_DECIDE: begin
        if (slot_outside) begin
          fg <= F_FINISH;
        end else if (desc.flags[PKT_CREATE]) begin
          fg <= F_CREATE_READ;
        end else if (!desc.crc_ok || desc.dir == DIR_UNKNOWN) begin
          fg <= F_FINISH;
        end else if (!desc.flags[PKT_ENCRYPTED]) begin
          fg <= (llid == 2'b11 && !is_retransmit && desc.length != 0) ? F_PLAIN_READ : F_FINISH;
        end else if (!slot_session) begin
          flags[PKT_MIC_FAIL] <= 1'b1;
          fg <= F_FINISH;
        end else begin
          fg <= F_SESSION_READ;
        end
      end

      // ----------------------------------------------------------------------
      // CREATE: resolve InitA, then AdvA
      // ----------------------------------------------------------------------
      F_CREATE_READ: begin
        step <= step + 1'b1;
        if (step == 7'd6) begin
          resolve_address    <= {fetched_bytes[6], fetched_bytes[16 +: 48]};
          address_peripheral <= {fetched_bytes[7], fetched_bytes[64 +: 48]};
          step               <= '0;
          irk                <= '0;
          resolve_done       <= 1'b0;
          resolve_peripheral <= 1'b0;
          fg                 <= F_RESOLVE;
        end
      end

      F_RESOLVE: begin
        step       <= '0;
        irk_usable <= key_valid[{2'b10, irk}];
        fg         <= F_RESOLVE_PICK;
      end

      F_RESOLVE_PICK: begin
        fg <= F_RESOLVE;
        if (!resolvable || resolve_done) begin
          if (resolve_peripheral) begin
            identity_peripheral <= resolve_address;
            fg                  <= F_CREATE_WRITE;
          end else begin
            identity_central   <= resolve_address;
            resolve_address    <= address_peripheral;
            resolve_peripheral <= 1'b1;
            resolve_done       <= 1'b0;
            irk                <= '0;
          end
        end else if (!irk_usable) begin
          if (irk == 5'd31) resolve_done <= 1'b1;
          irk <= irk + 1'b1;
        end else begin
          fg <= F_RESOLVE_READ;
        end
      end

      // misc_load_resolve is high exactly at step 7 of this state
      F_RESOLVE_READ: begin
        step <= step + 1'b1;
        if (misc_load_resolve) fg <= F_RESOLVE_AES;
      end

      F_RESOLVE_AES: if (fg_aes_done[0]) fg <= F_RESOLVE_CHECK;

      F_RESOLVE_CHECK: begin
        step <= '0;
        fg   <= F_RESOLVE;
        if (resolve_match) begin
          resolve_address <= {fetched[5][16], fetched[5][15:0], fetched[4]};
          resolve_done    <= 1'b1;
        end else begin
          if (irk == 5'd31) resolve_done <= 1'b1;
          irk <= irk + 1'b1;
        end
      end

      F_CREATE_WRITE: begin
        step <= step + 1'b1;
        if (step == 7'd3) begin
          session_clear       <= 1'b1;
          request_clear       <= 1'b1;
          flush_valid         <= 1'b1;
          flush_slot          <= slot;
          fg                  <= F_FINISH;
        end
      end

      // ----------------------------------------------------------------------
      // Plaintext control: LL_ENC_REQ, LL_ENC_RSP, LL_START_ENC_REQ
      // ----------------------------------------------------------------------
      F_PLAIN_READ: begin
        step <= step + 1'b1;
        if (step == 7'd8) begin
          step <= '0;
          fg   <= F_PLAIN_ACT;
        end
      end

      F_PLAIN_ACT: begin
        request_rand   <= fetched_bytes[24 +: 64];
        request_ediv   <= fetched_bytes[88 +: 16];
        request_skd    <= fetched_bytes[104 +: 64];
        request_iv     <= fetched_bytes[168 +: 32];
        skd_peripheral <= fetched_bytes[24 +: 64];
        iv_peripheral  <= fetched_bytes[88 +: 32];
        fg             <= F_FINISH;
        if (opcode == LL_ENC_REQ && desc.dir == DIR_CENTRAL && desc.length >= 8'd23) begin
          fg <= F_REQUEST_WRITE;
        end else if (opcode == LL_ENC_RSP && desc.dir == DIR_PERIPHERAL && desc.length >= 8'd13
                     && slot_request) begin
          fg <= F_DERIVE_READ;
        end else if (opcode == LL_START_ENC_REQ && desc.dir == DIR_PERIPHERAL) begin
          fresh_dirs  <= 1'b1;
          fresh_slot  <= slot;
          fresh_ts    <= desc.ts[TW-1:0];
          flush_valid <= 1'b1;
          flush_slot  <= slot;
        end
      end

      F_REQUEST_WRITE: begin
        step <= step + 1'b1;
        if (step == 7'd5) begin
          request_set <= !slot_released;
          fg          <= F_FINISH;
        end
      end

      // ----------------------------------------------------------------------
      // LL_ENC_RSP: find the LTK, derive the session key
      // ----------------------------------------------------------------------
      F_DERIVE_READ: begin
        step <= step + 1'b1;
        case (step)
          7'd2:  identity_central[31:0]     <= context_q;
          7'd3:  identity_central[48:32]    <= context_q[16:0];
          7'd4:  identity_peripheral[31:0]  <= context_q;
          7'd5:  identity_peripheral[48:32] <= context_q[16:0];
          7'd6:  request_rand[31:0]         <= context_q;
          7'd7:  request_rand[63:32]        <= context_q;
          7'd8:  request_ediv               <= context_q[15:0];
          7'd9:  request_skd[31:0]          <= context_q;
          7'd10: request_skd[63:32]         <= context_q;
          7'd11: request_iv                 <= context_q;
          default: ;
        endcase
        if (step == 7'd11) begin
          request_clear       <= 1'b1;
          step                <= '0;
          ltk                 <= '0;
          ltk_by_pair         <= 1'b0;
          fg                  <= F_LTK_NEXT;
        end
      end

      F_LTK_NEXT: begin
        step       <= '0;
        ltk_usable <= key_valid[ltk] && key_pair[ltk[5:0]] == ltk_by_pair;
        fg         <= F_LTK_PICK;
      end

      F_LTK_PICK: begin
        fg <= F_LTK_NEXT;
        if (!ltk_by_pair && request_rand == 0 && request_ediv == 0) begin
          ltk_by_pair <= 1'b1;
        end else if (ltk[6]) begin
          if (ltk_by_pair) begin
            session_clear       <= 1'b1;
            flush_valid         <= 1'b1;
            flush_slot          <= slot;
            count_no_key        <= count_no_key + 1'b1;
            fg                  <= F_FINISH;
          end else begin
            ltk_by_pair <= 1'b1;
            ltk         <= '0;
          end
        end else if (ltk_usable) begin
          step <= 7'd4;
          fg   <= F_LTK_READ;
        end else begin
          ltk <= ltk + 1'b1;
        end
      end

      F_LTK_READ: begin
        step <= step + 1'b1;
        if (step == 7'd9) fg <= F_LTK_MATCH;
      end

      F_LTK_MATCH: begin
        ltk_match <= ltk_by_pair ? tag_match_pair : tag_match_legacy;
        fg        <= F_LTK_CHECK;
      end

      F_LTK_CHECK: begin
        step <= '0;
        if (ltk_match) begin
          fg <= F_LTK_KEY;
        end else begin
          ltk <= ltk + 1'b1;
          fg  <= F_LTK_NEXT;
        end
      end

      // misc_load_key is high exactly at step 5 of this state
      F_LTK_KEY: begin
        step <= step + 1'b1;
        if (misc_load_key) fg <= F_DERIVE_AES;
      end

      F_DERIVE_AES: if (fg_aes_done[0]) begin
        session_key <= fg_aes_result;
        step        <= '0;
        fg          <= F_DERIVE_WRITE;
      end

      F_DERIVE_WRITE: begin
        step <= step + 1'b1;
        if (step == 7'd5) begin
          session_set         <= !slot_released;
          fresh_dirs          <= 1'b1;
          fresh_slot          <= slot;
          fresh_ts            <= desc.ts[TW-1:0];
          flush_valid         <= 1'b1;
          flush_slot          <= slot;
          fg                  <= F_FINISH;
        end
      end

      // ----------------------------------------------------------------------
      // Encrypted PDU
      // ----------------------------------------------------------------------
      F_SESSION_READ: begin
        step <= step + 1'b1;
        if (step == 7'd7) begin
          session_key  <= {fetched[3], fetched[2], fetched[1], fetched[0]};
          session_iv   <= {context_q, fetched[4]};
          fg_dir_state <= fg_dir_read;
          step         <= '0;
          fg           <= F_DIR_WAIT;
        end
      end

      F_DIR_WAIT: fg <= F_DIR;

      F_DIR: begin
        if (searching) begin
          hold_tried <= 1'b0;
          hold_first <= 1'b1;
          fg         <= F_HOLD;
        end else if (is_retransmit && dir_at_zero) begin
          flags[PKT_MIC_FAIL] <= 1'b1;
          fg                  <= F_FINISH;
        end else begin
          try_counter <= is_retransmit ? dir_previous : fg_dir_state.next;
          crypt_start <= 1'b1;
          retried     <= 1'b0;
          fg          <= F_TRY;
        end
      end

      F_TRY: if (crypt_done) begin
        if (crypt_ok) begin
          flags[PKT_DECRYPTED] <= 1'b1;
          if (!is_retransmit && !retried) begin
            fg_dir_write  <= 1'b1;
            fg_dir_windex <= fg_dir;
            fg_dir_wdata  <= '{next: dir_following, last_ts: desc.ts[TW-1:0],
                               last_valid: 1'b1, exhausted: 2'd0};
          end
          fg <= (llid == 2'b11 && !is_retransmit) ? F_CTRL : F_FINISH;
        end else if (!is_retransmit && !retried && !dir_at_zero) begin
          // A retransmission whose SN the follower could not trust
          try_counter <= dir_previous;
          crypt_start <= 1'b1;
          retried     <= 1'b1;
        end else if (is_retransmit || fg_dir_state.exhausted == 2'(EXHAUSTED)) begin
          flags[PKT_MIC_FAIL] <= 1'b1;
          fg                  <= F_FINISH;
        end else begin
          hold_tried <= 1'b1;
          hold_first <= 1'b1;
          fg         <= F_HOLD;
        end
      end

      F_CTRL: if (!ctrl_valid) fg <= F_FINISH;

      // ----------------------------------------------------------------------
      // Hand the PDU to the search, or fail it when the held buffer is full
      // ----------------------------------------------------------------------
      F_HOLD: begin
        if (hold_first) begin
          if (!hold_free) begin
            flags[PKT_MIC_FAIL] <= 1'b1;
            count_held_full     <= count_held_full + 1'b1;
            fg                  <= F_FINISH;
          end else begin
            hold_alloc <= 1'b1;
            step       <= step + 1'b1;
          end
        end else begin
          step       <= step + 1'b1;
          hold_write <= 1'b1;
          hold_word  <= step - 1'b1;
          hold_data  <= fg_read_data;
          if (hold_last) begin
            hold_commit  <= 1'b1;
            hold_release <= 1'b1;
            hold_bank    <= proc_bank;
            proc_bank    <= !proc_bank;
            fg          <= F_IDLE;
          end
        end
      end

      F_FINISH: begin
        bank_flags[proc_bank] <= flags;
        queue_write           <= 1'b1;
        queue_bank[queue_write_ptr] <= proc_bank;
        finished_bank         <= proc_bank;
        proc_bank             <= !proc_bank;
        if (flags[PKT_DECRYPTED]) count_decrypted <= count_decrypted + 1'b1;
        if (flags[PKT_MIC_FAIL])  count_mic_fail  <= count_mic_fail + 1'b1;
        fg <= F_IDLE;
      end

      default: fg <= F_IDLE;
    endcase

    // Both counters of a slot restart, one direction a clock. A new packet
    // waits for them, so they never meet a write from F_TRY.
    if (fresh_dirs) begin
      fg_dir_write  <= 1'b1;
      fg_dir_windex <= {fresh_slot, fresh_second};
      fg_dir_wdata  <= '{next: '0, last_ts: fresh_ts, last_valid: 1'b1, exhausted: 2'd0};
      fresh_second  <= !fresh_second;
      if (fresh_second) fresh_dirs <= 1'b0;
    end

    if (bg_decrypted) count_decrypted <= count_decrypted + 1'b1;
    if (bg_failed)    count_mic_fail  <= count_mic_fail + 1'b1;

    if (rst) begin
      fg              <= F_IDLE;
      proc_bank       <= 1'b0;
      step            <= '0;
      fg_aes_misc     <= 1'b0;
      session_set     <= 1'b0;
      session_clear   <= 1'b0;
      request_set     <= 1'b0;
      request_clear   <= 1'b0;
      fresh_dirs      <= 1'b0;
      fresh_second    <= 1'b0;
      count_decrypted <= '0;
      count_mic_fail  <= '0;
      count_no_key    <= '0;
      count_held_full <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bg_search) count_searches <= count_searches + 1'b1;
    if (bg_found)  count_found    <= count_found + 1'b1;
    if (rst) begin
      count_searches <= '0;
      count_found    <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Control PDUs back to the follower
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bg_ctrl_taken <= 1'b0;
    if (ctrl_valid && ctrl_ready) ctrl_valid <= 1'b0;
    if (!ctrl_valid) begin
      if (fg == F_CTRL) begin
        ctrl_valid         <= 1'b1;
        ctrl.slot          <= desc.slot;
        ctrl.event_counter <= desc.event_counter;
        ctrl.dir           <= desc.dir;
        ctrl.length        <= desc.length - 8'd4;
        for (int k = 0; k < CTRL_BYTES; k++) ctrl.bytes[8 * k +: 8] <= crypt_first[127 - 8 * k -: 8];
      end else if (bg_ctrl_request && !bg_ctrl_taken) begin
        ctrl_valid    <= 1'b1;
        ctrl          <= bg_ctrl;
        bg_ctrl_taken <= 1'b1;
      end
    end
    if (rst) begin
      ctrl_valid    <= 1'b0;
      bg_ctrl_taken <= 1'b0;
    end
  end

  // ==========================================================================
  // Output: foreground packets in order, released PDUs between them
  // ==========================================================================
  typedef enum logic [2:0] {O_IDLE, O_DESC_READ, O_DESC_SET, O_DESC, O_WAIT, O_FETCH, O_LOAD, O_HOLD} out_state_e;

  out_state_e out_state;
  logic       out_from_search;
  logic       out_bank;
  logic       out_plain;
  logic [6:0] out_words;
  logic [6:0] out_plain_words;
  logic [6:0] fetch_word;
  logic       last_from_search;
  logic [31:0] out_cipher_data;
  logic [31:0] out_plain_data;
  logic [DESC_WORDS-1:0] out_desc_load;

  assign release_word = fetch_word;

  always_ff @(posedge clk) begin
    out_cipher_data <= bank_cipher[{out_bank, fetch_word}];
    out_plain_data  <= bank_plain[{out_bank, fetch_word}];
  end

  logic [31:0] out_word_data;
  logic [31:0] out_word_q;
  logic        queue_take;
  logic        release_ready;

  // release_valid falls a clock after release_done, so a finished release is
  // not taken twice
  assign release_ready = release_valid && !release_done;
  assign queue_take    = queue_count != 0 && (!release_ready || last_from_search);

  always_comb begin
    if (out_from_search)
      out_word_data = (out_plain && fetch_word < out_plain_words) ? release_plain : release_cipher;
    else
      out_word_data = (out_plain && fetch_word < out_plain_words) ? out_plain_data : out_cipher_data;
  end

  function automatic logic [6:0] plain_words_of(logic [7:0] length);
    return (blocks_of(length) == 0) ? 7'd0 : {blocks_of(length), 2'b01};
  endfunction

  always_ff @(posedge clk) begin
    bank_release <= '0;
    release_done <= 1'b0;
    if (queue_write) queue_write_ptr <= !queue_write_ptr;

    // Descriptor words, a clock after their row address
    for (int k = 0; k < DESC_WORDS; k++)
      out_desc_load[k] <= out_state == O_DESC_READ && fetch_word[2:0] == 3'(k) && !rst;
    for (int i = 0; i < $bits(pkt_desc_t); i++)
      if (out_desc_load[i / 32]) out_desc[i] <= out_cipher_data[i % 32];

    queue_count <= queue_count + queue_write - (out_state == O_IDLE && queue_take);

    case (out_state)
      O_IDLE: begin
        fetch_word <= '0;
        if (queue_take) begin
          out_from_search  <= 1'b0;
          last_from_search <= 1'b0;
          queue_read_ptr   <= !queue_read_ptr;
          out_bank         <= queue_bank[queue_read_ptr];
          out_words        <= bank_words[queue_bank[queue_read_ptr]];
          out_plain        <= bank_flags[queue_bank[queue_read_ptr]][PKT_DECRYPTED];
          fetch_word       <= DESC_ROW;
          out_state        <= O_DESC_READ;
        end else if (release_ready) begin
          out_from_search  <= 1'b1;
          last_from_search <= 1'b1;
          out_desc         <= release_desc;
          out_words        <= release_words;
          out_plain        <= release_desc.flags[PKT_DECRYPTED];
          out_plain_words  <= release_plain_words;
          out_desc_valid   <= 1'b1;
          out_state        <= O_DESC;
        end
      end

      // fetch_word runs on from the last descriptor row to payload row 0
      O_DESC_READ: begin
        fetch_word <= fetch_word + 1'b1;
        if (fetch_word == DESC_END) out_state <= O_DESC_SET;
      end

      O_DESC_SET: begin
        out_desc.flags  <= bank_flags[out_bank];
        out_plain_words <= plain_words_of(out_desc.length);
        out_desc_valid  <= 1'b1;
        out_state       <= O_DESC;
      end

      O_DESC: if (out_desc_ready) begin
        out_desc_valid <= 1'b0;
        out_state      <= O_WAIT;
      end

      // The RAM word passes one register between the source mux and the port,
      // because the RAMs' clock-to-output is 4.3 ns
      O_WAIT: out_state <= O_FETCH;

      // A released word waits while the held buffer's shared port is written
      O_FETCH: if (!out_from_search || release_cipher_valid) begin
        out_word_q <= out_word_data;
        out_state  <= O_LOAD;
      end

      O_LOAD: begin
        out_pay_valid <= 1'b1;
        out_pay.data  <= out_word_q;
        out_pay.last  <= fetch_word == out_words - 1'b1;
        fetch_word    <= fetch_word + 1'b1;
        out_state     <= O_HOLD;
      end

      O_HOLD: if (out_pay_ready) begin
        out_pay_valid <= 1'b0;
        if (out_pay.last) begin
          out_state <= O_IDLE;
          if (out_from_search) begin
            release_done <= 1'b1;
          end else begin
            bank_release[out_bank] <= 1'b1;
          end
        end else begin
          out_state <= O_FETCH;
        end
      end

      default: out_state <= O_IDLE;
    endcase

    if (rst) begin
      out_state        <= O_IDLE;
      out_desc_valid   <= 1'b0;
      out_pay_valid    <= 1'b0;
      queue_read_ptr   <= 1'b0;
      queue_write_ptr  <= 1'b0;
      last_from_search <= 1'b0;
      queue_count      <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if (bank_release[b]) bank_queued[b] <= 1'b0;
    if (queue_write) bank_queued[finished_bank] <= 1'b1;
    if (rst) bank_queued <= '0;
  end

endmodule
