// ============================================================================
// ccm_search.sv
// Held PDUs and the background counter search
// ============================================================================

module ccm_search
  import hb_pkg::*;
#(
  parameter int SLOTS = 48,
  localparam int SW   = $clog2(SLOTS),
  localparam int DW   = SW + 1
) (
  input  logic          clk,
  input  logic          rst,

  input  logic [DW-1:0] fg_dir,
  output logic          hold_free,
  output logic          searching,
  input  logic          hold_alloc,
  input  logic          hold_tried,
  input  pkt_desc_t     hold_desc,
  input  logic [127:0]  hold_key,
  input  logic [63:0]   hold_iv,
  input  logic [6:0]    hold_words,
  input  logic          hold_write,
  input  logic [6:0]    hold_word,
  input  logic [31:0]   hold_data,
  input  logic          hold_commit,

  input  logic          flush_valid,
  input  logic [SW-1:0] flush_slot,
  input  slot_release_t slot_release,

  output logic [DW-1:0] dir_index,
  input  logic [77:0]   dir_state,
  output logic          dir_write,
  input  logic          dir_accept,
  output logic [77:0]   dir_wdata,

  output logic          release_valid,
  output pkt_desc_t     release_desc,
  output logic [6:0]    release_words,
  output logic [6:0]    release_plain_words,
  input  logic          release_done,
  input  logic [6:0]    release_word,
  output logic [31:0]   release_cipher,
  output logic          release_cipher_valid,
  output logic [31:0]   release_plain,

  output logic          ctrl_request,
  output ctrl_pdu_t     ctrl_pdu,
  input  logic          ctrl_taken,

  output logic [1:0]    aes_request,
  output logic          aes_same,
  output logic [127:0]  aes_key,
  output logic [127:0]  aes_mac_block,
  output logic [127:0]  aes_stream_block,
  input  logic [1:0]    aes_started,
  input  logic [1:0]    aes_done,
  input  logic [127:0]  aes_result,

  output logic [3:0]    held_count,
  output logic          search_running,
  output logic          count_search,
  output logic          count_found,
  output logic          count_decrypted,
  output logic          count_failed
);

  localparam int ENTRIES   = 8;
  localparam int SHARE     = 4;
  localparam int LIMIT     = 4096;
  localparam int SPACING   = 44_000;        // one new PDU per 500 us
  localparam int EXHAUSTED = 3;

  typedef struct packed {
    logic [38:0] next;
    logic [35:0] last_ts;
    logic        last_valid;
    logic [1:0]  exhausted;
  } dir_state_t;

  // CtrData length of each LL control opcode up to 0x29 (Bluetooth Core
  // Specification v5.4, Vol 6, Part B, Section 2.4.2)
  function automatic logic [5:0] ctr_length(logic [7:0] opcode);
    case (opcode)
      8'h00: return 6'd11;  8'h01: return 6'd7;   8'h02: return 6'd1;   8'h03: return 6'd22;
      8'h04: return 6'd12;  8'h05: return 6'd0;   8'h06: return 6'd0;   8'h07: return 6'd1;
      8'h08: return 6'd8;   8'h09: return 6'd8;   8'h0A: return 6'd0;   8'h0B: return 6'd0;
      8'h0C: return 6'd5;   8'h0D: return 6'd1;   8'h0E: return 6'd8;   8'h0F: return 6'd23;
      8'h10: return 6'd23;  8'h11: return 6'd2;   8'h12: return 6'd0;   8'h13: return 6'd0;
      8'h14: return 6'd8;   8'h15: return 6'd8;   8'h16: return 6'd2;   8'h17: return 6'd2;
      8'h18: return 6'd4;   8'h19: return 6'd2;   8'h1A: return 6'd1;   8'h1B: return 6'd0;
      8'h1C: return 6'd34;  8'h1D: return 6'd1;   8'h1E: return 6'd1;   8'h1F: return 6'd35;
      8'h20: return 6'd8;   8'h21: return 6'd15;  8'h22: return 6'd3;   8'h23: return 6'd3;
      8'h24: return 6'd4;   8'h25: return 6'd4;   8'h26: return 6'd10;  8'h27: return 6'd10;
      8'h28: return 6'd3;   8'h29: return 6'd10;
      default: return 6'd63;
    endcase
  endfunction

  // First plaintext block of a candidate, byte 0 in bits 127:120. The sizes
  // come from the PDU length: size (length - 4), sdu_least (size - 4) and
  // opcode_size (size - 1).
  function automatic logic screen_pass(logic [127:0] p, logic [1:0] llid, logic short, logic [7:0] sdu_least,
                                       logic [7:0] opcode_size);
    logic [15:0] sdu;
    logic [15:0] cid;
    sdu = {p[119:112], p[127:120]};
    cid = {p[103:96], p[111:104]};
    if (llid == 2'b10)
      return short || (sdu >= 16'(sdu_least)
                       && (cid == 16'h0004 || cid == 16'h0005 || cid == 16'h0006
                           || (cid >= 16'h0040 && cid <= 16'h007F)));
    return p[127:120] <= 8'h29 && opcode_size == 8'(ctr_length(p[127:120]));
  endfunction

  function automatic logic [6:0] plain_words_of(logic [7:0] length);
    logic [4:0] blocks;
    blocks = 5'((9'(length) + 9'd11) >> 4);
    return (blocks == 0) ? 7'd0 : {blocks, 2'b01};
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_committed;
  logic [ENTRIES-1:0] entry_trigger;
  logic [ENTRIES-1:0] entry_tried;
  logic [ENTRIES-1:0] entry_orphan;
  logic [DW-1:0]      entry_dir   [ENTRIES];
  logic [15:0]        entry_stamp [ENTRIES];
  pkt_desc_t          entry_desc  [ENTRIES];
  logic [127:0]       entry_key   [ENTRIES];
  logic [63:0]        entry_iv    [ENTRIES];
  logic [6:0]         entry_words [ENTRIES];

  // Writes go to a free entry and both readers use valid entries only, so no
  // word is used from the clock in which it is written
  (* no_rw_check *) logic [31:0] held_mem [ENTRIES * 128];
  logic [31:0] plain_mem [128];

  logic [2:0]  free_entry;
  logic        any_free;
  logic [2:0]  share;
  logic [15:0] stamp;
  logic [2:0]  copy_entry;

  logic                dir_held;
  logic [ENTRIES-1:0]  entry_match;

  // Entries of the foreground's direction, registered before they are counted
  always_ff @(posedge clk)
    for (int e = 0; e < ENTRIES; e++) entry_match[e] <= entry_dir[e] == fg_dir;

  always_comb begin
    any_free   = 1'b0;
    free_entry = '0;
    share      = '0;
    dir_held   = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        any_free   = 1'b1;
        free_entry = 3'(e);
      end
      if (entry_valid[e] && !entry_orphan[e] && entry_match[e]) begin
        dir_held = 1'b1;
        share    = share + 1'b1;
      end
    end
  end

  // The foreground sees both up to two clocks late, and reads them at least
  // ten clocks after it changes fg_dir. Only the foreground adds entries, so
  // a late value can only overstate the direction's entries or understate
  // the free ones. An entry added for a direction that has just emptied
  // becomes a trigger of its own, because the allocation uses dir_held.
  always_ff @(posedge clk) begin
    searching <= dir_held;
    hold_free <= any_free && share < 3'(SHARE) && !hold_alloc;
  end

  logic [3:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < ENTRIES; e++) valid_count = valid_count + 4'(entry_valid[e]);
  end

  assign held_count = valid_count;

  // --------------------------------------------------------------------------
  // Held RAM, one port for the search and one shared by the copy and the output
  // --------------------------------------------------------------------------
  logic [9:0]  crypt_read_addr;
  logic [31:0] crypt_read_data;
  logic        crypt_write;
  logic [9:0]  crypt_write_addr;
  logic [31:0] crypt_write_data;
  logic [2:0]  release_entry;
  logic [9:0]  held_addr;

  assign held_addr = hold_write ? {copy_entry, hold_word} : {release_entry, release_word};

  // The copy takes the shared port for its whole PDU, and release_cipher_valid
  // tells the output which clocks read its word
  always_ff @(posedge clk) begin
    if (hold_write) held_mem[held_addr] <= hold_data;
    else            release_cipher      <= held_mem[held_addr];
    release_cipher_valid <= !hold_write;
    crypt_read_data      <= held_mem[crypt_read_addr];
  end

  always_ff @(posedge clk) begin
    if (crypt_write) plain_mem[crypt_write_addr[6:0]] <= crypt_write_data;
    release_plain <= plain_mem[release_word];
  end

  // ==========================================================================
  // Candidate checks
  // ==========================================================================
  logic         crypt_start;
  logic         crypt_screen;
  logic [38:0]  crypt_counter;
  logic [2:0]   job_entry;
  logic [2:0]   work_entry;
  logic         crypt_done;
  logic         crypt_ok;
  logic [127:0] crypt_first;

  // Fields of the entry at work, a clock behind work_entry, which changes at
  // least a clock before any of them is used
  logic         work_central;
  logic [7:0]   work_header;
  logic [7:0]   work_length;
  logic         work_retransmit;
  logic [35:0]  work_ts;
  logic         work_short;
  logic [7:0]   work_sdu_least;
  logic [7:0]   work_opcode_size;

  always_ff @(posedge clk) begin
    work_central     <= entry_desc[work_entry].dir == DIR_CENTRAL;
    work_header      <= entry_desc[work_entry].header[7:0];
    work_length      <= entry_desc[work_entry].length;
    work_retransmit  <= entry_desc[work_entry].flags[PKT_RETRANSMIT];
    work_ts          <= entry_desc[work_entry].ts[35:0];
    work_short       <= 8'(entry_desc[work_entry].length - 8'd4) < 8'd4;
    work_sdu_least   <= entry_desc[work_entry].length - 8'd8;
    work_opcode_size <= entry_desc[work_entry].length - 8'd5;
  end

  ccm_crypt #(.AW(10)) u_crypt (
    .clk, .rst,
    .start       (crypt_start),
    .screen      (crypt_screen),
    .key         (entry_key[job_entry]),
    .iv          (entry_iv[job_entry]),
    .counter     (crypt_counter),
    .central     (work_central),
    .header      (work_header),
    .length      (work_length),
    .base        ({work_entry, 7'd0}),
    .done        (crypt_done),
    .mic_ok      (crypt_ok),
    .first_plain (crypt_first),
    .read_addr   (crypt_read_addr),
    .read_data   (crypt_read_data),
    .write       (crypt_write),
    .write_addr  (crypt_write_addr),
    .write_data  (crypt_write_data),
    .aes_request, .aes_same, .aes_key, .aes_mac_block, .aes_stream_block, .aes_started, .aes_done,
    .aes_result
  );

  // ==========================================================================
  // Jobs: one search at a time, oldest trigger first
  // ==========================================================================
  typedef enum logic [4:0] {
    B_IDLE, B_SCAN, B_START, B_LOAD, B_PREPARE, B_ATTEMPT, B_ATTEMPT_WAIT, B_CANDIDATE, B_CANDIDATE_WAIT,
    B_SCREEN, B_FULL_WAIT, B_FOUND, B_MISSED, B_NEXT, B_BOUND, B_NEXT_REST, B_REST_SCAN, B_REST_PICK,
    B_RELEASE, B_CTRL, B_DIR_WRITE
  } job_state_e;

  job_state_e     job;
  job_state_e     after_write;
  logic [2:0]     scan;
  logic           scan_hit;
  logic [15:0]    scan_stamp;
  logic           screen_ok;
  logic           bound_ok;
  logic           job_cancel;
  logic [DW-1:0]  job_dir;
  dir_state_t     state;
  logic [35:0]    elapsed;
  logic [35:0]    allowance;
  logic [12:0]    candidate_index;
  logic [38:0]    candidate;
  logic [38:0]    running;
  logic [1:0]     attempt;
  logic           fail_rest;
  logic           release_ok;
  logic           release_to_rest;
  logic           searched;

  dir_state_t loaded;
  dir_state_t dir_out;

  assign loaded         = dir_state;
  assign dir_wdata      = dir_out;
  assign search_running = job != B_IDLE;
  assign dir_index      = job_dir;

  logic [2:0]  rest_entry;
  logic [15:0] rest_stamp;
  logic        rest_found;
  logic       rest_waiting;
  logic [2:0] orphan_entry;
  logic       orphan_found;

  // Any orphan ready to leave
  always_comb begin
    orphan_found = 1'b0;
    orphan_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (entry_valid[e] && entry_committed[e] && entry_orphan[e]) begin
        orphan_found = 1'b1;
        orphan_entry = 3'(e);
      end
  end

  logic is_retransmit;
  assign is_retransmit = work_retransmit;

  // Screen and search bound, registered a clock before B_SCREEN and
  // B_CANDIDATE use them
  always_ff @(posedge clk) begin
    screen_ok <= screen_pass(crypt_first, work_header[1:0], work_short, work_sdu_least, work_opcode_size);
    bound_ok  <= state.last_valid && elapsed > allowance;
  end

  always_ff @(posedge clk) begin
    crypt_start     <= 1'b0;
    count_search    <= 1'b0;
    count_found     <= 1'b0;
    count_decrypted <= 1'b0;
    count_failed    <= 1'b0;
    if (dir_write && dir_accept) dir_write <= 1'b0;
    if (ctrl_taken) ctrl_request <= 1'b0;

    case (job)
      B_IDLE: begin
        scan     <= '0;
        scan_hit <= 1'b0;
        if (orphan_found) begin
          work_entry      <= orphan_entry;
          release_ok      <= 1'b0;
          release_to_rest <= 1'b0;
          job             <= B_RELEASE;
        end else if ((entry_valid & entry_committed) != 0) begin
          job <= B_SCAN;
        end
      end

      B_SCAN: begin
        scan <= scan + 1'b1;
        if (entry_valid[scan] && entry_committed[scan] && entry_trigger[scan] && !entry_orphan[scan]
            && (!scan_hit || $signed(entry_stamp[scan] - scan_stamp) < 0)) begin
          scan_hit   <= 1'b1;
          scan_stamp <= entry_stamp[scan];
          job_entry  <= scan;
        end
        if (scan == 3'(ENTRIES - 1)) job <= B_START;
      end

      B_START: begin
        if (scan_hit) begin
          job_dir    <= entry_dir[job_entry];
          work_entry <= job_entry;
          job_cancel <= 1'b0;
          fail_rest  <= 1'b0;
          searched   <= 1'b0;
          attempt    <= '0;
          job        <= B_LOAD;
        end else begin
          job <= B_IDLE;
        end
      end

      B_LOAD: begin
        state <= loaded;
        job   <= B_PREPARE;
      end

      B_PREPARE: begin
        elapsed         <= work_ts - state.last_ts;
        candidate       <= state.next + 1'b1;
        candidate_index <= 13'd1;
        allowance       <= '0;
        job             <= entry_tried[job_entry] ? B_CANDIDATE : B_ATTEMPT;
      end

      // A trigger the foreground could not try: the counter, the one before,
      // then the search
      B_ATTEMPT: begin
        if (attempt == 2'd0 && !is_retransmit) begin
          crypt_counter <= state.next;
          crypt_screen  <= 1'b0;
          crypt_start   <= 1'b1;
          job           <= B_ATTEMPT_WAIT;
        end else if (attempt <= 2'd1 && state.next != 0) begin
          attempt       <= 2'd1;
          crypt_counter <= state.next - 1'b1;
          crypt_screen  <= 1'b0;
          crypt_start   <= 1'b1;
          job           <= B_ATTEMPT_WAIT;
        end else begin
          job <= is_retransmit ? B_MISSED : B_CANDIDATE;
        end
      end

      B_ATTEMPT_WAIT: if (crypt_done && !crypt_start) begin
        if (crypt_ok && attempt == 2'd0) begin
          running <= state.next + 1'b1;
          job     <= B_FOUND;
        end else if (crypt_ok) begin
          running         <= state.next;
          release_ok      <= 1'b1;
          release_to_rest <= 1'b1;
          job             <= B_RELEASE;
        end else begin
          attempt <= attempt + 1'b1;
          job     <= B_ATTEMPT;
        end
      end

      // ----------------------------------------------------------------------
      // Search, nearest candidate first
      // ----------------------------------------------------------------------
      B_CANDIDATE: begin
        if (job_cancel || state.exhausted == 2'(EXHAUSTED) || candidate_index > 13'(LIMIT)
            || (candidate_index != 1 && !bound_ok)) begin
          job <= B_MISSED;
        end else begin
          count_search  <= !searched;
          searched      <= 1'b1;
          crypt_counter <= candidate;
          crypt_screen  <= work_header[1];
          crypt_start   <= 1'b1;
          job           <= B_CANDIDATE_WAIT;
        end
      end

      B_CANDIDATE_WAIT: if (crypt_done && !crypt_start) begin
        if (crypt_screen) begin
          job <= B_SCREEN;
        end else begin
          job <= crypt_ok ? B_FOUND : B_NEXT;
          running <= candidate + 1'b1;
        end
      end

      B_SCREEN: begin
        if (screen_ok) begin
          crypt_screen <= 1'b0;
          crypt_start  <= 1'b1;
          job          <= B_FULL_WAIT;
        end else begin
          job <= B_NEXT;
        end
      end

      B_FULL_WAIT: if (crypt_done && !crypt_start) begin
        job     <= crypt_ok ? B_FOUND : B_NEXT;
        running <= candidate + 1'b1;
      end

      B_NEXT: begin
        candidate_index <= candidate_index + 1'b1;
        candidate       <= candidate + 1'b1;
        allowance       <= allowance + 36'(SPACING);
        job             <= B_BOUND;
      end

      B_BOUND: job <= B_CANDIDATE;

      // ----------------------------------------------------------------------
      // Outcome of the trigger
      // ----------------------------------------------------------------------
      B_FOUND: begin
        count_found     <= searched;
        release_ok      <= 1'b1;
        release_to_rest <= 1'b1;
        if (job_cancel) begin
          job <= B_RELEASE;
        end else begin
          dir_write   <= 1'b1;
          dir_out     <= '{next: running, last_ts: work_ts, last_valid: 1'b1,
                           exhausted: 2'd0};
          after_write <= B_RELEASE;
          job         <= B_DIR_WRITE;
        end
      end

      // A search without a match, or a barred direction, fails every PDU held
      // behind the trigger
      B_MISSED: begin
        release_ok      <= 1'b0;
        release_to_rest <= 1'b1;
        fail_rest       <= searched || state.exhausted == 2'(EXHAUSTED);
        if (searched && !job_cancel && state.exhausted != 2'(EXHAUSTED)) begin
          dir_write   <= 1'b1;
          dir_out     <= '{next: state.next, last_ts: state.last_ts, last_valid: state.last_valid,
                           exhausted: state.exhausted + 1'b1};
          after_write <= B_RELEASE;
          job         <= B_DIR_WRITE;
        end else begin
          job <= B_RELEASE;
        end
      end

      B_DIR_WRITE: if (!dir_write || dir_accept) job <= after_write;

      B_RELEASE: begin
        if (!release_valid) begin
          release_valid       <= 1'b1;
          release_entry       <= work_entry;
          release_words       <= entry_words[work_entry];
          release_plain_words <= plain_words_of(entry_desc[work_entry].length);
        end else if (release_done) begin
          release_valid   <= 1'b0;
          count_decrypted <= release_ok;
          count_failed    <= !release_ok;
          if (release_ok && work_header[1:0] == 2'b11 && !is_retransmit) begin
            ctrl_request           <= 1'b1;
            ctrl_pdu.slot          <= entry_desc[work_entry].slot;
            ctrl_pdu.event_counter <= entry_desc[work_entry].event_counter;
            ctrl_pdu.dir           <= entry_desc[work_entry].dir;
            ctrl_pdu.length        <= entry_desc[work_entry].length - 8'd4;
            for (int k = 0; k < CTRL_BYTES; k++) ctrl_pdu.bytes[8 * k +: 8] <= crypt_first[127 - 8 * k -: 8];
            job <= B_CTRL;
          end else begin
            job <= release_to_rest ? B_NEXT_REST : B_IDLE;
          end
        end
      end

      B_CTRL: if (!ctrl_request) job <= release_to_rest ? B_NEXT_REST : B_IDLE;

      B_NEXT_REST, B_REST_SCAN, B_REST_PICK: ;

      default: job <= B_IDLE;
    endcase

    // PDUs held behind the trigger follow in arrival order, each tried as a
    // new arrival and searched in turn. The oldest is found by a scan of one
    // entry a clock.
    if (job == B_NEXT_REST) begin
      scan         <= '0;
      rest_found   <= 1'b0;
      rest_waiting <= 1'b0;
      job          <= B_REST_SCAN;
    end

    if (job == B_REST_SCAN) begin
      scan <= scan + 1'b1;
      if (entry_valid[scan] && entry_dir[scan] == job_dir && !entry_orphan[scan] && !entry_trigger[scan]) begin
        if (!entry_committed[scan])
          rest_waiting <= 1'b1;
        else if (!rest_found || $signed(entry_stamp[scan] - rest_stamp) < 0) begin
          rest_found <= 1'b1;
          rest_stamp <= entry_stamp[scan];
          rest_entry <= scan;
        end
      end
      if (scan == 3'(ENTRIES - 1)) job <= B_REST_PICK;
    end

    if (job == B_REST_PICK) begin
      if (rest_found) begin
        work_entry <= rest_entry;
        if (fail_rest || job_cancel) begin
          release_ok      <= 1'b0;
          release_to_rest <= 1'b1;
          job             <= B_RELEASE;
        end else begin
          job_entry <= rest_entry;
          searched  <= 1'b0;
          attempt   <= '0;
          job       <= B_LOAD;
        end
      end else begin
        job <= rest_waiting ? B_NEXT_REST : B_IDLE;
      end
    end

    if (job != B_IDLE && ((flush_valid && job_dir[DW-1:1] == flush_slot)
                          || (slot_release.valid && job_dir[DW-1:1] == SW'(slot_release.slot))))
      job_cancel <= 1'b1;

    if (rst) begin
      job          <= B_IDLE;
      dir_write    <= 1'b0;
      ctrl_request <= 1'b0;
      release_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Entry bookkeeping
  // ==========================================================================
  // Released descriptor, read from the entry while it leaves. work_entry and
  // release_ok hold from the rise of release_valid until release_done.
  always_comb begin
    release_desc       = entry_desc[work_entry];
    release_desc.flags = entry_desc[work_entry].flags
                         | (release_ok ? 8'(1 << PKT_DECRYPTED) : 8'(1 << PKT_MIC_FAIL));
  end

  logic freeing;

  assign freeing = job == B_RELEASE && release_valid && release_done;

  always_ff @(posedge clk) begin
    if (hold_alloc) begin
      entry_valid[free_entry]     <= 1'b1;
      entry_committed[free_entry] <= 1'b0;
      entry_trigger[free_entry]   <= !dir_held;
      entry_tried[free_entry]     <= hold_tried && !dir_held;
      entry_orphan[free_entry]    <= 1'b0;
      entry_dir[free_entry]       <= fg_dir;
      entry_stamp[free_entry]     <= stamp;
      entry_desc[free_entry]      <= hold_desc;
      entry_key[free_entry]       <= hold_key;
      entry_iv[free_entry]        <= hold_iv;
      entry_words[free_entry]     <= hold_words;
      copy_entry                  <= free_entry;
      stamp                       <= stamp + 1'b1;
    end
    if (hold_commit) entry_committed[copy_entry] <= 1'b1;
    if (freeing) entry_valid[work_entry] <= 1'b0;

    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && flush_valid && entry_dir[e][DW-1:1] == flush_slot) entry_orphan[e] <= 1'b1;
      if (entry_valid[e] && slot_release.valid && entry_dir[e][DW-1:1] == SW'(slot_release.slot)
          && int'(slot_release.slot) < SLOTS)
        entry_orphan[e] <= 1'b1;
    end
    if (rst) begin
      entry_valid <= '0;
      stamp       <= '0;
    end
  end

endmodule
