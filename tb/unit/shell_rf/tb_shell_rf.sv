// ============================================================================
// tb_shell_rf.sv
// Shell RF side: capture, alignment, gaps, resets
// ============================================================================

`timescale 1ps/1ps

module tb_shell_rf;
  import hb_pkg::*;
  import hb_regs_pkg::*;

  localparam real PERIOD_PS = 11364.0;
  localparam real TAP_PS    = 25.0;
  localparam int  LANES     = SAMPLE_W;

  // Largest distance of a trained sampling point from its bit centre
  localparam real DESKEW_MARGIN_PS = 700.0;

  localparam logic [7:0]  FAST_READ_VALUES [2] = '{8'h80, 8'hA5};
  localparam logic [15:0] ADC_BASES [2]        = '{BASE_ADC_A, BASE_ADC_B};

  localparam real B_DELAYS [6] = '{0.0, 2500.0, 5600.0, 8700.0, 14000.0, 30000.0};

  localparam real A_SKEWS [12] = '{0.0, 3500.0, 4500.0, 5600.0, 300.0, 5000.0, 3800.0, 4200.0,
                                   500.0, 5300.0, 3600.0, 4900.0};
  localparam real B_SKEWS [12] = '{4000.0, 4400.0, 4800.0, 5200.0, -400.0, 0.0, 400.0, 800.0,
                                   4200.0, 4600.0, 5000.0, -200.0};

  // Fast clock-loss detector: gaps run, hold bound in core cycles after the
  // last A edge, and the uncertainty the gap records must state
  localparam int FAST_GAPS        = 6;
  localparam int FAST_HOLD_BOUND  = 10;
  localparam int FAST_UNCERTAINTY = 4;

  // Clock-monitor gaps: base uncertainty, and a gap long enough for the
  // growth of the stated bound to pass 10 samples (54,614 ticks)
  localparam int  MONITOR_UNCERTAINTY = 30;
  localparam real LONG_GAP_US         = 2600.0;
  localparam real TICK_PS             = 40000.0;

  // ==========================================================================
  // Fault injection
  // ==========================================================================
  string inject;

  initial if (!$value$plusargs("inject=%s", inject)) inject = "";

  // ==========================================================================
  // Board
  // ==========================================================================
  logic             osc_25m = 1'b0;
  logic             ft_clk  = 1'b0;
  wire              adc_a_dco;
  wire              adc_b_dco;
  wire  [LANES-1:0] adc_a_data;
  wire  [LANES-1:0] adc_b_data;
  wire              adc_a_sclk, adc_a_csb, adc_a_reset;
  wire              adc_b_sclk, adc_b_csb, adc_b_reset;
  wire              adc_a_sdio, adc_b_sdio;

  always #20000 osc_25m = ~osc_25m;
  always #5000  ft_clk  = ~ft_clk;

  pullup (adc_a_sdio);
  pullup (adc_b_sdio);

  adc_model adc_a (
    .dco (adc_a_dco), .data (adc_a_data), .sclk (adc_a_sclk), .csb (adc_a_csb),
    .sdio (adc_a_sdio), .reset (adc_a_reset)
  );

  adc_model adc_b (
    .dco (adc_b_dco), .data (adc_b_data), .sclk (adc_b_sclk), .csb (adc_b_csb),
    .sdio (adc_b_sdio), .reset (adc_b_reset)
  );

  // ==========================================================================
  // Shell
  // ==========================================================================
  logic           clk_core;
  logic           rst_core;
  logic           core_flush;
  logic           core_resume;
  logic [63:0]    ts_now;
  sample_stream_t samples_a;
  sample_stream_t samples_b;
  logic           b_present;
  reg_req_t       core_reg_req;
  wire  [15:0]    sdram_dq;
  wire  [31:0]    ft_data;
  wire  [3:0]     ft_be;
  wire            ft_wakeup_n;
  wire  [1:0]     ft_gpio;

  /* verilator lint_off PINCONNECTEMPTY */
  shell dut (
    .adc_a_dco (adc_a_dco), .adc_a_data (adc_a_data), .adc_a_sclk (adc_a_sclk),
    .adc_a_csb (adc_a_csb), .adc_a_reset (adc_a_reset), .adc_a_sdio (adc_a_sdio),
    .adc_b_dco (adc_b_dco), .adc_b_data (adc_b_data), .adc_b_sclk (adc_b_sclk),
    .adc_b_csb (adc_b_csb), .adc_b_reset (adc_b_reset), .adc_b_sdio (adc_b_sdio),
    .osc_25m (osc_25m),
    .sdram_clk (), .sdram_cke (), .sdram_cs_n (), .sdram_ras_n (), .sdram_cas_n (),
    .sdram_we_n (), .sdram_ba (), .sdram_a (), .sdram_dqm (), .sdram_dq (sdram_dq),
    .ft_clk (ft_clk), .ft_data (ft_data), .ft_be (ft_be), .ft_txe_n (1'b1), .ft_rxf_n (1'b1),
    .ft_wr_n (), .ft_rd_n (), .ft_oe_n (), .ft_reset_n (), .ft_wakeup_n (ft_wakeup_n),
    .ft_gpio (ft_gpio), .led (),
    .clk_core (clk_core), .rst_core (rst_core), .core_flush (core_flush),
    .core_resume (core_resume), .ts_now (ts_now), .samples_a (samples_a),
    .samples_b (samples_b), .b_present (b_present),
    .core_reg_req (core_reg_req), .core_reg_rsp (REG_RSP_IDLE),
    .pkt_desc ('0), .pkt_desc_valid (1'b0), .pkt_desc_ready (),
    .pay_word ('0), .pay_valid (1'b0), .pay_ready (),
    .core_rec ('0), .core_rec_valid (1'b0), .core_rec_ready (),
    .build_code (8'd1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name, input string detail = "");
    if (condition) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic [33:0] access_result;

  task automatic ctrl_write(input logic [15:0] addr, input logic [31:0] data);
    dut.u_shell_host.ctrl_access(1'b1, addr, data, access_result);
  endtask

  task automatic ctrl_read(input logic [15:0] addr, output logic [31:0] data);
    dut.u_shell_host.ctrl_access(1'b0, addr, 32'd0, access_result);
    data = access_result[31:0];
  endtask

  task automatic core_write(input logic [15:0] addr, input logic [31:0] data);
    dut.u_shell_host.core_access(1'b1, addr, data, access_result);
  endtask

  task automatic core_read(input logic [15:0] addr, output logic [31:0] data);
    dut.u_shell_host.core_access(1'b0, addr, 32'd0, access_result);
    data = access_result[31:0];
  endtask

  // ADC serial transfer through the shell's registers
  task automatic adc_transfer(input logic [15:0] base, input bit read, input logic [12:0] addr,
                              input logic [7:0] wdata, output logic [7:0] rdata);
    logic [31:0] status;
    ctrl_write(base + 16'h04, {8'd0, wdata, read, 2'b00, addr});
    do ctrl_read(base + 16'h08, status); while (status[0]);
    rdata = status[15:8];
  endtask

  // ==========================================================================
  // Stream monitors
  // ==========================================================================
  function automatic logic [11:0] expected_q(logic [11:0] i);
    return 12'(i * 3 + 1234);
  endfunction

  typedef struct {
    int          count;
    int          value_errors;
    int          sequence_errors;
    int          offset_changes;
    logic [11:0] offset;
    bit          have_offset;
    bit          previous_valid;
    logic [11:0] previous_i;
    logic [63:0] previous_ts;
    int          phase_errors;
  } stream_stats_t;

  stream_stats_t stats_a;
  stream_stats_t stats_b;

  function automatic void clear_stats(ref stream_stats_t stats);
    stats = '{default: 0};
  endfunction

  function automatic void watch(ref stream_stats_t stats, input sample_stream_t stream);
    logic [11:0] offset;
    if (!stream.valid) begin
      stats.previous_valid = 1'b0;
      return;
    end
    stats.count++;
    if (stream.sample.q != expected_q(stream.sample.i)) stats.value_errors++;
    if (stats.previous_valid && (stream.sample.i != stats.previous_i + 12'd1
                                 || stream.ts != stats.previous_ts + 64'd1))
      stats.sequence_errors++;
    if (64'(stream.phase) != stream.ts % 44) stats.phase_errors++;
    offset = 12'(stream.ts) - stream.sample.i;
    if (stats.have_offset && offset != stats.offset) stats.offset_changes++;
    stats.offset         = offset;
    stats.have_offset    = 1'b1;
    stats.previous_valid = 1'b1;
    stats.previous_i     = stream.sample.i;
    stats.previous_ts    = stream.ts;
  endfunction

  bit watching = 1'b0;

  always @(posedge clk_core) begin
    if (watching) begin
      watch(stats_a, samples_a);
      watch(stats_b, samples_b);
    end
  end

  // Pulses and realignments
  int flush_count   = 0;
  int resume_count  = 0;
  int realign_count = 0;

  always @(posedge clk_core) begin
    if (core_flush)                 flush_count++;
    if (core_resume)                resume_count++;
    if (dut.u_align.fifo_start)     realign_count++;
  end

  // Shortest core clock period, and whether the ungated PLL output ran fast
  realtime last_core_edge = 0;
  realtime last_free_edge = 0;
  realtime shortest_core  = 1.0e9;
  realtime shortest_free  = 1.0e9;

  always @(posedge clk_core) begin
    if (last_core_edge > 0 && $realtime - last_core_edge < shortest_core)
      shortest_core = $realtime - last_core_edge;
    last_core_edge = $realtime;
  end

  always @(posedge dut.clk_core_free) begin
    if (last_free_edge > 0 && $realtime - last_free_edge < shortest_free)
      shortest_free = $realtime - last_free_edge;
    last_free_edge = $realtime;
  end

  // Last rising edge of receiver A's clock, with the timestamp at that edge
  realtime     last_dco_edge = 0;
  logic [63:0] last_dco_ts   = '0;

  always @(posedge adc_a_dco) begin
    last_dco_edge = $realtime;
    last_dco_ts   = ts_now;
  end

  // ==========================================================================
  // Records
  // ==========================================================================
  // Counts records of one type from word index start; returns the word
  // index of the last one found in at, or -1
  function automatic int count_records(input bit from_ctrl, input logic [7:0] record_type,
                                       input int start, output int at, output bit framing_ok);
    int index;
    int found;
    int length;
    logic [31:0] words [$];
    logic        lasts [$];
    if (from_ctrl) begin
      words = dut.u_shell_host.ctrl_words;
      lasts = dut.u_shell_host.ctrl_lasts;
    end else begin
      words = dut.u_shell_host.shell_words;
      lasts = dut.u_shell_host.shell_lasts;
    end
    index      = start;
    found      = 0;
    at         = -1;
    framing_ok = 1'b1;
    while (index < words.size()) begin
      length = int'(words[index][15:0]);
      if (length < 3 || index + length > words.size()) begin
        if (index + length > words.size()) break;
        framing_ok = 1'b0;
        break;
      end
      if (!lasts[index + length - 1]) framing_ok = 1'b0;
      if (words[index][31:24] == record_type) begin
        found++;
        at = index;
      end
      index += length;
    end
    return found;
  endfunction

  function automatic logic [31:0] record_word(input bit from_ctrl, input int index);
    return from_ctrl ? dut.u_shell_host.ctrl_words[index] : dut.u_shell_host.shell_words[index];
  endfunction

  function automatic int record_mark(input bit from_ctrl);
    return from_ctrl ? dut.u_shell_host.ctrl_words.size() : dut.u_shell_host.shell_words.size();
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  task automatic measure(input int cycles);
    clear_stats(stats_a);
    clear_stats(stats_b);
    @(posedge clk_core);
    watching = 1'b1;
    wait_core_cycles(cycles);
    watching = 1'b0;
  endtask

  // Stated bound of a gap advance, 12/65536 samples a tick rounded up
  function automatic longint gap_bound(input int base, input logic [31:0] ticks);
    return longint'(base) + (longint'(ticks) * 12 + 65535) / 65536;
  endfunction

  function automatic int offset_difference(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return difference[11] ? int'(difference) - 4096 : int'(difference);
  endfunction

  // ==========================================================================
  // Deskew training
  //   The receiver phase is swept first with every tap at 0 and no slip,
  //   which gives each lane's eye centre on the phase axis. The phase is then
  //   chosen so that every lane reaches its centre, or the centre one bit
  //   earlier with a word slip, by a tap delay inside the tap range with the
  //   widest margin. Last each lane's taps are swept on their own axis, and
  //   a clean run that touches neither end of the range replaces the tap
  //   derived from the phase.
  // ==========================================================================
  localparam int    PHASE_STEPS  = 48;
  localparam int    BIT_STEPS    = 24;
  localparam real   STEP_PS      = PERIOD_PS / 48.0;
  localparam int    PHASE_STRIDE = 2;
  localparam int    TAP_STRIDE   = 8;

  int phase_a;
  int phase_b;
  int centre_a [LANES];
  int centre_b [LANES];
  bit slip_a   [LANES];
  bit slip_b   [LANES];

  task automatic measure_errors(input logic [15:0] deskew_base, output bit clean [LANES]);
    logic [31:0] value;
    core_write(deskew_base + 16'h00, 32'h3);
    do core_read(deskew_base + 16'h04, value); while (value[0]);
    for (int word = 0; word < 3; word++) begin
      core_read(deskew_base + 16'h20 + 16'(word * 4), value);
      for (int j = 0; j < 4; j++) clean[4 * word + j] = value[8 * j +: 8] == 0;
    end
  endtask

  // No measurement running and every error count zero, as after a clk_core
  // reset and before any CONTROL start: STATUS bit 0 of both windows and
  // ERRORS0 to ERRORS2
  task automatic check_deskew_idle(input string name);
    logic [31:0] status [2];
    logic [31:0] errors [3];
    bit          answered;
    answered = 1'b1;
    core_read(BASE_DESKEW_A + 16'h04, status[0]);
    answered = answered && access_result[33:32] == 2'b10;
    core_read(BASE_DESKEW_B + 16'h04, status[1]);
    answered = answered && access_result[33:32] == 2'b10;
    for (int word = 0; word < 3; word++) begin
      core_read(BASE_DESKEW_A + 16'h20 + 16'(word * 4), errors[word]);
      answered = answered && access_result[33:32] == 2'b10;
    end
    check(answered && !status[0][0] && !status[1][0] && errors[0] == 0 && errors[1] == 0
          && errors[2] == 0, name,
          $sformatf("STATUS A %08h B %08h, ERRORS %08h %08h %08h", status[0], status[1],
                    errors[0], errors[1], errors[2]));
  endtask

  task automatic write_taps(input logic [15:0] deskew_base, input int taps [LANES]);
    logic [31:0] value;
    for (int word = 0; word < 3; word++)
      core_write(deskew_base + 16'h14 + 16'(word * 4),
                 {1'b0, 7'(taps[4*word+3]), 1'b0, 7'(taps[4*word+2]),
                  1'b0, 7'(taps[4*word+1]), 1'b0, 7'(taps[4*word])});
    do core_read(deskew_base + 16'h04, value); while (value[1]);
  endtask

  task automatic write_phase(input logic [15:0] deskew_base, input int phase);
    logic [31:0] value;
    core_write(deskew_base + 16'h2C, 32'(phase));
    do core_read(deskew_base + 16'h04, value); while (value[3]);
  endtask

  task automatic train(input logic [15:0] deskew_base, input logic [15:0] adc_base,
                       output int phase, output int taps [LANES], output bit slips [LANES]);
    bit          good [LANES][PHASE_STEPS];
    bit          clean [LANES];
    real         lane_centre [LANES];
    real         best_margin;
    int          zero [LANES];
    int          run_first [LANES];
    int          run_last [LANES];
    logic [7:0]  unused_read;
    logic [31:0] slip_word;

    adc_transfer(adc_base, 1'b0, 13'h00D, (inject == "wrong_pattern") ? 8'h00 : 8'h04, unused_read);
    core_write(deskew_base + 16'h08, 32'd256);
    core_write(deskew_base + 16'h30, 32'd0);
    zero = '{default: 0};
    write_taps(deskew_base, zero);

    // Phase sweep
    for (int step = 0; step < PHASE_STEPS; step += PHASE_STRIDE) begin
      write_phase(deskew_base, step);
      measure_errors(deskew_base, clean);
      for (int lane = 0; lane < LANES; lane++) good[lane][step] = clean[lane];
    end

    // Eye centre of each lane, from its longest clean run on the circular
    // axis, as a skew in steps between minus and plus one bit
    for (int lane = 0; lane < LANES; lane++) begin
      int best_start;
      int best_length;
      best_start  = 0;
      best_length = 0;
      for (int start = 0; start < PHASE_STEPS; start += PHASE_STRIDE) begin
        int length;
        length = 0;
        while (length < PHASE_STEPS
               && good[lane][(start + length) % PHASE_STEPS]) length += PHASE_STRIDE;
        if (length > best_length) begin
          best_length = length;
          best_start  = start;
        end
      end
      lane_centre[lane] = real'(best_start) + real'(best_length - PHASE_STRIDE) / 2.0;
      if (lane_centre[lane] >= PHASE_STEPS) lane_centre[lane] -= PHASE_STEPS;
      if (lane_centre[lane] >= BIT_STEPS)   lane_centre[lane] -= PHASE_STEPS;
    end

    // Receiver phase with the widest tap margin
    phase       = 0;
    best_margin = -1.0;
    for (int candidate = 0; candidate < PHASE_STEPS; candidate++) begin
      real margin;
      margin = 1.0e9;
      for (int lane = 0; lane < LANES; lane++) begin
        real delay;
        real lane_margin;
        lane_margin = -1.0;
        for (int slip = 0; slip < 2; slip++) begin
          delay = (real'(candidate) - lane_centre[lane] - real'(slip * BIT_STEPS)) * STEP_PS;
          if (delay >= 0.0 && delay <= 127.0 * TAP_PS) begin
            real edge_margin;
            edge_margin = (delay < 127.0 * TAP_PS - delay) ? delay : 127.0 * TAP_PS - delay;
            if (edge_margin > lane_margin) lane_margin = edge_margin;
          end
        end
        if (lane_margin < margin) margin = lane_margin;
      end
      if (margin > best_margin) begin
        best_margin = margin;
        phase       = candidate;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      real delay;
      slips[lane] = 1'b0;
      taps[lane]  = 0;
      for (int slip = 1; slip >= 0; slip--) begin
        delay = (real'(phase) - lane_centre[lane] - real'(slip * BIT_STEPS)) * STEP_PS;
        if (delay >= 0.0 && delay <= 127.0 * TAP_PS) begin
          slips[lane] = slip;
          taps[lane]  = int'(delay / TAP_PS);
        end
      end
    end

    slip_word = '0;
    for (int lane = 0; lane < LANES; lane++) slip_word[lane] = slips[lane];
    write_phase(deskew_base, phase);
    core_write(deskew_base + 16'h30, slip_word);

    // Tap sweep, every lane on its own axis
    run_first = '{default: -1};
    run_last  = '{default: -1};
    for (int tap = 0; tap < 128; tap += TAP_STRIDE) begin
      int sweep [LANES];
      sweep = '{default: tap};
      write_taps(deskew_base, sweep);
      measure_errors(deskew_base, clean);
      for (int lane = 0; lane < LANES; lane++)
        if (clean[lane] && (run_last[lane] < 0 || run_last[lane] == tap - TAP_STRIDE)) begin
          if (run_first[lane] < 0) run_first[lane] = tap;
          run_last[lane] = tap;
        end
    end
    for (int lane = 0; lane < LANES; lane++)
      if (run_first[lane] > 0 && run_last[lane] < 128 - TAP_STRIDE)
        taps[lane] = (run_first[lane] + run_last[lane]) / 2;

    if (inject == "skip_deskew") begin
      zero = '{default: 0};
      write_taps(deskew_base, zero);
      write_phase(deskew_base, 0);
      core_write(deskew_base + 16'h30, 32'd0);
    end else begin
      write_taps(deskew_base, taps);
    end
    $display("note deskew at %04h: phase %0d, best tap margin %0.0f ps", deskew_base, phase,
             best_margin);

    adc_transfer(adc_base, 1'b0, 13'h00D, 8'h00, unused_read);
  endtask

  // Offset of a lane's sampling point from the centre of its bit, in ps
  function automatic real centre_offset(input int phase, input int tap, input bit slip,
                                        input real skew);
    real offset;
    offset = real'(phase) * STEP_PS - real'(tap) * TAP_PS - skew - (slip ? PERIOD_PS / 2.0 : 0.0);
    return offset;
  endfunction

  // Set B's board delay by stopping its clock, and trim to match
  task automatic set_b_delay(input real delay_ps, input int trim);
    adc_b.running = 1'b0;
    wait_us(1.0);
    adc_b.delay_ps = delay_ps;
    adc_b.running  = 1'b1;
    wait (b_present);
    core_write(BASE_ALIGN, (inject == "no_trim") ? 32'd0 : 32'(trim));
    wait_core_cycles(64);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    logic [7:0]  byte_read;
    int          mark;
    int          at;
    bit          framing;
    int          found;

    // Lane skews up to one bit, wider than the tap range. Taken modulo one
    // bit, each receiver's lane centres fit within 2.7 ns.
    if (inject != "no_skew")
      for (int k = 0; k < LANES; k++) begin
        adc_a.skew_ps[k] = A_SKEWS[k];
        adc_b.skew_ps[k] = B_SKEWS[k];
      end
    adc_a.running = inject != "no_a";
    adc_b.running = inject != "no_b";
    adc_b.seed    = 7;

    if (inject == "gate_early") force dut.core_clock_enable = 1'b1;

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------
    fork
      wait (dut.core_alive === 1'b1);
      wait_us(200.0);
    join_any
    disable fork;
    check(dut.core_alive === 1'b1, "startup.core_alive");
    wait (rst_core === 1'b0);
    wait_core_cycles(50);
    $display("note ungated A PLL output shortest period %0.0f ps before lock", shortest_free);
    check(shortest_core > PERIOD_PS * 0.97, "startup.core_clock_at_most_88MHz",
          $sformatf("shortest %0.0f ps", shortest_core));
    fork
      wait (b_present === 1'b1);
      wait_us(20.0);
    join_any
    disable fork;
    check(b_present === 1'b1, "startup.b_present");
    adc_b.running = 1'b1;
    wait (b_present === 1'b1);
    check_deskew_idle("startup.deskew_idle");

    // ------------------------------------------------------------------------
    // ADC serial port
    // ------------------------------------------------------------------------
    begin
      logic [15:0] base_b;
      base_b = (inject == "serial_swap") ? BASE_ADC_A : BASE_ADC_B;
      if (inject == "spi_deaf") adc_a.registers[8'h01] = 8'h00;
      if (inject == "no_adc_reset") adc_b.ignore_reset = 1'b1;
      adc_transfer(BASE_ADC_A, 1'b1, 13'h001, 8'h00, byte_read);
      check(byte_read == 8'h4C, "serial.read_id_a", $sformatf("read %02h", byte_read));
      adc_transfer(base_b, 1'b0, 13'h014, 8'h5A, byte_read);
      check(adc_b.registers[8'h14] == 8'h5A, "serial.write_b",
            $sformatf("model holds %02h", adc_b.registers[8'h14]));
      adc_transfer(BASE_ADC_B, 1'b1, 13'h014, 8'h00, byte_read);
      check(byte_read == 8'h5A, "serial.read_back_b", $sformatf("read %02h", byte_read));
      check(adc_a.registers[8'h14] == 8'h00, "serial.a_untouched");
      ctrl_write(base_b, 32'h0000_0101);
      check(adc_b_reset === 1'b1, "serial.reset_pin");
      ctrl_write(base_b, 32'h0000_0100);
      adc_transfer(BASE_ADC_B, 1'b1, 13'h014, 8'h00, byte_read);
    end
    check(byte_read == 8'h00, "serial.reset_clears", $sformatf("read %02h", byte_read));

    // Fastest serial clock, half a period of one clk_ctrl cycle
    ctrl_write(BASE_ADC_A, 32'h0000_0000);
    foreach (FAST_READ_VALUES[k]) begin
      adc_a.registers[8'h54] = FAST_READ_VALUES[k];
      adc_transfer(BASE_ADC_A, 1'b1, 13'h154, 8'h00, byte_read);
      check(byte_read == FAST_READ_VALUES[k], "serial.read_fastest_clock",
            $sformatf("ADC drives %02h, read %02h", FAST_READ_VALUES[k], byte_read));
    end
    ctrl_write(BASE_ADC_A, 32'h0000_0100);

    // COMMAND bits 14:13 and 31:24 are not listed
    foreach (ADC_BASES[k]) begin
      logic [31:0] command;
      logic [31:0] status;
      ctrl_write(ADC_BASES[k] + 16'h04, 32'hFFFF_6ABC);
      do ctrl_read(ADC_BASES[k] + 16'h08, status); while (status[0]);
      ctrl_read(ADC_BASES[k] + 16'h04, command);
      check(access_result[33:32] == 2'b10 && command == 32'h00FF_0ABC, "serial.command_unlisted_bits",
            $sformatf("%04h read %08h", ADC_BASES[k] + 16'h04, command));
    end

    // ------------------------------------------------------------------------
    // Deskew
    // ------------------------------------------------------------------------
    measure(200);
    check(stats_a.value_errors > 0, "deskew.a_broken_before_training",
          $sformatf("%0d bad of %0d", stats_a.value_errors, stats_a.count));

    train(BASE_DESKEW_A, BASE_ADC_A, phase_a, centre_a, slip_a);
    train(BASE_DESKEW_B, BASE_ADC_B, phase_b, centre_b, slip_b);
    if (inject == "skew_moved")
      for (int k = 0; k < LANES; k++) adc_a.skew_ps[k] = adc_a.skew_ps[k] + PERIOD_PS / 4.0;

    for (int k = 0; k < LANES; k++) begin
      real offset_a;
      real offset_b;
      offset_a = centre_offset(phase_a, centre_a[k], slip_a[k], adc_a.skew_ps[k]);
      offset_b = centre_offset(phase_b, centre_b[k], slip_b[k], adc_b.skew_ps[k]);
      check(offset_a > -DESKEW_MARGIN_PS && offset_a < DESKEW_MARGIN_PS,
            $sformatf("deskew.a_centre_lane%0d", k),
            $sformatf("skew %0.0f ps, phase %0d tap %0d slip %0d, %0.0f ps from the centre",
                      adc_a.skew_ps[k], phase_a, centre_a[k], slip_a[k], offset_a));
      check(offset_b > -DESKEW_MARGIN_PS && offset_b < DESKEW_MARGIN_PS,
            $sformatf("deskew.b_centre_lane%0d", k),
            $sformatf("skew %0.0f ps, phase %0d tap %0d slip %0d, %0.0f ps from the centre",
                      adc_b.skew_ps[k], phase_b, centre_b[k], slip_b[k], offset_b));
    end

    measure(2000);
    check(stats_a.count >= 1990 && stats_a.value_errors == 0 && stats_a.sequence_errors == 0,
          "deskew.a_samples_clean",
          $sformatf("%0d samples %0d bad %0d out of sequence", stats_a.count,
                    stats_a.value_errors, stats_a.sequence_errors));
    check(stats_b.count >= 1990 && stats_b.value_errors == 0 && stats_b.sequence_errors == 0,
          "deskew.b_samples_clean",
          $sformatf("%0d samples %0d bad %0d out of sequence", stats_b.count,
                    stats_b.value_errors, stats_b.sequence_errors));
    if (inject == "phase_fault") begin
      force dut.u_align.offset_b_mod = 6'd5;
      measure(200);
      release dut.u_align.offset_b_mod;
    end
    check(stats_a.phase_errors == 0 && stats_b.phase_errors == 0, "stream.phase_is_ts_mod_44",
          $sformatf("%0d A and %0d B samples with a wrong phase", stats_a.phase_errors,
                    stats_b.phase_errors));

    // ------------------------------------------------------------------------
    // Alignment at several B delays
    // ------------------------------------------------------------------------
    for (int n = 0; n < 6; n++) begin
      real delay;
      int  trim;
      delay = B_DELAYS[n];
      trim  = int'($floor(delay / PERIOD_PS + 0.5));
      set_b_delay(delay, trim);
      measure(1000);
      check(stats_a.offset_changes == 0 && stats_b.offset_changes == 0 && stats_b.count > 900
            && offset_difference(stats_a.offset, stats_b.offset) >= -1
            && offset_difference(stats_a.offset, stats_b.offset) <= 1,
            $sformatf("align.delay_%0.0fps", delay),
            $sformatf("trim %0d A-B %0d samples", trim,
                      offset_difference(stats_a.offset, stats_b.offset)));
    end

    // ------------------------------------------------------------------------
    // B held at the synchronizer aperture with jitter
    // ------------------------------------------------------------------------
    // B's clock edges on A's: the board delay cancels the phase difference
    set_b_delay((inject == "off_aperture") ? PERIOD_PS / 2.0 : real'(phase_a - phase_b) * STEP_PS, 0);
    adc_b.jitter_ps = 40.0;
    wait_core_cycles(200);
    begin
      int fill_changes;
      logic [4:0] fill_previous;
      int realigns_before;
      mark            = record_mark(1'b0);
      realigns_before = realign_count;
      fill_changes    = 0;
      fill_previous   = dut.fifo_fill;
      for (int cycle = 0; cycle < 20000; cycle++) begin
        @(posedge clk_core);
        if (dut.fifo_fill != fill_previous) fill_changes++;
        fill_previous = dut.fifo_fill;
        if (inject == "jump_b" && cycle == 10000) adc_b.burst = 25;
      end
      found = count_records(1'b0, REC_SLIP, mark, at, framing);
      check(fill_changes > 20, "aperture.fill_flips_seen", $sformatf("%0d flips", fill_changes));
      check(found == 0, "aperture.no_slip_record", $sformatf("%0d SLIP records", found));
      check(realign_count == realigns_before, "aperture.no_realign",
            $sformatf("%0d realignments", realign_count - realigns_before));
    end
    adc_b.jitter_ps = 0.0;

    // ------------------------------------------------------------------------
    // Real slips: B runs fast for a few cycles, then B stops
    // ------------------------------------------------------------------------
    wait_core_cycles(100);
    mark = record_mark(1'b0);
    begin
      int realigns_before;
      int flushes_before;
      realigns_before = realign_count;
      flushes_before  = flush_count;
      if (inject != "no_slip") adc_b.burst = 25;
      wait_core_cycles(200);
      found = count_records(1'b0, REC_SLIP, mark, at, framing);
      check(found == 1 && record_word(1'b0, at)[17:16] == 2'd0 && framing,
            "slip.fill_change_writes_slip", $sformatf("%0d SLIP records", found));
      check(realign_count == realigns_before + 1 && flush_count == flushes_before + 1,
            "slip.fill_change_realigns");
    end

    mark = record_mark(1'b0);
    begin
      int realigns_before;
      realigns_before = realign_count;
      if (inject != "no_slip") adc_b.running = 1'b0;
      wait_us(3.0);
      check(b_present === 1'b0, "slip.b_absent_during_loss");
      adc_b.delay_ps = 0.0;
      adc_b.running  = inject != "b_dead";
      wait_us(10.0);
      check(b_present === 1'b1, "slip.b_back");
      found = count_records(1'b0, REC_SLIP, mark, at, framing);
      check(found == 1 && record_word(1'b0, at)[17:16] == 2'd1 && framing,
            "slip.loss_writes_slip", $sformatf("%0d SLIP records", found));
      found = count_records(1'b0, REC_RX_PRESENCE, mark, at, framing);
      check(found == 2 && record_word(1'b0, at)[17:16] == 2'b11, "slip.presence_records",
            $sformatf("%0d RX_PRESENCE records", found));
      check(realign_count == realigns_before + 1, "slip.loss_realigns");
    end
    core_write(BASE_ALIGN, 32'd0);
    measure(1000);
    check(stats_b.count > 900 && stats_b.value_errors == 0
          && offset_difference(stats_a.offset, stats_b.offset) >= -1
          && offset_difference(stats_a.offset, stats_b.offset) <= 1,
          "slip.aligned_after_loss",
          $sformatf("A-B %0d samples", offset_difference(stats_a.offset, stats_b.offset)));

    // ------------------------------------------------------------------------
    // Receiver A clock gap
    // ------------------------------------------------------------------------
    begin
      logic [11:0] offset_before;
      logic [63:0] ts_frozen;
      int          core_edges;
      int          flushes_before;
      int          resumes_before;
      int          ctrl_mark;
      real         gap_us;
      logic [31:0] advance;
      logic [31:0] uncertainty;
      logic [31:0] ticks;

      measure(200);
      offset_before  = stats_a.offset;
      flushes_before = flush_count;
      resumes_before = resume_count;
      ctrl_mark      = record_mark(1'b1);
      gap_us         = 23.7;

      adc_a.running = 1'b0;
      if (inject == "short_gap") begin
        #20000;
        adc_a.running = 1'b1;
      end
      if ($test$plusargs("trace")) $display("%0t A stopped, ts %0d", $realtime, ts_now);
      wait_us(2.0);
      ts_frozen  = ts_now;
      core_edges = 0;
      fork
        begin
          wait_us(gap_us - 3.0);
        end
        forever begin
          @(posedge clk_core);
          core_edges++;
        end
      join_any
      disable fork;
      check(core_edges == 0 && ts_now == ts_frozen, "gap.core_frozen",
            $sformatf("%0d core edges, ts moved %0d", core_edges, ts_now - ts_frozen));
      found = count_records(1'b1, REC_GAP_START, ctrl_mark, at, framing);
      check(found == 1 && framing && record_word(1'b1, at + 4)[0] == 1'b1
            && {record_word(1'b1, at + 2), record_word(1'b1, at + 1)} == ts_frozen,
            "gap.start_record", $sformatf("%0d GAP_START", found));
      if (inject == "gap_shift") adc_a.delay_ps = 40.0 * PERIOD_PS;
      adc_a.running = inject != "a_dead";
      if ($test$plusargs("trace")) $display("%0t A restarted", $realtime);
      wait_us(15.0);

      found = count_records(1'b1, REC_GAP_END, ctrl_mark, at, framing);
      check(found == 1 && framing, "gap.end_record", $sformatf("%0d GAP_END", found));
      ticks       = found == 1 ? record_word(1'b1, at + 3) : 0;
      advance     = found == 1 ? record_word(1'b1, at + 4) : 0;
      uncertainty = found == 1 ? record_word(1'b1, at + 5) : 0;
      check(found == 1 && longint'(uncertainty) == gap_bound(MONITOR_UNCERTAINTY, ticks),
            "gap.uncertainty_bound",
            $sformatf("%0d ticks, stated %0d, expected %0d", ticks, uncertainty,
                      gap_bound(MONITOR_UNCERTAINTY, ticks)));
      check(flush_count == flushes_before + 1 && resume_count == resumes_before + 1,
            "gap.flush_and_resume",
            $sformatf("%0d flush %0d resume", flush_count - flushes_before,
                      resume_count - resumes_before));
      check(shortest_core > PERIOD_PS * 0.97, "gap.core_clock_at_most_88MHz",
            $sformatf("shortest %0.0f ps", shortest_core));
      measure(500);
      check(stats_a.count > 450 && stats_a.value_errors == 0, "gap.samples_after");
      check(int'(uncertainty) > 0 && offset_difference(stats_a.offset, offset_before) <= int'(uncertainty)
            && offset_difference(stats_a.offset, offset_before) >= -int'(uncertainty),
            "gap.timestamp_continuous",
            $sformatf("advance %0d, error %0d samples, stated %0d", advance,
                      offset_difference(stats_a.offset, offset_before), uncertainty));
      check(stats_b.count > 450 && offset_difference(stats_a.offset, stats_b.offset) >= -1
            && offset_difference(stats_a.offset, stats_b.offset) <= 1, "gap.b_realigned",
            $sformatf("A-B %0d samples", offset_difference(stats_a.offset, stats_b.offset)));
    end

    // ------------------------------------------------------------------------
    // Receiver A clock gaps with the PLL running on after its reference
    // ------------------------------------------------------------------------
    dut.u_clock_gen.u_pll_core.run_on = (inject == "no_run_on") ? 0.0 : 500_000.0;
    for (int gap = 0; gap < FAST_GAPS; gap++) begin
      logic [11:0] offset_before;
      logic [63:0] ts_held;
      realtime     stop_time;
      realtime     hold_time;
      int          ctrl_mark;
      int          stale;
      int          hold_cycles;
      int          error;
      int          flushes_before;
      logic [31:0] uncertainty;
      logic [31:0] ticks;
      logic [31:0] flags;

      measure(200);
      offset_before  = stats_a.offset;
      flushes_before = flush_count;
      ctrl_mark      = record_mark(1'b1);

      // Stop at a different phase against clk_ctrl each time
      #(real'(gap) * 6_700.0 + 1_300.0);
      clear_stats(stats_a);
      watching = 1'b1;
      adc_a.running = 1'b0;
      if (inject == "slow_hold") force dut.a_clock_lost = 1'b0;
      fork
        wait (dut.core_hold === 1'b1);
        wait_us(3.0);
      join_any
      disable fork;
      hold_time = $realtime;
      ts_held   = ts_now;
      wait_us(2.0);
      watching = 1'b0;
      release dut.a_clock_lost;
      stop_time   = last_dco_edge;
      hold_cycles = int'($ceil((hold_time - stop_time) / PERIOD_PS));
      stale       = stats_a.sequence_errors;

      check(hold_cycles <= FAST_HOLD_BOUND, $sformatf("fast_gap%0d.held_within_bound", gap),
            $sformatf("core held %0d cycles after the last A edge, bound %0d", hold_cycles,
                      FAST_HOLD_BOUND));
      check(stale <= FAST_HOLD_BOUND, $sformatf("fast_gap%0d.stale_samples", gap),
            $sformatf("%0d stale samples", stale));

      wait_us(10.0 + 1.7 * gap);
      found = count_records(1'b1, REC_GAP_START, ctrl_mark, at, framing);
      flags = found == 1 ? record_word(1'b1, at + 4) : 0;
      check(found == 1 && framing && flags[2:0] == 3'b101
            && {record_word(1'b1, at + 2), record_word(1'b1, at + 1)} == ts_held
            && ts_held - last_dco_ts <= 64'(FAST_HOLD_BOUND),
            $sformatf("fast_gap%0d.start_record", gap),
            $sformatf("%0d GAP_START, flags %0h, ts %0d samples after the last A edge", found,
                      flags, ts_held - last_dco_ts));

      adc_a.running = 1'b1;
      wait_us(15.0);
      found = count_records(1'b1, REC_GAP_END, ctrl_mark, at, framing);
      ticks       = found == 1 ? record_word(1'b1, at + 3) : 0;
      uncertainty = found == 1 ? record_word(1'b1, at + 5) : 0;
      measure(300);
      error = offset_difference(stats_a.offset, offset_before);
      $display("note fast gap %0d: held after %0d cycles, %0d stale, advance %0d, timestamp error %0d samples",
               gap, hold_cycles, stale, found == 1 ? record_word(1'b1, at + 4) : 0, error);
      check(found == 1 && framing && flush_count == flushes_before + 1 && stats_a.count > 290
            && stats_a.value_errors == 0, $sformatf("fast_gap%0d.end_and_samples", gap),
            $sformatf("%0d GAP_END, %0d flushes", found, flush_count - flushes_before));
      check(found == 1 && longint'(uncertainty) == gap_bound(FAST_UNCERTAINTY, ticks),
            $sformatf("fast_gap%0d.uncertainty_bound", gap),
            $sformatf("%0d ticks, stated %0d, expected %0d", ticks, uncertainty,
                      gap_bound(FAST_UNCERTAINTY, ticks)));
      check(uncertainty > 0 && error >= -int'(uncertainty) && error <= int'(uncertainty),
            $sformatf("fast_gap%0d.timestamp_continuous", gap),
            $sformatf("error %0d samples, stated %0d", error, uncertainty));
    end
    dut.u_clock_gen.u_pll_core.run_on = 0.0;
    wait_us(5.0);

    // ------------------------------------------------------------------------
    // Domain resets, each alone in mid-traffic
    // ------------------------------------------------------------------------
    begin
      int          mark_shell;
      logic [63:0] ts_before;
      logic [31:0] taps;
      int          reset_domain;

      // Core
      mark_shell   = record_mark(1'b0);
      reset_domain = (inject == "wrong_domain") ? 3 : 0;
      ts_before    = ts_now;
      fork
        dut.u_shell_host.request_reset(reset_domain, 20);
      join_none
      wait (rst_core === 1'b1 || dut.rst_rxb === 1'b1);
      wait_core_cycles(2);
      check(rst_core === 1'b1, "reset_core.asserted");
      dut.u_shell_host.core_access(1'b0, BASE_ALIGN + 16'h10, 32'd0, access_result);
      check(access_result[33] == 1'b0, "reset_core.no_ack_in_reset");
      check(dut.shell_rec_valid === 1'b0 && samples_a.valid === 1'b0, "reset_core.ports_idle");
      if (inject != "early_access") wait (rst_core === 1'b0);
      core_read(BASE_ALIGN + 16'h10, value);
      check(access_result[33] && !access_result[32] && value[7:0] == 8'd3,
            "reset_core.first_access", $sformatf("read %08h", value));
      check(ts_now < ts_before, "reset_core.timestamp_restarts");
      check_deskew_idle("reset_core.deskew_idle");
      core_read(BASE_DESKEW_A + 16'h14, taps);
      check(taps[6:0] == 7'(centre_a[0]), "reset_core.taps_kept");
      core_read(BASE_DESKEW_A + 16'h2C, taps);
      core_read(BASE_DESKEW_A + 16'h30, value);
      check(taps == 32'(phase_a) && value[0] == slip_a[0], "reset_core.phase_and_slip_kept",
            $sformatf("phase %0d slip %03h", taps, value));
      wait_core_cycles(200);
      measure(500);
      check(stats_a.count > 490 && stats_a.value_errors == 0 && stats_b.count > 450
            && stats_b.value_errors == 0, "reset_core.streams_after");
      check(count_records(1'b0, REC_SLIP, mark_shell, at, framing) == 0 && framing,
            "reset_core.no_slip");
      wait_us(2.0);

      // Receiver B
      mark_shell   = record_mark(1'b0);
      reset_domain = (inject == "wrong_domain") ? 0 : 3;
      clear_stats(stats_a);
      clear_stats(stats_b);
      watching = 1'b1;
      dut.u_shell_host.request_reset(reset_domain, 20);
      wait_us(10.0);
      watching = 1'b0;
      check(stats_a.sequence_errors == 0 && stats_a.count > 800, "reset_rxb.a_undisturbed",
            $sformatf("%0d samples, %0d breaks", stats_a.count, stats_a.sequence_errors));
      check(b_present === 1'b1 && count_records(1'b0, REC_SLIP, mark_shell, at, framing) == 1,
            "reset_rxb.b_realigned");

      // SDRAM and host
      for (int domain = 1; domain <= 2; domain++) begin
        bit seen_reset;
        seen_reset = 1'b0;
        clear_stats(stats_a);
        watching = 1'b1;
        fork
          dut.u_shell_host.request_reset(domain, (inject == "sdram_stuck" && domain == 1) ? 100000 : 20);
        join_none
        repeat (2000) begin
          @(posedge clk_core);
          if ((domain == 1 ? dut.rst_sdram : dut.rst_host) === 1'b1) seen_reset = 1'b1;
        end
        watching = 1'b0;
        check(seen_reset && stats_a.sequence_errors == 0 && stats_a.count > 1900 && b_present,
              domain == 1 ? "reset_sdram.alone" : "reset_host.alone");
        if (domain == 1) check(dut.sdram_alive === 1'b1, "reset_sdram.alive_again");
      end
    end

    // ------------------------------------------------------------------------
    // Long gap of both receivers
    // ------------------------------------------------------------------------
    begin
      logic [11:0] offset_before;
      realtime     stop_time;
      int          ctrl_mark;
      int          error;
      longint      wall_ticks;
      logic [31:0] ticks;
      logic [31:0] uncertainty;

      wait_us(5.0);
      measure(200);
      offset_before = stats_a.offset;
      ctrl_mark     = record_mark(1'b1);
      stop_time     = $realtime;
      adc_a.running = 1'b0;
      adc_b.running = 1'b0;
      wait_us(LONG_GAP_US);
      adc_a.running = 1'b1;
      adc_b.running = 1'b1;
      wall_ticks    = longint'(($realtime - stop_time) / TICK_PS);
      wait_us(15.0);

      found       = count_records(1'b1, REC_GAP_END, ctrl_mark, at, framing);
      ticks       = found == 1 ? record_word(1'b1, at + 3) : 0;
      uncertainty = found == 1 ? record_word(1'b1, at + 5) : 0;
      measure(500);
      error = offset_difference(stats_a.offset, offset_before);

      // The count starts about 12 ticks after the stop and runs on through
      // the PLL's relock (18 ticks), 64 good ticks and 4 wake ticks
      check(found == 1 && framing && longint'(ticks) >= wall_ticks + 60
            && longint'(ticks) <= wall_ticks + 110, "long_gap.ticks",
            $sformatf("%0d GAP_END, %0d ticks, clocks stopped for %0d ticks", found, ticks,
                      wall_ticks));
      check(found == 1 && longint'(uncertainty) == gap_bound(MONITOR_UNCERTAINTY, ticks)
            && uncertainty > 32'(MONITOR_UNCERTAINTY + 10), "long_gap.uncertainty_bound",
            $sformatf("%0d ticks, stated %0d, expected %0d", ticks, uncertainty,
                      gap_bound(MONITOR_UNCERTAINTY, ticks)));
      check(stats_a.count > 450 && stats_a.value_errors == 0 && uncertainty > 0
            && error >= -int'(uncertainty) && error <= int'(uncertainty),
            "long_gap.timestamp_continuous",
            $sformatf("advance %0d, error %0d samples, stated %0d",
                      found == 1 ? record_word(1'b1, at + 4) : 0, error, uncertainty));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Progress trace
  initial if ($test$plusargs("trace"))
    forever begin
      wait_us(5.0);
      $display("%0t ok %b lock %b state %0d started %b enable %b rst %b%b%b%b alive %b b %b ts %0d",
               $realtime, dut.clock_ok, dut.lock_seen, dut.u_gap_control.state,
               dut.core_started, dut.core_clock_enable, rst_core, dut.rst_rxb, dut.rst_sdram,
               dut.rst_host, dut.core_alive, b_present, ts_now);
    end

  // Gap and alignment trace
  initial if ($test$plusargs("trace")) begin
    fork
      forever begin
        @(dut.u_gap_control.state);
        $display("%0t gap state %0d ticks %0d samples %0d", $realtime, dut.u_gap_control.state,
                 dut.u_gap_control.gap_ticks, dut.u_gap_control.gap_samples);
      end
      forever begin
        @(dut.core_hold);
        $display("%0t core hold %b ts %0d", $realtime, dut.core_hold, ts_now);
      end
      forever begin
        @(posedge clk_core);
        if (dut.fifo_start) $display("%0t fifo start fill %0d slip %b", $realtime, dut.fifo_fill,
                                     dut.u_align.slip);
      end
    join
  end

  // Watchdog
  initial begin
    wait_us(4000.0 + LONG_GAP_US);
    $display("FAIL watchdog simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
