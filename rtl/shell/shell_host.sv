// ============================================================================
// shell_host.sv
// Record path, SDRAM ring, host bridge and register bus
// ============================================================================

// Resets are used both ways on purpose. Each domain reset is asserted and
// released on its own clock, which lets the crossing pointers realign on it
// synchronously while every other register clears asynchronously.
/* verilator lint_off SYNCASYNCNET */
module shell_host
  import hb_pkg::*;
  import hb_regs_pkg::*;
#(
  parameter int RING_LOG2      = 23,
  parameter int INIT_CYCLES    = 25_000,
  parameter int REFRESH_CYCLES = 875,
  parameter int CAS_LATENCY    = 3,
  parameter int CAPTURE_EXTRA  = 0,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 6,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 9
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        host_strobe_hold,
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  output logic        rst_ctrl_regs,

  input  logic        core_alive,
  input  logic        sdram_alive,
  output logic [3:0]  domain_reset_request,

  input  logic [63:0] ts_now,
  input  pkt_desc_t   pkt_desc,
  input  logic        pkt_desc_valid,
  output logic        pkt_desc_ready,
  input  pay_word_t   pay_word,
  input  logic        pay_valid,
  output logic        pay_ready,
  input  rec_word_t   core_rec,
  input  logic        core_rec_valid,
  output logic        core_rec_ready,
  input  rec_word_t   shell_rec,
  input  logic        shell_rec_valid,
  output logic        shell_rec_ready,
  input  rec_word_t   ctrl_rec,
  input  logic        ctrl_rec_valid,
  output logic        ctrl_rec_ready,

  output reg_req_t    core_reg_req,
  input  reg_rsp_t    core_reg_rsp,
  output reg_req_t    ctrl_reg_req,
  input  reg_rsp_t    ctrl_reg_rsp,
  output logic [31:0] ctrl_ticks,
  input  logic [7:0]  build_code,

  /* verilator lint_off MULTIDRIVEN */
  output logic        sdram_clk,
  /* verilator lint_on MULTIDRIVEN */
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  input  logic        ft_txe_n,
  input  logic        ft_rxf_n,
  output logic        ft_wr_n,
  output logic        ft_rd_n,
  output logic        ft_oe_n,
  output logic        ft_reset_n,
  inout  wire         ft_wakeup_n,
  inout  wire  [1:0]  ft_gpio,

  output logic [3:0]  led
);

  localparam int CORE_BUFFER_LOG2 = 9;
  localparam int CTRL_BUFFER_LOG2 = 5;
  localparam int HOST_BUFFER_LOG2 = 9;
  localparam int RESPONSE_LOG2    = 4;
  localparam int COMMAND_LOG2     = 2;

  // Fill outputs not needed here
  logic [CORE_BUFFER_LOG2:0] unused_fill_1;
  logic [CTRL_BUFFER_LOG2:0] unused_fill_2;
  logic [CTRL_BUFFER_LOG2:0] unused_fill_3;
  logic [HOST_BUFFER_LOG2:0] unused_fill_4;
  logic [HOST_BUFFER_LOG2:0] unused_fill_5;
  logic [RESPONSE_LOG2:0] unused_fill_6;
  logic [RESPONSE_LOG2:0] unused_fill_7;
  logic [COMMAND_LOG2:0] unused_fill_8;
  logic [COMMAND_LOG2:0] unused_fill_9;
  logic                  unused_waiting;

  // ==========================================================================
  // clk_core: record builder
  // ==========================================================================
  logic                      core_buffer_valid;
  logic [32:0]               core_buffer_data;
  logic                      core_buffer_ready;
  logic [CORE_BUFFER_LOG2:0] core_buffer_free;
  logic [CORE_BUFFER_LOG2:0] core_buffer_fill;
  reg_req_t                  core_bus_req;
  reg_rsp_t                  records_rsp;
  logic                      core_drop_seen;

  record_builder #(
    .BUFFER_LOG2 (CORE_BUFFER_LOG2)
  ) builder (
    .clk             (clk_core),
    .rst             (rst_core),
    .pkt_desc        (pkt_desc),
    .pkt_desc_valid  (pkt_desc_valid),
    .pkt_desc_ready  (pkt_desc_ready),
    .pay_word        (pay_word),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .core_rec        (core_rec),
    .core_rec_valid  (core_rec_valid),
    .core_rec_ready  (core_rec_ready),
    .shell_rec       (shell_rec),
    .shell_rec_valid (shell_rec_valid),
    .shell_rec_ready (shell_rec_ready),
    .buffer_valid    (core_buffer_valid),
    .buffer_data     (core_buffer_data),
    .buffer_ready    (core_buffer_ready),
    .buffer_free     (core_buffer_free),
    .buffer_fill     (core_buffer_fill),
    .reg_req         (core_bus_req),
    .reg_rsp         (records_rsp),
    .drop_seen       (core_drop_seen)
  );

  // ==========================================================================
  // Crossings into clk_sdram
  // ==========================================================================
  logic        core_side_valid;
  logic        core_side_waiting;
  logic [32:0] core_side_data;
  logic        core_side_ready;
  logic        core_slice_valid;
  logic [32:0] core_slice_data;
  logic        core_slice_ready;
  logic        ctrl_slice_valid;
  logic [32:0] ctrl_slice_data;
  logic        ctrl_slice_ready;

  // The merge's takes reach the two crossings a clock late, which keeps its
  // ready off their enables. A take in the clock before a read reset is then
  // lost, so that record is delivered again, as the reset empties the ring.
  /* verilator lint_off PROCASSINIT */
  logic core_taken      = 1'b0;
  logic core_taken_last = 1'b0;
  logic ctrl_taken      = 1'b0;
  logic ctrl_taken_last = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sdram) begin
    core_taken      <= core_slice_valid && core_slice_ready;
    core_taken_last <= core_slice_data[32];
    ctrl_taken      <= ctrl_slice_valid && ctrl_slice_ready;
    ctrl_taken_last <= ctrl_slice_data[32];
  end

  cdc_fifo #(
    .WIDTH              (33),
    .DEPTH_LOG2         (CORE_BUFFER_LOG2),
    .COMMIT             (1'b1),
    .KEEP_ON_READ_RESET (1'b1)
  ) core_buffer (
    .wr_clk    (clk_core),
    .wr_rst    (rst_core),
    .wr_valid  (core_buffer_valid),
    .wr_ready  (core_buffer_ready),
    .wr_data   (core_buffer_data),
    .wr_commit (core_buffer_data[32]),
    .wr_fill   (core_buffer_fill),
    .wr_free   (core_buffer_free),
    .rd_clk    (clk_sdram),
    .rd_rst    (rst_sdram),
    .rd_valid  (core_side_valid),
    .rd_waiting (core_side_waiting),
    .rd_ready  (core_side_ready),
    .rd_data   (core_side_data),
    .rd_fill   (unused_fill_1),
    .rd_taken      (core_taken),
    .rd_taken_last (core_taken_last)
  );

  logic                      ctrl_buffer_valid;
  logic [32:0]               ctrl_buffer_data;
  logic                      ctrl_buffer_ready;
  logic [CTRL_BUFFER_LOG2:0] ctrl_buffer_free;
  logic                      ctrl_side_valid;
  logic                      ctrl_side_waiting;
  logic [32:0]               ctrl_side_data;
  logic                      ctrl_side_ready;

  record_intake #(
    .BUFFER_LOG2 (CTRL_BUFFER_LOG2)
  ) intake (
    .clk          (clk_ctrl),
    .rst          (rst_ctrl),
    .in_word      (ctrl_rec),
    .in_valid     (ctrl_rec_valid),
    .in_ready     (ctrl_rec_ready),
    .buffer_valid (ctrl_buffer_valid),
    .buffer_data  (ctrl_buffer_data),
    .buffer_free  (ctrl_buffer_free)
  );

  cdc_fifo #(
    .WIDTH              (33),
    .DEPTH_LOG2         (CTRL_BUFFER_LOG2),
    .COMMIT             (1'b1),
    .KEEP_ON_READ_RESET (1'b1)
  ) ctrl_buffer (
    .wr_clk    (clk_ctrl),
    .wr_rst    (rst_ctrl),
    .wr_valid  (ctrl_buffer_valid),
    .wr_ready  (ctrl_buffer_ready),
    .wr_data   (ctrl_buffer_data),
    .wr_commit (ctrl_buffer_data[32]),
    .wr_fill   (unused_fill_2),
    .wr_free   (ctrl_buffer_free),
    .rd_clk    (clk_sdram),
    .rd_rst    (rst_sdram),
    .rd_valid  (ctrl_side_valid),
    .rd_waiting (ctrl_side_waiting),
    .rd_ready  (ctrl_side_ready),
    .rd_data   (ctrl_side_data),
    .rd_fill   (unused_fill_3),
    .rd_taken      (ctrl_taken),
    .rd_taken_last (ctrl_taken_last)
  );

  // ==========================================================================
  // clk_sdram: merge, ring and controller
  // ==========================================================================
  logic                 merged_valid;
  logic [31:0]          merged_data;
  logic                 merged_ready;
  logic [15:0]          ring_space;
  logic                 ring_dropping;
  logic [31:0]          ring_dropped;
  logic                 ring_initialized;
  logic                 host_side_valid;
  logic [32:0]          host_side_data;
  logic [HOST_BUFFER_LOG2:0] host_side_free;
  reg_req_t             sdram_bus_req;
  reg_rsp_t             sdram_bus_rsp;
  logic                 cs_n_d;
  logic                 ras_n_d;
  logic                 cas_n_d;
  logic                 we_n_d;
  logic [1:0]           ba_d;
  logic [12:0]          a_d;
  logic [15:0]          dq_out;
  logic                 dq_enable;
  logic [15:0]          dq_captured;

  // Both crossings reach the merge through a register slice. The merge's
  // ready then never reaches a crossing's output register enable, which the
  // placer may put beside the block RAM, far from the merge. As the bridge
  // below, the slices and the merge are held whole by rst_sdram and take the
  // valids without the reset term.
  register_slice #(
    .WIDTH (33)
  ) core_slice (
    .clk       (clk_sdram),
    .rst       (rst_sdram),
    .in_data   (core_side_data),
    .in_valid  (core_side_waiting),
    .in_ready  (core_side_ready),
    .out_data  (core_slice_data),
    .out_valid (core_slice_valid),
    .out_ready (core_slice_ready)
  );

  register_slice #(
    .WIDTH (33)
  ) ctrl_slice (
    .clk       (clk_sdram),
    .rst       (rst_sdram),
    .in_data   (ctrl_side_data),
    .in_valid  (ctrl_side_waiting),
    .in_ready  (ctrl_side_ready),
    .out_data  (ctrl_slice_data),
    .out_valid (ctrl_slice_valid),
    .out_ready (ctrl_slice_ready)
  );

  record_merge merge (
    .clk           (clk_sdram),
    .rst           (rst_sdram),
    .core_valid    (core_slice_valid),
    .core_data     (core_slice_data),
    .core_ready    (core_slice_ready),
    .ctrl_valid    (ctrl_slice_valid),
    .ctrl_data     (ctrl_slice_data),
    .ctrl_ready    (ctrl_slice_ready),
    .ring_space    (ring_space),
    .out_valid     (merged_valid),
    .out_data      (merged_data),
    .out_ready     (merged_ready),
    .dropping      (ring_dropping),
    .dropped_total (ring_dropped)
  );

  sdram_ring #(
    .RING_LOG2      (RING_LOG2),
    .HOST_LOG2      (HOST_BUFFER_LOG2),
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .CAS_LATENCY    (CAS_LATENCY),
    .CAPTURE_EXTRA  (CAPTURE_EXTRA),
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_WR           (T_WR),
    .T_RFC          (T_RFC)
  ) ring (
    .clk           (clk_sdram),
    .rst           (rst_sdram),
    .in_valid      (merged_valid),
    .in_data       (merged_data),
    .in_ready      (merged_ready),
    .ring_space    (ring_space),
    .out_valid     (host_side_valid),
    .out_data      (host_side_data),
    .out_free      (host_side_free),
    .dropping      (ring_dropping),
    .dropped_total (ring_dropped),
    .initialized   (ring_initialized),
    .reg_req       (sdram_bus_req),
    .reg_rsp       (sdram_bus_rsp),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (cs_n_d),
    .sdram_ras_n   (ras_n_d),
    .sdram_cas_n   (cas_n_d),
    .sdram_we_n    (we_n_d),
    .sdram_ba      (ba_d),
    .sdram_a       (a_d),
    .sdram_dqm     (sdram_dqm),
    .dq_out        (dq_out),
    .dq_enable     (dq_enable),
    .dq_in         (dq_captured)
  );

  // Command, address and data take a second register in the I/O cells, so
  // their pad timing does not depend on placement
  io_output #(
    .WIDTH       (19),
    .RESET_VALUE ({4'b1111, 15'd0})
  ) sdram_command_pins (
    .clk (clk_sdram),
    .rst (rst_sdram),
    .d   ({cs_n_d, ras_n_d, cas_n_d, we_n_d, ba_d, a_d}),
    .pad ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a})
  );

  io_bidir #(
    .WIDTH (16)
  ) sdram_dq_pins (
    .clk        (clk_sdram),
    .rst        (rst_sdram),
    .out_data   (dq_out),
    .out_enable ({16{dq_enable}}),
    .in_data    (dq_captured),
    .pad        (sdram_dq)
  );

  // The forwarded clock is held low until clk_sdram leaves reset, so the
  // SDRAM never sees the PLL's output before it has locked. The reset also
  // clears the ODDRX1F at once, because its second half is loaded a half
  // period ahead and would otherwise give one more rising edge.
  logic sdram_clock_on;

  always_ff @(posedge clk_sdram or posedge rst_sdram)
    if (rst_sdram) sdram_clock_on <= 1'b0;
    else           sdram_clock_on <= 1'b1;

  // D0 low and D1 high give the inverted clock
  ODDRX1F sdram_clock_out (
    .D0   (1'b0),
    .D1   (sdram_clock_on),
    .SCLK (clk_sdram),
    .RST  (rst_sdram),
    .Q    (sdram_clk)
  );

  // ==========================================================================
  // Crossings into clk_host
  // ==========================================================================
  logic        ring_word_valid;
  logic        ring_word_waiting;
  logic [32:0] ring_word;
  logic        ring_word_ready;
  logic        host_buffer_ready;

  // The clk_host sides of the crossings into clk_host take the link reset,
  // which waits for the access on the pins to end. A word counts as taken
  // when the chip has taken it, so the reset keeps the rest of a record that
  // the bridge has begun.
  logic link_rst;

  cdc_fifo #(
    .WIDTH              (33),
    .DEPTH_LOG2         (HOST_BUFFER_LOG2),
    .COMMIT             (1'b1),
    .KEEP_ON_READ_RESET (1'b1)
  ) host_buffer (
    .wr_clk    (clk_sdram),
    .wr_rst    (rst_sdram),
    .wr_valid  (host_side_valid),
    .wr_ready  (host_buffer_ready),
    .wr_data   (host_side_data),
    .wr_commit (host_side_data[32]),
    .wr_fill   (unused_fill_4),
    .wr_free   (host_side_free),
    .rd_clk    (clk_host),
    .rd_rst    (link_rst),
    .rd_valid  (ring_word_valid),
    .rd_waiting (ring_word_waiting),
    .rd_ready  (ring_word_ready),
    .rd_data   (ring_word),
    .rd_fill   (unused_fill_5),
    .rd_taken      (ring_word_ready),
    .rd_taken_last (1'b1)
  );

  logic                   response_valid;
  logic [32:0]            response_data;
  logic                   response_ready;
  logic [RESPONSE_LOG2:0] response_free;
  logic                   response_word_valid;
  logic                   response_word_waiting;
  logic [32:0]            response_word;
  logic                   response_word_ready;

  cdc_fifo #(
    .WIDTH              (33),
    .DEPTH_LOG2         (RESPONSE_LOG2),
    .COMMIT             (1'b1),
    .KEEP_ON_READ_RESET (1'b1)
  ) response_buffer (
    .wr_clk    (clk_ctrl),
    .wr_rst    (rst_ctrl_regs),
    .wr_valid  (response_valid),
    .wr_ready  (response_ready),
    .wr_data   (response_data),
    .wr_commit (response_data[32]),
    .wr_fill   (unused_fill_6),
    .wr_free   (response_free),
    .rd_clk    (clk_host),
    .rd_rst    (link_rst),
    .rd_valid  (response_word_valid),
    .rd_waiting (response_word_waiting),
    .rd_ready  (response_word_ready),
    .rd_data   (response_word),
    .rd_fill   (unused_fill_7),
    .rd_taken      (response_word_ready),
    .rd_taken_last (1'b1)
  );

  // ==========================================================================
  // clk_host: bridge
  // ==========================================================================
  logic                  command_push;
  logic [56:0]           command_word;
  logic                  command_push_ready;
  logic [COMMAND_LOG2:0] command_free;
  logic                  host_streaming;
  logic [31:0]           ft_data_next;
  logic [35:0]           ft_drive_next;
  logic [31:0]           ft_data_q;
  logic                  ft_txe_q;
  logic                  ft_rxf_q;
  logic                  ft_wr_n_next;
  logic                  ft_rd_n_next;
  logic                  ft_oe_n_next;

  // The bridge takes the valids without the reset term, because its
  // sequencer is held by link_rst and it can take no word in reset. This
  // keeps the reset's large net out of the pin logic.
  host_bridge bridge (
    .clk            (clk_host),
    .rst            (rst_host),
    .link_rst       (link_rst),
    .strobe_hold    (host_strobe_hold),
    .response_valid (response_word_waiting),
    .response_data  (response_word),
    .response_ready (response_word_ready),
    .ring_valid     (ring_word_waiting),
    .ring_data      (ring_word),
    .ring_ready     (ring_word_ready),
    .command_valid  (command_push),
    .command_data   (command_word),
    .command_room   (command_free >= (COMMAND_LOG2+1)'(2)),
    .streaming        (host_streaming),
    .data_next        (ft_data_next),
    .drive_next       (ft_drive_next),
    .data_in_q        (ft_data_q),
    .txe_q            (ft_txe_q),
    .rxf_q            (ft_rxf_q),
    .wr_n_next        (ft_wr_n_next),
    .rd_n_next        (ft_rd_n_next),
    .oe_n_next        (ft_oe_n_next)
  );

  // The strobes are preset while the bridge clock is gated, because the chip
  // would act on a low strobe at every ft_clk edge before the PLL locks.
  // ft_oe_n keeps its value, so a read resumes with the bus already driven.
  logic strobe_preset;

  assign strobe_preset = link_rst || host_strobe_hold;

  io_output #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) ft_strobe_pins (
    .clk (clk_host),
    .rst (strobe_preset),
    .d   ({ft_wr_n_next, ft_rd_n_next}),
    .pad ({ft_wr_n, ft_rd_n})
  );

  io_output #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) ft_enable_pin (
    .clk (clk_host),
    .rst (link_rst),
    .d   (ft_oe_n_next),
    .pad (ft_oe_n)
  );

  // The flags follow their pins through a reset, so the bridge can act on
  // them in its first cycle out of reset
  io_input #(
    .WIDTH (2)
  ) ft_flag_pins (
    .clk (clk_host),
    .rst (1'b0),
    .pad ({ft_txe_n, ft_rxf_n}),
    .q   ({ft_txe_q, ft_rxf_q})
  );

  io_bidir #(
    .WIDTH (32)
  ) ft_data_pins (
    .clk        (clk_host),
    .rst        (link_rst),
    .out_data   (ft_data_next),
    .out_enable (ft_drive_next[31:0]),
    .in_data    (ft_data_q),
    .pad        (ft_data)
  );

  // Byte enables are driven to 1111 with the data and never read
  logic [3:0] unused_be;

  io_bidir #(
    .WIDTH   (4),
    .CAPTURE (1'b0)
  ) ft_be_pins (
    .clk        (clk_host),
    .rst        (link_rst),
    .out_data   (4'hF),
    .out_enable (ft_drive_next[35:32]),
    .in_data    (unused_be),
    .pad        (ft_be)
  );

  // WAKEUP_N and GPIO are left undriven and pulled up at the pins

  // ==========================================================================
  // Crossing into clk_ctrl
  // ==========================================================================
  // Commands are kept through a clk_ctrl reset and run once it ends
  logic        command_valid;
  logic [56:0] command_data;
  logic        command_ready;

  cdc_fifo #(
    .WIDTH      (57),
    .DEPTH_LOG2 (COMMAND_LOG2),
    .COMMIT     (1'b0)
  ) command_buffer (
    .wr_clk    (clk_host),
    .wr_rst    (link_rst),
    .wr_valid  (command_push),
    .wr_ready  (command_push_ready),
    .wr_data   (command_word),
    .wr_commit (1'b1),
    .wr_fill   (unused_fill_8),
    .wr_free   (command_free),
    .rd_clk    (clk_ctrl),
    .rd_rst    (1'b0),
    .rd_valid  (command_valid),
    .rd_waiting (unused_waiting),
    .rd_ready  (command_ready),
    .rd_data   (command_data),
    .rd_fill   (unused_fill_9),
    .rd_taken      (1'b0),
    .rd_taken_last (1'b0)
  );

  // ==========================================================================
  // clk_ctrl: tick counter and register reset
  // ==========================================================================
  // A host reset of clk_ctrl clears the register bus master, the SYS, CLOCKS
  // and ADC blocks and the response writer. Ticks, monitors, gap control,
  // gap records and the register bridges keep running, because they hold
  // the other domains.
  localparam int CTRL_RESET_CYCLES = 32;

  logic       ctrl_reset_start;
  logic [5:0] ctrl_reset_timer;
  logic       ctrl_reset_hold;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ctrl_ticks       <= '0;
      ctrl_reset_timer <= '0;
      ctrl_reset_hold  <= 1'b0;
    end else begin
      ctrl_ticks <= ctrl_ticks + 32'd1;
      if (ctrl_reset_start) begin
        ctrl_reset_timer <= 6'(CTRL_RESET_CYCLES - 1);
        ctrl_reset_hold  <= 1'b1;
      end else if (ctrl_reset_timer != '0) begin
        ctrl_reset_timer <= ctrl_reset_timer - 6'd1;
      end else begin
        ctrl_reset_hold <= 1'b0;
      end
    end
  end

  // Both terms are clk_ctrl flip-flops, so the release needs no synchronizer
  assign rst_ctrl_regs = rst_ctrl || ctrl_reset_hold;

  // ==========================================================================
  // clk_ctrl: register bus master
  // ==========================================================================
  logic        core_request;
  logic        core_request_ready;
  logic        core_cancel;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        sdram_request;
  logic        sdram_request_ready;
  logic        sdram_cancel;
  logic        sdram_done;
  logic        sdram_error;
  logic [31:0] sdram_rdata;
  logic        far_write;
  logic [15:0] far_address;
  logic [31:0] far_wdata;
  logic [7:0]  build_sync;
  logic [1:0]  sdram_status;
  logic        core_status;
  logic        host_status;

  regbus_master master (
    .clk                  (clk_ctrl),
    .rst                  (rst_ctrl_regs),
    .command_valid        (command_valid),
    .command_data         (command_data),
    .command_ready        (command_ready),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_free        (response_free),
    .ctrl_reg_req         (ctrl_reg_req),
    .ctrl_reg_rsp         (ctrl_reg_rsp),
    .core_valid           (core_request),
    .core_ready           (core_request_ready),
    .core_cancel          (core_cancel),
    .core_done            (core_done),
    .core_error           (core_error),
    .core_rdata           (core_rdata),
    .sdram_valid          (sdram_request),
    .sdram_ready          (sdram_request_ready),
    .sdram_cancel         (sdram_cancel),
    .sdram_done           (sdram_done),
    .sdram_error          (sdram_error),
    .sdram_rdata          (sdram_rdata),
    .far_write            (far_write),
    .far_address          (far_address),
    .far_wdata            (far_wdata),
    .build_code           (build_sync),
    .core_alive           (core_alive),
    .sdram_alive          (sdram_alive),
    .status_bits          ({4'd0, host_status, core_status, sdram_status}),
    .ctrl_ticks           (ctrl_ticks),
    .domain_reset_request (domain_reset_request),
    .ctrl_reset_start     (ctrl_reset_start)
  );

  regbus_bridge core_bridge (
    .ctrl_clk        (clk_ctrl),
    .ctrl_rst        (rst_ctrl),
    .request_valid   (core_request),
    .request_ready   (core_request_ready),
    .request_write   (far_write),
    .request_address (far_address),
    .request_data    (far_wdata),
    .cancel          (core_cancel),
    .response_valid  (core_done),
    .response_error  (core_error),
    .response_data   (core_rdata),
    .far_clk         (clk_core),
    .far_rst         (rst_core),
    .far_req         (core_bus_req),
    .far_rsp         (core_reg_rsp | records_rsp)
  );

  assign core_reg_req = core_bus_req;

  regbus_bridge sdram_bridge (
    .ctrl_clk        (clk_ctrl),
    .ctrl_rst        (rst_ctrl),
    .request_valid   (sdram_request),
    .request_ready   (sdram_request_ready),
    .request_write   (far_write),
    .request_address (far_address),
    .request_data    (far_wdata),
    .cancel          (sdram_cancel),
    .response_valid  (sdram_done),
    .response_error  (sdram_error),
    .response_data   (sdram_rdata),
    .far_clk         (clk_sdram),
    .far_rst         (rst_sdram),
    .far_req         (sdram_bus_req),
    .far_rsp         (sdram_bus_rsp)
  );

  // ==========================================================================
  // Status into clk_ctrl
  // ==========================================================================
  // build_code is a constant of the build, so its bits need no coherence
  cdc_sync #(.WIDTH(8)) sync_build (
    .clk (clk_ctrl), .rst (rst_ctrl), .d (build_code), .q (build_sync)
  );

  cdc_sync #(.WIDTH(2)) sync_sdram_status (
    .clk (clk_ctrl), .rst (rst_ctrl), .d ({ring_dropping, ring_initialized}), .q (sdram_status)
  );

  cdc_sync #(.WIDTH(1)) sync_core_status (
    .clk (clk_ctrl), .rst (rst_ctrl), .d (core_drop_seen), .q (core_status)
  );

  cdc_sync #(.WIDTH(1)) sync_host_status (
    .clk (clk_ctrl), .rst (rst_ctrl), .d (host_streaming), .q (host_status)
  );

  // ==========================================================================
  // Bridge chip reset and LEDs
  // ==========================================================================
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ft_reset_n <= 1'b0;
      led        <= '0;
    end else begin
      ft_reset_n <= 1'b1;
      led        <= {host_status, sdram_status[1] || core_status, core_alive, ctrl_ticks[24]};
    end
  end

  // --------------------------------------------------------------------------
  // Unused
  // --------------------------------------------------------------------------
  logic unused;
  assign unused = ^{ts_now, unused_be, unused_waiting, ring_word_valid, response_word_valid,
                    core_side_valid, ctrl_side_valid, core_buffer_ready, ctrl_buffer_ready, host_buffer_ready,
                    response_ready, command_push_ready, ft_wakeup_n, ft_gpio, unused_fill_1, unused_fill_2, unused_fill_3, unused_fill_4, unused_fill_5, unused_fill_6, unused_fill_7, unused_fill_8, unused_fill_9};

endmodule
