// ============================================================================
// tb_top.sv
// Self-checking top-level testbench of hb_top
// ============================================================================

`timescale 1ps/1ps

module tb_top #(
  parameter int BUILD = 0
);

  import hb_pkg::*;

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [15:0] SYS_ID          = 16'h0000;
  localparam logic [15:0] SYS_BUILD       = 16'h0004;
  localparam logic [15:0] SYS_SCRATCH     = 16'h0008;
  localparam logic [15:0] SYS_RESET       = 16'h000C;
  localparam logic [15:0] SYS_STATUS      = 16'h0010;
  localparam logic [15:0] SYS_TICKS       = 16'h0014;
  localparam logic [15:0] CLK_STATUS      = 16'h0040;
  localparam logic [15:0] CLK_GAPS        = 16'h0044;
  localparam logic [15:0] CLK_LAST_GAP    = 16'h0048;
  localparam logic [15:0] CLK_UNCERTAINTY = 16'h004C;
  localparam logic [15:0] ADC_CONTROL     = 16'h0080;
  localparam logic [15:0] ADC_COMMAND     = 16'h0084;
  localparam logic [15:0] ADC_STATUS      = 16'h0088;
  localparam logic [15:0] ALIGN_TRIM      = 16'h1000;
  localparam logic [15:0] ALIGN_CONTROL   = 16'h1004;
  localparam logic [15:0] ALIGN_STATUS    = 16'h1008;
  localparam logic [15:0] ALIGN_COUNTS    = 16'h100C;
  localparam logic [15:0] ALIGN_LATENCY   = 16'h1010;
  localparam logic [15:0] DESKEW_CONTROL  = 16'h1040;
  localparam logic [15:0] DESKEW_STATUS   = 16'h1044;
  localparam logic [15:0] DESKEW_SAMPLES  = 16'h1048;
  localparam logic [15:0] DESKEW_PATTERN0 = 16'h104C;
  localparam logic [15:0] DESKEW_PATTERN1 = 16'h1050;
  localparam logic [15:0] DESKEW_TAPS     = 16'h1054;
  localparam logic [15:0] DESKEW_ERRORS   = 16'h1060;
  localparam logic [15:0] DEMOD_A_ALT     = 16'h1100;
  localparam logic [15:0] DEMOD_A_PACKETS = 16'h110C;
  localparam logic [15:0] COMB_MATCHED    = 16'h1204;
  localparam logic [15:0] COMB_SINGLES    = 16'h1208;
  localparam logic [15:0] COMB_QUEUE_DROP = 16'h120C;
  localparam logic [15:0] COMB_INPUT_DROP = 16'h1210;
  localparam logic [15:0] FOLLOW_STATUS   = 16'h1304;
  localparam logic [15:0] FOLLOW_CREATED  = 16'h1310;
  localparam logic [15:0] FOLLOW_RELEASED = 16'h1314;
  localparam logic [15:0] RECORDS_KEPT    = 16'h1700;
  localparam logic [15:0] RING_FILL       = 16'h2000;
  localparam logic [15:0] RING_DROPPED    = 16'h2004;
  localparam logic [15:0] RING_WRITE      = 16'h2008;
  localparam logic [15:0] RING_READ       = 16'h200C;
  localparam logic [15:0] RING_STATUS     = 16'h2010;
  localparam logic [15:0] RING_SIZE       = 16'h2014;
  localparam logic [15:0] UNMAPPED_CTRL   = 16'h0FF0;

  // Second receiver's ADC and deskew blocks
  localparam logic [15:0] B_OFFSET        = 16'h0040;

  localparam logic [31:0] ID_VALUE        = 32'h4842_4C45;
  localparam logic [31:0] RING_WORDS      = 32'h0080_0000;
  localparam logic [11:0] PATTERN_0       = 12'hA5C;
  localparam logic [11:0] PATTERN_1       = 12'h5A3;
  localparam int          TAP_PS          = 25;
  localparam int          TAPS            = 128;

  localparam real    SAMPLE_PS    = 1.0e12 / 88.0e6;
  localparam longint DCO_LEAD_PS  = 450;

  // The DCO edge lies DCO_LAG_PS after the lanes' nominal transition. The
  // taps only delay data, so every lane must lead its DCO edge by less than
  // the 3.2 ns tap range for an edge of its error-free window to be found.
  localparam int DCO_LAG_PS = 1500;

  // Lane skews in ps about the nominal transition, later positive
  localparam int LEAD_A [12] = '{-437, -311, -188, -62, 37, 118, 209, 286, 353, 404, -263, 161};
  localparam int LEAD_B [12] = '{-402, -276, -141, -19, 71, 143, 232, 309, 388, 443, -227, 188};

  // With lanes_aligned every lane leads its DCO edge by the same amount and
  // its tap is 0. A receiver's lanes then change in one time step and the
  // DELAYF model starts no delay thread per edge, so the simulation runs
  // about 2.3 times faster. Deskew is not exercised in that mode.
  localparam int ALIGNED_LEAD_PS = 1490;

  // ==========================================================================
  // Ports of the image
  // ==========================================================================
  logic        adc_a_dco;
  logic [11:0] adc_a_data;
  logic        adc_a_sclk, adc_a_csb, adc_a_reset;
  wire         adc_a_sdio;
  logic        adc_b_dco;
  logic [11:0] adc_b_data;
  logic        adc_b_sclk, adc_b_csb, adc_b_reset;
  wire         adc_b_sdio;
  logic        osc_25m;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  logic        ft_clk;
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  logic        ft_txe_n, ft_rxf_n, ft_wr_n, ft_rd_n, ft_oe_n, ft_reset_n;
  wire         ft_wakeup_n;
  wire  [1:0]  ft_gpio;
  logic [3:0]  led;

  pullup (adc_a_sdio);
  pullup (adc_b_sdio);
  pullup (ft_wakeup_n);
  pullup (ft_gpio[0]);
  pullup (ft_gpio[1]);

  hb_top #(
    .BUILD (build_e'(BUILD))
  ) dut (
    .adc_a_dco, .adc_a_data, .adc_a_sclk, .adc_a_sdio, .adc_a_csb, .adc_a_reset,
    .adc_b_dco, .adc_b_data, .adc_b_sclk, .adc_b_sdio, .adc_b_csb, .adc_b_reset,
    .osc_25m,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .ft_clk, .ft_data, .ft_be, .ft_txe_n, .ft_rxf_n, .ft_wr_n, .ft_rd_n, .ft_oe_n,
    .ft_reset_n, .ft_wakeup_n, .ft_gpio,
    .led
  );

  // ==========================================================================
  // Board models
  // ==========================================================================
  logic stall;
  logic link_reset;
  logic sdram_restart;
  int   busy_now;
  int   ready_now;

  tb_sdram u_sdram (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a),
    .dqm (sdram_dqm), .dq (sdram_dq), .restart (sdram_restart)
  );

  tb_bridge u_bridge (
    .ft_clk, .ft_data, .ft_be, .ft_txe_n, .ft_rxf_n, .ft_wr_n, .ft_rd_n, .ft_oe_n,
    .ft_reset_n, .stall, .link_reset,
    .busy_cycles (busy_now), .ready_cycles (ready_now), .burst_seed (seed)
  );

  logic        test_mode [2];
  logic [11:0] pattern_a [2];
  logic [11:0] pattern_b [2];

  tb_adc_serial u_serial_a (
    .sclk (adc_a_sclk), .csb (adc_a_csb), .sdio (adc_a_sdio), .adc_reset (adc_a_reset),
    .test_mode (test_mode[0]), .pattern (pattern_a)
  );

  tb_adc_serial u_serial_b (
    .sclk (adc_b_sclk), .csb (adc_b_csb), .sdio (adc_b_sdio), .adc_reset (adc_b_reset),
    .test_mode (test_mode[1]), .pattern (pattern_b)
  );

  // Domain resets seen from outside the RTL, for the link and SDRAM models.
  // Only a clk_host reset can cut an upstream record, because the bridge
  // sends committed words only and a clk_sdram reset keeps them.
  assign link_reset    = dut.u_shell.rst_host;
  assign sdram_restart = dut.u_shell.rst_sdram;

  // ==========================================================================
  // Case settings
  // ==========================================================================
  string  case_dir;
  string  host_file;
  int     samples;
  int     train;
  longint b_offset_ps;
  int     b_jitter_ps;
  int     b_wander_ps;
  int     drift_ps;
  real    osc_ppm;
  real    osc_period_ps;
  real    ft_ppm;
  int     stall_at;
  int     stall_samples;
  int     stall_fill;
  int     gap_at;
  int     gap_us;
  int     gap_b_only;
  int     reset_at;
  string  reset_alone;
  int     reset_stall_us;
  string  b_delays;
  int     timeout_ms;
  int     excuse_back;
  int     seed;
  int     lanes_aligned;
  int     gap_fast;
  int     host_busy_cycles;
  int     host_ready_cycles;
  int     clock_stop_at;
  int     clock_stop_us;
  int     clock_stop_words;
  int     clock_stop_taken;
  int     split_write_at;
  int     split_hold_us;
  int     split_stop_us;
  int     split_return_us;
  int     prelock_at;
  int     prelock_in_record;
  int     prelock_stop_edges;
  int     prelock_stop_us;
  int     prelock_data_waiting;
  int     prelock_return_us;
  int     prelock_stops;
  int     prelock_tag;
  int     prelock_data;
  int     descriptors;

  int     skew_ps [2][12];
  int     tap_centre [2][12];

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("host_file=%s", host_file)) host_file = "host.txt";
    if (!$value$plusargs("samples=%d", samples)) samples = 0;
    if (!$value$plusargs("train=%d", train)) train = 0;
    if (!$value$plusargs("b_offset_ps=%d", b_offset_ps)) b_offset_ps = 29_650;
    if (!$value$plusargs("b_jitter_ps=%d", b_jitter_ps)) b_jitter_ps = 0;
    if (!$value$plusargs("b_wander_ps=%d", b_wander_ps)) b_wander_ps = 40;
    if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 120;
    if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 30.0;
    if (!$value$plusargs("osc_period_ps=%f", osc_period_ps)) osc_period_ps = 0.0;
    if (!$value$plusargs("ft_ppm=%f", ft_ppm)) ft_ppm = -25.0;
    if (!$value$plusargs("stall_at=%d", stall_at)) stall_at = -1;
    if (!$value$plusargs("stall_samples=%d", stall_samples)) stall_samples = 0;
    if (!$value$plusargs("stall_fill=%d", stall_fill)) stall_fill = 1;
    if (!$value$plusargs("gap_at=%d", gap_at)) gap_at = -1;
    if (!$value$plusargs("gap_us=%d", gap_us)) gap_us = 300;
    if (!$value$plusargs("gap_b_only=%d", gap_b_only)) gap_b_only = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("reset_alone=%s", reset_alone)) reset_alone = "";
    if (!$value$plusargs("reset_stall_us=%d", reset_stall_us)) reset_stall_us = 0;
    if (!$value$plusargs("b_delays=%s", b_delays)) b_delays = "";
    if (!$value$plusargs("timeout_ms=%d", timeout_ms)) timeout_ms = 60;
    if (!$value$plusargs("excuse_back=%d", excuse_back)) excuse_back = 40_000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes_aligned=%d", lanes_aligned)) lanes_aligned = 0;
    if (!$value$plusargs("gap_fast=%d", gap_fast)) gap_fast = 0;
    if (!$value$plusargs("host_busy_cycles=%d", host_busy_cycles)) host_busy_cycles = 0;
    if (!$value$plusargs("host_ready_cycles=%d", host_ready_cycles)) host_ready_cycles = 0;
    if (!$value$plusargs("clock_stop_at=%d", clock_stop_at)) clock_stop_at = -1;
    if (!$value$plusargs("clock_stop_us=%d", clock_stop_us)) clock_stop_us = 30;
    if (!$value$plusargs("clock_stop_words=%d", clock_stop_words)) clock_stop_words = 8;
    if (!$value$plusargs("clock_stop_taken=%d", clock_stop_taken)) clock_stop_taken = 4;
    if (!$value$plusargs("split_write_at=%d", split_write_at)) split_write_at = -1;
    if (!$value$plusargs("split_hold_us=%d", split_hold_us)) split_hold_us = 20;
    if (!$value$plusargs("split_stop_us=%d", split_stop_us)) split_stop_us = 10;
    if (!$value$plusargs("split_return_us=%d", split_return_us)) split_return_us = 3;
    if (!$value$plusargs("prelock_at=%d", prelock_at)) prelock_at = -1;
    if (!$value$plusargs("prelock_in_record=%d", prelock_in_record)) prelock_in_record = 0;
    if (!$value$plusargs("prelock_stop_edges=%d", prelock_stop_edges)) prelock_stop_edges = 0;
    if (!$value$plusargs("prelock_stop_us=%d", prelock_stop_us)) prelock_stop_us = 10;
    if (!$value$plusargs("prelock_data_waiting=%d", prelock_data_waiting)) prelock_data_waiting = 0;
    if (!$value$plusargs("prelock_return_us=%d", prelock_return_us)) prelock_return_us = 3;
    if (!$value$plusargs("prelock_stops=%d", prelock_stops)) prelock_stops = 1;
    if (!$value$plusargs("prelock_tag=%h", prelock_tag)) prelock_tag = 'h3C;
    if (!$value$plusargs("prelock_data=%h", prelock_data)) prelock_data = 'h8099_0008;
    if (!$value$plusargs("descriptors=%d", descriptors)) descriptors = 0;
    void'($urandom(seed));

    for (int k = 0; k < 12; k++) begin
      skew_ps[0][k] = int'(DCO_LEAD_PS) + DCO_LAG_PS - lane_lead(0, k);
      skew_ps[1][k] = int'(DCO_LEAD_PS) + DCO_LAG_PS - lane_lead(1, k);
    end

    // Centre of the error-free tap window of each lane. A lane leading its
    // DCO edge by L ps is captured cleanly from tap 0 up to the last tap
    // below L, so the window is 0 to (L - 1) / 25.
    for (int rx = 0; rx < 2; rx++)
      for (int k = 0; k < 12; k++)
        tap_centre[rx][k] = lanes_aligned ? 0 : ((lane_lead(rx, k) - 1) / TAP_PS) / 2;
  end

  function automatic int lane_lead(int rx, int k);
    if (lanes_aligned) return ALIGNED_LEAD_PS;
    return DCO_LAG_PS - (rx ? LEAD_B[k] : LEAD_A[k]);
  endfunction

  // ==========================================================================
  // Results file
  // ==========================================================================
  int passes;
  int failures;
  int result_file;
  int stream_file;
  int descriptor_file = 0;

  function automatic void check(string name, bit ok, string detail = "");
    if (ok) passes++;
    else begin
      failures++;
      $display("[%0t] FAIL %s %s", $time, name, detail);
    end
    $fdisplay(result_file, "CHECK %s %s %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  function automatic void note(string text);
    $fdisplay(result_file, "%s", text);
  endfunction

  // ==========================================================================
  // Stimulus files
  // ==========================================================================
  bit [23:0] file_samples [2][];

  task automatic load_samples(int rx);
    int    handle;
    int    count;
    int    i_value;
    int    q_value;
    string path;
    path = {case_dir, rx ? "/samples_b.txt" : "/samples_a.txt"};
    file_samples[rx] = new[samples];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      check("stimulus_file", 0, path);
      return;
    end
    count = 0;
    while (count < samples && $fscanf(handle, "%h %h", i_value, q_value) == 2) begin
      file_samples[rx][count] = {i_value[11:0], q_value[11:0]};
      count++;
    end
    $fclose(handle);
    check(rx ? "stimulus_file_b" : "stimulus_file_a", count == samples,
          $sformatf("%0d of %0d samples", count, samples));
  endtask

  // ==========================================================================
  // Reference clocks
  // ==========================================================================
  initial begin
    real edge_time;
    real period;
    osc_25m = 1'b0;
    edge_time = 3_000.0;
    // A case that sets osc_period_ps runs the oscillator at exactly that
    // period, without the slow wander of the default
    forever begin
      if (osc_period_ps > 0.0) period = osc_period_ps;
      else period = 40_000.0 / (1.0 + (osc_ppm + 2.0 * $sin(edge_time / 1.0e9)) * 1.0e-6);
      #(longint'(edge_time) - $time);
      osc_25m = 1'b1;
      #(longint'(edge_time + period / 2.0) - $time);
      osc_25m = 1'b0;
      edge_time = edge_time + period;
    end
  end

  // A stop of the bridge clock drops rising edges and keeps the phase
  logic ft_stopped = 1'b0;

  initial begin
    real edge_time;
    real period;
    ft_clk = 1'b0;
    edge_time = 1_700.0;
    period = 10_000.0 / (1.0 + ft_ppm * 1.0e-6);
    forever begin
      #(longint'(edge_time) - $time);
      if (!ft_stopped) ft_clk = 1'b1;
      #(longint'(edge_time + period / 2.0) - $time);
      ft_clk = 1'b0;
      edge_time = edge_time + period;
    end
  end

  // ==========================================================================
  // Receivers
  //   Each receiver sends air sample n on DCO cycle n. Lane k changes
  //   DCO_LEAD_PS plus its skew after the start of the bit, and the DCO edge
  //   a further DCO_LAG_PS later, so every lane leads its edge by 1.06 to
  //   1.94 ns. Receiver B runs b_offset_ps behind A plus its own wander and
  //   jitter.
  // ==========================================================================
  longint air_index [2];
  longint last_sent [2];
  longint a_edge_time;
  longint a_edge_ts;
  logic   rx_stopped [2];
  longint file_start;
  logic   preroll;

  function automatic bit [23:0] air_sample(int rx, longint n);
    if (test_mode[rx]) begin
      logic [11:0] word;
      word = rx ? pattern_b[n % 2] : pattern_a[n % 2];
      return {word, word};
    end
    if (file_start >= 0 && n >= file_start && n < file_start + samples)
      return file_samples[rx][n - file_start];
    if (preroll) return {n[11:0], n[23:12]};
    return 24'h0;
  endfunction

  task automatic run_receiver(int rx);
    int     order [13];
    int     offset [13];
    longint n;
    real    base;
    int     jitter;
    bit [23:0] value;

    // Events of one half period in time order, 12 lanes and the DCO
    for (int k = 0; k < 12; k++) begin
      order[k] = k;
      offset[k] = skew_ps[rx][k];
    end
    order[12] = 12;
    offset[12] = int'(DCO_LEAD_PS) + DCO_LAG_PS;
    for (int i = 0; i < 13; i++)
      for (int j = i + 1; j < 13; j++)
        if (offset[j] < offset[i]) begin
          int t;
          t = offset[i]; offset[i] = offset[j]; offset[j] = t;
          t = order[i]; order[i] = order[j]; order[j] = t;
        end

    n = 0;
    forever begin
      base = 20_000.0 + n * SAMPLE_PS + drift_ps * $sin(n / 30_000.0);
      if (rx == 1) begin
        jitter = 0;
        if (b_jitter_ps > 0) begin
          jitter = $urandom_range(2 * b_jitter_ps);
          jitter = jitter - b_jitter_ps;
        end
        base = base + b_offset_ps + b_wander_ps * $sin(n / 7_100.0) + jitter;
      end
      air_index[rx] = n;
      if (longint'(base) < $time || rx_stopped[rx]) begin
        if (longint'(base) > $time) #(longint'(base) - $time);
        n++;
        continue;
      end
      value = air_sample(rx, n);
      last_sent[rx] = n;
      for (int half = 0; half < 2; half++) begin
        longint start;
        start = longint'(base + half * SAMPLE_PS / 2.0);
        // Lanes that keep their level are passed over without a wait
        for (int e = 0; e < 13; e++) begin
          logic lane_bit;
          lane_bit = 1'b0;
          if (order[e] != 12) begin
            lane_bit = half ? value[order[e]] : value[12 + order[e]];
            if (lane_bit == (rx ? adc_b_data[order[e]] : adc_a_data[order[e]])) continue;
          end
          if (start + offset[e] > $time) #(start + offset[e] - $time);
          if (order[e] == 12) begin
            if (rx == 0) adc_a_dco = (half == 0);
            else         adc_b_dco = (half == 0);
            if (rx == 0 && half == 0) begin
              a_edge_time = $time;
              a_edge_ts   = longint'(dut.ts_now);
            end
          end else begin
            if (rx == 0) adc_a_data[order[e]] = lane_bit;
            else         adc_b_data[order[e]] = lane_bit;
          end
        end
      end
      n++;
    end
  endtask

  // ==========================================================================
  // Capture monitors
  //   The image's sample streams are matched against what each receiver
  //   sent: the preroll counter gives the offset between timestamp and air
  //   index, and the file gives ts0 and checks capture bit for bit.
  // ==========================================================================
  localparam int CAPTURE_STAGES = 3;

  // The core is held at most this many clk_core cycles after receiver A's
  // last rising DCO edge
  localparam int FAST_HOLD_CYCLES = 10;

  longint preroll_offset [2];
  longint preroll_seen [2];
  longint last_ts [2];
  logic   last_valid [2];
  int     phase_errors [2];
  string  phase_first [2];

  longint ts0 [2];
  longint file_offset [2];
  longint track_index [2];
  int     track_state [2];
  int     capture_errors [2];
  string  capture_first [2];
  longint tracked [2];
  bit [23:0] history [2][4];
  longint history_ts [2][4];
  int     history_count [2];
  int     seek_window [2];
  int     stale_samples [2];
  longint segment_count [2];

  initial begin
    for (int rx = 0; rx < 2; rx++) begin
      preroll_offset[rx] = 0;
      preroll_seen[rx] = 0;
      last_ts[rx] = -1;
      last_valid[rx] = 1'b0;
      phase_errors[rx] = 0;
      phase_first[rx] = "";
      ts0[rx] = -1;
      file_offset[rx] = 0;
      track_index[rx] = 0;
      track_state[rx] = 0;
      capture_errors[rx] = 0;
      capture_first[rx] = "";
      tracked[rx] = 0;
      history_count[rx] = 0;
      seek_window[rx] = 0;
      stale_samples[rx] = 0;
      segment_count[rx] = 0;
    end
  end

  function automatic longint find_in_file(int rx, longint centre, int window);
    for (longint k = centre - window; k <= centre + window; k++) begin
      bit match;
      if (k < 0 || k + 4 > samples) continue;
      match = 1'b1;
      for (int j = 0; j < 4; j++)
        if (file_samples[rx][k + j] != history[rx][j]) match = 1'b0;
      if (match) return k;
    end
    return -1;
  endfunction

  longint samples_after_edge;

  task automatic monitor(int rx, sample_stream_t stream);
    bit [23:0] value;
    longint    ts;
    if (rx == 0 && stream.valid && rx_stopped[0] && $time > a_edge_time + longint'(SAMPLE_PS))
      samples_after_edge++;
    if (!stream.valid) begin
      last_valid[rx] = 1'b0;
      if (track_state[rx] == 2) begin
        track_state[rx] = 1;
        seek_window[rx] = 3000;
        history_count[rx] = 0;
      end
      return;
    end
    value = {stream.sample.i, stream.sample.q};
    ts = longint'(stream.ts);

    if (!stream.ts[63] && stream.phase != 6'(stream.ts % 64'd44)) begin
      phase_errors[rx]++;
      if (phase_first[rx] == "")
        phase_first[rx] = $sformatf("ts %0d phase %0d", ts, stream.phase);
    end

    // Preroll counter
    if (preroll && (file_start < 0 || air_index[rx] < file_start)) begin
      longint n;
      n = air_index[rx] - ((air_index[rx] - longint'({value[11:0], value[23:12]})) & 24'hFFFFFF);
      preroll_offset[rx] = ts - n;
      preroll_seen[rx]++;
    end

    // File: seek, then track
    if (file_start >= 0 && track_state[rx] != 3) begin
      if (track_state[rx] == 2 && last_valid[rx] && ts != last_ts[rx] + 1) begin
        track_state[rx] = 1;
        seek_window[rx] = 3000;
        history_count[rx] = 0;
      end
      case (track_state[rx])
        0: begin
          if (history_count[rx] < 4 && (history_count[rx] == 0 ? value == file_samples[rx][0]
              : value == file_samples[rx][history_count[rx]] && ts == history_ts[rx][history_count[rx] - 1] + 1)) begin
            history[rx][history_count[rx]] = value;
            history_ts[rx][history_count[rx]] = ts;
            history_count[rx]++;
            if (history_count[rx] == 4) begin
              ts0[rx] = history_ts[rx][0];
              file_offset[rx] = ts0[rx];
              track_index[rx] = 4;
              track_state[rx] = 2;
              tracked[rx] = 4;
            end
          end else history_count[rx] = (value == file_samples[rx][0]) ? 1 : 0;
          if (history_count[rx] == 1 && value == file_samples[rx][0]) begin
            history[rx][0] = value;
            history_ts[rx][0] = ts;
          end
        end
        // A stopped receiver's FIFO is read on until the loss is seen and
        // replays old entries, which are counted and never taken as a restart
        1: if (rx_stopped[rx]) begin
          history_count[rx] = 0;
          stale_samples[rx]++;
        end else begin
          if (history_count[rx] > 0 && ts != history_ts[rx][history_count[rx] - 1] + 1)
            history_count[rx] = 0;
          history[rx][history_count[rx]] = value;
          history_ts[rx][history_count[rx]] = ts;
          history_count[rx]++;
          if (history_count[rx] == 4) begin
            longint centre;
            longint found;
            centre = air_index[rx] - file_start - 8;
            found = find_in_file(rx, centre, seek_window[rx]);
            if (found >= 0) begin
              file_offset[rx] = history_ts[rx][0] - found;
              track_index[rx] = found + 4;
              track_state[rx] = 2;
              segment_count[rx]++;
              note($sformatf("SEGMENT %s %0d %0d", rx ? "B" : "A", found, file_offset[rx]));
              if (rx == 1 && track_state[0] == 2)
                check("segment_agreement", file_offset[1] - file_offset[0] >= -1
                                           && file_offset[1] - file_offset[0] <= 1,
                      $sformatf("B offset %0d, A offset %0d", file_offset[1], file_offset[0]));
            end else begin
              for (int j = 0; j < 3; j++) begin
                history[rx][j] = history[rx][j + 1];
                history_ts[rx][j] = history_ts[rx][j + 1];
              end
              history_count[rx] = 3;
            end
          end
        end
        2: begin
          if (track_index[rx] >= samples) track_state[rx] = 3;
          else if (file_start + track_index[rx] > last_sent[rx]
                   - (rx_stopped[rx] ? longint'(CAPTURE_STAGES) : 0)) begin
            // The receiver stopped before this sample left the capture
            // registers, which hold the last samples once its DCO stops
            track_state[rx] = 1;
            seek_window[rx] = 3000;
            history_count[rx] = 0;
          end else begin
            if (value != file_samples[rx][track_index[rx]]) begin
              capture_errors[rx]++;
              if (capture_first[rx] == "")
                capture_first[rx] = $sformatf("index %0d ts %0d got %06x want %06x",
                                              track_index[rx], ts, value,
                                              file_samples[rx][track_index[rx]]);
            end
            if (ts != file_offset[rx] + track_index[rx]) begin
              capture_errors[rx]++;
              if (capture_first[rx] == "")
                capture_first[rx] = $sformatf("index %0d ts %0d, offset moved", track_index[rx], ts);
            end
            track_index[rx]++;
            tracked[rx]++;
          end
        end
        default: ;
      endcase
    end
    last_ts[rx] = ts;
    last_valid[rx] = 1'b1;
  endtask

  always @(posedge dut.clk_core) begin
    monitor(0, dut.samples_a);
    monitor(1, dut.samples_b);
  end

  // ==========================================================================
  // Ports in reset
  //   Every case watches each domain's ports while the logic behind them is
  //   in reset. A transfer is taken at an edge where valid and ready are
  //   both high before the edge.
  // ==========================================================================
  localparam int CORE  = 0;
  localparam int RXB   = 1;
  localparam int SDRAM = 2;
  localparam int HOST  = 3;
  localparam int CTRL  = 4;

  localparam string DOMAIN_NAMES [5] = '{"core", "rxb", "sdram", "host", "ctrl"};

  int     reset_cycles [5];
  int     port_errors [5];
  string  port_first [5];
  int     sdram_clock_edges;
  logic   rxb_reset_before;
  logic [4:0] unit_reset_seen = '0;

  initial begin
    for (int d = 0; d < 5; d++) begin
      reset_cycles[d] = 0;
      port_errors[d] = 0;
      port_first[d] = "";
    end
    sdram_clock_edges = 0;
    rxb_reset_before = 1'b0;
  end

  function automatic void port_taken(int domain, bit taken, string port);
    if (!taken) return;
    port_errors[domain]++;
    if (port_first[domain] == "") port_first[domain] = $sformatf("%s at %0t ps", port, $time);
    if (port_errors[domain] <= 8)
      $display("[%0t] %s port open in reset: %s", $time, DOMAIN_NAMES[domain], port);
  endfunction

  always @(posedge dut.clk_core) begin
    if (dut.u_shell.rst_core) begin
      reset_cycles[CORE]++;
      port_taken(CORE, dut.samples_a.valid || dut.samples_b.valid, "sample stream valid");
      port_taken(CORE, dut.u_shell.sample_b_valid, "B FIFO read valid");
      port_taken(CORE, dut.pkt_desc_valid && dut.pkt_desc_ready, "descriptor into the shell");
      port_taken(CORE, dut.pay_valid && dut.pay_ready, "payload word into the shell");
      port_taken(CORE, dut.core_rec_valid && dut.core_rec_ready, "core record into the shell");
      port_taken(CORE, dut.u_shell.u_shell_host.pkt_desc_valid
                 && dut.u_shell.u_shell_host.pkt_desc_ready, "descriptor into the record builder");
      port_taken(CORE, dut.u_shell.u_shell_host.pay_valid && dut.u_shell.u_shell_host.pay_ready,
                 "payload word into the record builder");
      port_taken(CORE, dut.u_shell.u_shell_host.core_rec_valid
                 && dut.u_shell.u_shell_host.core_rec_ready, "core record into the record builder");
      port_taken(CORE, dut.u_shell.u_shell_host.shell_rec_valid
                 && dut.u_shell.u_shell_host.shell_rec_ready, "shell record into the record builder");
      port_taken(CORE, dut.u_shell.u_shell_host.core_buffer.write, "crossing buffer write");
      port_taken(CORE, dut.u_shell.u_shell_host.core_bus_req.strobe, "register request");
    end

    // Units inside hb_core reset on the clock from their own copies of the
    // reset, so their outputs are checked from the second edge of it
    if (unit_reset_seen[0]) port_taken(CORE, dut.u_core.bins_a.valid, "channelizer A bin-sample");
    if (unit_reset_seen[1]) port_taken(CORE, dut.u_core.bins_b.valid, "channelizer B bin-sample");
    if (unit_reset_seen[2]) port_taken(CORE, dut.u_core.desc_a_valid, "demodulator A descriptor");
    if (unit_reset_seen[3]) port_taken(CORE, dut.u_core.desc_b_valid, "demodulator B descriptor");
    if (unit_reset_seen[4] || dut.u_core.u_follower.init_busy)
      port_taken(CORE, dut.u_core.slice_desc_valid && dut.u_core.slice_desc_ready,
                 "follower descriptor during its slot sweep");
    unit_reset_seen = {dut.u_core.rst_unit_follower, dut.u_core.rst_unit_demod_b, dut.u_core.rst_unit_demod_a,
                       dut.u_core.rst_unit_chan_b, dut.u_core.rst_unit_chan_a};
  end

  // ==========================================================================
  // Demodulator descriptors
  // ==========================================================================
  // Each receiver's descriptors before the combiner, so that a case can check
  // the copy that the combiner does not keep
  always @(posedge dut.clk_core) begin
    if (descriptor_file != 0 && dut.u_core.desc_a_valid)
      $fdisplay(descriptor_file, "A %0d %0d %h %0d %0d", dut.u_core.desc_a.ts, dut.u_core.desc_a.chan,
                dut.u_core.desc_a.aa, dut.u_core.desc_a.length, dut.u_core.desc_a.crc_ok);
    if (descriptor_file != 0 && dut.u_core.desc_b_valid)
      $fdisplay(descriptor_file, "B %0d %0d %h %0d %0d", dut.u_core.desc_b.ts, dut.u_core.desc_b.chan,
                dut.u_core.desc_b.aa, dut.u_core.desc_b.length, dut.u_core.desc_b.crc_ok);
  end

  // The write pointer must still be zero after every edge taken in reset
  always @(posedge dut.u_shell.clk_rxb) begin
    if (rxb_reset_before)
      port_taken(RXB, dut.u_shell.u_fifo_b.write_pointer != 0, "B FIFO write pointer moved");
    if (dut.u_shell.rst_rxb) reset_cycles[RXB]++;
    rxb_reset_before = dut.u_shell.rst_rxb;
  end

  always @(posedge dut.u_shell.clk_sdram) begin
    if (dut.u_shell.rst_sdram) begin
      reset_cycles[SDRAM]++;
      port_taken(SDRAM, dut.u_shell.u_shell_host.core_side_valid && dut.u_shell.u_shell_host.core_side_ready,
                 "core crossing read");
      port_taken(SDRAM, dut.u_shell.u_shell_host.ctrl_side_valid && dut.u_shell.u_shell_host.ctrl_side_ready,
                 "clk_ctrl crossing read");
      port_taken(SDRAM, dut.u_shell.u_shell_host.host_buffer.write, "host crossing write");
      port_taken(SDRAM, dut.u_shell.u_shell_host.sdram_bus_req.strobe, "register request");
      port_taken(SDRAM, !dut.u_shell.u_shell_host.sdram_dq_pins.g_bit[0].released, "SDRAM data driven");
    end
  end

  always @(posedge sdram_clk) begin
    if (dut.u_shell.rst_sdram) begin
      sdram_clock_edges++;
      port_taken(SDRAM, !sdram_cs_n, $sformatf("SDRAM command %b%b%b", sdram_ras_n, sdram_cas_n, sdram_we_n));
    end
  end

  // The bridge's ports close with its own reset, which waits for the access
  // on the pins to end
  // A request that ends no later than the access is held, and its reset
  // lasts two cycles
  int link_wait = 0;
  int link_tail = 0;
  int link_wait_max = 0;
  int link_tail_errors = 0;
  bit link_held = 0;
  bit link_before = 0;

  always @(posedge dut.u_shell.clk_host) begin
    if (dut.u_shell.u_shell_host.link_rst && !link_before) link_held = !dut.u_shell.rst_host;
    link_wait = (dut.u_shell.rst_host && !dut.u_shell.u_shell_host.link_rst) ? link_wait + 1 : 0;
    link_tail = (!dut.u_shell.rst_host && dut.u_shell.u_shell_host.link_rst) ? link_tail + 1 : 0;
    if (link_wait > link_wait_max) link_wait_max = link_wait;
    if (link_tail > (link_held ? 2 : 1)) link_tail_errors++;
    link_before = dut.u_shell.u_shell_host.link_rst;
  end

  always @(posedge dut.u_shell.clk_host) begin
    if (dut.u_shell.u_shell_host.link_rst) begin
      reset_cycles[HOST]++;
      port_taken(HOST, dut.u_shell.u_shell_host.ring_word_valid && dut.u_shell.u_shell_host.ring_word_ready,
                 "ring crossing read");
      port_taken(HOST, dut.u_shell.u_shell_host.response_word_valid
                 && dut.u_shell.u_shell_host.response_word_ready, "response crossing read");
      port_taken(HOST, dut.u_shell.u_shell_host.command_push && dut.u_shell.u_shell_host.command_push_ready,
                 "command buffer write");
      port_taken(HOST, !dut.u_shell.u_shell_host.ft_data_pins.g_bit[0].released, "bridge data driven");
    end
  end

  always @(posedge ft_clk) begin
    if (dut.u_shell.u_shell_host.link_rst) begin
      port_taken(HOST, !ft_rxf_n && !ft_oe_n && !ft_rd_n, "bridge FIFO word taken");
      port_taken(HOST, !ft_txe_n && !ft_wr_n, "upstream word sent");
    end
  end

  always @(posedge dut.u_shell.clk_ctrl) begin
    if (dut.u_shell.rst_ctrl_regs) begin
      reset_cycles[CTRL]++;
      port_taken(CTRL, dut.u_shell.u_shell_host.command_valid && dut.u_shell.u_shell_host.command_ready,
                 "command taken");
      port_taken(CTRL, dut.u_shell.u_shell_host.response_valid && dut.u_shell.u_shell_host.response_ready,
                 "response crossing write");
      port_taken(CTRL, dut.u_shell.ctrl_reg_req.strobe, "register request");
      port_taken(CTRL, dut.u_shell.u_shell_host.core_request && dut.u_shell.u_shell_host.core_request_ready,
                 "core bridge request");
      port_taken(CTRL, dut.u_shell.u_shell_host.sdram_request
                 && dut.u_shell.u_shell_host.sdram_request_ready, "sdram bridge request");
      port_taken(CTRL, !adc_a_csb || !adc_b_csb, "ADC serial transfer");
    end
  end

  // ==========================================================================
  // Record tracking
  //   Records are followed through the core crossing, into the ring and
  //   into the host crossing, and matched with the upstream stream by their
  //   words, so that what a reset keeps and drops can be named.
  // ==========================================================================
  typedef struct {
    string  key;
    string  prefix;
    longint ts;
    longint at;
  } tracked_t;

  tracked_t    core_commits [$];
  tracked_t    ring_records [$];
  tracked_t    host_commits [$];
  logic [31:0] core_partial [$];
  logic [31:0] ring_partial [$];
  logic [31:0] host_partial [$];
  int          received_keys [string];
  int          received_prefixes [string];
  longint      received_at [string];
  int          received_types [int];
  bit          tracking;

  initial begin
    #1;
    tracking = reset_alone inside {"core", "rxb", "sdram", "host"} || clock_stop_at >= 0 || prelock_at >= 0;
  end

  function automatic string record_prefix(logic [31:0] words [$]);
    return $sformatf("%08x%08x%08x", words[0], words.size() > 1 ? words[1] : 32'h0,
                     words.size() > 2 ? words[2] : 32'h0);
  endfunction

  function automatic string record_key(logic [31:0] words [$]);
    logic [31:0] folded;
    folded = '0;
    foreach (words[k]) folded = {folded[30:0], folded[31]} ^ words[k];
    return $sformatf("%s%08x%04x", record_prefix(words), folded, words.size());
  endfunction

  function automatic tracked_t track_entry(logic [31:0] words [$]);
    tracked_t item;
    item.key = record_key(words);
    item.prefix = record_prefix(words);
    item.ts = words.size() > 2 ? longint'({words[2], words[1]}) : -1;
    item.at = $time;
    return item;
  endfunction

  function automatic void note_received(logic [31:0] words [$]);
    string key;
    string prefix;
    key = record_key(words);
    prefix = record_prefix(words);
    if (!received_keys.exists(key)) received_keys[key] = 0;
    if (!received_prefixes.exists(prefix)) received_prefixes[prefix] = 0;
    received_keys[key]++;
    received_prefixes[prefix]++;
    received_at[key] = $time;
    if (!received_types.exists(int'(words[0][31:24]))) received_types[int'(words[0][31:24])] = 0;
    received_types[int'(words[0][31:24])]++;
  endfunction

  function automatic bit was_received(string key, longint limit = -1);
    if (!received_keys.exists(key)) return 1'b0;
    return limit < 0 || received_at[key] < limit;
  endfunction

  always @(posedge dut.clk_core) begin
    if (tracking) begin
      if (dut.u_shell.rst_core) core_partial.delete();
      else if (dut.u_shell.u_shell_host.core_buffer.write) begin
        core_partial.push_back(dut.u_shell.u_shell_host.core_buffer_data[31:0]);
        if (dut.u_shell.u_shell_host.core_buffer_data[32]) begin
          core_commits.push_back(track_entry(core_partial));
          core_partial.delete();
        end
      end
    end
  end

  always @(posedge dut.u_shell.clk_sdram) begin
    if (tracking) begin
      if (dut.u_shell.rst_sdram) begin
        ring_partial.delete();
        host_partial.delete();
      end else begin
        if (dut.u_shell.u_shell_host.merged_valid && dut.u_shell.u_shell_host.merged_ready) begin
          ring_partial.push_back(dut.u_shell.u_shell_host.merged_data);
          if (ring_partial.size() == int'(ring_partial[0][15:0])) begin
            ring_records.push_back(track_entry(ring_partial));
            ring_partial.delete();
          end
        end
        if (dut.u_shell.u_shell_host.host_buffer.write) begin
          host_partial.push_back(dut.u_shell.u_shell_host.host_side_data[31:0]);
          if (dut.u_shell.u_shell_host.host_side_data[32]) begin
            host_commits.push_back(track_entry(host_partial));
            host_partial.delete();
          end
        end
      end
    end
  end

  // Host commands through the command buffer, by tag
  logic [7:0] commands_pushed [$];
  logic [7:0] commands_started [$];

  always @(posedge dut.u_shell.clk_host)
    if (tracking && dut.u_shell.u_shell_host.command_push && dut.u_shell.u_shell_host.command_push_ready)
      commands_pushed.push_back(dut.u_shell.u_shell_host.command_word[55:48]);

  always @(posedge dut.u_shell.clk_ctrl)
    if (tracking && dut.u_shell.u_shell_host.command_valid && dut.u_shell.u_shell_host.command_ready)
      commands_started.push_back(dut.u_shell.u_shell_host.command_data[55:48]);

  // ==========================================================================
  // Host link
  // ==========================================================================
  typedef struct {
    logic [1:0]  op;
    logic [15:0] address;
    logic [7:0]  tag;
    logic        done;
    logic        error;
    logic [31:0] data;
    logic        may_vanish;
    longint      sent;
  } command_t;

  command_t commands [$];
  int       answered;
  int       next_tag;
  int       record_count;
  int       shell_count [int];
  logic     marked;
  logic [31:0] shell_records [$][$];
  int       order_errors;
  string    order_first;
  int       framing_errors;
  string    framing_first;
  int       op_field_errors;
  string    op_field_first;
  int       length_errors;
  string    length_first;
  bit       tag_reserved [256];
  int       tag_responses [256];
  int       tag_errors [256];
  int       stray_responses;
  string    stray_first;

  initial begin
    answered = 0;
    next_tag = 0;
    record_count = 0;
    marked = 1'b0;
    order_errors = 0;
    order_first = "";
    framing_errors = 0;
    framing_first = "";
    op_field_errors = 0;
    op_field_first = "";
    length_errors = 0;
    length_first = "";
    stray_responses = 0;
    stray_first = "";
    foreach (tag_reserved[k]) begin
      tag_reserved[k] = 1'b0;
      tag_responses[k] = 0;
      tag_errors[k] = 0;
    end
  end

  function automatic logic [31:0] command_word(logic [1:0] op, logic [15:0] address, logic [7:0] tag,
                                               logic [5:0] reserved = 6'b0);
    return {op, reserved, tag, address};
  endfunction

  task automatic issue(logic [1:0] op, logic [15:0] address, logic [31:0] data,
                       output int index, input logic [5:0] reserved = 6'b0,
                       input logic [3:0] byte_enables = 4'hF);
    command_t command;
    while (tag_reserved[8'(next_tag)]) next_tag++;
    command.op = op;
    command.address = address;
    command.tag = 8'(next_tag);
    command.done = 1'b0;
    command.error = 1'b0;
    command.data = '0;
    command.may_vanish = 1'b0;
    command.sent = $time;
    next_tag++;
    commands.push_back(command);
    index = commands.size() - 1;
    u_bridge.send(command_word(op, address, command.tag, reserved), byte_enables);
    if (op == 2'b10) u_bridge.send(data);
  endtask

  // Write command word alone with a chosen tag. The host holds its data
  // word back and sends it later with u_bridge.send.
  task automatic issue_held(logic [15:0] address, logic [7:0] tag, output int index);
    command_t command;
    command.op = 2'b10;
    command.address = address;
    command.tag = tag;
    command.done = 1'b0;
    command.error = 1'b0;
    command.data = '0;
    command.may_vanish = 1'b0;
    command.sent = $time;
    commands.push_back(command);
    index = commands.size() - 1;
    u_bridge.send(command_word(2'b10, address, tag));
  endtask

  // A command still unanswered after limit_us is let go, so that the
  // responses after it are matched and its loss is left to the case checks
  task automatic settle(int index, int limit_us);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1_000_000;
    while (!commands[index].done && $time < deadline) @(posedge ft_clk);
    if (!commands[index].done) commands[index].may_vanish = 1'b1;
  endtask

  task automatic await(int index, int limit_us = 200);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1_000_000;
    while (!commands[index].done && $time < deadline) @(posedge ft_clk);
    if (!commands[index].done && !commands[index].may_vanish)
      check("response_arrives", 0, $sformatf("tag %0d address %04x", commands[index].tag,
                                             commands[index].address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data,
                               output logic error);
    int index;
    issue(2'b01, address, 0, index);
    await(index);
    data = commands[index].data;
    error = commands[index].error || !commands[index].done;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, output logic error);
    int index;
    issue(2'b10, address, data, index);
    await(index);
    error = commands[index].error || !commands[index].done;
  endtask

  task automatic expect_read(string name, logic [15:0] address, logic [31:0] want,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic        error;
    read_register(address, data, error);
    check(name, !error && ((data & mask) == (want & mask)),
          $sformatf("%04x read %08x error %0d, want %08x mask %08x", address, data, error, want, mask));
  endtask

  task automatic expect_write(string name, logic [15:0] address, logic [31:0] data);
    logic error;
    write_register(address, data, error);
    check(name, !error, $sformatf("%04x write %08x error %0d", address, data, error));
  endtask

  // Response record against the oldest unanswered command. Word 3 holds
  // the tag and address only, its top byte is zero.
  function automatic void response(logic [31:0] words [$]);
    logic [7:0]  tag;
    logic [15:0] address;
    tag = words[3][23:16];
    address = words[3][15:0];
    tag_responses[tag]++;
    if (words[0][16]) tag_errors[tag]++;

    // No command of the host waits for it
    begin
      bit known;
      known = 1'b0;
      for (int k = answered; k < commands.size(); k++)
        if (commands[k].tag == tag && commands[k].address == address) known = 1'b1;
      if (!known) begin
        stray_responses++;
        if (stray_first == "")
          stray_first = $sformatf("tag %02x address %04x error %0d data %08x at %0t ps", tag, address,
                                  words[0][16], words[4], $time);
        return;
      end
    end

    while (answered < commands.size()) begin
      if (commands[answered].tag == tag && commands[answered].address == address) begin
        if (words[3][31:24] != 0) begin
          op_field_errors++;
          if (op_field_first == "")
            op_field_first = $sformatf("tag %0d word 3 %08x", tag, words[3]);
        end
        commands[answered].done = 1'b1;
        commands[answered].error = words[0][16];
        commands[answered].data = words[4];
        if (words[1] != 0 || words[2] != 0 || words[0][15:0] != 5
            || ((commands[answered].op != 2'b01 || words[0][16]) && words[4] != 0)) begin
          order_errors++;
          if (order_first == "") order_first = $sformatf("malformed response tag %0d", tag);
        end
        answered++;
        return;
      end
      if (!commands[answered].may_vanish) begin
        order_errors++;
        if (order_first == "")
          order_first = $sformatf("response tag %0d address %04x, oldest tag %0d",
                                  tag, address, commands[answered].tag);
        return;
      end
      answered++;
    end
  endfunction

  function automatic string type_name(logic [7:0] kind);
    case (kind)
      8'h01: return "PACKET";
      8'h02: return "GAP_START";
      8'h03: return "GAP_END";
      8'h04: return "SLIP";
      8'h05: return "RING_DROP";
      8'h06: return "CONN_CREATE";
      8'h07: return "CONN_RELEASE";
      8'h08: return "TABLE_FULL";
      8'h09: return "PHY_LEFT";
      8'h0A: return "RX_PRESENCE";
      8'h10: return "L2CAP_SDU";
      8'h11: return "L2CAP_FRAG";
      8'h20: return "TRIGGER";
      8'hF0: return "REG_RESPONSE";
      default: return "";
    endcase
  endfunction

  function automatic bit length_legal(logic [7:0] kind, int words);
    case (kind)
      8'h01:               return words >= 8 && words <= 71;
      8'h04, 8'h0A:        return words == 4;
      8'h02, 8'h07, 8'h08,
      8'hF0:               return words == 5;
      8'h03, 8'h09, 8'h20: return words == 6;
      8'h05:               return words == 7;
      8'h06:               return words == 10;
      8'h10, 8'h11:        return words >= 6 && words <= 262;
      default:             return 1'b0;
    endcase
  endfunction

  // Upstream parser
  //   Records are framed by the length in their first word, from the first
  //   word on and across every clk_host reset, as the host frames them.
  initial begin
    int          position;
    logic [31:0] words [$];
    position = 0;
    forever begin
      @(posedge ft_clk);
      while (position < u_bridge.upstream.size()) begin
        words.push_back(u_bridge.upstream[position]);
        position++;
        if (words.size() >= 3 && words.size() == int'(words[0][15:0])) begin
          string name;
          name = type_name(words[0][31:24]);
          record_count++;
          if (words[0][31:24] == 8'hF0) response(words);
          else begin
            note_received(words);
            $fdisplay(stream_file, "# %s %0d", name, {words[2], words[1]});
            foreach (words[k]) $fdisplay(stream_file, "%08x", words[k]);
            if (words[0][31:24] inside {8'h02, 8'h03, 8'h04, 8'h05, 8'h0A}) begin
              shell_records.push_back(words);
              if (marked) begin
                if (!shell_count.exists(int'(words[0][31:24]))) shell_count[int'(words[0][31:24])] = 0;
                shell_count[int'(words[0][31:24])]++;
              end
            end
          end
          words.delete();
        end else if (words.size() == 1) begin
          if (type_name(words[0][31:24]) == "" || words[0][15:0] < 3 || words[0][15:0] > 518) begin
            framing_errors++;
            if (framing_first == "")
              framing_first = $sformatf("word %0d: %08x", position - 1, words[0]);
            words.delete();
          end else if (!length_legal(words[0][31:24], int'(words[0][15:0]))) begin
            length_errors++;
            if (length_first == "")
              length_first = $sformatf("%s of %0d words", type_name(words[0][31:24]), words[0][15:0]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Host procedures
  // ==========================================================================
  task automatic wait_samples(longint count);
    #(longint'(count * SAMPLE_PS));
  endtask

  task automatic adc_transfer(int rx, logic [12:0] address, logic read, logic [7:0] value,
                              output logic [7:0] data);
    logic [31:0] status;
    logic        error;
    write_register(ADC_COMMAND + 16'(rx) * B_OFFSET, {8'h00, value, read, 2'b00, address}, error);
    check($sformatf("adc%0d_command_%03x", rx, address), !error);
    for (int k = 0; k < 200; k++) begin
      read_register(ADC_STATUS + 16'(rx) * B_OFFSET, status, error);
      if (!status[0]) break;
    end
    check($sformatf("adc%0d_command_done", rx), !status[0] && !error, $sformatf("status %08x", status));
    data = status[15:8];
  endtask

  task automatic adc_write(int rx, logic [12:0] address, logic [7:0] value);
    logic [7:0] unused;
    adc_transfer(rx, address, 1'b0, value, unused);
  endtask

  task automatic set_test_pattern(int rx, bit enable);
    logic [7:0] readback;
    if (enable) begin
      adc_write(rx, 13'h019, PATTERN_0[7:0]);
      adc_write(rx, 13'h01A, {4'h0, PATTERN_0[11:8]});
      adc_write(rx, 13'h01B, PATTERN_1[7:0]);
      adc_write(rx, 13'h01C, {4'h0, PATTERN_1[11:8]});
    end
    adc_write(rx, 13'h00D, enable ? 8'h08 : 8'h00);
    adc_transfer(rx, 13'h00D, 1'b1, 8'h00, readback);
    check($sformatf("adc%0d_test_mode_readback", rx), readback == (enable ? 8'h08 : 8'h00),
          $sformatf("read %02x", readback));
  endtask

  function automatic logic [31:0] tap_word(int tap [2][12], int rx, int word);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 4; j++) value[8 * j +: 7] = 7'(tap[rx][4 * word + j]);
    return value;
  endfunction

  // Both receivers' taps written back to back, then polled until still
  task automatic write_taps(int tap [2][12]);
    int          index [6];
    logic [31:0] status [2];
    logic        error [2];
    longint      start;
    for (int rx = 0; rx < 2; rx++)
      for (int w = 0; w < 3; w++)
        issue(2'b10, DESKEW_TAPS + 16'(rx) * B_OFFSET + 16'(4 * w), tap_word(tap, rx, w),
              index[rx * 3 + w]);
    foreach (index[i]) await(index[i]);
    start = $time;
    do begin
      wait_samples(2_000);
      for (int rx = 0; rx < 2; rx++)
        read_register(DESKEW_STATUS + 16'(rx) * B_OFFSET, status[rx], error[rx]);
    end while ((status[0][1] || status[1][1] || error[0] || error[1])
               && $time - start < 64'd2_000_000_000);
    check("deskew_taps_settle", !(status[0][1] || status[1][1] || error[0] || error[1]),
          $sformatf("status A %08x B %08x", status[0], status[1]));
  endtask

  // One pattern measurement of one receiver, lane errors out
  task automatic measure_lanes(int rx, output int errors [12], output bit valid);
    logic [31:0] data;
    logic        error;
    longint      start;
    write_register(DESKEW_CONTROL + 16'(rx) * B_OFFSET, 32'h3, error);
    valid = !error;
    start = $time;
    do begin
      wait_samples(200);
      read_register(DESKEW_STATUS + 16'(rx) * B_OFFSET, data, error);
    end while ((data[0] || error) && $time - start < 64'd500_000_000);
    valid = valid && !error && !data[0] && data[2];
    for (int w = 0; w < 3; w++) begin
      read_register(DESKEW_ERRORS + 16'(4 * w), data, error);
      valid = valid && !error;
      for (int j = 0; j < 4; j++) errors[4 * w + j] = int'(data[8 * j +: 8]);
    end
  endtask

  // No measurement running and every error count zero, as after a clk_core
  // reset and before any CONTROL start
  task automatic expect_deskew_idle(string prefix);
    for (int rx = 0; rx < 2; rx++)
      expect_read($sformatf("%s_status_rx%0d", prefix, rx), DESKEW_STATUS + 16'(rx) * B_OFFSET,
                  32'h0, 32'h1);
    for (int w = 0; w < 3; w++)
      expect_read($sformatf("%s_errors%0d", prefix, w), DESKEW_ERRORS + 16'(4 * w), 32'h0);
  endtask

  task automatic train_deskew(output int trained [2][12]);
    int best_low [2][12];
    int best_high [2][12];
    int run_low [2][12];
    int taps [2][12];
    int errors [12];
    bit valid;

    for (int rx = 0; rx < 2; rx++) set_test_pattern(rx, 1);
    expect_read("deskew_pattern0_default", DESKEW_PATTERN0 + B_OFFSET, 32'h0055_5555);
    expect_read("deskew_pattern1_default", DESKEW_PATTERN1, 32'h00AA_AAAA);
    expect_write("deskew_samples", DESKEW_SAMPLES, 32'd1024);
    expect_write("deskew_pattern0", DESKEW_PATTERN0, {8'h00, PATTERN_0, PATTERN_0});
    expect_write("deskew_pattern1", DESKEW_PATTERN1, {8'h00, PATTERN_1, PATTERN_1});
    for (int rx = 0; rx < 2; rx++)
      for (int k = 0; k < 12; k++) begin
        best_low[rx][k] = 0;
        best_high[rx][k] = -1;
        run_low[rx][k] = -1;
      end

    for (int step = 0; step <= 16; step++) begin
      int tap;
      tap = (step == 16) ? TAPS - 1 : step * 8;
      for (int rx = 0; rx < 2; rx++)
        for (int k = 0; k < 12; k++) taps[rx][k] = tap;
      write_taps(taps);
      for (int rx = 0; rx < 2; rx++) begin
        measure_lanes(rx, errors, valid);
        check($sformatf("deskew_measure_rx%0d_tap%0d", rx, tap), valid);
        for (int k = 0; k < 12; k++) begin
          bit clean;
          clean = valid && errors[k] == 0;
          if (clean && run_low[rx][k] < 0) run_low[rx][k] = tap;
          if (clean && tap - run_low[rx][k] > best_high[rx][k] - best_low[rx][k]) begin
            best_low[rx][k] = run_low[rx][k];
            best_high[rx][k] = tap;
          end
          if (!clean) run_low[rx][k] = -1;
        end
      end
    end

    for (int rx = 0; rx < 2; rx++)
      for (int k = 0; k < 12; k++) begin
        trained[rx][k] = (best_low[rx][k] + best_high[rx][k]) / 2;
        check($sformatf("deskew_train_rx%0d_lane%0d", rx, k),
              best_high[rx][k] >= 0 && trained[rx][k] >= tap_centre[rx][k] - 4
              && trained[rx][k] <= tap_centre[rx][k] + 4,
              $sformatf("window %0d..%0d, expected centre %0d", best_low[rx][k], best_high[rx][k],
                        tap_centre[rx][k]));
      end

    for (int rx = 0; rx < 2; rx++) set_test_pattern(rx, 0);
  endtask

  // Timestamp offset of B against A from the preroll counter
  task automatic measure_offset(output longint difference, output bit valid);
    longint seen [2];
    seen[0] = preroll_seen[0];
    seen[1] = preroll_seen[1];
    wait_samples(400);
    valid = preroll_seen[0] > seen[0] + 300 && preroll_seen[1] > seen[1] + 300;
    difference = preroll_offset[1] - preroll_offset[0];
  endtask

  int expected_slips;
  int current_trim;
  longint gap_ts_before;
  longint gap_edge_ts;

  // A trim write moves B's timestamps and restarts the B FIFO
  task automatic align_receivers(string label);
    longint difference;
    bit     valid;
    logic   error;
    measure_offset(difference, valid);
    check({label, "_offset_measured"}, valid, $sformatf("B - A %0d", difference));
    current_trim = current_trim + int'(difference);
    if (current_trim > 127) current_trim = 127;
    if (current_trim < -128) current_trim = -128;
    write_register(ALIGN_TRIM, 32'(current_trim) & 32'hFF, error);
    check({label, "_trim_write"}, !error, $sformatf("trim %0d", current_trim));
    expect_read({label, "_trim_read"}, ALIGN_TRIM, 32'(current_trim));
    wait_samples(600);
    measure_offset(difference, valid);
    check({label, "_agreement"}, valid && difference >= -1 && difference <= 1,
          $sformatf("B - A %0d after trim %0d", difference, current_trim));
  endtask

  task automatic realign_check(string label);
    longint difference;
    bit     valid;
    expect_write({label, "_realign"}, ALIGN_CONTROL, 32'h0000_0001);
    expected_slips++;
    wait_samples(600);
    measure_offset(difference, valid);
    check({label, "_realign_agreement"}, valid && difference >= -1 && difference <= 1,
          $sformatf("B - A %0d", difference));
  endtask

  // Domain reset with back-to-back accesses queued behind it
  task automatic reset_domain(int bit_index, string name, logic [15:0] probe, logic [31:0] want,
                              bit responses_lost, bit excuse_window = 1'b1);
    int          first;
    int          count;
    int          last;
    int          errors_after_ok;
    int          served;
    int          index;
    bit          seen_ok;
    if (excuse_window)
      note($sformatf("EXCUSE %0d %0d", longint'(dut.ts_now) - excuse_back, longint'(dut.ts_now) + 8_800));
    issue(2'b10, SYS_RESET, 32'(1) << bit_index, first);
    count = 40;
    for (int k = 0; k < count; k++) begin
      issue(2'b01, probe, 0, last);
      if (responses_lost) commands[last].may_vanish = 1'b1;
    end
    if (responses_lost) commands[first].may_vanish = 1'b1;
    await(last, 400);
    seen_ok = 1'b0;
    errors_after_ok = 0;
    served = 0;
    for (index = first + 1; index <= last; index++) begin
      if (!commands[index].done) continue;
      if (!commands[index].error) begin
        seen_ok = 1'b1;
        served++;
        if (commands[index].data != want) errors_after_ok++;
      end else if (seen_ok) errors_after_ok++;
    end
    check({"reset_", name, "_access_after_release"}, seen_ok && errors_after_ok == 0,
          $sformatf("%0d served, %0d wrong or late errors", served, errors_after_ok));
  endtask

  // clk_ctrl reset alone. Commands sent behind the RESET write wait in the
  // command buffer and must all be served, the first in the first clk_ctrl
  // cycle after the release, while no other domain is reset. Records are
  // compared through it without an excuse window.
  task automatic reset_ctrl();
    int          first;
    int          last;
    int          served;
    int          wrong;
    bit          released;
    bit          first_cycle;
    bit          others;
    logic [31:0] ticks_before;
    logic [31:0] ticks_after;
    logic        error;
    longint      start;

    read_register(SYS_TICKS, ticks_before, error);
    released = 1'b0;
    first_cycle = 1'b0;
    others = 1'b0;
    fork
      begin
        wait (dut.u_shell.u_shell_host.rst_ctrl_regs);
        while (dut.u_shell.u_shell_host.rst_ctrl_regs) begin
          @(posedge dut.u_shell.u_shell_host.clk_ctrl);
          if (dut.u_shell.rst_core || dut.u_shell.rst_sdram || dut.u_shell.rst_host
              || dut.u_shell.rst_rxb)
            others = 1'b1;
        end
        first_cycle = dut.u_shell.u_shell_host.master.start;
        released = 1'b1;
      end
    join_none

    start = $time;
    issue(2'b10, SYS_RESET, 32'h10, first);
    for (int k = 0; k < 40; k++) issue(2'b01, SYS_ID, 0, last);
    await(last, 400);
    served = 0;
    wrong = 0;
    for (int index = first + 1; index <= last; index++) begin
      if (commands[index].done && !commands[index].error) served++;
      if (commands[index].data != ID_VALUE) wrong++;
    end
    check("reset_ctrl_write_answered", commands[first].done && !commands[first].error);
    check("reset_ctrl_seen", released, $sformatf("released %0d", released));
    check("reset_ctrl_access_after_release", served == 40 && wrong == 0,
          $sformatf("%0d of 40 served, %0d wrong", served, wrong));
    check("reset_ctrl_first_cycle", first_cycle,
          $sformatf("command start in the first clk_ctrl cycle after the release %0d", first_cycle));
    check("reset_ctrl_alone", !others, $sformatf("other domain reset during it %0d", others));
    expect_read("reset_ctrl_scratch_cleared", SYS_SCRATCH, 32'h0);
    read_register(SYS_TICKS, ticks_after, error);
    check("reset_ctrl_ticks_kept", !error && ticks_after - ticks_before >= 32'(($time - start) / 44_000),
          $sformatf("TICKS %0d then %0d over %0d ns", ticks_before, ticks_after, ($time - start) / 1000));
  endtask

  // ==========================================================================
  // Domain resets alone
  //   Each task requests one domain's reset through SYS RESET in mid-traffic,
  //   checks the registers and records that the reset clears and keeps, and
  //   sends an access that the domain meets in its first cycle out of reset.
  // ==========================================================================
  longint      reset_start;
  longint      reset_end;
  int          core_held_from;
  int          core_commits_at_start;
  logic [31:0] core_in_flight [$];
  int          ring_at_start;
  int          host_at_start;
  logic [7:0]  commands_pending [$];
  int          started_at_start;
  bit          hooks_done;

  // Settling time of the commit crossings after a release
  localparam longint SETTLE_PS = 2_000_000;

  // Core and sdram accesses are gated by the master's alive flags, which
  // follow the reset by a few clk_ctrl cycles. To reach the first cycle the
  // flag is forced high during the reset, so the master forwards the next
  // probe into the domain while it is still in reset.
  task automatic release_alive(int domain);
    if (domain == CORE) begin
      wait (!dut.u_shell.u_reset_control.core_in_reset);
      repeat (4) @(posedge dut.u_shell.clk_ctrl);
      release dut.u_shell.core_alive;
    end else begin
      wait (!dut.u_shell.u_reset_control.sdram_in_reset);
      repeat (4) @(posedge dut.u_shell.clk_ctrl);
      release dut.u_shell.sdram_alive;
    end
  endtask

  task automatic first_probe_check(string name, int index, bit strobe, logic [15:0] address,
                                   logic [15:0] probe, logic [31:0] want);
    check({"reset_", name, "_first_cycle_access"}, strobe && address == probe && commands[index].done
          && !commands[index].error && commands[index].data == want,
          $sformatf("strobe %0d address %04x in the first cycle, response error %0d data %08x, want %08x",
                    strobe, address, commands[index].error, commands[index].data, want));
  endtask

  // Host stall so that the ring and the host crossing hold records when the
  // reset lands, with the bridge streaming again
  task automatic stall_before_reset();
    if (reset_stall_us <= 0) return;
    stall = 1'b1;
    #(longint'(reset_stall_us) * 1_000_000);
    stall = 1'b0;
    @(negedge ft_txe_n);
  endtask

  // clk_core alone. The core crossing's read side is held so that records
  // committed before the reset are still unread when it lands, and its write
  // side once a record is part written, so that the reset meets a record in
  // flight. Both holds are plain handshake stalls.
  task automatic reset_core_alone();
    logic [31:0] data;
    logic        error;
    logic [31:0] kept_before;
    logic [31:0] counts_before;
    int          first;
    bit          strobe;
    logic [15:0] address;
    longint      ts_after;
    longint      start;

    // Registers that the reset returns to their reset values
    expect_write("core_reset_set_samples", DESKEW_SAMPLES, 32'd1024);
    expect_write("core_reset_set_pattern0", DESKEW_PATTERN0, 32'h0012_3456);
    expect_write("core_reset_set_pattern1", DESKEW_PATTERN1, 32'h0065_4321);
    expect_write("core_reset_set_alternate", DESKEW_CONTROL, 32'h0);
    expect_read("core_reset_samples_set", DESKEW_SAMPLES, 32'd1024);
    expect_read("core_reset_pattern0_set", DESKEW_PATTERN0, 32'h0012_3456);
    expect_read("core_reset_pattern1_set", DESKEW_PATTERN1, 32'h0065_4321);
    expect_read("core_reset_alternate_set", DESKEW_CONTROL, 32'h0, 32'h2);
    read_register(FOLLOW_STATUS, data, error);
    check("core_reset_slot_in_use", !error && data[7:0] >= 1, $sformatf("FOLLOWER STATUS %08x", data));
    read_register(RECORDS_KEPT, kept_before, error);
    read_register(ALIGN_COUNTS, counts_before, error);

    // Records committed and one in flight
    force dut.u_shell.u_shell_host.core_side_valid = 1'b0;
    core_held_from = core_commits.size();
    start = $time;
    while (!(core_commits.size() > core_held_from && core_partial.size() >= 3)
           && $time - start < 64'd2_000_000_000)
      @(negedge dut.clk_core);
    force dut.u_shell.u_shell_host.core_buffer_ready = 1'b0;

    hooks_done = 1'b0;
    fork
      begin
        wait (dut.u_shell.rst_core);
        reset_start = $time;
        core_commits_at_start = core_commits.size();
        core_in_flight = core_partial;
        force dut.u_shell.core_alive = 1'b1;
        release dut.u_shell.u_shell_host.core_buffer_ready;
        wait (!dut.u_shell.rst_core);
        reset_end = $time;
        @(posedge dut.clk_core);
        #1;
        strobe = dut.u_shell.u_shell_host.core_bus_req.strobe;
        address = dut.u_shell.u_shell_host.core_bus_req.addr;
        ts_after = longint'(dut.ts_now);
        release_alive(CORE);
        #(SETTLE_PS);
        release dut.u_shell.u_shell_host.core_side_valid;
        hooks_done = 1'b1;
      end
    join_none
    first = commands.size();
    reset_domain(0, "core", DEMOD_A_ALT, 32'd256, 0);
    wait (hooks_done);

    // Counters that restart, read before any packet can end after the reset
    expect_read("core_reset_demod_packets_cleared", DEMOD_A_PACKETS, 32'h0);
    expect_read("core_reset_combiner_matched_cleared", COMB_MATCHED, 32'h0);
    expect_read("core_reset_combiner_singles_cleared", COMB_SINGLES, 32'h0);
    first_probe_check("core", first + 1, strobe, address, DEMOD_A_ALT, 32'd256);
    check("core_reset_timestamp_restart", ts_after <= 2, $sformatf("ts_now %0d in the first cycle", ts_after));
    note("EXCUSE 0 8800");

    // Cleared and kept
    expect_read("core_reset_samples_default", DESKEW_SAMPLES, 32'd4096);
    expect_read("core_reset_pattern0_default", DESKEW_PATTERN0, 32'h0055_5555);
    expect_read("core_reset_pattern1_default", DESKEW_PATTERN1, 32'h00AA_AAAA);
    expect_read("core_reset_alternate_default", DESKEW_CONTROL, 32'h2, 32'h2);
    expect_deskew_idle("core_reset_deskew_idle");
    expect_read("core_reset_follower_slots_freed", FOLLOW_STATUS, 32'h0, 32'hFF);
    expect_read("core_reset_follower_created_cleared", FOLLOW_CREATED, 32'h0);
    expect_read("core_reset_follower_released_cleared", FOLLOW_RELEASED, 32'h0);
    read_register(RECORDS_KEPT, data, error);
    check("core_reset_records_kept_cleared", !error && data <= 4 && kept_before > 4,
          $sformatf("KEPT %0d before, %0d after", kept_before, data));
    read_register(ALIGN_COUNTS, data, error);
    check("core_reset_align_counts_cleared", !error && data[31:16] == 0 && data[15:0] < counts_before[15:0],
          $sformatf("COUNTS %08x before, %08x after", counts_before, data));
    expect_read("core_reset_kept_trim", ALIGN_TRIM, 32'(current_trim));
    for (int rx = 0; rx < 2; rx++)
      for (int w = 0; w < 3; w++)
        expect_read($sformatf("core_reset_kept_taps_rx%0d_word%0d", rx, w),
                    DESKEW_TAPS + 16'(rx) * B_OFFSET + 16'(4 * w), tap_word(trained_taps, rx, w));
    note("SHELL SLIP 0");
    note("SHELL RX_PRESENCE 1");
  endtask

  // clk_rxb alone: receiver B leaves and returns, A and the core run on
  task automatic reset_rxb_alone();
    logic [31:0] counts_before;
    logic [31:0] data;
    logic        error;
    bit          streaming;
    bit          dropped;
    bit          back;
    bit          first_write;

    read_register(ALIGN_COUNTS, counts_before, error);
    hooks_done = 1'b0;
    fork
      begin
        wait (dut.u_shell.rst_rxb);
        reset_start = $time;
        streaming = dut.samples_b.valid;
        wait (!dut.u_shell.rst_rxb);
        reset_end = $time;
        @(posedge dut.u_shell.clk_rxb);
        #1;
        first_write = dut.u_shell.u_fifo_b.write_pointer == 1;
        hooks_done = 1'b1;
      end
      begin
        longint start;
        start = $time;
        while (dut.b_present && $time - start < 64'd50_000_000) @(posedge dut.clk_core);
        dropped = !dut.b_present;
        start = $time;
        while (!dut.b_present && $time - start < 64'd1_000_000_000) @(posedge dut.clk_core);
        back = dut.b_present;
      end
    join_none
    expected_slips++;
    reset_domain(3, "rxb", DESKEW_TAPS + B_OFFSET, tap_word(trained_taps, 1, 0), 0);
    wait (hooks_done);
    wait_samples(88_000);

    check("rxb_reset_mid_traffic", streaming, "B samples valid when the reset landed");
    check("rxb_reset_first_cycle_write", first_write, "B FIFO write pointer 1 after the first clk_rxb edge");
    check("rxb_reset_b_present", dropped && back, $sformatf("dropped %0d, back %0d", dropped, back));
    read_register(ALIGN_COUNTS, data, error);
    check("rxb_reset_align_counts", !error && data[15:0] == counts_before[15:0] + 16'd1
          && data[31:16] == counts_before[31:16] + 16'd1,
          $sformatf("COUNTS %08x before, %08x after", counts_before, data));
    note("SHELL RX_PRESENCE 2");
  endtask

  // clk_sdram alone: the ring and the unread crossing words are lost, the
  // controller initializes again without the power-up pause
  task automatic reset_sdram_alone();
    logic [31:0] data;
    logic        error;
    logic [31:0] write_before;
    int          first;
    int          inits_before;
    longint      init_time;
    bit          strobe;
    logic [15:0] address;

    stall_before_reset();
    read_register(RING_WRITE, write_before, error);
    hooks_done = 1'b0;
    fork
      begin
        wait (dut.u_shell.rst_sdram);
        reset_start = $time;
        ring_at_start = ring_records.size();
        host_at_start = host_commits.size();
        force dut.u_shell.sdram_alive = 1'b1;
        wait (!dut.u_shell.rst_sdram);
        reset_end = $time;
        inits_before = u_sdram.inits;
        @(posedge dut.u_shell.clk_sdram);
        #1;
        strobe = dut.u_shell.u_shell_host.sdram_bus_req.strobe;
        address = dut.u_shell.u_shell_host.sdram_bus_req.addr;
        fork
          release_alive(SDRAM);
        join_none
        init_time = -1;
        while (u_sdram.inits == inits_before && $time - reset_end < 64'd200_000_000)
          @(posedge dut.u_shell.clk_sdram);
        if (u_sdram.inits > inits_before) init_time = $time - reset_end;
        hooks_done = 1'b1;
      end
    join_none
    first = commands.size();
    reset_domain(1, "sdram", RING_SIZE, RING_WORDS, 0, 0);
    wait (hooks_done);

    first_probe_check("sdram", first + 1, strobe, address, RING_SIZE, RING_WORDS);
    check("sdram_reset_initialized_again", init_time >= 0 && init_time < 64'd20_000_000,
          $sformatf("mode register loaded %0d ns after the release", init_time / 1000));
    read_register(RING_WRITE, data, error);
    check("sdram_reset_ring_pointers_cleared", !error && data < write_before && write_before > 0,
          $sformatf("RING WRITE %0d before, %0d after", write_before, data));
    expect_read("sdram_reset_ring_status", RING_STATUS, 32'h1);
  endtask

  // clk_host alone: the host crossings' unread words are lost, the ring and
  // the command buffer keep theirs
  task automatic reset_host_alone();
    logic [31:0] data;
    logic        error;
    logic [31:0] read_before;
    bit          room;
    bit          first_read;

    read_register(RING_READ, read_before, error);
    stall_before_reset();
    hooks_done = 1'b0;
    fork
      begin
        wait (dut.u_shell.rst_host);
        reset_start = $time;
        ring_at_start = ring_records.size();
        host_at_start = host_commits.size();
        started_at_start = commands_started.size();
        commands_pending = commands_pushed[commands_started.size():$];
        wait (!dut.u_shell.rst_host);
        reset_end = $time;
        wait (!dut.u_shell.u_shell_host.link_rst);
        room = dut.u_shell.u_shell_host.command_free >= 2 && !dut.u_shell.u_shell_host.ft_rxf_q;
        @(posedge dut.u_shell.clk_host);
        #1;
        first_read = !ft_oe_n;
        hooks_done = 1'b1;
      end
    join_none
    reset_domain(2, "host", SYS_SCRATCH, 32'h1234_5678, 1, 0);
    wait (hooks_done);

    check("host_reset_first_cycle_access", room && first_read,
          $sformatf("command room and a word waiting %0d, ft_oe_n low after the bridge's first edge out of reset %0d",
                    room, first_read));
    begin
      int kept;
      kept = 0;
      foreach (commands_pending[k])
        for (int j = started_at_start; j < commands_started.size(); j++)
          if (commands_started[j] == commands_pending[k]) begin
            kept++;
            break;
          end
      check("host_reset_commands_kept", commands_pending.size() > 0 && kept == commands_pending.size(),
            $sformatf("%0d of %0d commands in the buffer at the reset executed after it", kept,
                      commands_pending.size()));
    end
    read_register(RING_READ, data, error);
    check("host_reset_ring_pointer_kept", !error && data > read_before,
          $sformatf("RING READ %0d before, %0d after", read_before, data));
  endtask

  // Records against what each reset keeps and drops, once the ring has
  // drained. Records that a reset may drop are excused one by one.
  task automatic check_reset_records();
    int lost;
    int kept;
    int held;
    int late;
    int twice;
    foreach (received_keys[key]) if (received_keys[key] > 1) twice++;

    case (reset_alone)
      "core": begin
        string missing;
        held = core_commits_at_start - core_held_from;
        kept = 0;
        missing = "none";
        for (int k = core_held_from; k < core_commits_at_start; k++)
          if (was_received(core_commits[k].key)) kept++;
          else if (missing == "none") missing = $sformatf("%s committed at %0t ps", core_commits[k].prefix,
                                                          core_commits[k].at);
        check("core_reset_committed_kept", held > 0 && kept == held,
              $sformatf("%0d of %0d records committed and unread at the reset received, first missing %s",
                        kept, held, missing));
        check("core_reset_record_in_flight_dropped", core_in_flight.size() >= 3
              && !received_prefixes.exists(record_prefix(core_in_flight)),
              $sformatf("%0d words in flight, header %08x", core_in_flight.size(),
                        core_in_flight.size() > 0 ? core_in_flight[0] : 32'h0));
        check("core_reset_no_release", !received_types.exists(8'h07),
              "no CONN_RELEASE for the slots that the reset freed");
      end

      "sdram": begin
        int ordered;
        ordered = 1;
        for (int k = 0; k < host_at_start; k++)
          if (k >= ring_at_start || ring_records[k].key != host_commits[k].key) ordered = 0;
        check("sdram_reset_ring_order", ordered, "host crossing took the ring's records in order");
        kept = 0;
        held = 0;
        for (int k = 0; k < host_at_start; k++) begin
          if (was_received(host_commits[k].key)) kept++;
          if (!was_received(host_commits[k].key, reset_start)) held++;
        end
        check("sdram_reset_host_crossing_kept", held > 0 && kept == host_at_start,
              $sformatf("%0d of %0d records committed to the host crossing received, %0d unsent at the reset",
                        kept, host_at_start, held));
        lost = 0;
        for (int k = host_at_start; k < ring_at_start; k++) begin
          if (!was_received(ring_records[k].key)) lost++;
          note($sformatf("EXCUSE %0d %0d", ring_records[k].ts, ring_records[k].ts));
        end
        check("sdram_reset_ring_cleared", ring_at_start > host_at_start && lost == ring_at_start - host_at_start,
              $sformatf("%0d of %0d records in the ring at the reset lost", lost, ring_at_start - host_at_start));
        kept = 0;
        late = 0;
        foreach (core_commits[k]) begin
          if (core_commits[k].at > reset_end + SETTLE_PS) begin
            late++;
            if (was_received(core_commits[k].key)) kept++;
          end else if (core_commits[k].at > reset_start - SETTLE_PS && !was_received(core_commits[k].key))
            note($sformatf("EXCUSE %0d %0d", core_commits[k].ts, core_commits[k].ts));
        end
        check("sdram_reset_records_after", late > 0 && kept == late,
              $sformatf("%0d of %0d records committed after the reset received", kept, late));
        check("sdram_reset_no_record_twice", twice == 0, $sformatf("%0d records received twice", twice));
      end

      "host": begin
        lost = 0;
        held = 0;
        for (int k = 0; k < host_at_start; k++)
          if (!was_received(host_commits[k].key, reset_start)) begin
            held++;
            if (!was_received(host_commits[k].key)) lost++;
          end
        check("host_reset_crossing_kept", held > 0 && lost == 0,
              $sformatf("%0d of %0d records unsent in the host crossing at the reset lost", lost, held));
        kept = 0;
        late = 0;
        held = 0;
        foreach (host_commits[k]) begin
          if (host_commits[k].at > reset_end + SETTLE_PS) begin
            late++;
            if (was_received(host_commits[k].key)) kept++;
            for (int j = 0; j < ring_at_start; j++)
              if (ring_records[j].key == host_commits[k].key) begin
                held++;
                break;
              end
          end
        end
        check("host_reset_ring_kept", held > 0 && kept == late,
              $sformatf("%0d of %0d records sent to the host crossing after the reset received, %0d were in the ring",
                        kept, late, held));
        check("host_reset_no_record_twice", twice == 0, $sformatf("%0d records received twice", twice));
      end

      default: ;
    endcase
  endtask

  // ==========================================================================
  // Bridge clock stop inside a record
  //   ft_clk stops once the chip has taken the first clock_stop_taken words
  //   of a PACKET record of at least clock_stop_words words and refused the
  //   next one, and runs again after clock_stop_us. The clock monitor then
  //   holds clk_host in reset until the clock has been good for 64 ticks.
  // ==========================================================================
  int          stop_header;
  logic [31:0] stop_words [$];
  longint      stop_time;

  function automatic int header_words(logic [31:0] header);
    return header[15:0] > 0 ? int'(header[15:0]) : 1;
  endfunction

  task automatic stop_host_clock();
    int     start;
    int     misses;
    longint restart;
    wait (air_index[0] >= file_start + clock_stop_at);
    start = 0;
    stop_header = -1;

    // Records framed from the first upstream word. A record qualifies when
    // its header is the newest word taken.
    for (int attempt = 0; attempt < 16 && stop_header < 0; attempt++) begin
      bit found;
      found = 1'b0;
      while (!found) begin
        int size;
        @(posedge ft_clk);
        #1;
        size = u_bridge.upstream.size();
        if (size == 0) continue;
        while (start + header_words(u_bridge.upstream[start]) < size)
          start += header_words(u_bridge.upstream[start]);
        found = start == size - 1 && u_bridge.upstream[start][31:24] == 8'h01
                && int'(u_bridge.upstream[start][15:0]) >= clock_stop_words;
      end
      misses = u_bridge.refuse_misses;
      u_bridge.refuse_word = start + clock_stop_taken;
      wait (u_bridge.refused_word >= 0 || u_bridge.refuse_misses > misses);
      if (u_bridge.refused_word >= 0) stop_header = start;
      else u_bridge.refuse_word = -1;
    end
    if (stop_header < 0) begin
      check("clock_stop_in_record", 0, "no refusal inside a record in 16 attempts");
      return;
    end

    // Stop before the next rising edge
    ft_stopped = 1'b1;
    stop_time = $time;
    stop_words = u_bridge.upstream[stop_header:$];
    check("clock_stop_in_record", stop_words.size() == clock_stop_taken
          && u_bridge.refused_word == stop_header + clock_stop_taken,
          $sformatf("%0d-word record %08x at upstream word %0d, %0d words taken, word %0d (%08x) refused",
                    stop_words[0][15:0], stop_words[0], stop_header, stop_words.size(),
                    u_bridge.refused_word, u_bridge.refused_data));
    reset_start = -1;
    reset_end = -1;
    fork
      begin
        wait (link_reset);
        reset_start = $time;
        host_at_start = host_commits.size();
        wait (!link_reset);
        reset_end = $time;
      end
    join_none
    #(longint'(clock_stop_us) * 1_000_000);
    ft_stopped = 1'b0;
    restart = $time;

    // The chip stays busy until the reset has reached the bridge
    while (reset_start < 0 && $time - restart < 64'd20_000_000) @(posedge ft_clk);
    u_bridge.refuse_word = -1;
    while (reset_end < 0 && $time - restart < 64'd100_000_000) @(posedge ft_clk);
    check("clock_stop_host_reset", reset_start > stop_time && reset_end > reset_start,
          $sformatf("clk_host reset from %0d ns to %0d ns after the clock returned",
                    reset_start < 0 ? -1 : (reset_start - restart) / 1000,
                    reset_end < 0 ? -1 : (reset_end - restart) / 1000));
  endtask

  // Records taken from the ring against the clk_host reset that the stop
  // caused. The records that wait in the host crossing when the reset starts
  // may be lost whole. The record that the stop cut must arrive whole, and
  // no record may arrive twice.
  task automatic check_stop_records();
    string target;
    int    held;
    int    lost;
    int    late;
    int    kept;
    int    twice;
    if (clock_stop_at < 0 || stop_header < 0) return;
    target = "";
    foreach (host_commits[k])
      if (host_commits[k].prefix == record_prefix(stop_words)) target = host_commits[k].key;
    check("clock_stop_record_whole",
          target != "" && received_keys.exists(target) && received_keys[target] == 1,
          $sformatf("record %s received whole %0d times", record_prefix(stop_words),
                    target != "" && received_keys.exists(target) ? received_keys[target] : 0));

    held = 0;
    lost = 0;
    late = 0;
    kept = 0;
    twice = 0;
    foreach (host_commits[k]) begin
      if (host_commits[k].key == target) continue;
      if (k < host_at_start) begin
        if (!was_received(host_commits[k].key, stop_time)) begin
          held++;
          if (!was_received(host_commits[k].key)) lost++;
        end
      end else if (host_commits[k].at > reset_end + SETTLE_PS) begin
        late++;
        if (was_received(host_commits[k].key)) kept++;
      end
    end
    foreach (received_keys[key]) if (received_keys[key] > 1) twice++;
    check("clock_stop_records_after", late > 0 && kept == late,
          $sformatf("%0d of %0d records sent to the host crossing after the reset received", kept, late));
    check("clock_stop_no_record_twice", twice == 0, $sformatf("%0d records received twice", twice));
    check("clock_stop_crossing_kept", held > 0 && lost == 0,
          $sformatf("%0d of %0d records waiting in the host crossing at the reset lost", lost, held));
  endtask

  // ==========================================================================
  // Write commands split by a clk_host reset
  //   The host sends a write's command word and holds its data word back
  //   until a clk_host reset has come and gone, first one requested through
  //   SYS RESET right after the command word, then one caused by a stop of
  //   ft_clk. The data word of each split write is a legal command of its
  //   own (a read of ID, then a write of SCRATCH), whose tag no other
  //   command of the case uses.
  // ==========================================================================
  localparam string       SPLIT_NAMES [2] = '{"reset", "stop"};
  localparam logic [7:0]  SPLIT_TAGS [2]  = '{8'h5A, 8'hA5};
  localparam logic [31:0] SPLIT_DATA [2]  = '{32'h4077_0000, 32'h8088_0008};

  int split_index [2] = '{-1, -1};

  initial begin
    #1;
    if (split_write_at >= 0)
      for (int k = 0; k < 2; k++) begin
        tag_reserved[SPLIT_TAGS[k]] = 1'b1;
        tag_reserved[SPLIT_DATA[k][23:16]] = 1'b1;
      end
  end

  // Rise and fall of the next clk_host reset, with the words read by then
  longint split_rise;
  longint split_fall;
  int     split_taken_at_rise;

  task automatic watch_host_reset();
    split_rise = -1;
    split_fall = -1;
    split_taken_at_rise = -1;
    fork
      begin
        wait (link_reset);
        split_rise = $time;
        split_taken_at_rise = u_bridge.taken;
        wait (!link_reset);
        split_fall = $time;
      end
    join_none
  endtask

  task automatic wait_taken(int count, int limit_ns);
    longint start;
    start = $time;
    while (u_bridge.taken < count && $time - start < longint'(limit_ns) * 1000) @(posedge ft_clk);
  endtask

  function automatic string ns_after(longint moment, longint origin);
    return moment < 0 ? "never" : $sformatf("%0d ns", (moment - origin) / 1000);
  endfunction

  task automatic split_writes();
    int     taken;
    int     reset_index;
    int     read_index;
    longint start;
    longint stop_time;
    longint restart;
    longint data_read;

    wait (air_index[0] >= file_start + split_write_at);

    // RESET write with the SCRATCH command word right behind it
    watch_host_reset();
    taken = u_bridge.taken;
    start = $time;
    issue(2'b10, SYS_RESET, 32'h0000_0004, reset_index);
    issue_held(SYS_SCRATCH, SPLIT_TAGS[0], split_index[0]);
    wait_taken(taken + 3, 2_000);
    check("split_reset_words_read", u_bridge.taken == taken + 3
          && (split_taken_at_rise < 0 || split_taken_at_rise == taken + 3),
          $sformatf("%0d of 3 words read in %0d ns, %s", u_bridge.taken - taken, ($time - start) / 1000,
                    split_taken_at_rise < 0 ? "clk_host reset not yet begun"
                    : $sformatf("%0d read when the clk_host reset began", split_taken_at_rise - taken)));
    if (start + longint'(split_hold_us) * 1_000_000 > $time)
      #(start + longint'(split_hold_us) * 1_000_000 - $time);

    // Data word after the reset
    u_bridge.send(SPLIT_DATA[0]);
    wait_taken(taken + 4, 2_000);
    data_read = u_bridge.taken == taken + 4 ? $time : -1;
    check("split_reset_between", split_rise > start && split_fall > split_rise && data_read > split_fall,
          $sformatf("clk_host reset from %s to %s, data word read at %s after the RESET write",
                    ns_after(split_rise, start), ns_after(split_fall, start), ns_after(data_read, start)));
    settle(split_index[0], 20);
    settle(reset_index, 1);
    check("split_reset_reset_answered", commands[reset_index].done && !commands[reset_index].error,
          $sformatf("RESET write tag %02x done %0d error %0d", commands[reset_index].tag,
                    commands[reset_index].done, commands[reset_index].error));
    issue(2'b01, SYS_SCRATCH, 0, read_index);
    settle(read_index, 20);
    check("split_reset_scratch", commands[read_index].done && !commands[read_index].error
          && commands[read_index].data == SPLIT_DATA[0],
          $sformatf("SCRATCH read %08x done %0d error %0d, want %08x", commands[read_index].data,
                    commands[read_index].done, commands[read_index].error, SPLIT_DATA[0]));

    // SCRATCH command word, then ft_clk stopped before its data word
    taken = u_bridge.taken;
    start = $time;
    issue_held(SYS_SCRATCH, SPLIT_TAGS[1], split_index[1]);
    wait_taken(taken + 1, 2_000);
    check("split_stop_word_read", u_bridge.taken == taken + 1,
          $sformatf("%0d of 1 word read in %0d ns", u_bridge.taken - taken, ($time - start) / 1000));
    // Stopped before the edge after the read, so the parser takes the
    // command word only when the clock returns, just ahead of the reset
    watch_host_reset();
    @(negedge ft_clk);
    ft_stopped = 1'b1;
    stop_time = $time;
    #(longint'(split_stop_us) * 1_000_000);
    ft_stopped = 1'b0;
    restart = $time;
    // The bridge clock returns only once clk_host is good again, and its
    // reset follows a few cycles later, so the data word waits for the reset
    while (split_fall < 0 && $time - restart < 64'd20_000_000) #1_000;
    #(longint'(split_return_us) * 1_000_000);

    u_bridge.send(SPLIT_DATA[1]);
    wait_taken(taken + 2, 20_000);
    data_read = u_bridge.taken == taken + 2 ? $time : -1;
    check("split_stop_between", split_rise > stop_time && split_fall > split_rise && data_read > split_fall,
          $sformatf("ft_clk stopped %0d us, clk_host reset from %s to %s, data word read at %s after the return",
                    split_stop_us, ns_after(split_rise, restart), ns_after(split_fall, restart),
                    ns_after(data_read, restart)));
    settle(split_index[1], 20);
    issue(2'b01, SYS_SCRATCH, 0, read_index);
    settle(read_index, 20);
    check("split_stop_scratch", commands[read_index].done && !commands[read_index].error
          && commands[read_index].data == SPLIT_DATA[1],
          $sformatf("SCRATCH read %08x done %0d error %0d, want %08x", commands[read_index].data,
                    commands[read_index].done, commands[read_index].error, SPLIT_DATA[1]));
  endtask

  // Responses counted over the whole case, by tag
  task automatic check_split_writes();
    if (split_write_at < 0) return;
    for (int k = 0; k < 2; k++) begin
      logic [7:0] data_tag;
      data_tag = SPLIT_DATA[k][23:16];
      check({"split_", SPLIT_NAMES[k], "_write_response"}, split_index[k] >= 0
            && tag_responses[SPLIT_TAGS[k]] == 1 && tag_errors[SPLIT_TAGS[k]] == 0
            && commands[split_index[k]].done,
            $sformatf("%0d REG_RESPONSE records with tag %02x, %0d with the error flag, one without wanted",
                      tag_responses[SPLIT_TAGS[k]], SPLIT_TAGS[k], tag_errors[SPLIT_TAGS[k]]));
      check({"split_", SPLIT_NAMES[k], "_data_not_command"}, tag_responses[data_tag] == 0,
            $sformatf("%0d REG_RESPONSE records with tag %02x, which only the data word %08x carries",
                      tag_responses[data_tag], data_tag, SPLIT_DATA[k]));
    end
  endtask

  // ==========================================================================
  // Bridge clock stops after a downstream read
  //   The host sends the command word of a SCRATCH write, with
  //   prelock_in_record once a PACKET header is the newest upstream word,
  //   and ft_clk stops prelock_stop_edges rising edges after the edge at
  //   which the chip gave that word. With prelock_data_waiting the data word
  //   reaches the chip during the stop, otherwise prelock_return_us after
  //   the clock returns. The data word reads as a command of its own, with a
  //   tag that no other command of the case uses. With prelock_stops above
  //   one, SCRATCH is written first each time and each stop comes one edge
  //   later than the one before.
  // ==========================================================================
  localparam logic [31:0] PRELOCK_SCRATCH = 32'h3030_3031;

  int          prelock_indices [$];
  int          prelock_first = -1;
  int          prelock_last = -1;
  int          prelock_record = -1;
  logic [31:0] prelock_words [$];
  logic [31:0] bridge_sent [$];
  logic [31:0] bridge_read [$];

  initial begin
    #1;
    if (prelock_at >= 0) begin
      tag_reserved[8'(prelock_tag)] = 1'b1;
      tag_reserved[8'(prelock_data >> 16)] = 1'b1;
    end
  end

  // Words that the bridge counts as taken by the chip and as read from it
  always @(posedge dut.u_shell.clk_host)
    if (prelock_at >= 0) begin
      if (dut.u_shell.u_shell_host.bridge.word_accepted)
        bridge_sent.push_back(dut.u_shell.u_shell_host.bridge.word[31:0]);
      if (dut.u_shell.u_shell_host.bridge.read_word)
        bridge_read.push_back(dut.u_shell.u_shell_host.bridge.data_in_q);
    end

  function automatic string prelock_name(string name, int stop);
    return prelock_stops > 1 ? $sformatf("%s_%0d", name, stop) : name;
  endfunction

  task automatic prelock_stop();
    int     start;
    int     taken;
    int     edges;
    int     index;
    int     read_index;
    logic   error;
    longint began;
    longint stopped;
    longint restart;

    wait (air_index[0] >= file_start + prelock_at);
    prelock_first = commands.size();

    for (int stop = 0; stop < prelock_stops; stop++) begin
      if (prelock_stops > 1) write_register(SYS_SCRATCH, PRELOCK_SCRATCH, error);

      // PACKET header the newest upstream word
      start = 0;
      began = $time;
      if (prelock_in_record) begin
        bit found;
        found = 1'b0;
        while (!found && $time - began < 64'd1_000_000_000) begin
          int size;
          @(posedge ft_clk);
          #1;
          size = u_bridge.upstream.size();
          if (size == 0) continue;
          while (start + header_words(u_bridge.upstream[start]) < size)
            start += header_words(u_bridge.upstream[start]);
          found = start == size - 1 && u_bridge.upstream[start][31:24] == 8'h01;
        end
      end

      // Command word, then the stop
      taken = u_bridge.taken;
      began = $time;
      issue_held(SYS_SCRATCH, 8'(prelock_tag), index);
      prelock_indices.push_back(index);
      while (u_bridge.taken == taken && $time - began < 64'd2_000_000) #1_000;
      @(negedge ft_clk);
      repeat (prelock_stop_edges + stop) @(negedge ft_clk);
      ft_stopped = 1'b1;
      stopped = $time;
      edges = u_bridge.taken == taken + 1 ? int'((stopped - u_bridge.taken_at) / 10_000) : -1;
      check(prelock_name("prelock_command_read", stop),
            u_bridge.taken == taken + 1 && edges == prelock_stop_edges + stop,
            $sformatf("%0d of 1 word read in %0d ns, ft_clk stopped %0d rising edges after the read, want %0d",
                      u_bridge.taken - taken, (u_bridge.taken_at - began) / 1000, edges,
                      prelock_stop_edges + stop));

      // Record in progress at the stop, and its place among the host
      // crossing's records
      if (prelock_in_record && stop == 0) begin
        int size;
        int position;
        int records;
        size = u_bridge.upstream.size();
        position = 0;
        records = 0;
        while (position < size && prelock_record < 0) begin
          if (position + header_words(u_bridge.upstream[position]) > size) begin
            prelock_record = records;
            prelock_words = u_bridge.upstream[position:$];
          end else begin
            if (u_bridge.upstream[position][31:24] != 8'hF0) records++;
            position += header_words(u_bridge.upstream[position]);
          end
        end
        check("prelock_record_in_progress", prelock_record >= 0 && prelock_words[0][31:24] == 8'h01,
              prelock_record < 0 ? "no record in progress at the stop"
              : $sformatf("%0d of the %0d words of record %08x taken at the stop, upstream word %0d",
                          prelock_words.size(), prelock_words[0][15:0], prelock_words[0], position));
      end

      watch_host_reset();
      if (prelock_data_waiting) begin
        #(longint'(prelock_stop_us) * 500_000);
        u_bridge.send(32'(prelock_data));
        #(longint'(prelock_stop_us) * 500_000);
      end else #(longint'(prelock_stop_us) * 1_000_000);
      ft_stopped = 1'b0;
      restart = $time;
      if (prelock_data_waiting)
        check(prelock_name("prelock_data_waiting", stop),
              u_bridge.taken == taken + 1 && u_bridge.downstream.size() == 1,
              $sformatf("%0d words read since the command word, %0d waiting in the chip when ft_clk returned",
                        u_bridge.taken - taken - 1, u_bridge.downstream.size()));
      else begin
        #(longint'(prelock_return_us) * 1_000_000);
        u_bridge.send(32'(prelock_data));
      end

      settle(index, 20);
      check(prelock_name("prelock_host_reset", stop), split_rise > restart && split_fall > split_rise,
            $sformatf("ft_clk stopped %0d us, clk_host reset from %s to %s after the return", prelock_stop_us,
                      ns_after(split_rise, restart), ns_after(split_fall, restart)));
      issue(2'b01, SYS_SCRATCH, 0, read_index);
      settle(read_index, 20);
      check(prelock_name("prelock_scratch", stop), commands[read_index].done && !commands[read_index].error
            && commands[read_index].data == 32'(prelock_data),
            $sformatf("SCRATCH read tag %02x: %08x done %0d error %0d, want %08x", commands[read_index].tag,
                      commands[read_index].data, commands[read_index].done, commands[read_index].error,
                      prelock_data));
    end
    prelock_last = commands.size() - 1;
  endtask

  function automatic string word_difference(logic [31:0] bridge [$], logic [31:0] chip [$]);
    int common;
    common = bridge.size() < chip.size() ? bridge.size() : chip.size();
    for (int k = 0; k < common; k++)
      if (bridge[k] != chip[k])
        return $sformatf("first difference at word %0d: bridge %08x, chip %08x", k, bridge[k], chip[k]);
    if (bridge.size() != chip.size()) return $sformatf("first difference at word %0d", common);
    return "no difference";
  endfunction

  // Responses and words counted over the whole case
  task automatic check_prelock();
    logic [7:0] data_tag;
    int         unanswered;
    string      missing;
    if (prelock_at < 0) return;

    // The bridge counts an upstream word at the clk_host edge after the
    // chip took it, so the case's last word is waited for
    #100_000;

    if (prelock_in_record) begin
      string key;
      string prefix;
      int    count;
      int    shown;
      key = "";
      prefix = "none";
      count = 0;
      shown = 8 * (prelock_words.size() < 3 ? prelock_words.size() : 3);
      if (prelock_record >= 0 && prelock_record < host_commits.size() && shown > 0) begin
        prefix = host_commits[prelock_record].prefix;
        if (prefix.substr(0, shown - 1) == record_prefix(prelock_words).substr(0, shown - 1)) begin
          key = host_commits[prelock_record].key;
          count = received_keys.exists(key) ? received_keys[key] : 0;
        end
      end
      check("prelock_record_whole", key != "" && count == 1,
            $sformatf("record %s, in progress at the stop, received whole %0d times", prefix, count));
    end

    unanswered = 0;
    foreach (prelock_indices[k])
      if (!commands[prelock_indices[k]].done || commands[prelock_indices[k]].error) unanswered++;
    check("prelock_write_response", prelock_indices.size() == prelock_stops && unanswered == 0
          && tag_responses[8'(prelock_tag)] == prelock_stops,
          $sformatf("%0d REG_RESPONSE records with tag %02x, %0d with the error flag, %0d without wanted",
                    tag_responses[8'(prelock_tag)], 8'(prelock_tag), tag_errors[8'(prelock_tag)], prelock_stops));
    data_tag = 8'(prelock_data >> 16);
    check("prelock_data_not_command", tag_responses[data_tag] == 0,
          $sformatf("%0d REG_RESPONSE records with tag %02x, which only the data word %08x carries",
                    tag_responses[data_tag], data_tag, prelock_data));

    unanswered = 0;
    missing = "none";
    for (int k = prelock_first; k <= prelock_last; k++)
      if (!commands[k].done) begin
        unanswered++;
        if (missing == "none") missing = $sformatf("tag %02x address %04x", commands[k].tag, commands[k].address);
      end
    check("prelock_commands_answered", prelock_last >= prelock_first && unanswered == 0,
          $sformatf("%0d of %0d host commands after the stop unanswered, first %s", unanswered,
                    prelock_last - prelock_first + 1, missing));

    check("prelock_upstream_words", bridge_sent == u_bridge.upstream,
          $sformatf("the bridge counts %0d upstream words as taken, the chip took %0d, %s", bridge_sent.size(),
                    u_bridge.upstream.size(), word_difference(bridge_sent, u_bridge.upstream)));
    check("prelock_downstream_words", bridge_read == u_bridge.taken_words,
          $sformatf("the bridge read %0d downstream words, the chip gave %0d, %s", bridge_read.size(),
                    u_bridge.taken_words.size(), word_difference(bridge_read, u_bridge.taken_words)));
  endtask

  // Register commands of the scenario, timed from the start of the file
  task automatic play_host_file();
    int          handle;
    longint      start;
    logic [31:0] when;
    logic [31:0] op;
    logic [31:0] address;
    logic [31:0] data;
    handle = $fopen({case_dir, "/", host_file}, "r");
    if (handle == 0) begin
      check("host_file", 0, {host_file, " missing"});
      return;
    end
    wait (air_index[0] >= file_start);
    start = $time;
    while ($fscanf(handle, "%h %h %h %h", when, op, address, data) == 4) begin
      int index;
      if (start + longint'(when) * 1000 > $time) #(start + longint'(when) * 1000 - $time);
      issue(op[1:0], address[15:0], data, index);
      await(index);
      check("host_file_command", commands[index].done && !commands[index].error,
            $sformatf("op %0d address %04x", op, address));

      // A TRIM write restarts the B FIFO as a CONTROL write does
      if (op[1:0] == 2'b10 && (address[15:0] == ALIGN_TRIM || (address[15:0] == ALIGN_CONTROL && data[0])))
        expected_slips++;
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  int trained_taps [2][12];

  // A core reset restarts the timestamp and the alignment counts
  bit core_reset;
  initial begin
    #1;
    core_reset = reset_at >= 0 && reset_alone inside {"", "core"};
  end

  initial begin
    logic [31:0] data;
    logic        error;
    int          index;
    longint      start_time;
    longint      slips_before;

    passes = 0;
    failures = 0;
    stall = 1'b0;
    busy_now = 0;
    ready_now = 0;
    rx_stopped[0] = 1'b0;
    rx_stopped[1] = 1'b0;
    file_start = -1;
    preroll = 1'b1;
    expected_slips = 0;
    current_trim = 0;
    adc_a_dco = 1'b0;
    adc_b_dco = 1'b0;
    adc_a_data = '0;
    adc_b_data = '0;
    air_index[0] = 0;
    air_index[1] = 0;
    a_edge_time = 0;
    a_edge_ts = 0;
    samples_after_edge = 0;
    last_sent[0] = -1;
    last_sent[1] = -1;
    #1;
    result_file = $fopen({case_dir, "/tb_result.txt"}, "w");
    stream_file = $fopen({case_dir, "/stream.txt"}, "w");
    if (descriptors) descriptor_file = $fopen({case_dir, "/descriptors.txt"}, "w");
    if (samples > 0) begin
      load_samples(0);
      load_samples(1);
    end

    fork
      run_receiver(0);
      run_receiver(1);
    join_none

    fork
      begin
        #(longint'(timeout_ms) * 1_000_000_000);
        check("simulation_time_limit", 0, $sformatf("%0d ms", timeout_ms));
        finish_case();
      end
    join_none

    // Bridge out of its own power-on reset, ft_reset_n held high
    wait (u_bridge.reset_released >= 0);
    check("bridge_reset_held_high", ft_reset_n === 1'b1,
          $sformatf("ft_reset_n %b at %0d ps", ft_reset_n, u_bridge.reset_released));
    #2_000_000;

    // Identity and host link rules
    expect_read("sys_id", SYS_ID, ID_VALUE);
    expect_read("sys_build", SYS_BUILD, 32'(BUILD));
    expect_write("scratch_write", SYS_SCRATCH, 32'h1234_5678);
    expect_read("scratch_read", SYS_SCRATCH, 32'h1234_5678);
    read_register(UNMAPPED_CTRL, data, error);
    check("unmapped_read_error", error, $sformatf("data %08x", data));
    issue(2'b01, 16'h3000, 0, index);
    await(index);
    check("domain3_error", commands[index].error);
    issue(2'b01, SYS_ID + 16'h2, 0, index);
    await(index);
    check("unaligned_error", commands[index].error,
          $sformatf("%04x read %08x error %0d", SYS_ID + 16'h2, commands[index].data,
                    commands[index].error));
    write_register(SYS_ID, 32'h0, error);
    check("read_only_write_error", error);

    // The bridge takes downstream words whatever their byte enables, and
    // the parser ignores the reserved bits
    issue(2'b01, SYS_SCRATCH, 0, index, 6'b0, 4'b0111);
    await(index);
    check("partial_byte_enables_taken", commands[index].done && !commands[index].error
          && commands[index].data == 32'h1234_5678, $sformatf("data %08x", commands[index].data));
    u_bridge.send(32'h0000_0000);
    expect_read("nop_ignored", SYS_SCRATCH, 32'h1234_5678);
    issue(2'b01, SYS_ID, 0, index, 6'b000001);
    await(index);
    check("reserved_bits_ignored", commands[index].done && !commands[index].error
          && commands[index].data == ID_VALUE, $sformatf("data %08x", commands[index].data));
    begin
      logic [31:0] first;
      logic [31:0] second;
      read_register(SYS_TICKS, first, error);
      read_register(SYS_TICKS, second, error);
      check("ctrl_ticks_count", !error && second - first > 10 && second - first < 1000,
            $sformatf("%0d then %0d", first, second));
    end

    // SDRAM and receivers up
    start_time = $time;
    do begin
      read_register(SYS_STATUS, data, error);
    end while (data[2:0] != 3'b111 && $time - start_time < 64'd400_000_000);
    check("domains_alive", data[2:0] == 3'b111 && !error, $sformatf("SYS_STATUS %08x", data));
    start_time = $time;
    do begin
      read_register(CLK_STATUS, data, error);
    end while (data[7:0] != 8'hEF && $time - start_time < 64'd400_000_000);
    check("clocks_ok", data[7:0] == 8'hEF && data[11:8] == 4'hF && !error,
          $sformatf("CLK_STATUS %08x", data));
    expect_read("clock_uncertainty", CLK_UNCERTAINTY, 32'd30);
    expect_read("ring_size", RING_SIZE, RING_WORDS);
    expect_read("ring_status", RING_STATUS, 32'h1);
    expect_read("align_latency", ALIGN_LATENCY, 32'h0000_0F03);
    expect_read("deskew_samples_default", DESKEW_SAMPLES, 32'd4096);
    expect_deskew_idle("deskew_idle");
    expect_read("adc_control_default", ADC_CONTROL, 32'h0000_0100);
    begin
      logic [7:0] chip;
      int         second;
      adc_transfer(1, 13'h001, 1'b1, 8'h00, chip);
      check("adc_chip_id", chip == 8'h8A, $sformatf("read %02x", chip));
      issue(2'b10, ADC_COMMAND, {8'h00, 8'h00, 1'b1, 2'b00, 13'h001}, index);
      issue(2'b10, ADC_COMMAND, {8'h00, 8'h00, 1'b1, 2'b00, 13'h001}, second);
      await(index);
      await(second);
      check("adc_command_while_busy_error", !commands[index].error && commands[second].error,
            $sformatf("errors %0d %0d", commands[index].error, commands[second].error));
      #10_000_000;
      adc_transfer(0, 13'h001, 1'b1, 8'h00, chip);
      check("adc_chip_id_a", chip == 8'h8A, $sformatf("read %02x", chip));
    end
    read_register(ALIGN_STATUS, data, error);
    check("align_status", !error && data[2:0] == 3'b111 && data[20:16] == 5'd8
          && data[12:8] >= 5'd6 && data[12:8] <= 5'd10, $sformatf("ALIGN_STATUS %08x", data));

    // Deskew
    for (int rx = 0; rx < 2; rx++)
      for (int k = 0; k < 12; k++)
        check($sformatf("lane_lead_rx%0d_lane%0d", rx, k),
              lane_lead(rx, k) > TAP_PS && lane_lead(rx, k) < TAP_PS * (TAPS - 1)
              && lane_lead(rx, k) % TAP_PS != 0, $sformatf("%0d ps", lane_lead(rx, k)));
    if (train) train_deskew(trained_taps);
    else trained_taps = tap_centre;
    write_taps(trained_taps);
    for (int rx = 0; rx < 2; rx++)
      for (int w = 0; w < 3; w++)
        expect_read($sformatf("taps_rx%0d_word%0d", rx, w), DESKEW_TAPS + 16'(rx) * B_OFFSET + 16'(4 * w),
                    tap_word(trained_taps, rx, w));

    // Capture of the preroll counter, then receiver alignment
    begin
      longint difference;
      bit     valid;
      measure_offset(difference, valid);
      check("preroll_seen", valid, $sformatf("A %0d B %0d", preroll_seen[0], preroll_seen[1]));
    end
    align_receivers("start");

    // Several B delays, each reached through a loss of receiver B
    if (b_delays != "") begin
      string rest;
      rest = b_delays;
      while (rest.len() > 0) begin
        longint delay;
        int     comma;
        comma = -1;
        for (int c = 0; c < rest.len(); c++) if (rest[c] == ",") begin comma = c; break; end
        delay = (comma < 0) ? rest.atoi() : rest.substr(0, comma - 1).atoi();
        rest = (comma < 0) ? "" : rest.substr(comma + 1, rest.len() - 1);
        rx_stopped[1] = 1'b1;
        wait_samples(8_800);
        b_offset_ps = delay;
        rx_stopped[1] = 1'b0;
        expected_slips++;
        start_time = $time;
        do begin
          wait_samples(2_000);
          read_register(ALIGN_STATUS, data, error);
        end while (!(data[0] && !error) && $time - start_time < 64'd1_000_000_000);
        check($sformatf("b_return_%0d", delay), data[2:0] == 3'b111 && !error,
              $sformatf("ALIGN_STATUS %08x", data));
        wait_samples(2_000);
        align_receivers($sformatf("delay_%0d", delay));
        for (int r = 0; r < 3; r++) realign_check($sformatf("delay_%0d_%0d", delay, r));
      end
      note("SHELL RX_PRESENCE any");
    end

    // A realign before the file, so that a core reset has counts to clear
    if (reset_alone == "core") realign_check("core_reset_setup");

    // Play the file
    read_register(ALIGN_COUNTS, data, error);
    slips_before = data[15:0];
    #20_000_000;
    marked = 1'b1;
    $fdisplay(stream_file, "# MARK");
    busy_now = host_busy_cycles;
    ready_now = host_ready_cycles;
    expected_slips = 0;
    file_start = air_index[0] + 3_000;
    fork
      play_host_file();
    join_none

    if (samples > 0) begin
      // Events inside the file, at sample indexes of receiver A
      if (stall_at >= 0) begin
        wait (air_index[0] >= file_start + stall_at);
        stall = 1'b1;
        wait (air_index[0] >= file_start + stall_at + stall_samples);

        // The response can only go upstream once the stall ends, so the
        // fill is read while stalled and collected afterwards
        issue(2'b01, RING_FILL, 0, index);
        wait_samples(1_760);
        stall = 1'b0;
        await(index);
        check("stall_filled_ring", commands[index].done && !commands[index].error
              && commands[index].data >= stall_fill, $sformatf("RING_FILL %0d", commands[index].data));
        wait_samples(8_800);
        expect_read("stall_no_drop", RING_DROPPED, 0);
      end

      if (reset_at >= 0 && reset_alone != "") begin
        wait (air_index[0] >= file_start + reset_at);
        case (reset_alone)
          "core":  reset_core_alone();
          "rxb":   reset_rxb_alone();
          "sdram": reset_sdram_alone();
          "host":  reset_host_alone();
          default: check("reset_alone_known", 0, reset_alone);
        endcase
      end else if (reset_at >= 0) begin
        wait (air_index[0] >= file_start + reset_at);
        reset_domain(0, "core", ALIGN_TRIM, 32'(current_trim), 0);
        check("core_reset_timestamp_restart", longint'(dut.ts_now) < 88_000,
              $sformatf("ts_now %0d", dut.ts_now));
        note("EXCUSE 0 8800");
        wait_samples(600);
        for (int rx = 0; rx < 2; rx++)
          expect_read($sformatf("core_reset_kept_taps_rx%0d", rx), DESKEW_TAPS + 16'(rx) * B_OFFSET,
                      tap_word(trained_taps, rx, 0));
        expect_deskew_idle("core_reset_deskew_idle");
        wait_samples(44_000);
        reset_domain(1, "sdram", RING_SIZE, RING_WORDS, 0);
        wait_samples(44_000);
        reset_domain(2, "host", SYS_SCRATCH, 32'h1234_5678, 1);
        wait_samples(44_000);
        reset_domain(3, "rxb", DESKEW_TAPS + B_OFFSET, tap_word(trained_taps, 1, 0), 0);
        wait_samples(44_000);
        reset_ctrl();
        note("SHELL SLIP any");
        note("SHELL RX_PRESENCE any");
        note("SHELL RING_DROP any");
      end

      if (clock_stop_at >= 0) stop_host_clock();

      if (split_write_at >= 0) split_writes();

      if (prelock_at >= 0) prelock_stop();

      if (gap_at >= 0) begin
        longint ts_before;
        longint air_before;
        longint gap_start;
        wait (air_index[0] >= file_start + gap_at);
        ts_before = longint'(dut.ts_now);
        gap_ts_before = ts_before;
        // The PLL model stops its outputs with its reference unless a run-on
        // time is set. With it the core clock runs on and only the fast
        // detector in clk_core can hold the core in time.
        if (gap_fast) dut.u_shell.u_clock_gen.u_pll_core.run_on = 500_000.0;
        samples_after_edge = 0;
        if (!gap_b_only) rx_stopped[0] = 1'b1;
        rx_stopped[1] = 1'b1;
        air_before = air_index[0];
        gap_start = $time;
        #(longint'(gap_us) * 1_000_000 / 3);
        expect_read("gap_sys_id", SYS_ID, ID_VALUE);
        if (!gap_b_only) begin
          expect_read("gap_clk_status", CLK_STATUS, 32'h0000_0010, 32'h0000_0031);
          read_register(ALIGN_TRIM, data, error);
          check("gap_core_read_error", error, $sformatf("data %08x", data));
        end else begin
          expect_read("b_loss_clk_status", CLK_STATUS, 32'h0000_0001, 32'h0000_0003);
          check("b_loss_b_present_low", !dut.b_present);
        end
        #(longint'(gap_us) * 1_000_000 - ($time - gap_start));
        if (!gap_b_only)
          check("gap_samples_after_last_edge", samples_after_edge <= FAST_HOLD_CYCLES + CAPTURE_STAGES,
                $sformatf("%0d A samples reached the core after its last DCO edge", samples_after_edge));
        gap_edge_ts = a_edge_ts;
        rx_stopped[0] = 1'b0;
        rx_stopped[1] = 1'b0;
        if (gap_fast) dut.u_shell.u_clock_gen.u_pll_core.run_on = 0.0;
        expected_slips++;
        if (!gap_b_only) begin
          note("SHELL GAP_START 1");
          note("SHELL GAP_END 1");
          note("SHELL RX_PRESENCE any");
          note($sformatf("GAP %0d %0d", ts_before, air_before - file_start));
        end else begin
          note($sformatf("EXCUSE %0d %0d", ts_before - excuse_back,
                         ts_before + longint'(gap_us) * 88 + 8_800));
          note("SHELL RX_PRESENCE 2");
        end
      end

      wait (air_index[0] >= file_start + samples + 2_000);
    end

    // Drain
    start_time = $time;
    do begin
      #50_000_000;
      read_register(RING_FILL, data, error);
    end while ((data != 0 || error) && $time - start_time < 64'd5_000_000_000);
    check("ring_drained", data == 0 && !error, $sformatf("RING_FILL %0d", data));
    #20_000_000;
    read_register(CLK_LAST_GAP, last_gap_register, error);
    read_register(CLK_GAPS, gaps_register, error);

    // Combiner counters, for the case runner
    begin
      logic [15:0] counters [4];
      string       line;
      counters = '{COMB_MATCHED, COMB_SINGLES, COMB_QUEUE_DROP, COMB_INPUT_DROP};
      line = "COMBINER";
      foreach (counters[k]) begin
        read_register(counters[k], data, error);
        line = error ? {line, " error"} : {line, $sformatf(" %0d", data)};
      end
      note(line);
    end

    read_register(ALIGN_COUNTS, data, error);
    if (!core_reset) begin
      check("align_slips", !error && int'(16'(data[15:0] - 16'(slips_before))) == expected_slips,
            $sformatf("%0d realignments during the file, %0d expected",
                      int'(16'(data[15:0] - 16'(slips_before))), expected_slips));
      note($sformatf("SHELL SLIP %0d", expected_slips));
    end
    finish_case();
  end

  // ==========================================================================
  // Channelizer starts
  //   The frame sign s is +1 on the first frame after a channelizer starts
  //   or restarts. The timestamp of that frame is noted for each start, so
  //   that the reference can begin its own channelizers with the image's
  //   sign.
  // ==========================================================================
  longint chan_starts [2][$];

  always @(negedge dut.u_core.u_chan_a.clk)
    if (dut.u_core.u_chan_a.restart_q === 1'b1) chan_starts[0].push_back(longint'(dut.u_core.u_chan_a.ts_q));

  always @(negedge dut.u_core.u_chan_b.clk)
    if (dut.u_core.u_chan_b.restart_q === 1'b1) chan_starts[1].push_back(longint'(dut.u_core.u_chan_b.ts_q));

  function automatic void note_chan_starts();
    foreach (chan_starts[rx])
      foreach (chan_starts[rx][k])
        note($sformatf("CHAN_START %s %0d", rx ? "B" : "A", chan_starts[rx][k]));
  endfunction

  // ==========================================================================
  // End of case
  // ==========================================================================
  task automatic finish_case();
    longint stopped_samples;
    stopped_samples = (gap_at >= 0) ? longint'(gap_us) * 88 : 0;
    for (int rx = 0; rx < 2; rx++) begin
      string label;
      label = rx ? "B" : "A";
      check({"phase_", label}, phase_errors[rx] == 0,
            $sformatf("%0d errors, first %s", phase_errors[rx], phase_first[rx]));
      if (stale_samples[rx] > 0)
        $display("receiver %s: %0d samples delivered while its DCO was stopped", label,
                 stale_samples[rx]);
      if (samples > 0) begin
        check({"ts0_found_", label}, ts0[rx] >= 0);
        check({"capture_", label}, capture_errors[rx] == 0 && tracked[rx] > (samples - stopped_samples) / 2,
              $sformatf("%0d errors in %0d samples, first %s", capture_errors[rx], tracked[rx],
                        capture_first[rx]));
      end
    end
    if (samples > 0 && track_state[0] >= 2 && track_state[1] >= 2)
      check("final_agreement", file_offset[1] - file_offset[0] >= -1 && file_offset[1] - file_offset[0] <= 1,
            $sformatf("B offset %0d, A offset %0d at the end of the file", file_offset[1], file_offset[0]));
    if (samples > 0) begin
      check("ts0_agreement", ts0[0] >= 0 && ts0[1] >= 0 && ts0[1] - ts0[0] >= -1 && ts0[1] - ts0[0] <= 1,
            $sformatf("ts0_a %0d ts0_b %0d", ts0[0], ts0[1]));
      note($sformatf("TS0_A %0d", ts0[0]));
      note($sformatf("TS0_B %0d", ts0[1]));
      note_chan_starts();
    end
    check("sdram_timing", u_sdram.violations == 0,
          $sformatf("%0d violations, first %s", u_sdram.violations, u_sdram.first_violation));
    check("sdram_clock", u_sdram.clock_violations == 0,
          $sformatf("%0d periods under tCK, first %s", u_sdram.clock_violations, u_sdram.first_clock));
    check("sdram_used", u_sdram.writes > 0 && u_sdram.reads > 0,
          $sformatf("%0d writes %0d reads %0d refreshes %0d initializations, longest refresh interval %0d ps",
                    u_sdram.writes, u_sdram.reads, u_sdram.refreshes, u_sdram.inits,
                    u_sdram.refresh_longest));
    check("bridge_protocol", u_bridge.violations == 0,
          $sformatf("%0d violations, first %s", u_bridge.violations, u_bridge.first_violation));
    check("adc_serial", u_serial_a.violations == 0 && u_serial_b.violations == 0,
          $sformatf("%0d %0d violations, first %s %s", u_serial_a.violations, u_serial_b.violations,
                    u_serial_a.first_violation, u_serial_b.first_violation));
    check("response_order", order_errors == 0, $sformatf("%0d, first %s", order_errors, order_first));
    check("response_stray", stray_responses == 0,
          $sformatf("%0d REG_RESPONSE records that no command of the host waits for, first %s",
                    stray_responses, stray_first));
    check("response_word3_top_zero", op_field_errors == 0,
          $sformatf("%0d, first %s", op_field_errors, op_field_first));
    check("stream_framing", framing_errors == 0,
          $sformatf("%0d, first %s", framing_errors, framing_first));
    check("record_lengths", length_errors == 0, $sformatf("%0d, first %s", length_errors, length_first));
    if (host_busy_cycles > 0)
      check("host_bursts", u_bridge.refusals >= 20,
            $sformatf("%0d words refused, busy %0d of %0d cycles", u_bridge.refusals, u_bridge.busy_count,
                      u_bridge.burst_cycles));
    if (samples > 0)
      check("a_timestamps_kept", ts0[0] >= 0 && segment_count[0] == ((gap_at >= 0 && !gap_b_only) ? 1 : 0)
                                 + (core_reset ? 1 : 0),
            $sformatf("%0d changes of the A timestamp offset during the file", segment_count[0]));
    for (int d = 0; d < 5; d++)
      check({"port_closed_", DOMAIN_NAMES[d]}, reset_cycles[d] > 0 && port_errors[d] == 0,
            $sformatf("%0d transfers in %0d cycles of reset, first %s", port_errors[d], reset_cycles[d],
                      port_first[d]));
    check("host_link_reset_bounds", link_wait_max <= 5 && link_tail_errors == 0,
          $sformatf("bridge reset began %0d cycles after rst_host at most, ended late %0d times",
                    link_wait_max, link_tail_errors));
    check("sdram_clock_low_in_reset", sdram_clock_edges == 0,
          $sformatf("%0d sdram_clk rising edges while clk_sdram was in reset", sdram_clock_edges));
    check_reset_records();
    check_stop_records();
    check_split_writes();
    check_prelock();
    check_shell_records();
    write_upstream();
    note($sformatf("TB %0d passed, %0d failed, %0d records received", passes, failures, record_count));
    note("END");
    $fclose(result_file);
    $fclose(stream_file);
    if (descriptor_file != 0) $fclose(descriptor_file);
    $finish;
  endtask

  logic [31:0] last_gap_register;
  logic [31:0] gaps_register;

  // Every upstream word the chip took, with the clk_host resets marked
  task automatic write_upstream();
    int handle;
    int mark;
    handle = $fopen({case_dir, "/upstream.txt"}, "w");
    mark = 0;
    foreach (u_bridge.upstream[k]) begin
      while (mark < u_bridge.reset_marks.size() && u_bridge.reset_marks[mark] == k) begin
        $fdisplay(handle, "# RESET");
        mark++;
      end
      $fdisplay(handle, "%08x", u_bridge.upstream[k]);
    end
    $fclose(handle);
  endtask

  // Shell record bodies against what the receivers did
  task automatic check_shell_records();
    logic [31:0] start_words [$];
    logic [31:0] end_words [$];
    foreach (shell_records[r]) begin
      if (shell_records[r][0][31:24] == 8'h02) start_words = shell_records[r];
      if (shell_records[r][0][31:24] == 8'h03) end_words = shell_records[r];
      if (shell_records[r][0][31:24] == 8'h04 && shell_records[r].size() == 4)
        check("slip_body", shell_records[r][0][23:18] == 0 && shell_records[r][0][17:16] <= 2'd2
              && shell_records[r][3][15:5] == 11'h040,
              $sformatf("words %08x %08x", shell_records[r][0], shell_records[r][3]));
      if (shell_records[r][0][31:24] == 8'h0A && shell_records[r].size() == 4)
        check("rx_presence_body", shell_records[r][0][23:17] == 7'h01 && shell_records[r][3][31:16] == 0,
              $sformatf("words %08x %08x", shell_records[r][0], shell_records[r][3]));
    end
    if (gap_at >= 0 && !gap_b_only && samples > 0) begin
      check("gap_start_body", start_words.size() == 5 && start_words[0][23:16] == 0
            && start_words[4] == (gap_fast ? 32'h7 : 32'h3), $sformatf("%0d words, flags and word 4 %p",
            start_words.size(), start_words));
      if (start_words.size() == 5)
        check("gap_hold_bound", longint'({start_words[2], start_words[1]}) - gap_edge_ts >= 0
              && longint'({start_words[2], start_words[1]}) - gap_edge_ts <= FAST_HOLD_CYCLES,
              $sformatf("GAP_START at ts %0d, last A edge at ts %0d", {start_words[2], start_words[1]},
                        gap_edge_ts));
      if (end_words.size() == 6) begin
        longint advance;
        longint ticks;
        longint error;
        longint correction;
        longint bound;
        ticks = end_words[3];
        advance = end_words[4];
        correction = gap_fast ? 36 : 44;
        check("gap_advance_formula",
              advance >= (ticks * 352) / 100 + correction - 1 && advance <= (ticks * 352) / 100 + correction + 1,
              $sformatf("ticks %0d advance %0d, expected ticks x 3.52 + %0d", ticks, advance, correction));
        bound = (gap_fast ? 4 : 30) + (ticks * 12 + 65535) / 65536;
        check("gap_uncertainty", longint'(end_words[5]) == bound,
              $sformatf("ticks %0d uncertainty %0d, expected %0d", ticks, end_words[5], bound));
        check("gap_length_register", longint'(last_gap_register) == ticks && gaps_register == 1,
              $sformatf("CLK_LAST_GAP %0d, CLK_GAPS %0d, GAP_END ticks %0d", last_gap_register,
                        gaps_register, ticks));
        note($sformatf("EXCUSE %0d %0d", gap_ts_before - excuse_back,
                       longint'({end_words[2], end_words[1]}) + 8_800));
        error = file_offset[0] - ts0[0];
        check("gap_timestamps_continuous", error >= -longint'(end_words[5]) && error <= longint'(end_words[5]),
              $sformatf("timestamp error %0d samples, uncertainty %0d", error, end_words[5]));
      end else check("gap_end_body", 0, $sformatf("%0d words", end_words.size()));
    end
  endtask

endmodule
