// ============================================================================
// tb_follower.sv
// Follower loop, events, instants, RESUME and interlock
// ============================================================================

`timescale 1ns / 1ps

module tb_follower;
  import hb_pkg::*;
  import hb_regs_pkg::*;

  localparam int SLOTS   = 48;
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

  always @(posedge clk) ts_now <= ts_now + STEP;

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

  initial begin
    pkt_desc_t   d;
    longint      request_ts, ts_end, pred, ws, we, anchor, interval, w_now, close_time, t;
    longint      ws_first;
    int          index, counter;
    logic [31:0] value, missed_before;
    bit          ok;

    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (is_bad("interlock"))
      force dut.issue_scan = dut.hit_valid && !dut.scan_hold && !dut.issue_stall
                             && !dut.issue_resume;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (SLOTS + 5) @(negedge clk);

    // ------------------------------------------------------------------------
    // CREATE from a CONNECT_IND, CSA #1 (ChSel 0)
    // ------------------------------------------------------------------------
    request_ts = longint'(ts_now) - 40_000;
    exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts,
             connect_ind(AA_A, 3, 2, 24, 100, ALL, HOP_A, 0, 1'b0, 48'hC0FFEE_000001), d,
             !is_bad("create"));
    repeat (40) @(posedge clk);
    index = find_record(REC_CONN_CREATE);
    check("create_label", d.slot == 7'd0 && d.flags == 8'(1 << PKT_CREATE), label_text(d));
    check("create_record", index >= 0 && records[index].size() == 10
          && records[index][3] == 32'h0007_0000 && records[index][4] == AA_A
          && records[index][6] == 32'h0000_0018 && records[index][7] == 32'h0002_0064,
          index < 0 ? "missing" : $sformatf("%p", records[index]));
    check("create_table_insert", table_slot.exists(AA_A) && table_slot[AA_A] == 0);

    ts_end   = request_ts + (2 + 34 + 3) * 704;
    pred     = ts_end + 3_520 + UNIT + 2 * UNIT;
    interval = 24 * UNIT;
    w_now    = widening(pred - ts_end, PPM_A);
    ws       = pred - w_now;
    ws_first = ws;

    // Event 0: first packet exactly at the window start, reply 230 us later
    t = is_bad("edge") ? ws - 1 : ws;
    wait_time(t + 20_000);
    exchange(AA_A, 1'b0, 7, t, central(1, filler(0)), d);
    check("window_start_edge", label_is(d, 0, 0, DIR_CENTRAL, 0), label_text(d));
    anchor = t;
    wait_time(anchor + 40_000);
    exchange(AA_A, 1'b0, 7, anchor + 20_240, peripheral(1, filler(0)), d);
    check("reply_direction", label_is(d, 0, 0, DIR_PERIPHERAL, 0), label_text(d));

    // Event 1: a long PDU exactly at the window end, a packet just before
    // the window (still event 0), and a reply seen only after CLOSE
    pred  = anchor + interval;
    w_now = widening(interval, PPM_A);
    ws    = pred - w_now;
    we    = pred + w_now;
    t     = is_bad("late") ? we + 1 : we;
    wait_time(t + 190_000);
    exchange(AA_A, 1'b0, 14, t, central(2, filler(251)), d);
    check("window_end_edge_long_pdu", label_is(d, 0, 1, DIR_CENTRAL, 0), label_text(d));
    anchor = t;

    exchange(AA_A, 1'b0, 7, is_bad("previous") ? ws_first - 1 : ws - 1, central(1, filler(0)), d);
    check("before_window_is_previous", label_is(d, 0, 0, DIR_CENTRAL, 0), label_text(d));

    close_time = we + DECIDE;
    wait_time(close_time + 40_000);
    t = is_bad("reply") ? anchor + interval : anchor + 197_000;
    exchange(AA_A, 1'b0, 14, t, peripheral(1, filler(4)), d);
    check("reply_after_close", label_is(d, 0, 1, DIR_PERIPHERAL, 0), label_text(d));

    // Events 2 and 3: event 2 missed, event 3 inside the widened window only
    register_read(BASE_FOLLOWER + 16'h20, missed_before);
    if (is_bad("missed")) begin
      wait_time(anchor + interval + 20_000);
      exchange(AA_A, 1'b0, 21, anchor + interval, central(1, filler(0)), d);
    end
    pred  = anchor + 2 * interval;
    w_now = widening(2 * interval, PPM_A);
    t     = pred - w_now + 277;
    wait_time(t + 20_000);
    exchange(AA_A, 1'b0, 28, t, central(1, filler(0)), d);
    register_read(BASE_FOLLOWER + 16'h20, value);
    check("missed_event_counted", label_is(d, 0, 3, DIR_CENTRAL, 0) && value == missed_before + 1,
          $sformatf("%s missed %0d", label_text(d), value - missed_before));
    anchor = t;
    exchange(AA_A, 1'b0, is_bad("desync") ? 28 : 5, anchor + 20_240, peripheral(1, filler(0)), d);
    check("desync_flag", label_is(d, 0, 3, DIR_PERIPHERAL, DESYNC), label_text(d));

    // ------------------------------------------------------------------------
    // Channel map update whose instant event is missed
    // ------------------------------------------------------------------------
    pred = anchor + interval;
    wait_time(pred + 3_000 + 20_000);
    exchange(AA_A, 1'b0, 35, pred + 3_000, central(is_bad("map_control") ? 2 : 3, map_ind(LOW10, 6)),
             d);
    check("map_update_control", label_is(d, 0, 4, DIR_CENTRAL, CTRL), label_text(d));
    anchor = pred + 3_000;

    pred = anchor + interval;
    wait_time(pred + 20_000);
    exchange(AA_A, 1'b0, 5, pred + moved_by("event_before_instant", interval),
             central(1, filler(0)), d);
    check("event_before_instant", label_is(d, 0, 5, DIR_CENTRAL, 0), label_text(d));
    anchor = pred;

    // Event 6 (the instant) is missed, event 7 hops over the new map
    pred = anchor + 2 * interval;
    wait_time(pred + 100 + 20_000);
    exchange(AA_A, 1'b0, is_bad("instant") ? 19 : csa1((HOP_A * 8) % 37, LOW10), pred + 100,
             central(1, filler(0)), d);
    check("missed_instant_map_applied", label_is(d, 0, 7, DIR_CENTRAL, 0), label_text(d));
    anchor = pred + 100;

    // ------------------------------------------------------------------------
    // Connection update, 30 ms to 7.5 ms, instant event 10 missed
    // ------------------------------------------------------------------------
    pred = anchor + interval;
    wait_time(pred + 20_000);
    exchange(AA_A, 1'b0, csa1((HOP_A * 9) % 37, LOW10), pred + moved_by("update_control", interval),
             central(3, update_ind(1, 0, 6, 100, 10)), d);
    check("update_control", label_is(d, 0, 8, DIR_CENTRAL, CTRL), label_text(d));
    anchor = pred;
    pred = anchor + interval;
    wait_time(pred + 20_000);
    exchange(AA_A, 1'b0, csa1((HOP_A * 10) % 37, LOW10), pred + moved_by("event_9", interval),
             central(1, filler(0)), d);
    check("event_9", label_is(d, 0, 9, DIR_CENTRAL, 0), label_text(d));
    anchor = pred;

    // Instant event 10 at anchor + 30 ms (offset 0), event 11 7.5 ms later
    pred = anchor + interval + (is_bad("update") ? interval : 6 * UNIT);
    wait_time(pred + 500 + 20_000);
    exchange(AA_A, 1'b0, csa1((HOP_A * 12) % 37, LOW10), pred + 500, central(1, filler(0)), d);
    check("missed_instant_new_interval", label_is(d, 0, 11, DIR_CENTRAL, 0), label_text(d));
    anchor   = pred + 500;
    interval = 6 * UNIT;

    // ------------------------------------------------------------------------
    // RESUME across an instant, gap longer than the supervision timeout
    // ------------------------------------------------------------------------
    pred = anchor + interval;
    wait_time(pred + 20_000);
    exchange(AA_A, 1'b0, csa1((HOP_A * 13) % 37, LOW10),
             pred + moved_by("update_before_gap", interval),
             central(3, update_ind(2, 1, 24, 100, 20)), d);
    check("update_before_gap", label_is(d, 0, 12, DIR_CENTRAL, CTRL), label_text(d));
    anchor = pred;
    wait_time(anchor + interval + 50_000);

    // Events 13 to 19 at 7.5 ms, instant 20 1.25 ms later, then 30 ms. The
    // gap ends halfway between events 60 and 61.
    begin
      longint pred20;
      pred20 = anchor + 8 * interval + UNIT;
      @(negedge clk);
      ts_now = 64'(pred20 + 40 * 24 * UNIT + 12 * UNIT);
      if (!is_bad("resume")) begin
        resume = 1'b1;
        @(negedge clk);
        resume = 1'b0;
      end
      repeat (10) @(negedge clk);
      while (dut.resume_running) @(negedge clk);
      counter = 61;
      pred    = pred20 + 41 * 24 * UNIT;
      wait_time(pred + 20_000);
      exchange(AA_A, 1'b0, csa1((HOP_A * (counter + 1)) % 37, LOW10), pred,
               central(1, filler(0)), d);
      check("resume_across_instant", label_is(d, 0, counter, DIR_CENTRAL, 0),
            $sformatf("%s expected ev %0d", label_text(d), counter));
      anchor   = pred;
      interval = 24 * UNIT;
    end

    // ------------------------------------------------------------------------
    // Termination releases the slot at the next CLOSE
    // ------------------------------------------------------------------------
    pred = anchor + interval;
    wait_time(pred + 20_000);
    if (!is_bad("terminate"))
      exchange(AA_A, 1'b0, csa1((HOP_A * (counter + 2)) % 37, LOW10), pred,
               central(3, '{8'h02, 8'h13}), d);
    wait_time(pred + interval);
    index = find_record(REC_CONN_RELEASE);
    close_time = pred + widening(interval, PPM_A) + DECIDE;
    check("terminate_release", index >= 0 && records[index][3] == {16'(counter + 1), 8'd1, 8'd0}
          && records[index][4] == AA_A && !table_slot.exists(AA_A)
          && {records[index][2], records[index][1]} == 64'(close_time),
          index < 0 ? "no record" : $sformatf("%p", records[index]));

    // ------------------------------------------------------------------------
    // Channel selection algorithm from the ChSel cache, and from the first
    // packets when the advertiser is unknown
    // ------------------------------------------------------------------------
    begin
      logic [31:0] aa_known, aa_unknown;
      longint      first_known, first_unknown;
      int          record_count;
      bit          decided;
      aa_known   = 32'h3A6B_11C4;
      aa_unknown = 32'h2C19_5E07;
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 39, longint'(ts_now) - 60_000,
               adv_ind(48'hA1A2A3A4A5A6, !is_bad("chsel_cache"), 1'b1), d);
      record_count = records.size();
      request_ts   = longint'(ts_now) - 40_000;
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 39, request_ts,
               connect_ind(aa_known, 1, 0, 8, 100, ALL, 9, 7, 1'b1, 48'hA1A2A3A4A5A6, 1'b1), d);
      first_known = request_ts + 27_456 + 3_520 + UNIT;
      request_ts  = longint'(ts_now) - 40_000;
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 39, request_ts,
               connect_ind(aa_unknown, 1, 0, 8, 100, ALL, 9, 7, 1'b1, 48'hB1B2B3B4B5B6), d);
      first_unknown = request_ts + 27_456 + 3_520 + UNIT;
      repeat (40) @(posedge clk);
      check("chsel_cache_algorithm", records.size() == record_count + 2
            && records[record_count][3][9:8] == 2'd1 && records[record_count + 1][3][9:8] == 2'd2,
            $sformatf("%p", records[$]));

      // CSA #2 from the cache: event 0 on its CSA #2 channel, event 1 off it.
      // Unknown advertiser: event 0 on the CSA #1 channel decides CSA #1.
      wait_time(first_unknown + 20_000);
      exchange(aa_known, 1'b0, csa2(0, aa_known, ALL), first_known, data_pdu(1, 0, 0, filler(0)), d);
      ok = d.flags == 8'd0 && d.event_counter == 16'd0;
      exchange(aa_unknown, 1'b0, is_bad("csa_decide") ? csa2(0, aa_unknown, ALL) : 9,
               first_unknown, data_pdu(1, 0, 0, filler(0)), d);
      decided = d.flags == 8'd0 && d.event_counter == 16'd0;

      // The reply of the deciding event is checked against CSA #1
      exchange(aa_unknown, 1'b0, is_bad("decided_reply") ? csa2(0, aa_unknown, ALL) : 9,
               chained(first_unknown, 0), data_pdu(1, 0, 1, filler(0)), d);
      check("decided_event_reply", label_is(d, int'(d.slot), 0, DIR_PERIPHERAL, 0), label_text(d));

      wait_time(first_unknown + 8 * UNIT + 20_000);
      exchange(aa_known, 1'b0, (csa2(1, aa_known, ALL) + 1) % 37, first_known + 8 * UNIT,
               data_pdu(1, 1, 0, filler(0)), d);
      check("csa2_in_loop", ok && d.flags == 8'(DESYNC) && d.event_counter == 16'd1,
            label_text(d));
      exchange(aa_unknown, 1'b0, 18, first_unknown + 8 * UNIT, data_pdu(1, 1, 0, filler(0)), d);
      decided &= d.flags == 8'd0 && d.event_counter == 16'd1;
      if (!decided) $display("  unknown advertiser event 1: %s", label_text(d));

      // A channel map update of event 1 with instant 2, seen only after OPEN
      // of event 2: applied at once and event 2 opened again before its
      // first packet is labelled
      begin
        logic [36:0] new_map;
        new_map = ALL & ~(37'h1 << csa2(2, aa_known, ALL));
        wait_time(first_known + 16 * UNIT - 1_000);
        exchange(aa_known, 1'b0, 6, first_known + 8 * UNIT + 30_000,
                 data_pdu(3, 0, 0, map_ind(new_map, 2)), d);
        ok = d.event_counter == 16'd1 && d.flags == 8'(CTRL);

        wait_time(first_unknown + 16 * UNIT + 20_000);
        exchange(aa_unknown, 1'b0, 28, first_unknown + 16 * UNIT, data_pdu(1, 0, 0, filler(0)), d);
        check("csa_decided_by_first_packets",
              decided && d.flags == 8'(DESYNC) && d.event_counter == 16'd2, label_text(d));

        repeat (200) @(posedge clk);
        exchange(aa_known, 1'b0, is_bad("reopen") ? csa2(2, aa_known, ALL)
                                                  : csa2(2, aa_known, new_map),
                 first_known + 16 * UNIT, data_pdu(1, 0, 0, filler(0)), d);
        check("late_map_update_reopens_event", ok && d.flags == 8'd0 && d.event_counter == 16'd2,
              label_text(d));
      end
    end

    // ------------------------------------------------------------------------
    // Many connections at 7.5 ms, with bursts on one slot around its OPEN so
    // that scan hits meet operations in flight
    // ------------------------------------------------------------------------
    begin
      logic [31:0] aa [20];
      longint      first_anchor [20];
      int          good, hop;
      for (int c = 0; c < 20; c++) begin
        aa[c] = 32'h7100_0000 + 32'(c) * 32'h0101_0713;
        request_ts = longint'(ts_now) - 40_000;
        exchange(ADV_ACCESS_ADDRESS, 1'b1, 38, request_ts,
                 connect_ind(aa[c], 1, 0, 6, 50, ALL, 5 + c % 11, 7, 1'b0, 48'(c + 1)), d);
        first_anchor[c] = request_ts + 27_456 + 3_520 + UNIT;
      end
      good = 0;
      for (int round = 0; round < 12; round++) begin
        longint burst_start;
        int     target;
        for (int c = 0; c < 20; c++) begin
          longint tp;
          tp  = first_anchor[c] + longint'(round) * 6 * UNIT;
          hop = 5 + c % 11;
          if (longint'(ts_now) < tp + 9_000) wait_time(tp + 9_000);
          exchange(aa[c], 1'b0, (hop * (round + 1) + (is_bad("many") ? 1 : 0)) % 37, tp,
                   data_pdu(1, round % 2, 0, filler(c % 3)), d);
          if (d.event_counter == 16'(round) && d.dir == DIR_CENTRAL
              && (d.flags & ~8'(1 << PKT_RETRANSMIT)) == 8'd0) good++;
          else $display("  round %0d connection %0d: %s", round, c, label_text(d));
        end
        target      = round % 20;
        burst_start = first_anchor[target] + longint'(round + 1) * 6 * UNIT - 2816 - 6_000;
        if (longint'(ts_now) < burst_start) begin
          wait_time(burst_start);
          for (int k = 0; k < 16; k++)
            exchange(aa[target], 1'b0, 0, first_anchor[target] + longint'(round) * 6 * UNIT
                     + 20_000 + k, data_pdu(1, 0, 0, filler(0)), d);
        end
      end
      check("many_slots_labels", good == 240, $sformatf("%0d of 240", good));

      // LL_PHY_UPDATE_IND to LE 2M on connection 0, instant three events on
      begin
        longint tp;
        int     phy_index, release_index;
        tp = first_anchor[0] + 12 * 6 * UNIT;
        wait_time(tp + 9_000);
        exchange(aa[0], 1'b0, (5 * 13) % 37, tp,
                 data_pdu(3, 0, 0, '{8'h18, is_bad("phy") ? 8'h01 : 8'h02, 8'h02, 8'd15, 8'd0}), d);
        wait_time(tp + 4 * 6 * UNIT);
        phy_index = find_record(REC_PHY_LEFT);
        release_index = -1;
        foreach (records[i]) if (records[i][0][31:24] == REC_CONN_RELEASE && records[i][4] == aa[0])
          release_index = i;
        check("phy_left_release", phy_index >= 0 && release_index == phy_index + 1
              && records[phy_index][3] == (32'h0002_0200 | 32'(d.slot)) && records[phy_index][4] == 32'd15
              && records[phy_index][5] == aa[0]
              && records[release_index][3] == {16'd15, 8'd2, 1'b0, d.slot}
              && !table_slot.exists(aa[0]),
              phy_index < 0 ? "no PHY_LEFT" : $sformatf("%p", records[phy_index]));
      end
    end

    // ------------------------------------------------------------------------
    // Decrypted control PDUs: map, update, reached instant, pause, terminate
    // ------------------------------------------------------------------------
    begin
      logic [31:0] aa_d;
      logic [36:0] map_d;
      int          slot_d, hop_d, chan;
      longint      first_d, anchor_d, interval_d, pred_d;
      aa_d       = 32'h4A2B_19C6;
      hop_d      = 5;
      interval_d = 8 * UNIT;
      connect(aa_d, 8, hop_d, 7, 100, slot_d, first_d);

      // Event 0 arms encryption, event 1 carries the encrypted
      // LL_START_ENC_RSP that ccm returns
      anchor_d = first_d + 100;
      heard(aa_d, hop_channel(hop_d, 0), anchor_d, data_pdu(1, 0, 0, filler(0)), d);
      heard(aa_d, hop_channel(hop_d, 0), chained(anchor_d, 0), data_pdu(3, 0, 1, '{8'h05}), d);
      anchor_d += interval_d;
      heard(aa_d, hop_channel(hop_d, 1), anchor_d, data_pdu(3, 1, 1, filler(5)), d);
      if (!is_bad("readable")) control_in_pdu(slot_d, 1, DIR_CENTRAL, '{8'h06});

      // Event 2: an encrypted map update, read back by ccm with instant 4.
      // Event 3: another encrypted control PDU of length 12, then a reply
      // on a wrong channel, which the check still flags.
      anchor_d += interval_d;
      heard(aa_d, hop_channel(hop_d, 2), anchor_d, data_pdu(3, 0, 0, filler(12)), d);
      if (!is_bad("readable")) control_in_pdu(slot_d, 2, DIR_CENTRAL, map_ind(LOW10, 4));
      anchor_d += interval_d;
      heard(aa_d, hop_channel(hop_d, 3), anchor_d, data_pdu(3, 1, 1, filler(12)), d);
      heard(aa_d, (hop_channel(hop_d, 3) + 1) % 37, chained(anchor_d, 12),
            data_pdu(1, 1, 0, filler(0)), d);
      check("length12_keeps_decrypted_map", d.event_counter == 16'd3 && d.flags == 8'(DESYNC),
            label_text(d));

      anchor_d += interval_d;
      heard(aa_d, csa1(hop_channel(hop_d, 4), LOW10), anchor_d, data_pdu(1, 0, 0, filler(0)), d);
      check("decrypted_map_applied", label_is(d, slot_d, 4, DIR_CENTRAL, 0), label_text(d));

      // Update to 20 ms at instant 6, offset 0
      control_in_pdu(slot_d, 4, DIR_CENTRAL, update_ind(1, 0, 16, 100, 6));
      anchor_d += interval_d;
      heard(aa_d, csa1(hop_channel(hop_d, 5), LOW10), anchor_d, data_pdu(1, 1, 0, filler(0)), d);
      anchor_d += interval_d + 200;
      heard(aa_d, csa1(hop_channel(hop_d, 6), LOW10), anchor_d, data_pdu(1, 0, 0, filler(0)), d);
      anchor_d += is_bad("decrypted_update") ? interval_d : 2 * interval_d;
      heard(aa_d, csa1(hop_channel(hop_d, 7), LOW10), anchor_d, data_pdu(1, 1, 0, filler(0)), d);
      check("decrypted_update_applied", label_is(d, slot_d, 7, DIR_CENTRAL, 0), label_text(d));
      interval_d = 16 * UNIT;

      // A map update whose instant is reached when it arrives, after OPEN
      map_d  = LOW10 & ~(37'h1 << csa1(hop_channel(hop_d, 8), LOW10));
      pred_d = anchor_d + interval_d;
      wait_time(pred_d - 1_000);
      control_in_pdu(slot_d, 7, DIR_CENTRAL, map_ind(map_d, 8));
      chan = csa1(hop_channel(hop_d, 8), is_bad("decrypted_reached") ? LOW10 : map_d);
      heard(aa_d, chan, pred_d, data_pdu(2, 0, 0, filler(4)), d);
      check("decrypted_instant_reached_reopens", label_is(d, slot_d, 8, DIR_CENTRAL, ENC),
            label_text(d));
      anchor_d = pred_d;

      // LL_PAUSE_ENC_REQ, then LL_TERMINATE_IND
      if (!is_bad("decrypted_pause")) control_in_pdu(slot_d, 8, DIR_CENTRAL, '{8'h0A});
      anchor_d += interval_d;
      heard(aa_d, csa1(hop_channel(hop_d, 9), map_d), anchor_d, data_pdu(2, 1, 0, filler(4)), d);
      check("decrypted_pause", label_is(d, slot_d, 9, DIR_CENTRAL, 0), label_text(d));
      if (!is_bad("decrypted_terminate")) control_in_pdu(slot_d, 9, DIR_CENTRAL, '{8'h02, 8'h13});
      wait_time(anchor_d + interval_d);
      index = find_release(aa_d);
      check("decrypted_terminate_release", index >= 0 && records[index][3][15:8] == 8'd1
            && !table_slot.exists(aa_d), index < 0 ? "no record" : $sformatf("%p", records[index]));
    end

    // ------------------------------------------------------------------------
    // Window half-width capped at I/2 - 1,100 after 8 s of silence
    // ------------------------------------------------------------------------
    begin
      logic [31:0] aa_e;
      int          slot_e;
      longint      first_e, cap, width, lead;
      aa_e = 32'h3C5D_7E91;
      connect(aa_e, 6, 11, 0, 3200, slot_e, first_e);
      heard(aa_e, hop_channel(11, 0), first_e + 100, data_pdu(1, 0, 0, filler(0)), d);
      @(negedge clk);
      ts_now = ts_now + 64'(8 * 88_000_000);
      repeat (250_000) @(posedge clk);
      cap   = is_bad("cap") ? 412_500 - 1_100 : 6 * UNIT / 2 - 1_100;
      width = longint'(dut.window_ram[slot_e].window_width);
      lead  = longint'(dut.anchor_ram[slot_e].anchor - dut.window_ram[slot_e].window_start);
      check("window_half_width_cap", width == 2 * cap && lead == cap,
            $sformatf("width %0d lead %0d cap %0d", width, lead, cap));
    end

    // ------------------------------------------------------------------------
    // Stray events: two in a row are tolerated, the third starts
    // re-acquisition (central packet lost, reply heard after the window)
    // ------------------------------------------------------------------------
    begin
      logic [31:0] aa_f, started_before, started_after;
      int          slot_f, slot_g, hop_f, index_create;
      longint      first_f, anchor_f;
      aa_f  = 32'h2D4E_6F81;
      hop_f = 9;
      connect(aa_f, 8, hop_f, 7, 100, slot_f, first_f);
      anchor_f = first_f + 100;
      heard(aa_f, hop_channel(hop_f, 0), anchor_f, data_pdu(1, 0, 0, filler(0)), d);
      heard(aa_f, hop_channel(hop_f, 0), chained(anchor_f, 0), data_pdu(1, 0, 1, filler(0)), d);
      register_read(BASE_FOLLOWER + 16'h2C, started_before);
      for (int k = 1; k <= 6; k++) begin
        longint at;
        at = anchor_f + longint'(k) * 8 * UNIT;
        if (k == 3 && !is_bad("stray"))
          heard(aa_f, hop_channel(hop_f, k), at, data_pdu(1, k % 2, 0, filler(0)), d);
        else
          heard(aa_f, hop_channel(hop_f, k), chained(at, 0), data_pdu(1, k % 2, 1, filler(0)), d);
        if (k == 5) begin
          register_read(BASE_FOLLOWER + 16'h2C, started_after);
          check("two_stray_events_tolerated", started_after == started_before,
                $sformatf("%0d started", started_after - started_before));
        end
      end
      register_read(BASE_FOLLOWER + 16'h2C, started_after);
      check("three_stray_events_reacquire", started_after == started_before + 1,
            $sformatf("%0d started", started_after - started_before));

      // The same address in a new request replaces the slot
      released_slots = {};
      index_create   = records.size();
      connect(aa_f, 8, hop_f, 7, 100, slot_g, first_f);
      repeat (40) @(posedge clk);
      check("followed_address_replaced", records.size() == index_create + 2
            && records[index_create][0][31:24] == REC_CONN_RELEASE
            && records[index_create][3][15:0] == {8'd3, 1'b0, 7'(slot_f)}
            && records[index_create][4] == aa_f
            && records[index_create + 1][0][31:24] == REC_CONN_CREATE
            && table_slot.exists(aa_f) && table_slot[aa_f] == slot_g
            && released_slots.size() == 1 && released_slots[0] == slot_f,
            $sformatf("records %0d released %p", records.size() - index_create, released_slots));
      heard(aa_f, hop_channel(hop_f, 0), first_f + 100, data_pdu(1, 0, 0, filler(0)), d);
      check("replacing_connection_labelled", label_is(d, slot_g, 0, DIR_CENTRAL, 0), label_text(d));
    end

    // ------------------------------------------------------------------------
    // Murphi counterexamples and the SN rule. Connection H runs at 10 ms.
    // ------------------------------------------------------------------------
    begin
      logic [31:0] aa_h, aa_fill;
      int          slot_h, hop_h, counter_h, other;
      longint      first_h, anchor_h, interval_h, target, pred20;
      aa_h       = 32'h1B3C_5D7E;
      hop_h      = 13;
      interval_h = 8 * UNIT;
      connect(aa_h, 8, hop_h, 7, 300, slot_h, first_h);

      // Events 0 and 1 closed by heard exchanges, encryption on from event 1
      anchor_h = first_h + 100;
      heard(aa_h, hop_channel(hop_h, 0), anchor_h, data_pdu(1, 0, 0, filler(0)), d);
      heard(aa_h, hop_channel(hop_h, 0), chained(anchor_h, 0), data_pdu(3, 0, 1, '{8'h05}), d);
      anchor_h += interval_h;
      heard(aa_h, hop_channel(hop_h, 1), anchor_h, data_pdu(2, 1, 1, filler(8)), d);
      heard(aa_h, hop_channel(hop_h, 1), chained(anchor_h, 8), data_pdu(2, 1, 0, filler(8)), d);

      // M1: event 2 has its central PDU (SN 0) heard and the rest missed,
      // so the new SN 0 PDU of event 3 is not a retransmission
      anchor_h += interval_h;
      heard(aa_h, hop_channel(hop_h, 2), anchor_h, data_pdu(2, 0, 0, filler(8)), d);
      if (is_bad("murphi_m1"))
        heard(aa_h, hop_channel(hop_h, 2), chained(anchor_h, 8), data_pdu(1, 0, 1, filler(0)), d);
      anchor_h += interval_h;
      heard(aa_h, hop_channel(hop_h, 3), anchor_h, data_pdu(2, 0, 0, filler(8)), d);
      check("murphi_m1", label_is(d, slot_h, 3, DIR_CENTRAL, ENC), label_text(d));
      heard(aa_h, hop_channel(hop_h, 3), chained(anchor_h, 8), data_pdu(1, 0, 1, filler(0)), d);

      // After an event closed by a heard exchange the SN is trusted again
      anchor_h += interval_h;
      heard(aa_h, hop_channel(hop_h, 4), anchor_h, data_pdu(2, 0, 0, filler(8)), d);
      check("sn_trusted_after_closed_event", label_is(d, slot_h, 4, DIR_CENTRAL, ENC | RETX),
            label_text(d));
      counter_h = 4;

      // P1: a gap ends while an OPEN of another slot is in flight, and a
      // packet of H arrives in the next clock
      while (!(dut.issue_scan && !dut.hit_open && int'(dut.hit_slot) != slot_h)) @(posedge clk);
      counter_h += 3;
      target = anchor_h + longint'(counter_h - 4) * interval_h;
      gap_end(target + 3_000);
      exchange(aa_h, 1'b0, hop_channel(hop_h, counter_h), target + 100,
               data_pdu(1, 1, 0, filler(0)), d);
      check("murphi_p1", label_is(d, slot_h, counter_h, DIR_CENTRAL, 0), label_text(d));
      anchor_h = target + 100;

      // P2: the gap ends while a scan hit OPEN of H waits in the hit
      // register. H gets its RESUME first and then exactly one OPEN.
      begin
        int resumes, opens_before, opens_after, closes;
        resumes = 0;
        opens_before = 0;
        opens_after = 0;
        closes = 0;
        @(negedge clk);
        while (!(dut.hit_valid && !dut.hit_open && int'(dut.hit_slot) == slot_h)) @(negedge clk);
        counter_h += 3;
        target = anchor_h + longint'(3) * interval_h;
        ts_now = 64'(target - 5_000);
        resume = !is_bad("murphi_p2");
        fork
          begin
            @(negedge clk);
            resume = 1'b0;
          end
          begin
            while (closes == 0) begin
              @(posedge clk);
              if (dut.issue_lane.valid && int'(dut.issue_lane.slot) == slot_h) begin
                if (dut.issue_lane.op == OP_RESUME) resumes++;
                if (dut.issue_lane.op == OP_OPEN && resumes == 0) opens_before++;
                if (dut.issue_lane.op == OP_OPEN && resumes > 0) opens_after++;
                if (dut.issue_lane.op == OP_CLOSE) closes++;
              end
            end
          end
        join
        check("murphi_p2", resumes > 0 && opens_before == 0 && opens_after == 1,
              $sformatf("resume %0d open before %0d after %0d", resumes, opens_before,
                        opens_after));
        anchor_h = target;
        heard(aa_h, hop_channel(hop_h, counter_h + 1), anchor_h + interval_h,
              data_pdu(1, 0, 0, filler(0)), d);
        check("after_p2_labels", label_is(d, slot_h, counter_h + 1, DIR_CENTRAL, 0), label_text(d));
        counter_h += 1;
        anchor_h  += interval_h;
      end

      // M2: the encrypted update (instant the next event, 10 ms to 7.5 ms)
      // comes back from ccm in the clock before a gap ends, more than
      // 32,767 events long. RESUME waits for it and steps through the
      // instant, then a second gap of 1.5 intervals follows.
      anchor_h += interval_h;
      heard(aa_h, hop_channel(hop_h, counter_h + 1), anchor_h, data_pdu(1, 1, 0, filler(0)), d);
      counter_h += 1;
      heard(aa_h, hop_channel(hop_h, counter_h), chained(anchor_h, 0),
            data_pdu(3, 1, 1, filler(16)), d);
      pred20 = anchor_h + interval_h;
      if (is_bad("murphi_m2")) gap_end(pred20 + 33_000 * 6 * UNIT + 3 * UNIT);
      @(negedge clk);
      ctrl_in = '0;
      ctrl_in.slot          = SLOT_W'(slot_h);
      ctrl_in.event_counter = 16'(counter_h);
      ctrl_in.dir           = DIR_PERIPHERAL;
      ctrl_in.length        = 8'd12;
      begin
        bytes_t update;
        update = update_ind(1, 0, 6, 300, counter_h + 1);
        foreach (update[i]) ctrl_in.bytes[8*i +: 8] = update[i];
      end
      ctrl_in_valid = 1'b1;
      do @(posedge clk); while (!ctrl_in_ready);
      if (!is_bad("murphi_m2")) gap_end(pred20 + 33_000 * 6 * UNIT + 3 * UNIT);
      ctrl_in_valid = 1'b0;
      repeat (10) @(posedge clk);
      while (dut.resume_running || dut.control_hold) @(posedge clk);
      repeat (20) @(posedge clk);
      gap_end(longint'(ts_now) + 9 * UNIT);
      repeat (10) @(posedge clk);
      while (dut.resume_running) @(posedge clk);
      counter_h += 1 + 33_002;
      anchor_h   = pred20 + 33_002 * 6 * UNIT;
      heard(aa_h, hop_channel(hop_h, counter_h), anchor_h, data_pdu(1, 0, 0, filler(0)), d);
      check("murphi_m2", label_is(d, slot_h, counter_h & 16'hFFFF, DIR_CENTRAL, 0),
            $sformatf("%s expected ev %0d", label_text(d), counter_h & 16'hFFFF));

      // P4: a full table refuses a request at the packet path, and packets
      // of followed connections are still labelled
      index   = -1;
      aa_fill = 32'h6100_0000;
      for (int k = 0; k < SLOTS + 4 && index < 0; k++) begin
        longint first_x;
        aa_fill += 32'h0001_0107;
        connect(aa_fill, 6, 7, 7, 100, other, first_x);
        if (other == 127) begin
          repeat (40) @(posedge clk);
          foreach (records[i]) if (records[i][0][31:24] == REC_TABLE_FULL) index = i;
        end
      end
      anchor_h += 6 * UNIT;
      heard(aa_h, hop_channel(hop_h, counter_h + 1), anchor_h, data_pdu(1, 1, 0, filler(0)), d);
      check("murphi_p4", index >= 0 && records[index][3] == 32'd127 && records[index][4] == aa_fill
            && label_is(d, slot_h, (counter_h + 1) & 16'hFFFF, DIR_CENTRAL, 0),
            $sformatf("%s full %0d", label_text(d), index));
    end

    check("two_ops_one_slot_interlock", interlock_violations == 0 && request_waits > 0,
          $sformatf("violations %0d waits %0d", interlock_violations, request_waits));
    check("scan_hit_in_flight_dropped_and_found", dropped_hits > 0 && lost_hits == 0
          && interlock_violations == 0,
          $sformatf("dropped %0d lost %0d violations %0d", dropped_hits, lost_hits,
                    interlock_violations));
    check("payload_pass_through", payload_errors == 0, $sformatf("%0d errors", payload_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
