// ============================================================================
// tb_rate.sv
// Record path rate and host-stall run
// ============================================================================

`timescale 1ns/1ps

module tb_rate;

  import hb_pkg::*;
  import hb_regs_pkg::*;

  parameter  int       RING_LOG2     = 23;
  localparam longint   RING_WORDS    = 64'd1 << RING_LOG2;
  localparam int       L2CAP_WORDS   = 262;
  localparam int       STATS_WORDS   = 17;
  localparam logic [7:0] STATS_TYPE  = 8'h0B;
  localparam logic [10:0] STATS_TAG  = 11'h0B;
  localparam int       TS_STEP_LOG2  = 11;
  localparam longint   CAUGHT_UP     = 1_024;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  real    rate_mbps   = 98.5;
  real    stats_per_s = 800.0;
  real    load_ms     = 10.0;
  real    stall_ms    = 0.0;
  real    stall_at_ms = 1.0;
  real    tail_ms     = 2.0;
  int     l2cap_every = 8;
  longint plant_drop  = -1;
  longint plant_flip  = -1;
  longint plant_stats = -1;

  initial begin
    void'($value$plusargs("rate_mbps=%f", rate_mbps));
    void'($value$plusargs("stats_per_s=%f", stats_per_s));
    void'($value$plusargs("load_ms=%f", load_ms));
    void'($value$plusargs("stall_ms=%f", stall_ms));
    void'($value$plusargs("stall_at_ms=%f", stall_at_ms));
    void'($value$plusargs("tail_ms=%f", tail_ms));
    void'($value$plusargs("l2cap_every=%d", l2cap_every));
    void'($value$plusargs("plant_drop=%d", plant_drop));
    void'($value$plusargs("plant_flip=%d", plant_flip));
    void'($value$plusargs("plant_stats=%d", plant_stats));
  end

  // ==========================================================================
  // Check accounting
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Fixed periods keep the run cheap. The unit testbench already drifts
  // them, and the crossings are not what this run measures.
  localparam real CORE_PERIOD = 11.364;

  logic clk_core  = 0;
  logic clk_sdram = 0;
  logic clk_host  = 0;
  logic clk_ctrl  = 0;

  always #(CORE_PERIOD / 2.0) clk_core  = !clk_core;
  always #4.0                 clk_sdram = !clk_sdram;
  always #5.0                 clk_host  = !clk_host;
  always #20.0                clk_ctrl  = !clk_ctrl;

  logic rst_core  = 1;
  logic rst_sdram = 1;
  logic rst_host  = 1;
  logic host_strobe_hold = 1'b0;
  logic rst_ctrl  = 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        core_alive  = 1;
  logic        sdram_alive = 1;
  logic [3:0]  domain_reset_request;
  logic [63:0] ts_now = '0;
  pkt_desc_t   pkt_desc;
  logic        pkt_desc_valid;
  logic        pkt_desc_ready;
  pay_word_t   pay_word;
  logic        pay_valid;
  logic        pay_ready;
  rec_word_t   core_rec;
  logic        core_rec_valid;
  logic        core_rec_ready;
  rec_word_t   shell_rec       = '0;
  logic        shell_rec_valid = 0;
  logic        shell_rec_ready;
  rec_word_t   ctrl_rec        = '0;
  logic        ctrl_rec_valid  = 0;
  logic        ctrl_rec_ready;
  reg_req_t    core_reg_req;
  reg_rsp_t    core_reg_rsp = '0;
  reg_req_t    ctrl_reg_req;
  reg_rsp_t    ctrl_reg_rsp = '0;
  logic [31:0] ctrl_ticks;
  logic        rst_ctrl_regs;
  logic [7:0]  build_code = 8'd1;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  logic        ft_txe_n, ft_rxf_n, ft_wr_n, ft_rd_n, ft_oe_n, ft_reset_n;
  wire         ft_wakeup_n;
  wire  [1:0]  ft_gpio;
  logic [3:0]  led;

  shell_host #(
    .RING_LOG2 (RING_LOG2)
  ) dut (.*);

  sdram_model #(
    .CAS_LATENCY (3)
  ) sdram (
    .clk               (sdram_clk),
    .cke               (sdram_cke),
    .cs_n              (sdram_cs_n),
    .ras_n             (sdram_ras_n),
    .cas_n             (sdram_cas_n),
    .we_n              (sdram_we_n),
    .ba                (sdram_ba),
    .a                 (sdram_a),
    .dqm               (sdram_dqm),
    .dq                (sdram_dq),
    .controller_drives (!dut.sdram_dq_pins.g_bit[0].released)
  );

  bridge_model bridge (
    .clk         (clk_host),
    .data        (ft_data),
    .be          (ft_be),
    .txe_n       (ft_txe_n),
    .rxf_n       (ft_rxf_n),
    .wr_n        (ft_wr_n),
    .rd_n        (ft_rd_n),
    .oe_n        (ft_oe_n),
    .reset_n     (ft_reset_n),
    .fpga_drives (!dut.ft_data_pins.g_bit[0].released)
  );

  always @(posedge clk_core) ts_now <= ts_now + 64'd1;

  // ==========================================================================
  // Record contents
  // ==========================================================================
  // Every record is a function of its index, so the host side recomputes it
  // instead of queueing what was offered. The index is carried in the
  // timestamp (index << TS_STEP_LOG2), which also lets the checker see a
  // lost record as a jump.
  function automatic logic [31:0] mix(longint index, int word);
    logic [31:0] h;
    h = 32'(index) * 32'h9E37_79B1 ^ 32'(word) * 32'h85EB_CA77 ^ 32'(index >> 32);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h ^ (h >> 12);
  endfunction

  function automatic bit is_l2cap(longint index);
    return index % longint'(l2cap_every) == longint'(l2cap_every - 1);
  endfunction

  function automatic logic [63:0] record_ts(longint index);
    return 64'(index) << TS_STEP_LOG2;
  endfunction

  function automatic pkt_desc_t packet_desc(longint index);
    pkt_desc_t   d;
    logic [31:0] h;
    h               = mix(index, -1);
    d               = '0;
    d.rx            = h[31];
    d.chan          = 6'(h[5:0] % 40);
    d.aa            = mix(index, -2);
    d.aa_adv        = d.chan >= 6'd37;
    d.ts            = record_ts(index);
    d.length        = h[15:8];
    d.crc_ok        = h[16];
    d.rx_seen       = (h[18:17] == 2'b00) ? 2'b11 : h[18:17];
    d.rssi_a        = h[27:20];
    d.rssi_b        = ~h[27:20];
    d.slot          = d.aa_adv ? 7'd127 : 7'(h[30:24] % 48);
    d.event_counter = d.aa_adv ? 16'd0 : 16'(index);
    d.dir           = d.aa_adv ? DIR_UNKNOWN : (h[19] ? DIR_PERIPHERAL : DIR_CENTRAL);
    d.flags         = d.aa_adv ? 8'h00 : {4'd0, h[23], 3'd0};
    return d;
  endfunction

  function automatic int record_words(longint index);
    if (is_l2cap(index)) return L2CAP_WORDS;
    return 6 + pdu_words(packet_desc(index).length);
  endfunction

  // L2CAP_SDU at the page cap: 1,024 bytes of information payload
  function automatic logic [31:0] l2cap_word(longint index, int word);
    logic [31:0] h;
    logic [63:0] ts;
    h  = mix(index, -1);
    ts = record_ts(index);
    case (word)
      0:       return {REC_L2CAP_SDU, 8'h00, 16'(L2CAP_WORDS)};
      1:       return ts[31:0];
      2:       return ts[63:32];
      3:       return {16'(index), 5'd0, 1'b0, h[0] ? 2'd2 : 2'd1, 1'b0, 7'(h[30:24] % 48)};
      4:       return {16'h0040, 16'd1_024};
      5:       return {8'd0, 8'd5, 16'(index - 4)};
      default: return mix(index, word);
    endcase
  endfunction

  function automatic logic [31:0] packet_word(longint index, int word);
    pkt_desc_t d;
    d = packet_desc(index);
    case (word)
      0:       return {REC_PACKET, 6'd0, d.aa_adv, d.crc_ok, 16'(6 + pdu_words(d.length))};
      1:       return d.ts[31:0];
      2:       return d.ts[63:32];
      3:       return {d.flags, 6'd0, d.dir, d.rx, d.slot, d.rx_seen[1], d.rx_seen[0], d.chan};
      4:       return {d.rx_seen[1] ? d.rssi_b : 8'd0, d.rx_seen[0] ? d.rssi_a : 8'd0, d.event_counter};
      5:       return d.aa;
      default: return mix(index, word);
    endcase
  endfunction

  function automatic logic [31:0] expected_word(longint index, int word);
    return is_l2cap(index) ? l2cap_word(index, word) : packet_word(index, word);
  endfunction

  // CONN_STATS keep their own index. The tag in the low timestamp bits keeps
  // a record whose type is corrupted from passing as a packet or an SDU.
  function automatic logic [63:0] stats_ts(longint index);
    return (64'(index) << TS_STEP_LOG2) | 64'(STATS_TAG);
  endfunction

  function automatic logic [31:0] stats_word(longint index, int word);
    logic [63:0] ts;
    ts = stats_ts(index);
    case (word)
      0:       return {STATS_TYPE, 8'h00, 16'(STATS_WORDS)};
      1:       return ts[31:0];
      2:       return ts[63:32];
      default: return mix(index, 1_024 + word);
    endcase
  endfunction

  // ==========================================================================
  // Record source in clk_core
  // ==========================================================================
  // Pacing works in milli-bits: every clk_core cycle earns rate x period,
  // and a record may start once the credit is not negative. CONN_STATS are
  // paced apart in 10^-12 records and go first when both are due.
  localparam longint STATS_COST = 64'd1_000_000_000_000;

  bit     load_on        = 0;
  longint credit         = 0;
  longint credit_step;
  longint stats_credit   = 0;
  longint stats_step;
  longint offer_index    = 0;
  longint stats_index    = 0;
  longint offered_words  = 0;
  longint offered_count  = 0;
  longint offered_l2cap  = 0;
  longint offered_stats  = 0;
  longint stats_words    = 0;
  int     word_index     = 0;
  int     word_total     = 0;
  bit     source_busy    = 0;
  bit     source_l2cap   = 0;
  bit     source_stats   = 0;

  // A planted error inverts bit 0 of word 9 of one CONN_STATS record
  function automatic logic [31:0] offered_stats_word(longint index, int word);
    return stats_word(index, word) ^ 32'(index == plant_stats && word == 9);
  endfunction

  always @(posedge clk_core) begin
    if (load_on) credit <= credit + credit_step;
    if (load_on && stats_step > 0) stats_credit <= stats_credit + stats_step;

    if (source_busy) begin
      if (pkt_desc_valid && pkt_desc_ready) begin
        pkt_desc_valid <= 1'b0;
        offered_words  <= offered_words + 6;
        word_index     <= 6;
        pay_valid      <= 1'b1;
        pay_word.data  <= mix(offer_index, 6);
        pay_word.last  <= word_total == 7;
      end else if ((pay_valid && pay_ready) || (core_rec_valid && core_rec_ready)) begin
        offered_words <= offered_words + 1;
        stats_words   <= stats_words + (source_stats ? 1 : 0);
        if (word_index == word_total - 1) begin
          pay_valid      <= 1'b0;
          core_rec_valid <= 1'b0;
          source_busy    <= 1'b0;
          offered_count  <= offered_count + 1;
          if (source_stats) begin
            offered_stats <= offered_stats + 1;
            stats_index   <= stats_index + 1;
          end else begin
            offered_l2cap <= offered_l2cap + (source_l2cap ? 1 : 0);
            offer_index   <= offer_index + 1;
          end
        end else begin
          word_index    <= word_index + 1;
          pay_word.data <= mix(offer_index, word_index + 1);
          pay_word.last <= word_index + 2 == word_total;
          core_rec.data <= source_stats ? offered_stats_word(stats_index, word_index + 1)
                                        : l2cap_word(offer_index, word_index + 1);
          core_rec.last <= word_index + 2 == word_total;
        end
      end
    end else if (load_on && stats_step > 0 && stats_credit >= 0) begin
      word_total     <= STATS_WORDS;
      word_index     <= 0;
      source_busy    <= 1'b1;
      source_stats   <= 1'b1;
      source_l2cap   <= 1'b0;
      stats_credit   <= stats_credit + stats_step - STATS_COST;
      core_rec_valid <= 1'b1;
      core_rec.data  <= offered_stats_word(stats_index, 0);
      core_rec.last  <= 1'b0;
    end else if (load_on && credit >= 0) begin
      longint index;
      int     words;
      index = offer_index;

      // A planted drop counts one record as offered but never sends it
      if (index == plant_drop) begin
        index++;
        offered_count <= offered_count + 1;
      end

      words        = record_words(index);
      offer_index  <= index;
      word_total   <= words;
      word_index   <= 0;
      source_busy  <= 1'b1;
      source_stats <= 1'b0;
      source_l2cap <= is_l2cap(index);
      credit       <= credit + credit_step - longint'(words) * 32_000;
      if (is_l2cap(index)) begin
        core_rec_valid <= 1'b1;
        core_rec.data  <= l2cap_word(index, 0);
        core_rec.last  <= 1'b0;
      end else begin
        pkt_desc_valid <= 1'b1;
        pkt_desc       <= packet_desc(index);
      end
    end
  end

  initial begin
    pkt_desc_valid = 0;
    pay_valid      = 0;
    core_rec_valid = 0;
    pkt_desc       = '0;
    pay_word       = '0;
    core_rec       = '0;
  end

  // ==========================================================================
  // Ring counters in clk_sdram
  // ==========================================================================
  longint ring_words_written = 0;
  longint ring_fill_peak     = 0;
  longint ring_fill_now;

  always @(posedge clk_sdram) begin
    ring_fill_now = longint'(dut.ring.fill_q);
    if (ring_fill_now > ring_fill_peak) ring_fill_peak = ring_fill_now;
    if (dut.merged_valid && dut.merged_ready) ring_words_written++;
  end

  // ==========================================================================
  // Host side checker in clk_host
  // ==========================================================================
  longint      host_words       = 0;
  longint      host_records     = 0;
  longint      expect_index     = 0;
  longint      lost_records     = 0;
  longint      mismatched_words = 0;
  longint      ring_drops       = 0;
  longint      unknown_records  = 0;
  longint      current_index    = 0;
  longint      stats_received   = 0;
  longint      stats_expect     = 0;
  longint      stats_lost       = 0;
  longint      stats_mismatched = 0;
  bit          current_stats    = 0;
  int          position         = 0;
  int          length           = 0;
  logic [31:0] header_words [3];

  task automatic mismatch(string what, logic [31:0] seen, logic [31:0] wanted);
    mismatched_words++;
    if (current_stats) stats_mismatched++;
    if (mismatched_words <= 5)
      $display("[%0t] %s: %h, expected %h (%srecord %0d, word %0d)", $time, what, seen, wanted,
               current_stats ? "CONN_STATS " : "", current_index, position);
  endtask

  task automatic take_stats_header(logic [63:0] ts);
    current_stats = 1;
    current_index = longint'(ts >> TS_STEP_LOG2);
    stats_received++;
    if (current_index != stats_expect) begin
      if (stats_lost == 0)
        $display("[%0t] CONN_STATS records %0d to %0d lost", $time, stats_expect, current_index - 1);
      stats_lost += current_index - stats_expect;
    end
    stats_expect = current_index + 1;
    if (header_words[0] !== stats_word(current_index, 0))
      mismatch("header", header_words[0], stats_word(current_index, 0));
  endtask

  task automatic take_word(logic [31:0] word);
    host_words++;
    if (position < 3) header_words[position] = word;
    if (position == 0) length = int'(word[15:0]);

    if (position == 2) begin
      logic [63:0] ts;
      ts = {header_words[2], header_words[1]};
      if (header_words[0][31:24] == REC_RING_DROP) begin
        ring_drops++;
        if (ring_drops <= 5) $display("[%0t] RING_DROP %h", $time, header_words[0]);
      end else if (header_words[0][31:24] == STATS_TYPE && ts[TS_STEP_LOG2-1:0] == STATS_TAG &&
                   (ts >> TS_STEP_LOG2) >= 64'(stats_expect)) begin
        take_stats_header(ts);
      end else if (ts[TS_STEP_LOG2-1:0] != '0 || (ts >> TS_STEP_LOG2) < 64'(expect_index)) begin
        unknown_records++;
        if (unknown_records <= 5)
          $display("[%0t] record out of order: %h %h %h after record %0d", $time,
                   header_words[0], header_words[1], header_words[2], expect_index - 1);
      end else begin
        current_stats = 0;
        current_index = longint'(ts >> TS_STEP_LOG2);
        if (current_index != expect_index) begin
          if (lost_records == 0)
            $display("[%0t] records %0d to %0d lost", $time, expect_index, current_index - 1);
          lost_records += current_index - expect_index;
        end
        expect_index = current_index + 1;
        if (header_words[0] !== expected_word(current_index, 0))
          mismatch("header", header_words[0], expected_word(current_index, 0));
      end
    end else if (position > 2 && header_words[0][31:24] != REC_RING_DROP) begin
      logic [31:0] wanted;
      wanted = current_stats ? stats_word(current_index, position)
                             : expected_word(current_index, position);
      if (word !== wanted) mismatch("word", word, wanted);
    end

    if (position == length - 1 || length < 3) begin
      position = 0;
      host_records++;
    end else begin
      position++;
    end
  endtask

  // A planted flip corrupts one received word, as a bad path would
  always @(posedge clk_host)
    while (bridge.received.size() > 0)
      take_word(bridge.received.pop_front() ^ 32'(host_words == plant_flip));

  // ==========================================================================
  // Sequence
  // ==========================================================================
  function automatic real rate(longint words, realtime span);
    return real'(words) * 32.0 / span * 1.0e3;
  endfunction

  initial begin
    realtime load_start;
    realtime load_end;
    realtime stall_start;
    realtime stall_end;
    realtime caught_up;
    realtime drained;
    longint  offered_at_start;
    longint  stats_at_start;
    longint  stats_words_at_start;
    longint  stats_in_load;
    longint  stats_words_in_load;
    real     stats_rate;
    real     stats_mbps;
    real     mix_mbps;
    longint  written_at_start;
    longint  host_at_start;
    longint  offered_in_load;
    longint  written_in_load;
    longint  host_in_load;
    longint  host_at_resume;
    longint  host_at_caught_up;
    longint  stall_fill_peak;
    real     offered_mbps;
    real     written_mbps;
    real     host_mbps;

    // Power-up
    #(100);
    @(posedge clk_ctrl);  #0.1 rst_ctrl  = 0;
    @(posedge clk_sdram); #0.1 rst_sdram = 0;
    @(posedge clk_host);  #0.1 rst_host  = 0;
    @(posedge clk_core);  #0.1 rst_core  = 0;
    while (!dut.ring_initialized) #(100);
    #(2_000);
    if (stall_ms > 0.0)
      $display("[%0t] ring initialized, load %0.1f Mb/s, host stall %0.1f ms, L2CAP every %0d",
               $time, rate_mbps, stall_ms, l2cap_every);
    else
      $display("[%0t] ring initialized, load %0.1f Mb/s for %0.1f ms, L2CAP every %0d",
               $time, rate_mbps, load_ms, l2cap_every);
    $display("[%0t] CONN_STATS %0.1f records/s, %0.3f Mb/s", $time, stats_per_s,
             stats_per_s * STATS_WORDS * 32.0 / 1.0e6);
    $fflush();

    // Load, with the optional host stall. The credit starts one longest
    // record short, so no window from the start runs above the set rate.
    credit_step      = longint'(rate_mbps * CORE_PERIOD);
    credit           = -longint'(L2CAP_WORDS) * 32_000;
    stats_step       = longint'(stats_per_s * CORE_PERIOD * 1.0e3);
    stats_credit     = 0;
    load_start       = $realtime;
    offered_at_start = offered_words;
    stats_at_start       = offered_stats;
    stats_words_at_start = stats_words;
    written_at_start = ring_words_written;
    host_at_start    = host_words;
    load_on          = 1;

    if (stall_ms > 0.0) begin
      #(stall_at_ms * 1.0e6);
      bridge.stall = 1;
      stall_start  = $realtime;
      $display("[%0t] host stalled", $time);
      while ($realtime - stall_start < stall_ms * 1.0e6) begin
        realtime step;
        step = stall_ms * 1.0e6 - ($realtime - stall_start);
        #(step > 100.0e6 ? 100.0e6 : step);
        $display("[%0t] stalled %0.1f ms, ring fill %0d words", $time,
                 ($realtime - stall_start) / 1.0e6, dut.ring.fill_q);
        $fflush();
      end
      stall_fill_peak = ring_fill_peak;
      bridge.stall    = 0;
      stall_end       = $realtime;
      host_at_resume  = host_words;
      $display("[%0t] host reading again, ring fill %0d words", $time, dut.ring.fill_q);
      $fflush();
      while (longint'(dut.ring.fill_q) > CAUGHT_UP) #(10_000);
      caught_up         = $realtime;
      host_at_caught_up = host_words;
      $display("[%0t] caught up after %0.1f ms", $time, (caught_up - stall_end) / 1.0e6);
      #(tail_ms * 1.0e6);
    end else begin
      #(load_ms * 1.0e6);
    end

    load_on         = 0;
    load_end        = $realtime;
    offered_in_load = offered_words - offered_at_start;
    written_in_load = ring_words_written - written_at_start;
    host_in_load    = host_words - host_at_start;
    stats_in_load       = offered_stats - stats_at_start;
    stats_words_in_load = stats_words - stats_words_at_start;
    while (source_busy) @(posedge clk_core);

    // Drain
    drained = $realtime;
    while (host_records < offered_count + ring_drops && $realtime - drained < 2.0e6) #(1_000);
    drained = $realtime - drained;

    // Figures
    offered_mbps = rate(offered_in_load, load_end - load_start);
    written_mbps = rate(written_in_load, load_end - load_start);
    host_mbps    = rate(host_in_load, load_end - load_start);
    stats_mbps   = rate(stats_words_in_load, load_end - load_start);
    mix_mbps     = rate(offered_in_load - stats_words_in_load, load_end - load_start);
    stats_rate   = real'(stats_in_load) / (load_end - load_start) * 1.0e9;
    $display("FIGURE simulated time         %12.3f ms", $realtime / 1.0e6);
    $display("FIGURE load time              %12.3f ms", (load_end - load_start) / 1.0e6);
    $display("FIGURE records offered        %12d", offered_count);
    $display("FIGURE records received       %12d", host_records);
    $display("FIGURE L2CAP records offered  %12d", offered_l2cap);
    $display("FIGURE CONN_STATS records     %12d offered, %0d received", offered_stats,
             stats_received);
    $display("FIGURE offered rate           %12.3f Mb/s", offered_mbps);
    $display("FIGURE packet and L2CAP rate  %12.3f Mb/s", mix_mbps);
    $display("FIGURE CONN_STATS rate        %12.3f Mb/s, %0.1f records/s", stats_mbps,
             stats_rate);
    $display("FIGURE ring write rate        %12.3f Mb/s", written_mbps);
    $display("FIGURE host read rate         %12.3f Mb/s", host_mbps);
    $display("FIGURE ring peak fill         %12d words of %0d", ring_fill_peak, RING_WORDS);
    if (stall_ms > 0.0) begin
      $display("FIGURE host stall             %12.3f ms", (stall_end - stall_start) / 1.0e6);
      $display("FIGURE peak fill in stall     %12d words, %0.1f %% of the ring", stall_fill_peak,
               100.0 * real'(stall_fill_peak) / real'(RING_WORDS));
      $display("FIGURE catch-up time          %12.3f ms", (caught_up - stall_end) / 1.0e6);
      $display("FIGURE catch-up read rate     %12.3f Mb/s",
               rate(host_at_caught_up - host_at_resume, caught_up - stall_end));
    end

    // Checks
    check(offered_mbps >= 95.0 && offered_mbps < 100.0,
          $sformatf("offered rate close to and under 100 Mb/s (%0.3f)", offered_mbps));
    check(offered_count > 0 && host_records == offered_count,
          $sformatf("every offered record received (%0d offered, %0d received)",
                    offered_count, host_records));
    check(expect_index == offered_count - offered_stats && lost_records == 0,
          $sformatf("no record lost (%0d lost, next index %0d)", lost_records, expect_index));
    check(mismatched_words == 0 && unknown_records == 0,
          $sformatf("records in order and word for word (%0d words differ, %0d out of order)",
                    mismatched_words, unknown_records));
    if (stats_per_s > 0.0)
      check(offered_stats > 0 && stats_received == offered_stats &&
            stats_expect == offered_stats && stats_lost == 0 && stats_mismatched == 0,
            $sformatf("CONN_STATS whole and in order (%0d offered, %0d received, %0d lost, %0d words differ)",
                      offered_stats, stats_received, stats_lost, stats_mismatched));
    check(ring_drops == 0 && dut.ring_dropped == 0 && !dut.core_drop_seen,
          $sformatf("no RING_DROP (%0d received, ring count %0d, builder dropped %0d)",
                    ring_drops, dut.ring_dropped, dut.core_drop_seen));
    check(ring_fill_peak + L2CAP_WORDS + 5 <= RING_WORDS,
          $sformatf("ring keeps room for the longest record (peak %0d of %0d words)",
                    ring_fill_peak, RING_WORDS));
    if (stall_ms > 0.0)
      check((stall_end - stall_start) >= stall_ms * 1.0e6 && stall_ms >= 2_500.0,
            $sformatf("host stall of at least 2.5 s (%0.3f ms)", (stall_end - stall_start) / 1.0e6));
    sdram.final_checks();
    check(sdram.errors == 0, $sformatf("SDRAM model: %0d errors in %0d checks %s",
                                       sdram.errors, sdram.checks, sdram.first_error));
    check(bridge.errors == 0, $sformatf("bridge model: %0d errors in %0d checks %s",
                                        bridge.errors, bridge.checks, bridge.first_error));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
