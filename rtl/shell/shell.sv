// ============================================================================
// shell.sv
// Shell top: RF capture, clocking, resets and host side
// ============================================================================

module shell
  import hb_pkg::*;
(
  // Receiver A
  input  logic                 adc_a_dco,
  input  logic [SAMPLE_W-1:0]  adc_a_data,
  output logic                 adc_a_sclk,
  output logic                 adc_a_csb,
  output logic                 adc_a_reset,
  inout  wire                  adc_a_sdio,

  // Receiver B
  input  logic                 adc_b_dco,
  input  logic [SAMPLE_W-1:0]  adc_b_data,
  output logic                 adc_b_sclk,
  output logic                 adc_b_csb,
  output logic                 adc_b_reset,
  inout  wire                  adc_b_sdio,

  input  logic                 osc_25m,

  // SDRAM
  output logic                 sdram_clk,
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [1:0]           sdram_dqm,
  inout  wire  [15:0]          sdram_dq,

  // Bridge
  input  logic                 ft_clk,
  inout  wire  [31:0]          ft_data,
  inout  wire  [3:0]           ft_be,
  input  logic                 ft_txe_n,
  input  logic                 ft_rxf_n,
  output logic                 ft_wr_n,
  output logic                 ft_rd_n,
  output logic                 ft_oe_n,
  output logic                 ft_reset_n,
  inout  wire                  ft_wakeup_n,
  inout  wire  [1:0]           ft_gpio,

  output logic [3:0]           led,

  // Core
  output logic                 clk_core,
  output logic                 rst_core,
  output logic                 core_flush,
  output logic                 core_resume,
  output logic [TS_W-1:0]      ts_now,
  output sample_stream_t       samples_a,
  output sample_stream_t       samples_b,
  output logic                 b_present,
  output reg_req_t             core_reg_req,
  input  reg_rsp_t             core_reg_rsp,
  input  pkt_desc_t            pkt_desc,
  input  logic                 pkt_desc_valid,
  output logic                 pkt_desc_ready,
  input  pay_word_t            pay_word,
  input  logic                 pay_valid,
  output logic                 pay_ready,
  input  rec_word_t            core_rec,
  input  logic                 core_rec_valid,
  output logic                 core_rec_ready,
  input  logic [7:0]           build_code
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core_free;
  logic clk_rxb;
  logic clk_sdram;
  logic clk_host;
  logic clk_host_free;
  logic clk_ctrl;
  logic lock_core;
  logic lock_rxb;
  logic lock_sdram;
  logic lock_host;
  logic core_clock_enable;
  logic host_clock_enable;
  logic host_strobe_hold;

  logic                phase_direction;
  logic                phase_step_a;
  logic                phase_step_b;
  logic [SAMPLE_W-1:0] slip_a;
  logic [SAMPLE_W-1:0] slip_b;

  clock_gen u_clock_gen (
    .adc_a_dco         (adc_a_dco),
    .adc_b_dco         (adc_b_dco),
    .osc_25m           (osc_25m),
    .ft_clk            (ft_clk),
    .core_clock_enable (core_clock_enable),
    .host_clock_enable (host_clock_enable),
    .phase_direction   (phase_direction),
    .phase_step_a      (phase_step_a),
    .phase_step_b      (phase_step_b),
    .clk_core          (clk_core),
    .clk_core_free     (clk_core_free),
    .clk_rxb           (clk_rxb),
    .clk_sdram         (clk_sdram),
    .clk_host          (clk_host),
    .clk_host_free     (clk_host_free),
    .clk_ctrl          (clk_ctrl),
    .lock_core         (lock_core),
    .lock_rxb          (lock_rxb),
    .lock_sdram        (lock_sdram),
    .lock_host         (lock_host)
  );

  // ==========================================================================
  // Clock monitors
  // ==========================================================================
  logic       rst_ctrl;
  logic [3:0] clock_ok;
  logic [3:0] lock_seen;

  // Receiver A is watched on its own clock, because the PLL output can run
  // on for a while after the reference stops
  clock_monitor u_monitor_a (
    .clk_watched (adc_a_dco), .lock (lock_core),
    .clk_ctrl (clk_ctrl), .rst_ctrl (rst_ctrl), .ok (clock_ok[0]), .lock_seen (lock_seen[0])
  );

  clock_monitor u_monitor_b (
    .clk_watched (clk_rxb), .lock (lock_rxb),
    .clk_ctrl (clk_ctrl), .rst_ctrl (rst_ctrl), .ok (clock_ok[1]), .lock_seen (lock_seen[1])
  );

  clock_monitor u_monitor_sdram (
    .clk_watched (clk_sdram), .lock (lock_sdram),
    .clk_ctrl (clk_ctrl), .rst_ctrl (rst_ctrl), .ok (clock_ok[2]), .lock_seen (lock_seen[2])
  );

  // The bridge clock is watched before its gate, which opens on the result
  clock_monitor u_monitor_host (
    .clk_watched (clk_host_free), .lock (lock_host),
    .clk_ctrl (clk_ctrl), .rst_ctrl (rst_ctrl), .ok (clock_ok[3]), .lock_seen (lock_seen[3])
  );

  // --------------------------------------------------------------------------
  // Bridge clock gate
  // --------------------------------------------------------------------------
  // The gate closes and the read and write strobes are held high as soon as
  // the PLL drops LOCK, so the chip sees no strobe at the ft_clk edges
  // before the PLL locks again and the bridge sees none of the VCO's early
  // edges. Both open once the clock is good, the strobes one clk_ctrl tick
  // ahead of the gate so that their preset has ended before the first edge.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] host_open = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ctrl or negedge lock_host)
    if (!lock_host) host_open <= '0;
    else            host_open <= {host_open[1:0], clock_ok[3]};

  assign host_strobe_hold  = !host_open[1];
  assign host_clock_enable = host_open[2];

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       rst_rxb;
  logic       rst_sdram;
  logic       rst_host;
  logic [3:0] domain_reset_request;
  logic       core_started;
  logic       in_gap;
  logic       core_alive;
  logic       sdram_alive;
  logic       b_ready;

  reset_control u_reset_control (
    .clk_ctrl             (clk_ctrl),
    .clk_core             (clk_core),
    .clk_rxb              (clk_rxb),
    .clk_sdram            (clk_sdram),
    .clk_host             (clk_host),
    .rst_ctrl             (rst_ctrl),
    .rst_core             (rst_core),
    .rst_rxb              (rst_rxb),
    .rst_sdram            (rst_sdram),
    .rst_host             (rst_host),
    .domain_reset_request (domain_reset_request),
    .core_started         (core_started),
    .core_running         (core_started && !in_gap),
    .b_ok                 (clock_ok[1]),
    .sdram_ok             (clock_ok[2]),
    .host_ok              (clock_ok[3]),
    .core_alive           (core_alive),
    .sdram_alive          (sdram_alive),
    .b_ready              (b_ready)
  );

  // ==========================================================================
  // Clock gaps
  // ==========================================================================
  // Gap advance correction, in samples
  //   The tick count misses about 22 samples of the apply-to-release
  //   handshake and the time from the hold to the start of the count. After
  //   the fast detector that came to 34 to 37 samples in simulation. After
  //   the clock monitor it is 45 to 61 samples, inside the 44 +/- 30 that
  //   this path keeps from before the fast detector.
  localparam int GAP_OFFSET       = 44;
  localparam int GAP_UNCERTAINTY  = 30;
  localparam int FAST_OFFSET      = 36;
  localparam int FAST_UNCERTAINTY = 4;

  logic        gap_hold;
  logic        gap_apply;
  logic [31:0] gap_advance;
  logic [5:0]  gap_advance_phase;
  logic        core_hold;
  logic        hold_ack;
  logic        fast_loss;
  logic        a_clock_lost;
  logic        a_clock_lost_next;
  logic        apply_ack;
  logic [15:0] gap_count;
  logic [31:0] last_gap_ticks;
  logic [31:0] ctrl_ticks;
  rec_word_t   ctrl_rec;
  logic        ctrl_rec_valid;
  logic        ctrl_rec_ready;

  gap_control #(
    .ADVANCE_OFFSET   (GAP_OFFSET),
    .UNCERTAINTY      (GAP_UNCERTAINTY),
    .FAST_OFFSET      (FAST_OFFSET),
    .FAST_UNCERTAINTY (FAST_UNCERTAINTY)
  ) u_gap_control (
    .clk               (clk_ctrl),
    .rst               (rst_ctrl),
    .a_ok              (clock_ok[0]),
    .b_ok              (clock_ok[1]),
    .ctrl_ticks        (ctrl_ticks),
    .core_clock_enable (core_clock_enable),
    .core_started      (core_started),
    .gap_hold          (gap_hold),
    .gap_apply         (gap_apply),
    .advance           (gap_advance),
    .advance_phase     (gap_advance_phase),
    .hold_ack          (hold_ack),
    .apply_ack         (apply_ack),
    .fast_loss         (fast_loss),
    .ts_now            (ts_now),
    .in_gap            (in_gap),
    .gap_count         (gap_count),
    .last_gap_ticks    (last_gap_ticks),
    .rec               (ctrl_rec),
    .rec_valid         (ctrl_rec_valid),
    .rec_ready         (ctrl_rec_ready)
  );

  logic        advance_valid;
  logic [31:0] advance_value;
  logic [5:0]  advance_value_phase;
  logic        gap_realign;
  logic        gap_flush;
  logic        align_flush;

  clock_loss u_clock_loss_a (
    .reference (adc_a_dco),
    .clk       (clk_core),
    .rst       (rst_core),
    .lost      (a_clock_lost),
    .lost_next (a_clock_lost_next)
  );

  gap_core u_gap_core (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .gap_hold            (gap_hold),
    .gap_apply           (gap_apply),
    .clock_lost          (a_clock_lost),
    .clock_lost_next     (a_clock_lost_next),
    .advance             (gap_advance),
    .advance_phase       (gap_advance_phase),
    .hold                (core_hold),
    .hold_ack            (hold_ack),
    .fast_loss           (fast_loss),
    .apply_ack           (apply_ack),
    .advance_valid       (advance_valid),
    .advance_value       (advance_value),
    .advance_value_phase (advance_value_phase),
    .realign             (gap_realign),
    .flush               (gap_flush),
    .resume              (core_resume)
  );

  assign core_flush = gap_flush || align_flush;

  // ==========================================================================
  // Timestamp
  // ==========================================================================
  logic [5:0] phase_now;

  timestamp u_timestamp (
    .clk           (clk_core),
    .rst           (rst_core),
    .hold          (core_hold),
    .advance_valid (advance_valid),
    .advance       (advance_value),
    .advance_phase (advance_value_phase),
    .ts_now        (ts_now),
    .phase_now     (phase_now)
  );

  // ==========================================================================
  // Receiver A capture
  // ==========================================================================
  sample_t                sample_a;
  logic                   delay_a_loadn;
  logic [SAMPLE_W-1:0]    delay_a_move;
  logic [SAMPLE_W-1:0]    delay_a_cflag;
  logic                   delay_direction;

  capture u_capture_a (
    .clk             (clk_core),
    .lane            (adc_a_data),
    .delay_loadn     (delay_a_loadn),
    .delay_move      (delay_a_move),
    .delay_direction ({SAMPLE_W{delay_direction}}),
    .delay_cflag     (delay_a_cflag),
    .slip            (slip_a),
    .sample          (sample_a)
  );

  // ==========================================================================
  // Receiver B capture and FIFO
  // ==========================================================================
  localparam int B_START_LEVEL = 8;

  sample_t                sample_b_rxb;
  sample_t                sample_b;
  logic                   sample_b_valid;
  logic                   delay_b_loadn;
  logic [SAMPLE_W-1:0]    delay_b_move;
  logic [SAMPLE_W-1:0]    delay_b_cflag;
  logic                   fifo_start;
  logic                   fifo_stop;
  logic                   fifo_running;
  logic [4:0]             fifo_fill;

  capture u_capture_b (
    .clk             (clk_rxb),
    .lane            (adc_b_data),
    .delay_loadn     (delay_b_loadn),
    .delay_move      (delay_b_move),
    .delay_direction ({SAMPLE_W{delay_direction}}),
    .delay_cflag     (delay_b_cflag),
    .slip            (slip_b),
    .sample          (sample_b_rxb)
  );

  align_fifo #(
    .START_LEVEL (B_START_LEVEL)
  ) u_fifo_b (
    .clk_write  (clk_rxb),
    .rst_write  (rst_rxb),
    .write_data (sample_b_rxb),
    .clk_read   (clk_core),
    .rst_read   (rst_core),
    .start      (fifo_start),
    .stop       (fifo_stop),
    .hold       (core_hold),
    .running    (fifo_running),
    .fill       (fifo_fill),
    .read_data  (sample_b),
    .read_valid (sample_b_valid)
  );

  // ==========================================================================
  // Alignment and sample streams
  // ==========================================================================
  reg_req_t  shell_core_req;
  reg_rsp_t  align_rsp;
  reg_rsp_t  deskew_rsp;
  rec_word_t shell_rec;
  logic      shell_rec_valid;
  logic      shell_rec_ready;

  assign core_reg_req = shell_core_req;

  align #(
    .START_LEVEL (B_START_LEVEL)
  ) u_align (
    .clk               (clk_core),
    .rst               (rst_core),
    .hold              (core_hold),
    .realign           (gap_realign),
    .b_ready           (b_ready),
    .ts_now            (ts_now),
    .phase_now         (phase_now),
    .sample_a_in       (sample_a),
    .fifo_start        (fifo_start),
    .fifo_stop         (fifo_stop),
    .fifo_running      (fifo_running),
    .fifo_fill         (fifo_fill),
    .sample_b_in       (sample_b),
    .sample_b_in_valid (sample_b_valid),
    .samples_a         (samples_a),
    .samples_b         (samples_b),
    .b_present         (b_present),
    .flush             (align_flush),
    .reg_req           (shell_core_req),
    .reg_rsp           (align_rsp),
    .rec               (shell_rec),
    .rec_valid         (shell_rec_valid),
    .rec_ready         (shell_rec_ready)
  );

  // ==========================================================================
  // Deskew
  //   B's taps are moved from clk_core, since a DELAYF has no clock, and B's
  //   samples are checked after the FIFO.
  // ==========================================================================
  deskew u_deskew (
    .clk             (clk_core),
    .rst             (rst_core),
    .sample_a        (samples_a.sample),
    .sample_a_valid  (samples_a.valid),
    .sample_b        (samples_b.sample),
    .sample_b_valid  (samples_b.valid),
    .delay_a_loadn   (delay_a_loadn),
    .delay_a_move    (delay_a_move),
    .delay_b_loadn   (delay_b_loadn),
    .delay_b_move    (delay_b_move),
    .delay_direction (delay_direction),
    .delay_a_cflag   (delay_a_cflag),
    .delay_b_cflag   (delay_b_cflag),
    .phase_direction (phase_direction),
    .phase_step_a    (phase_step_a),
    .phase_step_b    (phase_step_b),
    .slip_a          (slip_a),
    .slip_b          (slip_b),
    .reg_req         (shell_core_req),
    .reg_rsp         (deskew_rsp)
  );

  reg_rsp_t core_rsp_merged;
  assign core_rsp_merged = core_reg_rsp | align_rsp | deskew_rsp;

  // ==========================================================================
  // Control-domain registers and ADC serial ports
  // ==========================================================================
  reg_req_t ctrl_reg_req;
  reg_rsp_t ctrl_reg_rsp;
  logic     rst_ctrl_regs;
  reg_rsp_t clocks_rsp;
  reg_rsp_t adc_a_rsp;
  reg_rsp_t adc_b_rsp;

  clock_status #(
    .UNCERTAINTY (GAP_UNCERTAINTY)
  ) u_clock_status (
    .clk            (clk_ctrl),
    .rst            (rst_ctrl_regs),
    .reg_req        (ctrl_reg_req),
    .reg_rsp        (clocks_rsp),
    .clock_ok       (clock_ok),
    .lock_seen      (lock_seen),
    .in_gap         (in_gap),
    .core_alive     (core_alive),
    .sdram_alive    (sdram_alive),
    .b_ready        (b_ready),
    .gap_count      (gap_count),
    .last_gap_ticks (last_gap_ticks)
  );

  logic adc_a_sdio_out;
  logic adc_a_sdio_enable;
  logic adc_b_sdio_out;
  logic adc_b_sdio_enable;

  adc_serial #(
    .BASE (hb_regs_pkg::BASE_ADC_A)
  ) u_adc_serial_a (
    .clk         (clk_ctrl),
    .rst         (rst_ctrl_regs),
    .reg_req     (ctrl_reg_req),
    .reg_rsp     (adc_a_rsp),
    .sclk        (adc_a_sclk),
    .csb         (adc_a_csb),
    .sdio_out    (adc_a_sdio_out),
    .sdio_enable (adc_a_sdio_enable),
    .sdio_in     (adc_a_sdio),
    .adc_reset   (adc_a_reset)
  );

  adc_serial #(
    .BASE (hb_regs_pkg::BASE_ADC_B)
  ) u_adc_serial_b (
    .clk         (clk_ctrl),
    .rst         (rst_ctrl_regs),
    .reg_req     (ctrl_reg_req),
    .reg_rsp     (adc_b_rsp),
    .sclk        (adc_b_sclk),
    .csb         (adc_b_csb),
    .sdio_out    (adc_b_sdio_out),
    .sdio_enable (adc_b_sdio_enable),
    .sdio_in     (adc_b_sdio),
    .adc_reset   (adc_b_reset)
  );

  assign adc_a_sdio = adc_a_sdio_enable ? adc_a_sdio_out : 1'bz;
  assign adc_b_sdio = adc_b_sdio_enable ? adc_b_sdio_out : 1'bz;

  assign ctrl_reg_rsp = clocks_rsp | adc_a_rsp | adc_b_rsp;

  // ==========================================================================
  // Host side
  // ==========================================================================
  // Core streams enter through register slices, so that no ready of the
  // record builder depends on a valid from across the core in one clock.
  pkt_desc_t pkt_desc_in;
  logic      pkt_desc_in_valid;
  logic      pkt_desc_in_ready;
  pay_word_t pay_word_in;
  logic      pay_in_valid;
  logic      pay_in_ready;
  rec_word_t core_rec_in;
  logic      core_rec_in_valid;
  logic      core_rec_in_ready;

  register_slice #(.WIDTH($bits(pkt_desc_t))) u_desc_slice (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_data   (pkt_desc),
    .in_valid  (pkt_desc_valid),
    .in_ready  (pkt_desc_ready),
    .out_data  (pkt_desc_in),
    .out_valid (pkt_desc_in_valid),
    .out_ready (pkt_desc_in_ready)
  );

  register_slice #(.WIDTH($bits(pay_word_t))) u_pay_slice (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_data   (pay_word),
    .in_valid  (pay_valid),
    .in_ready  (pay_ready),
    .out_data  (pay_word_in),
    .out_valid (pay_in_valid),
    .out_ready (pay_in_ready)
  );

  register_slice #(.WIDTH($bits(rec_word_t))) u_rec_slice (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_data   (core_rec),
    .in_valid  (core_rec_valid),
    .in_ready  (core_rec_ready),
    .out_data  (core_rec_in),
    .out_valid (core_rec_in_valid),
    .out_ready (core_rec_in_ready)
  );

  shell_host u_shell_host (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .clk_sdram            (clk_sdram),
    .rst_sdram            (rst_sdram),
    .clk_host             (clk_host),
    .rst_host             (rst_host),
    .host_strobe_hold     (host_strobe_hold),
    .clk_ctrl             (clk_ctrl),
    .rst_ctrl             (rst_ctrl),
    .rst_ctrl_regs        (rst_ctrl_regs),
    .core_alive           (core_alive),
    .sdram_alive          (sdram_alive),
    .domain_reset_request (domain_reset_request),
    .ts_now               (ts_now),
    .pkt_desc             (pkt_desc_in),
    .pkt_desc_valid       (pkt_desc_in_valid),
    .pkt_desc_ready       (pkt_desc_in_ready),
    .pay_word             (pay_word_in),
    .pay_valid            (pay_in_valid),
    .pay_ready            (pay_in_ready),
    .core_rec             (core_rec_in),
    .core_rec_valid       (core_rec_in_valid),
    .core_rec_ready       (core_rec_in_ready),
    .shell_rec            (shell_rec),
    .shell_rec_valid      (shell_rec_valid),
    .shell_rec_ready      (shell_rec_ready),
    .ctrl_rec             (ctrl_rec),
    .ctrl_rec_valid       (ctrl_rec_valid),
    .ctrl_rec_ready       (ctrl_rec_ready),
    .core_reg_req         (shell_core_req),
    .core_reg_rsp         (core_rsp_merged),
    .ctrl_reg_req         (ctrl_reg_req),
    .ctrl_reg_rsp         (ctrl_reg_rsp),
    .ctrl_ticks           (ctrl_ticks),
    .build_code           (build_code),
    .sdram_clk            (sdram_clk),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq             (sdram_dq),
    .ft_data              (ft_data),
    .ft_be                (ft_be),
    .ft_txe_n             (ft_txe_n),
    .ft_rxf_n             (ft_rxf_n),
    .ft_wr_n              (ft_wr_n),
    .ft_rd_n              (ft_rd_n),
    .ft_oe_n              (ft_oe_n),
    .ft_reset_n           (ft_reset_n),
    .ft_wakeup_n          (ft_wakeup_n),
    .ft_gpio              (ft_gpio),
    .led                  (led)
  );

endmodule
