// ============================================================================
// tb_follower_recover_all.sv
// Recovery engine with every slot requesting
// ============================================================================

`timescale 1ns / 1ps

module tb_follower_recover_all #(
  parameter int SLOTS = 48
);
  import hb_pkg::*;
  import hb_regs_pkg::*;

  localparam int STEP     = 32;         // samples per clock
  localparam int UNIT     = 110_000;
  localparam int UNITS    = 24;         // 30 ms, old and new schedules
  localparam int INTERVAL = UNITS * UNIT;
  localparam int ATTEMPT  = 4_608;      // B, 4,096 evaluations and 512 clocks
  localparam int SHIFT    = 6 * UNIT;   // anchor move of the second update
  localparam int MOVED    = 8;          // rounds before the second update
  localparam int BURST    = MOVED + 5;
  localparam int ROUNDS   = BURST + 2;

  // Old events skipped before the first new start. That start lies 30.77 s
  // after the sync point, so the counter range K reaches its cap of 4,096,
  // and still inside the 32 s supervision timeout.
  localparam int FADE_EVENTS = 1_024;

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

  bit time_held = 1'b0;
  always @(posedge clk) if (!time_held) ts_now <= ts_now + STEP;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    passed = 0, failed = 0;
  string bad;

  function automatic bit is_bad(string name);
    return bad == name;
  endfunction

  task automatic check(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s_%0d %s", name, SLOTS, detail);
    end else begin
      failed++;
      $display("FAIL %s_%0d %s", name, SLOTS, detail);
    end
  endtask

  // --------------------------------------------------------------------------
  // Address table, one copy, answers three clocks after a command
  // --------------------------------------------------------------------------
  int       table_slot [logic [31:0]];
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
        if (command_held.insert) table_slot[command_held.aa] = int'(command_held.slot);
        else                     table_slot.delete(command_held.aa);
        tbl_rsp <= '{done: 1'b1, ok: 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Labelled packets and releases
  // --------------------------------------------------------------------------
  pkt_desc_t labelled [$];
  int        releases = 0;

  always @(posedge clk) begin
    if (out_desc_valid && out_desc_ready) labelled.push_back(out_desc);
    if (slot_release.valid) releases++;
  end

  // --------------------------------------------------------------------------
  // Engine monitor, from its request, FETCH and done ports
  // --------------------------------------------------------------------------
  // A request is served by the first attempt of its slot whose FETCH is
  // requested after it. A request that arrives during its own slot's attempt
  // makes that attempt stale and waits for the next one.
  longint wait_bound = longint'(SLOTS + 1) * ATTEMPT;

  longint waiting  [SLOTS];        // earliest request not yet covered by a FETCH
  longint covered  [SLOTS];        // earliest request covered by the running attempt
  bit     attempt_running = 1'b0;
  int     attempt_slot;
  longint attempt_fetch;
  bit     drop_done = 1'b0;

  int     attempts = 0, long_attempts = 0, limited = 0, attempt_misses = 0, wait_misses = 0;
  int     served = 0;
  longint attempt_longest = 0, wait_worst = 0, start_worst = 0;
  int     wait_worst_slot = -1, attempt_longest_slot = -1;
  bit     stale_under_load = 1'b0;
  int     stale_slot = -1;
  longint stale_cycle;

  bit     burst_open = 1'b0;
  bit     burst_seen [SLOTS];
  longint burst_first = -1, burst_last = -1;

  initial foreach (waiting[k]) begin
    waiting[k] = -1;
    covered[k] = -1;
  end

  function automatic int outstanding();
    int count = 0;
    for (int k = 0; k < SLOTS; k++) count += (waiting[k] >= 0 || covered[k] >= 0);
    return count;
  endfunction

  always @(posedge clk) if (!rst) begin
    int     slot;
    longint span, limit;

    // Requests
    if (dut.u_recover.request_valid) begin
      slot = int'(dut.u_recover.request_slot);
      if (waiting[slot] < 0) waiting[slot] = cycle;
      if (burst_open) begin
        burst_seen[slot] = 1'b1;
        if (burst_first < 0) burst_first = cycle;
        burst_last = cycle;
      end
    end

    // Every slot waiting while the running attempt is stale
    if (attempt_running && waiting[attempt_slot] >= 0 && !stale_under_load
        && outstanding() == SLOTS) begin
      stale_under_load = 1'b1;
      stale_slot       = attempt_slot;
      stale_cycle      = cycle;
    end

    // Attempt start
    if (dut.u_recover.op_request && !dut.u_recover.op_recover) begin
      attempt_running = 1'b1;
      attempt_slot    = int'(dut.u_recover.op_slot);
      attempt_fetch   = cycle;
      covered[attempt_slot] = waiting[attempt_slot];
      waiting[attempt_slot] = -1;
    end

    // Attempt end, counted from the clock of its grant
    if (dut.u_recover.attempt_done) begin
      span  = cycle - attempt_fetch + 2;
      limit = is_bad("engine_attempt") ? 4_096 : ATTEMPT;
      attempts++;
      if (span >= 4_096) long_attempts++;
      if (span >= 4_096 && dut.u_recover.attempt_evaluations < 13'd4_096) limited++;
      if (span > limit || int'(dut.u_recover.attempt_clocks) > limit) attempt_misses++;
      if (span > attempt_longest) begin
        attempt_longest      = span;
        attempt_longest_slot = attempt_slot;
      end

      // A bad input loses the result of one slot's first full attempt
      if (is_bad("engine_drop") && !drop_done && attempt_slot == SLOTS / 2 && span >= 4_096) begin
        drop_done = 1'b1;
        if (covered[attempt_slot] >= 0
            && (waiting[attempt_slot] < 0 || covered[attempt_slot] < waiting[attempt_slot]))
          waiting[attempt_slot] = covered[attempt_slot];
        covered[attempt_slot] = -1;
      end

      if (covered[attempt_slot] >= 0) begin
        served++;
        span = cycle - covered[attempt_slot];
        if (span > wait_bound) begin
          wait_misses++;
          if (wait_misses <= 4)
            $display("  slot %0d waited %0d clocks from its request at clock %0d", attempt_slot,
                     span, covered[attempt_slot]);
        end
        if (span > wait_worst) begin
          wait_worst      = span;
          wait_worst_slot = attempt_slot;
          start_worst     = attempt_fetch - covered[attempt_slot];
        end
        covered[attempt_slot] = -1;
      end
      attempt_running = 1'b0;
    end
  end

  function automatic bit engine_quiet();
    return !attempt_running && outstanding() == 0 && !dut.u_recover.op_request
           && !dut.u_recover.request_valid;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  typedef logic [7:0] bytes_t [$];

  task automatic wait_time(longint target);
    while (longint'(ts_now) < target) @(posedge clk);
  endtask

  task automatic send(logic [31:0] aa, bit adv, int channel, longint ts, bytes_t pdu);
    pkt_desc_t d;
    int        words;
    bytes_t    padded;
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
    d.crc_ok     = 1'b1;
    d.rx_seen    = 2'b01;
    d.slot       = SLOT_NONE;

    @(negedge clk);
    in_desc       = d;
    in_desc_valid = 1'b1;
    do @(posedge clk); while (!in_desc_ready);
    @(negedge clk);
    in_desc_valid = 1'b0;
    for (int k = 0; k < words; k++) begin
      in_pay.data  = {padded[4*k+3], padded[4*k+2], padded[4*k+1], padded[4*k]};
      in_pay.last  = k == words - 1;
      in_pay_valid = 1'b1;
      do @(posedge clk); while (!in_pay_ready);
      @(negedge clk);
    end
    in_pay_valid = 1'b0;
  endtask

  task automatic exchange(input logic [31:0] aa, input bit adv, input int channel,
                          input longint ts, input bytes_t pdu, output pkt_desc_t result);
    int start;
    start = labelled.size();
    send(aa, adv, channel, ts, pdu);
    while (labelled.size() == start) @(posedge clk);
    result = labelled[start];
  endtask

  function automatic void put16(ref bytes_t b, input int value);
    b.push_back(8'(value));
    b.push_back(8'(value >> 8));
  endfunction

  function automatic bytes_t empty_pdu(int sn);
    bytes_t pdu;
    pdu.push_back(8'(1 | (sn << 3)));
    pdu.push_back(8'd0);
    return pdu;
  endfunction

  function automatic bytes_t adv_ind(logic [47:0] adv_addr);
    bytes_t pdu;
    pdu.push_back(8'(0 | (1 << 5) | (1 << 6)));
    pdu.push_back(8'd6);
    for (int i = 0; i < 6; i++) pdu.push_back(adv_addr[8*i +: 8]);
    return pdu;
  endfunction

  // CSA #2, every channel used, WinSize 1, WinOffset 0, 32 s timeout, SCA 7
  function automatic bytes_t connect_ind(logic [31:0] aa, logic [47:0] adv_addr);
    bytes_t pdu;
    pdu.push_back(8'(5 | (1 << 5) | (1 << 7)));
    pdu.push_back(8'd34);
    for (int i = 0; i < 6; i++) pdu.push_back(8'(8'h11 * (i + 1)));
    for (int i = 0; i < 6; i++) pdu.push_back(adv_addr[8*i +: 8]);
    for (int i = 0; i < 4; i++) pdu.push_back(aa[8*i +: 8]);
    pdu.push_back(8'h56); pdu.push_back(8'h34); pdu.push_back(8'h12);
    pdu.push_back(8'd1);
    put16(pdu, 0);
    put16(pdu, UNITS);
    put16(pdu, 0);
    put16(pdu, 3_200);
    for (int i = 0; i < 5; i++) pdu.push_back(8'hFF >> (i == 4 ? 3 : 0));
    pdu.push_back(8'(9 | (7 << 5)));
    return pdu;
  endfunction

  function automatic int csa2(int counter, logic [31:0] aa);
    int value, ident;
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
    return (value ^ ident) % 37;
  endfunction

  // Distinct addresses with mixed halves, so that every channel sequence differs
  function automatic logic [31:0] address(int k);
    logic [31:0] aa;
    aa = 32'h5A3C_9671 ^ (32'(k + 1) * 32'h9E37_79B1);
    aa[31:24] = 8'h40 | 8'(k);
    return aa;
  endfunction

  function automatic bit slot_behind(int slot);
    logic [33:0] late;
    late = ts_now[33:0] - dut.next_ram[slot].time_due;
    return dut.next_ram[slot].active && !late[33];
  endfunction

  function automatic bit any_behind();
    for (int k = 0; k < SLOTS; k++) if (slot_behind(k)) return 1'b1;
    return 1'b0;
  endfunction

  // Long silences are skipped by moving the timestamp, with the time held
  // until the loop has closed every event in between
  task automatic advance_to(longint target);
    if (longint'(ts_now) + 400_000 < target) begin
      @(negedge clk);
      ts_now    = 64'(target - 200_000);
      time_held = 1'b1;
      do @(posedge clk); while (any_behind());
      repeat (4 * SLOTS) @(posedge clk);
      @(negedge clk);
      time_held = 1'b0;
    end
    wait_time(target);
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  // Every connection is heard for events 0 to 2, then fades for 1,024 events.
  // It comes back on a schedule moved by half an interval, as after an
  // unreadable update, so that each new event is the stray first packet of
  // one old event. Round 3 starts re-acquisition, and rounds 5 to 8 search
  // the whole counter range until the cap of 4,096 evaluations. A second
  // update then moves the anchor by 7.5 ms. From round 13 on every attempt
  // drops the eight starts before the move one multiple test at a time, and
  // its search runs into the clock limit of the attempt. Rounds 14 and 15
  // come while round 13 is still being served.
  logic [31:0] aa_of    [SLOTS];
  int          slot_of  [SLOTS];
  longint      anchor_of[SLOTS];

  // Rounds up to the burst lie eight intervals apart, which leaves the engine
  // time to finish. Later rounds follow at every interval in real time.
  function automatic int event_of(int number);
    return FADE_EVENTS + 3
           + (number <= BURST ? 8 * (number - 1) : 8 * (BURST - 1) + number - BURST);
  endfunction

  int late_packets = 0;

  task automatic round(int number, bit mark);
    longint base;
    int     counter;
    counter = event_of(number);
    base    = anchor_of[0] + longint'(counter) * INTERVAL + INTERVAL / 2
              + (number > MOVED ? SHIFT : 0);
    if (number <= BURST) advance_to(base + 20_000);
    burst_open = mark;
    for (int k = 0; k < SLOTS; k++) begin
      wait_time(base + STEP * k + 20_000);
      if (longint'(ts_now) > base + STEP * k + 100_000) late_packets++;
      send(aa_of[k], 1'b0, csa2(counter, aa_of[k]), base + STEP * k, empty_pdu(counter & 1));
    end
    repeat (40) @(posedge clk);
    burst_open = 1'b0;
  endtask

  initial begin
    pkt_desc_t d;
    longint    request_ts, deadline;
    int        missing, unserved, wrong_slots;

    if (!$value$plusargs("bad=%s", bad)) bad = "";

    // A bad input leaves out the 512 clocks of every attempt and the stale one
    if (is_bad("engine_bound")) wait_bound = longint'(SLOTS) * 4_096;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (SLOTS + 5) @(negedge clk);

    // Requests with the time held, 200 samples apart
    time_held   = 1'b1;
    wrong_slots = 0;
    for (int k = 0; k < SLOTS; k++) begin
      aa_of[k]   = address(k);
      request_ts = longint'(ts_now) - 60_000 + 200 * k;
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts - 20_000, adv_ind({16'hC0DE, aa_of[k]}), d);
      exchange(ADV_ACCESS_ADDRESS, 1'b1, 37, request_ts,
               connect_ind(aa_of[k], {16'hC0DE, aa_of[k]}), d);
      slot_of[k]   = int'(d.slot);
      anchor_of[k] = request_ts + 27_456 + 3_520 + UNIT + 100;
      if (slot_of[k] != k) wrong_slots++;
    end
    @(negedge clk);
    time_held = 1'b0;

    // Events 0 to 2 anchored, which sets the sync point
    for (int counter = 0; counter < 3; counter++) begin
      advance_to(anchor_of[0] + longint'(counter) * INTERVAL + 20_000);
      for (int k = 0; k < SLOTS; k++) begin
        wait_time(anchor_of[k] + longint'(counter) * INTERVAL + 20_000);
        send(aa_of[k], 1'b0, csa2(counter, aa_of[k]), anchor_of[k] + longint'(counter) * INTERVAL,
             empty_pdu(counter & 1));
      end
    end

    // New schedule, one round after another with the engine idle. A request
    // left unserved ends the wait at the bound, and the last check fails.
    for (int number = 1; number < BURST; number++) begin
      round(number, 1'b0);
      deadline = cycle + longint'(SLOTS + 1) * ATTEMPT;
      while (!engine_quiet() && cycle < deadline) @(posedge clk);
    end

    // Every slot asks at once, then twice more while the engine is busy
    round(BURST, 1'b1);
    for (int number = BURST + 1; number <= ROUNDS; number++) round(number, 1'b0);

    deadline = cycle + 2 * longint'(SLOTS + 1) * ATTEMPT;
    while (!engine_quiet() && cycle < deadline) @(posedge clk);
    repeat (20) @(posedge clk);

    // Results
    missing = 0;
    foreach (burst_seen[k]) if (!burst_seen[k]) missing++;
    check("every_slot_requests_at_once",
          wrong_slots == 0 && missing == 0 && releases == 0 && late_packets == 0,
          $sformatf("(%0d slots over %0d clocks, %0d missing, %0d wrong slots, %0d released, %0d late packets)",
                    SLOTS - missing, burst_last - burst_first, missing, wrong_slots, releases,
                    late_packets));

    check("stale_attempt_under_full_load", stale_under_load,
          stale_under_load ? $sformatf("(slot %0d, %0d clocks after the burst)", stale_slot,
                                       stale_cycle - burst_first)
                           : "(never every slot waiting with a stale attempt running)");

    check("attempts_within_one_budget",
          attempt_misses == 0 && long_attempts >= SLOTS,
          $sformatf("(%0d attempts, %0d of 4,096 clocks or more, %0d of them clock limited, longest %0d on slot %0d, %0d over %0d)",
                    attempts, long_attempts, limited, attempt_longest, attempt_longest_slot,
                    attempt_misses, is_bad("engine_attempt") ? 4_096 : ATTEMPT));

    unserved = outstanding();
    check("requests_served_within_slots_plus_one",
          wait_misses == 0 && unserved == 0 && served > 0,
          $sformatf("(%0d served, worst %0d clocks on slot %0d, started after %0d, bound %0d, %0d over, %0d never served)",
                    served, wait_worst, wait_worst_slot, start_worst, wait_bound, wait_misses,
                    unserved));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
