// ============================================================================
// hb_core.sv
// Front end, combiner, follower and build units
// ============================================================================

module hb_core
  import hb_pkg::*;
#(
  parameter build_e BUILD = BUILD_FULL
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           flush,
  input  logic           resume,
  input  logic [63:0]    ts_now,
  input  sample_stream_t samples_a,
  input  sample_stream_t samples_b,
  input  logic           b_present,
  input  reg_req_t       reg_req,
  output reg_rsp_t       reg_rsp,
  output pkt_desc_t      pkt_desc,
  output logic           pkt_desc_valid,
  input  logic           pkt_desc_ready,
  output pay_word_t      pay_word,
  output logic           pay_valid,
  input  logic           pay_ready,
  output rec_word_t      rec,
  output logic           rec_valid,
  input  logic           rec_ready,
  output logic [7:0]     build_code
);

  localparam int SLOTS = slot_count(BUILD);

  assign build_code = (BUILD == BUILD_EXPORT) ? 8'd1 : 8'd0;

  // --------------------------------------------------------------------------
  // Local resets and register requests
  //   Each unit gets its own registered copy of the core reset, so the reset
  //   never crosses the die inside a logic path. The flow marks the rst_unit
  //   registers keep, so synthesis does not merge them back into one. The
  //   register request is delayed by the same clock, so a request in the
  //   first cycle after the reset ends still meets units out of reset.
  // --------------------------------------------------------------------------
  logic     rst_unit_chan_a;
  logic     rst_unit_chan_b;
  logic     rst_unit_demod_a;
  logic     rst_unit_demod_b;
  logic     rst_unit_combiner;
  logic     rst_unit_follower;
  logic     rst_unit_follower_issue;
  logic     rst_unit_ccm;
  logic     rst_unit_l2cap;
  logic     rst_unit_trigger;
  reg_req_t reg_req_local;

  always_ff @(posedge clk) begin
    rst_unit_chan_a   <= rst;
    rst_unit_chan_b   <= rst;
    rst_unit_demod_a  <= rst;
    rst_unit_demod_b  <= rst;
    rst_unit_combiner <= rst;
    rst_unit_follower <= rst;
    rst_unit_follower_issue <= rst;
    rst_unit_ccm      <= rst;
    rst_unit_l2cap    <= rst;
    rst_unit_trigger  <= rst;
    reg_req_local     <= rst ? '0 : reg_req;
  end

  // --------------------------------------------------------------------------
  // Sample streams, registered at the channelizers
  //   The shell's alignment sits in the middle of the die, so each stream
  //   takes one register stage before its channelizer's frame control. The
  //   timestamp and phase travel with the sample.
  // --------------------------------------------------------------------------
  sample_stream_t samples_a_local;
  sample_stream_t samples_b_local;

  always_ff @(posedge clk) begin
    samples_a_local <= samples_a;
    samples_b_local <= samples_b;
  end

  // RESUME comes from the shell's gap control in the middle of the die and
  // holds the follower's scan in the same clock, so it takes one register
  // too. The follower's copy of ts_now is registered as well, so the two
  // stay in step.
  logic resume_local;

  always_ff @(posedge clk) resume_local <= resume;

  // --------------------------------------------------------------------------
  // Channelizers
  // --------------------------------------------------------------------------
  bin_stream_t bins_a;
  bin_stream_t bins_b;

  channelizer u_chan_a (
    .clk,
    .rst (rst_unit_chan_a),
    .in  (samples_a_local),
    .out (bins_a)
  );

  channelizer u_chan_b (
    .clk,
    .rst (rst_unit_chan_b),
    .in  (samples_b_local),
    .out (bins_b)
  );

  // --------------------------------------------------------------------------
  // Demodulators and combiner
  // --------------------------------------------------------------------------
  tbl_cmd_t    tbl_cmd;
  logic        tbl_cmd_valid;
  tbl_rsp_t    tbl_rsp_a;
  tbl_rsp_t    tbl_rsp_b;

  pkt_desc_t   desc_a;
  logic        desc_a_valid;
  pkt_desc_t   desc_b;
  logic        desc_b_valid;
  logic [12:0] pay_addr_a;
  logic [12:0] pay_addr_b;
  logic [31:0] pay_data_a;
  logic [31:0] pay_data_b;
  logic        tbl_busy_a;
  logic        tbl_busy_b;

  reg_rsp_t    demod_a_rsp;
  reg_rsp_t    demod_b_rsp;
  reg_rsp_t    combiner_rsp;
  reg_rsp_t    follower_rsp;

  demod #(
    .RX_ID (1'b0),
    .BASE  (hb_regs_pkg::BASE_DEMOD_A)
  ) u_demod_a (
    .clk, .flush,
    .rst           (rst_unit_demod_a),
    .bin_stream    (bins_a),
    .desc          (desc_a),
    .desc_valid    (desc_a_valid),
    .pay_addr      (pay_addr_a),
    .pay_data      (pay_data_a),
    .tbl_cmd,
    .tbl_cmd_valid,
    .tbl_rsp       (tbl_rsp_a),
    .tbl_busy      (tbl_busy_a),
    .reg_req       (reg_req_local),
    .reg_rsp       (demod_a_rsp)
  );

  demod #(
    .RX_ID (1'b1),
    .BASE  (hb_regs_pkg::BASE_DEMOD_B)
  ) u_demod_b (
    .clk, .flush,
    .rst           (rst_unit_demod_b),
    .bin_stream    (bins_b),
    .desc          (desc_b),
    .desc_valid    (desc_b_valid),
    .pay_addr      (pay_addr_b),
    .pay_data      (pay_data_b),
    .tbl_cmd,
    .tbl_cmd_valid,
    .tbl_rsp       (tbl_rsp_b),
    .tbl_busy      (tbl_busy_b),
    .reg_req       (reg_req_local),
    .reg_rsp       (demod_b_rsp)
  );

  pkt_desc_t comb_desc;
  logic      comb_desc_valid;
  logic      comb_desc_ready;
  pay_word_t comb_pay;
  logic      comb_pay_valid;
  logic      comb_pay_ready;

  combiner u_combiner (
    .clk, .b_present,
    .rst            (rst_unit_combiner),
    .desc_a, .desc_a_valid, .desc_b, .desc_b_valid,
    .pay_addr_a, .pay_data_a, .pay_addr_b, .pay_data_b,
    .pkt_desc       (comb_desc),
    .pkt_desc_valid (comb_desc_valid),
    .pkt_desc_ready (comb_desc_ready),
    .pay_word       (comb_pay),
    .pay_valid      (comb_pay_valid),
    .pay_ready      (comb_pay_ready),
    .reg_req       (reg_req_local),
    .reg_rsp        (combiner_rsp)
  );

  // --------------------------------------------------------------------------
  // Combiner to follower, registered both ways
  // --------------------------------------------------------------------------
  // The combiner's queue is a distributed RAM read without a register, and the
  // follower compares the descriptor through carry chains in the clock it is
  // offered, so the descriptor crosses one stage with a spare entry
  pkt_desc_t slice_desc;
  logic      slice_desc_valid;
  logic      slice_desc_ready;
  pkt_desc_t spare_desc;
  logic      spare_desc_valid;

  assign comb_desc_ready = !spare_desc_valid;

  always_ff @(posedge clk) begin
    if (slice_desc_ready || !slice_desc_valid) begin
      slice_desc       <= spare_desc_valid ? spare_desc : comb_desc;
      slice_desc_valid <= spare_desc_valid || comb_desc_valid;
      spare_desc_valid <= 1'b0;
    end else if (comb_desc_valid && !spare_desc_valid) begin
      spare_desc       <= comb_desc;
      spare_desc_valid <= 1'b1;
    end
    if (rst_unit_follower) begin
      slice_desc_valid <= 1'b0;
      spare_desc_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Follower
  // --------------------------------------------------------------------------
  pkt_desc_t     follow_desc;
  logic          follow_desc_valid;
  logic          follow_desc_ready;
  pay_word_t     follow_pay;
  logic          follow_pay_valid;
  logic          follow_pay_ready;
  rec_word_t     follow_rec;
  logic          follow_rec_valid;
  logic          follow_rec_ready;
  ctrl_pdu_t     ctrl;
  logic          ctrl_valid;
  logic          ctrl_ready;
  slot_release_t slot_release;

  follower #(
    .SLOTS (SLOTS)
  ) u_follower (
    .clk, .ts_now,
    .resume         (resume_local),
    .rst            (rst_unit_follower),
    .rst_issue      (rst_unit_follower_issue),
    .in_desc        (slice_desc),
    .in_desc_valid  (slice_desc_valid),
    .in_desc_ready  (slice_desc_ready),
    .in_pay         (comb_pay),
    .in_pay_valid   (comb_pay_valid),
    .in_pay_ready   (comb_pay_ready),
    .out_desc       (follow_desc),
    .out_desc_valid (follow_desc_valid),
    .out_desc_ready (follow_desc_ready),
    .out_pay        (follow_pay),
    .out_pay_valid  (follow_pay_valid),
    .out_pay_ready  (follow_pay_ready),
    .rec            (follow_rec),
    .rec_valid      (follow_rec_valid),
    .rec_ready      (follow_rec_ready),
    .ctrl_in        (ctrl),
    .ctrl_in_valid  (ctrl_valid),
    .ctrl_in_ready  (ctrl_ready),
    .slot_release,
    .tbl_cmd, .tbl_cmd_valid,
    .tbl_rsp        (tbl_rsp_a),
    .reg_req        (reg_req_local),
    .reg_rsp        (follower_rsp)
  );

  // --------------------------------------------------------------------------
  // Decryption, full build only
  // --------------------------------------------------------------------------
  pkt_desc_t clear_desc;
  logic      clear_desc_valid;
  logic      clear_desc_ready;
  pay_word_t clear_pay;
  logic      clear_pay_valid;
  logic      clear_pay_ready;
  reg_rsp_t  ccm_rsp;

  if (BUILD == BUILD_FULL) begin : g_ccm
    ccm #(
      .SLOTS (SLOTS)
    ) u_ccm (
      .clk,
      .rst            (rst_unit_ccm),
      .in_desc        (follow_desc),
      .in_desc_valid  (follow_desc_valid),
      .in_desc_ready  (follow_desc_ready),
      .in_pay         (follow_pay),
      .in_pay_valid   (follow_pay_valid),
      .in_pay_ready   (follow_pay_ready),
      .out_desc       (clear_desc),
      .out_desc_valid (clear_desc_valid),
      .out_desc_ready (clear_desc_ready),
      .out_pay        (clear_pay),
      .out_pay_valid  (clear_pay_valid),
      .out_pay_ready  (clear_pay_ready),
      .ctrl, .ctrl_valid, .ctrl_ready,
      .slot_release,
      .reg_req        (reg_req_local),
      .reg_rsp        (ccm_rsp)
    );
  end else begin : g_no_ccm
    pay_word_t spare_pay;
    logic      spare_pay_valid;

    assign clear_desc        = follow_desc;
    assign clear_desc_valid  = follow_desc_valid;
    assign follow_desc_ready = clear_desc_ready;

    // Without ccm, l2cap's payload ready would reach the follower's payload
    // buffer read in the same clock, so the words cross one stage with a
    // spare entry
    assign follow_pay_ready = !spare_pay_valid;

    always_ff @(posedge clk) begin
      if (clear_pay_ready || !clear_pay_valid) begin
        clear_pay       <= spare_pay_valid ? spare_pay : follow_pay;
        clear_pay_valid <= spare_pay_valid || follow_pay_valid;
        spare_pay_valid <= 1'b0;
      end else if (follow_pay_valid && !spare_pay_valid) begin
        spare_pay       <= follow_pay;
        spare_pay_valid <= 1'b1;
      end
      if (rst_unit_l2cap) begin
        clear_pay_valid <= 1'b0;
        spare_pay_valid <= 1'b0;
      end
    end

    assign ctrl              = '0;
    assign ctrl_valid        = 1'b0;
    assign ccm_rsp           = REG_RSP_IDLE;
  end

  // --------------------------------------------------------------------------
  // L2CAP reassembly and core records
  // --------------------------------------------------------------------------
  pkt_desc_t gate_desc;
  logic      gate_desc_valid;
  logic      gate_desc_ready;
  pay_word_t gate_pay;
  logic      gate_pay_valid;
  logic      gate_pay_ready;
  rec_word_t l2cap_rec;
  logic      l2cap_rec_valid;
  logic      l2cap_rec_ready;
  rec_word_t gate_rec;
  logic      gate_rec_valid;
  logic      gate_rec_ready;

  l2cap #(
    .BUILD (BUILD),
    .SLOTS (SLOTS)
  ) u_l2cap (
    .clk, .ts_now, .slot_release,
    .rst            (rst_unit_l2cap),
    .in_desc        (clear_desc),
    .in_desc_valid  (clear_desc_valid),
    .in_desc_ready  (clear_desc_ready),
    .in_pay         (clear_pay),
    .in_pay_valid   (clear_pay_valid),
    .in_pay_ready   (clear_pay_ready),
    .out_desc       (gate_desc),
    .out_desc_valid (gate_desc_valid),
    .out_desc_ready (gate_desc_ready),
    .out_pay        (gate_pay),
    .out_pay_valid  (gate_pay_valid),
    .out_pay_ready  (gate_pay_ready),
    .rec            (l2cap_rec),
    .rec_valid      (l2cap_rec_valid),
    .rec_ready      (l2cap_rec_ready)
  );

  core_records u_records (
    .clk,
    .rst            (rst_unit_l2cap),
    .follower_rec   (follow_rec),
    .follower_valid (follow_rec_valid),
    .follower_ready (follow_rec_ready),
    .l2cap_rec,
    .l2cap_valid    (l2cap_rec_valid),
    .l2cap_ready    (l2cap_rec_ready),
    .rec            (gate_rec),
    .rec_valid      (gate_rec_valid),
    .rec_ready      (gate_rec_ready)
  );

  // --------------------------------------------------------------------------
  // Capture gate, export build only
  // --------------------------------------------------------------------------
  reg_rsp_t trigger_rsp;
  logic     unit_desc_valid;
  logic     unit_pay_valid;
  logic     unit_rec_valid;

  if (BUILD == BUILD_EXPORT) begin : g_trigger
    trigger u_trigger (
      .clk, .ts_now,
      .rst            (rst_unit_trigger),
      .in_desc        (gate_desc),
      .in_desc_valid  (gate_desc_valid),
      .in_desc_ready  (gate_desc_ready),
      .in_pay         (gate_pay),
      .in_pay_valid   (gate_pay_valid),
      .in_pay_ready   (gate_pay_ready),
      .in_rec         (gate_rec),
      .in_rec_valid   (gate_rec_valid),
      .in_rec_ready   (gate_rec_ready),
      .out_desc       (pkt_desc),
      .out_desc_valid (unit_desc_valid),
      .out_desc_ready (pkt_desc_ready),
      .out_pay        (pay_word),
      .out_pay_valid  (unit_pay_valid),
      .out_pay_ready  (pay_ready),
      .out_rec        (rec),
      .out_rec_valid  (unit_rec_valid),
      .out_rec_ready  (rec_ready),
      .reg_req        (reg_req_local),
      .reg_rsp        (trigger_rsp)
    );
  end else begin : g_no_trigger
    assign pkt_desc        = gate_desc;
    assign unit_desc_valid = gate_desc_valid;
    assign gate_desc_ready = pkt_desc_ready;
    assign pay_word        = gate_pay;
    assign unit_pay_valid  = gate_pay_valid;
    assign gate_pay_ready  = pay_ready;
    assign rec             = gate_rec;
    assign unit_rec_valid  = gate_rec_valid;
    assign gate_rec_ready  = rec_ready;
    assign trigger_rsp     = REG_RSP_IDLE;
  end

  // The units see the core reset a clock late through their own copies, so the
  // streams to the shell are closed by the reset itself
  assign pkt_desc_valid = unit_desc_valid && !rst;
  assign pay_valid      = unit_pay_valid && !rst;
  assign rec_valid      = unit_rec_valid && !rst;

  // --------------------------------------------------------------------------
  // Register responses
  //   The combined response is registered before it leaves the core, so the
  //   OR of the units and the shell's reply enables are two paths. With the
  //   request register above, a unit's ack reaches the shell two clocks after
  //   its own latency, at most REG_ACK_CYCLES + 2 = 10 of the bridge's 16.
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    reg_rsp <= rst ? REG_RSP_IDLE
                   : demod_a_rsp | demod_b_rsp | combiner_rsp | follower_rsp | ccm_rsp | trigger_rsp;

endmodule
