// ============================================================================
// tb_follower_recover.sv
// Re-acquisition after an unreadable connection update
// ============================================================================

`timescale 1ns / 1ps

module tb_follower_recover;
  import hb_pkg::*;
  import hb_regs_pkg::*;

  localparam int SLOTS   = 96;
  localparam int STEP    = 32;        // samples per clock
  localparam int UNIT    = 110_000;
  localparam int DECIDE  = 187_000 + 17_600;
  localparam int STAGES  = 13;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_issue;
  assign rst_issue = rst;   // the core drives both from one reset
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [63:0] ts_now = 64'd1_000_000;
  logic        resume = 1'b0;
  pkt_desc_t   in_desc, out_desc;
  logic        in_desc_valid = 1'b0, in_desc_ready, out_desc_valid, out_desc_ready;
  pay_word_t   in_pay, out_pay;
  logic        in_pay_valid = 1'b0, in_pay_ready, out_pay_valid, out_pay_ready;
  rec_word_t   rec;
  logic        rec_valid, rec_ready;
  tbl_cmd_t    tbl_cmd;
  logic        tbl_cmd_valid;
  tbl_rsp_t    tbl_rsp = '0;
  reg_req_t    reg_req = '0;
  reg_rsp_t    reg_rsp;
  ctrl_pdu_t     ctrl_in = '0;
  logic          ctrl_in_valid = 1'b0, ctrl_in_ready;
  slot_release_t slot_release;

  follower #(.SLOTS(SLOTS)) dut (.*);

  assign out_desc_ready = 1'b1;
  assign out_pay_ready  = 1'b1;
  assign rec_ready      = 1'b1;

  // Time stands still while the loop catches up after a skip
  bit time_held = 1'b0;
  always @(posedge clk) if (!time_held) ts_now <= ts_now + STEP;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    passed = 0, failed = 0;
  string bad;

  function automatic bit is_bad(string name);
    return bad == name;
  endfunction

  // A bad input for a timing check moves its packet into the next event
  function automatic longint moved_by(string name, longint interval);
    return is_bad(name) ? interval : 0;
  endfunction

  task automatic check(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // --------------------------------------------------------------------------
  // Address table, one copy, answers three clocks after a command
  // --------------------------------------------------------------------------
  int  table_slot [logic [31:0]];
  bit  table_refuse = 1'b0;
  int  removed = 0;

  tbl_cmd_t command_held;
  int       command_wait = 0;

  always @(posedge clk) begin
    tbl_rsp <= '0;
    if (tbl_cmd_valid) begin
      command_held = tbl_cmd;
      command_wait = 3;
    end else if (command_wait > 0) begin
      command_wait--;
      if (command_wait == 0) begin
        if (command_held.insert && !table_refuse)
          table_slot[command_held.aa] = int'(command_held.slot);
        if (!command_held.insert) begin
          table_slot.delete(command_held.aa);
          removed++;
        end
        tbl_rsp <= '{done: 1'b1, ok: command_held.insert ? !table_refuse : 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output and record monitors
  // --------------------------------------------------------------------------
  pkt_desc_t labelled [$];
  int        payload_errors = 0;
  logic [31:0] sent_words [$];

  always @(posedge clk) begin
    if (out_desc_valid && out_desc_ready) labelled.push_back(out_desc);
    if (out_pay_valid && out_pay_ready) begin
      if (sent_words.size() == 0 || sent_words.pop_front() != out_pay.data) payload_errors++;
    end
  end

  typedef logic [31:0] record_t [$];
  record_t   records [$];
  logic [31:0] record_words [$];

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      record_words.push_back(rec.data);
      if (rec.last) begin
        records.push_back(record_words);
        record_words = {};
      end
    end
  end

  function automatic int find_record(rec_type_e kind);
    foreach (records[i]) if (records[i][0][31:24] == kind) return i;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline monitors: one slot at a time, dropped scan hits found again
  // --------------------------------------------------------------------------
  int interlock_violations = 0, request_waits = 0, dropped_hits = 0, lost_hits = 0;
  int pending_rehit [int];

  function automatic bit slot_in_flight(logic [SLOT_W-1:0] slot);
    for (int k = 1; k <= STAGES; k++) if (dut.s[k].valid && dut.s[k].slot == slot) return 1'b1;
    return 1'b0;
  endfunction

  // A dropped hit must be seen again on the next sweep
  always @(posedge clk) if (!rst) begin
    for (int a = 1; a <= STAGES; a++)
      for (int b = a + 1; b <= STAGES; b++)
        if (dut.s[a].valid && dut.s[b].valid && dut.s[a].slot == dut.s[b].slot)
          interlock_violations++;
    if (dut.request_valid && !dut.issue_request && !dut.issue_resume && !dut.issue_scan
        && !dut.issue_stall
        && slot_in_flight(dut.request_lane.slot))
      request_waits++;
    foreach (pending_rehit[k]) begin
      pending_rehit[k]++;
      if (dut.hit_valid && int'(dut.hit_slot) == k && pending_rehit[k] > 2) pending_rehit.delete(k);
      else if (pending_rehit[k] > SLOTS + 4) begin
        lost_hits++;
        pending_rehit.delete(k);
      end
    end
    if (dut.hit_valid && !dut.scan_hold && !dut.issue_scan && slot_in_flight(dut.hit_slot)) begin
      dropped_hits++;
      pending_rehit[int'(dut.hit_slot)] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Engine attempts, each within 512 clocks besides its evaluations
  // --------------------------------------------------------------------------
  localparam int ATTEMPT_OVERHEAD = 512;

  int attempts = 0, budget_misses = 0;

  always @(posedge clk) if (!rst && dut.u_recover.attempt_done) begin
    int allowance;
    allowance = (is_bad("budget") ? 0 : ATTEMPT_OVERHEAD)
                + int'(dut.u_recover.attempt_evaluations);
    attempts++;
    $display("  attempt %0d: %0d clocks, %0d evaluations", attempts,
             dut.u_recover.attempt_clocks, dut.u_recover.attempt_evaluations);
    if (int'(dut.u_recover.attempt_clocks) > allowance) budget_misses++;
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  typedef logic [7:0] bytes_t [$];

  task automatic wait_time(longint target);
    while (longint'(ts_now) < target) @(posedge clk);
  endtask

  task automatic send(logic [31:0] aa, bit adv, int channel, longint ts, bytes_t pdu,
                      bit crc_ok = 1'b1);
    pkt_desc_t d;
    int words;
    bytes_t padded;
    padded = pdu;
    repeat (3) padded.push_back(8'hC5);
    while (padded.size() % 4 != 0) padded.push_back(8'h00);
    words = padded.size() / 4;

    d = '0;
    d.chan       = 6'(channel);
    d.bin        = channel_to_bin(6'(channel));
    d.aa         = aa;
    d.aa_adv     = adv;
    d.table_hit  = !adv && table_slot.exists(aa);
    d.table_slot = d.table_hit ? SLOT_W'(table_slot[aa]) : SLOT_NONE;
    d.ts         = 64'(ts);
    d.header     = {pdu[1], pdu[0]};
    d.length     = pdu[1];
    d.crc_ok     = crc_ok;
    d.rx_seen    = 2'b01;
    d.slot       = SLOT_NONE;

    @(negedge clk);
    in_desc       = d;
    in_desc_valid = 1'b1;
    do @(posedge clk); while (!in_desc_ready);
    @(negedge clk);
    in_desc_valid = 1'b0;
    for (int k = 0; k < words; k++) begin
      in_pay.data   = {padded[4*k+3], padded[4*k+2], padded[4*k+1], padded[4*k]};
      in_pay.last   = k == words - 1;
      in_pay_valid  = 1'b1;
      sent_words.push_back(is_bad("payload") && k == 1 ? ~in_pay.data : in_pay.data);
      do @(posedge clk); while (!in_pay_ready);
      @(negedge clk);
    end
    in_pay_valid = 1'b0;
  endtask

  // Send, then return the labelled descriptor
  task automatic exchange(input logic [31:0] aa, input bit adv, input int channel,
                          input longint ts, input bytes_t pdu, output pkt_desc_t result,
                          input bit crc_ok = 1'b1);
    int start;
    start = labelled.size();
    send(aa, adv, channel, ts, pdu, crc_ok);
    while (labelled.size() == start) @(posedge clk);
    result = labelled[start];
  endtask

  function automatic bytes_t data_pdu(int llid, int sn, int nesn, bytes_t payload);
    bytes_t pdu;
    pdu.push_back(8'(llid | (nesn << 2) | (sn << 3)));
    pdu.push_back(8'(payload.size()));
    foreach (payload[i]) pdu.push_back(payload[i]);
    return pdu;
  endfunction

  function automatic bytes_t filler(int length);
    bytes_t payload;
    for (int i = 0; i < length; i++) payload.push_back(8'(i * 7 + 3));
    return payload;
  endfunction

  function automatic void put16(ref bytes_t b, input int value);
    b.push_back(8'(value));
    b.push_back(8'(value >> 8));
  endfunction

  function automatic bytes_t connect_ind(logic [31:0] aa, int win_size, int win_offset,
                                         int interval, int timeout, logic [36:0] map, int hop,
                                         int sca, bit chsel, logic [47:0] adv_addr,
                                         bit adv_random = 1'b0);
    bytes_t pdu;
    pdu.push_back(8'(5 | (chsel << 5) | (adv_random << 7)));
    pdu.push_back(8'd34);
    for (int i = 0; i < 6; i++) pdu.push_back(8'(8'h11 * (i + 1)));
    for (int i = 0; i < 6; i++) pdu.push_back(adv_addr[8*i +: 8]);
    for (int i = 0; i < 4; i++) pdu.push_back(aa[8*i +: 8]);
    pdu.push_back(8'h56); pdu.push_back(8'h34); pdu.push_back(8'h12);
    pdu.push_back(8'(win_size));
    put16(pdu, win_offset);
    put16(pdu, interval);
    put16(pdu, 0);
    put16(pdu, timeout);
    for (int i = 0; i < 5; i++) pdu.push_back(8'(map >> (8 * i)));
    pdu.push_back(8'(hop | (sca << 5)));
    return pdu;
  endfunction

  function automatic bytes_t adv_ind(logic [47:0] adv_addr, bit chsel, bit random = 1'b0);
    bytes_t pdu;
    pdu.push_back(8'(0 | (chsel << 5) | (random << 6)));
    pdu.push_back(8'd6);
    for (int i = 0; i < 6; i++) pdu.push_back(adv_addr[8*i +: 8]);
    return pdu;
  endfunction

  function automatic bytes_t map_ind(logic [36:0] map, int instant);
    bytes_t payload;
    payload.push_back(8'h01);
    for (int i = 0; i < 5; i++) payload.push_back(8'(map >> (8 * i)));
    put16(payload, instant);
    return payload;
  endfunction

  function automatic bytes_t update_ind(int win_size, int win_offset, int interval, int timeout,
                                        int instant);
    bytes_t payload;
    payload.push_back(8'h00);
    payload.push_back(8'(win_size));
    put16(payload, win_offset);
    put16(payload, interval);
    put16(payload, 0);
    put16(payload, timeout);
    put16(payload, instant);
    return payload;
  endfunction

  function automatic longint widening(longint elapsed, int ppm);
    longint factor;
    factor = ((longint'(ppm) + 50) * 1_048_576 + 999_999) / 1_000_000;
    return 2816 + ((elapsed * factor) >>> 20);
  endfunction

  function automatic int csa1(int unmapped, logic [36:0] map);
    int used, n;
    if (map[unmapped]) return unmapped;
    used = 0;
    for (int c = 0; c < 37; c++) used += map[c];
    n = 0;
    for (int c = 0; c < 37; c++) if (map[c]) begin
      if (n == unmapped % used) return c;
      n++;
    end
    return -1;
  endfunction

  function automatic int csa2(int counter, logic [31:0] aa, logic [36:0] map);
    int value, ident, used, n;
    ident = int'(aa[31:16] ^ aa[15:0]);
    value = (counter ^ ident) & 16'hFFFF;
    for (int round = 0; round < 3; round++) begin
      int permuted;
      permuted = 0;
      for (int b = 0; b < 8; b++) begin
        if (value & (1 << b))       permuted |= 1 << (7 - b);
        if (value & (1 << (b + 8))) permuted |= 1 << (15 - b);
      end
      value = (permuted * 17 + ident) & 16'hFFFF;
    end
    value ^= ident;
    if (map[value % 37]) return value % 37;
    used = 0;
    for (int c = 0; c < 37; c++) used += map[c];
    n = 0;
    for (int c = 0; c < 37; c++) if (map[c]) begin
      if (n == (used * value) >> 16) return c;
      n++;
    end
    return -1;
  endfunction

  task automatic register_read(logic [15:0] addr, output logic [31:0] data);
    @(negedge clk);
    reg_req = '{strobe: 1'b1, write: 1'b0, addr: addr, wdata: 32'b0};
    @(negedge clk);
    reg_req = '0;
    while (!reg_rsp.ack) @(posedge clk);
    data = reg_rsp.rdata;
  endtask

  function automatic string label_text(pkt_desc_t d);
    return $sformatf("slot %0d ev %0d dir %0d flags %02h", d.slot, d.event_counter, d.dir,
                     d.flags);
  endfunction

  function automatic bit label_is(pkt_desc_t d, int slot, int counter, direction_e dir,
                                  logic [7:0] flags);
    return d.slot == SLOT_W'(slot) && d.event_counter == 16'(counter) && d.dir == dir
           && d.flags == flags;
  endfunction

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  localparam logic [31:0] AA_A   = 32'h5065_4B3A;
  localparam logic [36:0] ALL    = {37{1'b1}};
  localparam logic [36:0] LOW10  = 37'h3FF;
  localparam int          HOP_A  = 7;
  localparam int          PPM_A  = 500;
  localparam int          DESYNC = 1 << PKT_DESYNC;
  localparam int          OUTSDE = 1 << PKT_OUTSIDE;
  localparam int          CTRL   = 1 << PKT_CONTROL;

  // Sequence numbers, toggled for every new PDU of a direction
  int sn_central = 0, sn_peripheral = 0;

  function automatic bytes_t central(int llid, bytes_t payload);
    sn_central ^= 1;
    return data_pdu(llid, sn_central, 0, payload);
  endfunction

  function automatic bytes_t peripheral(int llid, bytes_t payload);
    sn_peripheral ^= 1;
    return data_pdu(llid, sn_peripheral, 0, payload);
  endfunction


  // --------------------------------------------------------------------------
  // Further connections and decrypted control PDUs
  // --------------------------------------------------------------------------
  localparam int ENC  = 1 << PKT_ENCRYPTED;
  localparam int RETX = 1 << PKT_RETRANSMIT;

  int released_slots [$];
  always @(posedge clk) if (slot_release.valid) released_slots.push_back(int'(slot_release.slot));

  task automatic connect(input logic [31:0] aa, input int interval, input int hop, input int sca,
                         input int timeout, output int slot, output longint first);
    pkt_desc_t d;
    longint    request_ts;
    request_ts = longint'(ts_now) - 40_000;
    exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts,
             connect_ind(aa, 1, 0, interval, timeout, ALL, hop, sca, 1'b0, {16'hC0DE, aa}), d);
    slot  = int'(d.slot);
    first = request_ts + 27_456 + 3_520 + UNIT;
  endtask

  // A packet of a followed connection, sent once its time has passed
  task automatic heard(input logic [31:0] aa, input int channel, input longint ts,
                       input bytes_t pdu, output pkt_desc_t d);
    if (longint'(ts_now) < ts + 20_000) wait_time(ts + 20_000);
    exchange(aa, 1'b0, channel, ts, pdu, d);
  endtask

  task automatic control_in_pdu(int slot, int counter, direction_e dir, bytes_t payload);
    @(negedge clk);
    ctrl_in = '0;
    ctrl_in.slot          = SLOT_W'(slot);
    ctrl_in.event_counter = 16'(counter);
    ctrl_in.dir           = dir;
    ctrl_in.length        = 8'(payload.size());
    foreach (payload[i]) ctrl_in.bytes[8*i +: 8] = payload[i];
    ctrl_in_valid = 1'b1;
    do @(posedge clk); while (!ctrl_in_ready);
    @(negedge clk);
    ctrl_in_valid = 1'b0;
    repeat (60) @(posedge clk);
  endtask

  // Sync timestamp of a packet sent T_IFS after one of this length
  function automatic longint chained(longint ts, int length);
    return ts + longint'(length + 10) * 704 + 13_200;
  endfunction

  // CSA #1 over the whole map
  function automatic int hop_channel(int hop, int counter);
    return (hop * (counter + 1)) % 37;
  endfunction

  function automatic int find_release(logic [31:0] aa);
    foreach (records[i]) if (records[i][0][31:24] == REC_CONN_RELEASE && records[i][4] == aa) return i;
    return -1;
  endfunction

  task automatic gap_end(longint target);
    @(negedge clk);
    ts_now = 64'(target);
    resume = 1'b1;
    @(negedge clk);
    resume = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Encrypted update from 30 ms to 60 ms with WinOffset 0 at instant 3
  // --------------------------------------------------------------------------
  // Labels of events 4 to 8 in the reference model, for either algorithm. An
  // encrypted control PDU of length 17 is not taken for an update, and one
  // of length 16 arms re-acquisition at the first stray event.
  localparam int EXPECTED_COUNTER [9] = '{0, 1, 2, 3, 5, 7, 9, 7, 8};
  localparam int EXPECTED_FLAGS   [9] = '{0, 0, 0, 0, DESYNC, DESYNC, DESYNC, 0, 0};
  localparam int SEEN_COUNTER     [9] = '{0, 1, 2, 3, 5, 7, 6, 7, 8};
  localparam int SEEN_FLAGS       [9] = '{0, 0, 0, 0, DESYNC, DESYNC, 0, 0, 0};

  task automatic update_run(input string name, input logic [31:0] aa, input bit csa2_link,
                            input int hop, input int length = 17);
    pkt_desc_t   d;
    longint      request_ts, start, anchor;
    longint      anchors [9];
    int          chan, slot, errors;
    logic [47:0] adv_addr;
    bytes_t      payload;
    pkt_desc_t   centrals [9];

    adv_addr = {16'hC0DE, aa};
    if (csa2_link)
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, longint'(ts_now) - 60_000,
               adv_ind(adv_addr, 1'b1, 1'b1), d);
    request_ts = longint'(ts_now) - 40_000;
    exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts,
             connect_ind(aa, 1, 0, 24, 300, ALL, hop, 7, csa2_link, adv_addr, 1'b1), d);
    slot  = int'(d.slot);
    start = request_ts + 27_456 + 3_520 + UNIT + 100;
    for (int k = 0; k < 4; k++) anchors[k] = start + longint'(k) * 24 * UNIT;
    for (int k = 4; k < 9; k++) anchors[k] = anchors[3] + longint'(k - 3) * 48 * UNIT;

    // A bad input moves event 7 out of the recovered window
    if (is_bad("recover_fit")) anchors[7] += 20_000;

    for (int counter = 0; counter < 9; counter++) begin
      anchor = anchors[counter];
      chan   = csa2_link ? csa2(counter, aa, ALL) : hop_channel(hop, counter);
      payload = {};
      if (counter == 1) for (int i = 0; i < length; i++) payload.push_back(8'h00);
      heard(aa, chan, anchor,
            data_pdu(counter == 1 ? 3 : 1, counter & 1, counter & 1, payload), d);
      centrals[counter] = d;
      payload = {};
      if (counter == 0) payload.push_back(8'h05);
      heard(aa, chan, chained(anchor, counter == 1 ? length : 0),
            data_pdu(counter == 0 ? 3 : 1, counter & 1, (counter + 1) & 1, payload), d);
    end

    // Events 4 to 6 are stray on the old schedule, and event 6 completes the
    // match. The recovered schedule applies from event 7.
    for (int counter = 0; counter < 9; counter++)
      $display("  %s event %0d: %s", name, counter, label_text(centrals[counter]));
    errors = 0;
    for (int counter = 4; counter < 9; counter++)
      if (!label_is(centrals[counter], slot,
                    length == 16 ? SEEN_COUNTER[counter] : EXPECTED_COUNTER[counter], DIR_CENTRAL,
                    length == 16 ? SEEN_FLAGS[counter] : EXPECTED_FLAGS[counter]))
        errors++;
    check(name, errors == 0, $sformatf("%0d of 5 events differ", errors));
  endtask

  // --------------------------------------------------------------------------
  // Unreadable interval change after heard events and a silence
  // --------------------------------------------------------------------------
  // Events 0 to heard - 1 on the old schedule, nothing until the instant,
  // then the new interval from 1.25 ms after the instant's old anchor. Long
  // silences are skipped by moving the timestamp, and the loop closes the
  // events in between with the time held before the next packet is sent.
  function automatic bit slot_behind(int slot);
    logic [33:0] late;
    late = ts_now[33:0] - dut.next_ram[slot].time_due;
    return dut.next_ram[slot].active && !late[33];
  endfunction

  task automatic skip_to(int slot, longint target);
    if (longint'(ts_now) + 400_000 < target) begin
      @(negedge clk);
      ts_now    = 64'(target - 200_000);
      time_held = 1'b1;
      do @(posedge clk); while (slot_behind(slot));
      repeat (4 * SLOTS) @(posedge clk);
      @(negedge clk);
      time_held = 1'b0;
    end
  endtask

  task automatic change_run(input string name, input logic [31:0] aa, input bit csa2_link,
                            input int hop, input int old_units, input int timeout,
                            input int new_units, input int heard_count, input int instant,
                            input int events, input int applied);
    pkt_desc_t   d;
    longint      request_ts, start, first, anchor;
    int          chan, slot, errors;
    logic [47:0] adv_addr;
    pkt_desc_t   centrals [int];

    adv_addr = {16'hC0DE, aa};
    if (csa2_link)
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, longint'(ts_now) - 60_000,
               adv_ind(adv_addr, 1'b1, 1'b1), d);
    request_ts = longint'(ts_now) - 40_000;
    exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts,
             connect_ind(aa, 1, 0, old_units, timeout, ALL, hop, 7, csa2_link, adv_addr, 1'b1), d);
    slot  = int'(d.slot);
    start = request_ts + 27_456 + 3_520 + UNIT + 100;
    first = start + longint'(instant) * old_units * UNIT + UNIT;

    for (int counter = 0; counter < instant + events; counter++) begin
      if (counter >= heard_count && counter < instant) continue;
      anchor = counter < instant ? start + longint'(counter) * old_units * UNIT
                                 : first + longint'(counter - instant) * new_units * UNIT;
      skip_to(slot, anchor);
      chan = csa2_link ? csa2(counter, aa, ALL) : hop_channel(hop, counter);
      heard(aa, chan, anchor, data_pdu(1, counter & 1, counter & 1, filler(0)), d);
      centrals[counter] = d;
      heard(aa, chan, chained(anchor, 0), data_pdu(1, counter & 1, (counter + 1) & 1, filler(0)),
            d);
    end

    errors = find_release(aa) == -1 ? 0 : 1;
    for (int counter = applied; counter < instant + events; counter++) begin
      $display("  %s event %0d: %s", name, counter, label_text(centrals[counter]));
      if (!label_is(centrals[counter], slot, counter, DIR_CENTRAL, 0)) errors++;
    end
    check(name, errors == 0, $sformatf("%0d differ or released", errors));
  endtask

  // --------------------------------------------------------------------------
  // Encrypted update heard, then a new schedule
  // --------------------------------------------------------------------------
  // Events on old_units up to the instant, then new_units from shift samples
  // after the instant's old anchor. Encryption starts at event 0, the
  // encrypted update (length 16) is sent at event 1, and an encrypted map
  // update (length 12) at map_at. Events in skipped are not sent (-1 for none). From
  // applied on every central packet must carry its own counter and no flag,
  // and no earlier packet may carry another counter without OUTSIDE or DESYNC.
  localparam logic [36:0] MAP9 = 37'h08_8844_4222;

  function automatic bit listed(int value, int values [$]);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  task automatic seen_run(input string name, input logic [31:0] aa, input bit csa2_link,
                          input int hop, input logic [36:0] map, input int old_units,
                          input int new_units, input int instant, input longint shift,
                          input int skipped [$], input int map_at, input int events,
                          input int applied);
    pkt_desc_t   d;
    longint      request_ts, start, first, anchor;
    int          chan, slot, errors, length;
    logic [47:0] adv_addr;
    bytes_t      payload;
    pkt_desc_t   centrals [int];

    adv_addr = {16'hC0DE, aa};
    if (csa2_link)
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, longint'(ts_now) - 60_000,
               adv_ind(adv_addr, 1'b1, 1'b1), d);
    request_ts = longint'(ts_now) - 40_000;
    exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts,
             connect_ind(aa, 1, 0, old_units, 300, map, hop, 7, csa2_link, adv_addr, 1'b1), d);
    slot  = int'(d.slot);
    start = request_ts + 27_456 + 3_520 + UNIT + 100;
    first = start + longint'(instant) * old_units * UNIT + shift;

    for (int counter = 0; counter < instant + events; counter++) begin
      if (listed(counter, skipped)) continue;
      anchor = counter < instant ? start + longint'(counter) * old_units * UNIT
                                 : first + longint'(counter - instant) * new_units * UNIT;
      skip_to(slot, anchor);
      chan   = csa2_link ? csa2(counter, aa, map) : csa1(hop_channel(hop, counter), map);
      length = counter == 1 ? 16 : counter == map_at ? 12 : 0;
      payload = {};
      for (int i = 0; i < length; i++) payload.push_back(8'h00);
      heard(aa, chan, anchor, data_pdu(length != 0 ? 3 : 1, counter & 1, counter & 1, payload),
            d);
      centrals[counter] = d;
      payload = {};
      if (counter == 0) payload.push_back(8'h05);
      heard(aa, chan, chained(anchor, length),
            data_pdu(counter == 0 ? 3 : 1, counter & 1, (counter + 1) & 1, payload), d);
    end

    errors = find_release(aa) == -1 ? 0 : 1;
    foreach (centrals[counter]) begin
      if (counter < instant) continue;
      $display("  %s event %0d: %s", name, counter, label_text(centrals[counter]));
      if (counter >= applied) begin
        if (!label_is(centrals[counter], slot, counter, DIR_CENTRAL, 0)) errors++;
      end else if (centrals[counter].event_counter != 16'(counter)
                   && (centrals[counter].flags & 8'(DESYNC | OUTSDE)) == 8'd0) begin
        errors++;
      end
    end
    check(name, errors == 0, $sformatf("%0d differ or released", errors));
  endtask

  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (SLOTS + 5) @(negedge clk);

    update_run("reacquire_interval_and_counter", 32'h5A3C_9671, 1'b1, 9);
    update_run("reacquire_csa1_counter_modulo_37", 32'h3B7A_61C5, 1'b0, 7);
    update_run("update_seen_csa2", 32'h5A3C_9671, 1'b1, 9, 16);
    update_run("update_seen_csa1", 32'h3B7A_61C5, 1'b0, 7, 16);

    // 30 ms to 60 ms 1.25 ms after instant 5, provisional from event 6
    seen_run("update_next_event_csa2", 32'h71D3_A5C9, 1'b1, 7, ALL, 24, 48, 5, UNIT, '{-1}, -1,
             6, 6);
    seen_run("update_next_event_csa1", 32'h36A9_1E5D, 1'b0, 7, ALL, 24, 48, 5, UNIT, '{-1}, -1,
             6, 6);
    // Events 6 and 7 skipped, the provisional result applies as entry 3
    seen_run("update_entry_after_skipped", 32'h47C2_8B19, 1'b0, 13, ALL, 12, 24, 5,
             UNIT + 30_000, '{6, 7}, -1, 8, 8);
    // Events 6 to 9 skipped, none of the entries, three starts from the sync point
    seen_run("update_not_applied", 32'h2B5E_9C47, 1'b1, 9, ALL, 12, 24, 5, UNIT,
             '{6, 7, 8, 9}, -1, 9, 12);
    // Channel check off: the instant event's label gives the counter
    seen_run("update_map_unknown", 32'h58E1_3D6A, 1'b0, 7, ALL, 16, 32, 6, UNIT + 20_000, '{-1}, 2,
             7, 9);
    // Nine channels: four starts, and no wrong label without a flag
    seen_run("update_small_map", 32'h62B4_D91F, 1'b1, 9, MAP9, 24, 48, 13, UNIT, '{-1}, -1, 8, 17);

    // 7.5 ms with a 2 s timeout to 4 s, three stray starts 8 s apart
    change_run("tracking_outlives_old_timeout", 32'h4C2B_7D19, 1'b1, 9, 6, 200, 3_200, 4, 4, 5,
               7);
    // CSA #1 at 7.5 ms, events 5 to 43 not heard, 30 ms from instant 44
    change_run("csa1_counter_after_fade", 32'h6E1D_8A35, 1'b0, 7, 6, 200, 24, 5, 44, 7, 47);
    check("engine_attempts_within_budget", attempts > 0 && budget_misses == 0,
          $sformatf("%0d of %0d attempts over 512 clocks and their evaluations", budget_misses,
                    attempts));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
