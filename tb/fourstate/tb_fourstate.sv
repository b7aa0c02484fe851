// ============================================================================
// tb_fourstate.sv
// Four-state power-up run of hb_top
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// One output port, watched bit by bit once its domain is out of reset
// ============================================================================
module fourstate_watch #(
  parameter NAME   = "pin",
  parameter DOMAIN = "ctrl",
  parameter WIDTH  = 1
) (
  input wire [WIDTH-1:0] value,
  input wire             armed
);

  reg [WIDTH-1:0] bad;
  reg [WIDTH-1:0] seen_value;
  time            first_bad [0:WIDTH-1];
  time            last_known [0:WIDTH-1];
  integer         i;

  initial bad = '0;

  // A value is taken as settled 1 ps after it changes, so delta-cycle
  // ordering inside one time step is never reported
  always @(value or armed) begin
    #1;
    if (armed)
      for (i = 0; i < WIDTH; i = i + 1)
        if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
          if (!bad[i]) begin
            first_bad[i] = $time;
            seen_value[i] = value[i];
          end
          bad[i] = 1'b1;
          last_known[i] = 0;
        end else if (bad[i] && last_known[i] == 0) begin
          last_known[i] = $time;
        end
  end

  function string outcome(input integer k);
    if (last_known[k] == 0)
      outcome = $sformatf("%b at %0.3f us, still at the end", seen_value[k], first_bad[k] / 1.0e6);
    else
      outcome = $sformatf("%b at %0.3f us, known from %0.3f us", seen_value[k], first_bad[k] / 1.0e6,
                          last_known[k] / 1.0e6);
  endfunction

  task report(input realtime released, output integer passed, output integer failed);
    integer k;
    begin
      passed = 0;
      failed = 0;
      for (k = WIDTH - 1; k >= 0; k = k - 1) begin
        if (!armed) begin
          failed = failed + 1;
          if (WIDTH > 1) $display("FAIL  %-14s[%0d]  %-6s  reset never released", NAME, k, DOMAIN);
          else           $display("FAIL  %-18s  %-6s  reset never released", NAME, DOMAIN);
        end else if (bad[k]) begin
          failed = failed + 1;
          if (WIDTH > 1) $display("FAIL  %-14s[%0d]  %-6s  %0s", NAME, k, DOMAIN, outcome(k));
          else           $display("FAIL  %-18s  %-6s  %0s", NAME, DOMAIN, outcome(k));
        end else begin
          passed = passed + 1;
          if (WIDTH > 1) $display("PASS  %-14s[%0d]  %-6s  known from %0.3f us", NAME, k, DOMAIN,
                                  released / 1.0e6);
          else           $display("PASS  %-18s  %-6s  known from %0.3f us", NAME, DOMAIN,
                                  released / 1.0e6);
        end
      end
    end
  endtask

endmodule

// ============================================================================
// Domain reset, armed at its first release
// ============================================================================
module fourstate_reset (
  input  wire rst,
  output reg  armed
);

  realtime released;

  initial begin
    armed = 1'b0;
    released = -1.0;
  end

  // The synchronizers start at their initial value, so a reset that is low
  // before the first change counts as released at time zero
  initial begin
    #1;
    if (rst === 1'b0 && !armed) begin
      armed = 1'b1;
      released = 0.0;
    end
  end

  always @(rst)
    if (rst === 1'b0 && !armed) begin
      armed = 1'b1;
      released = $realtime;
    end

endmodule

// ============================================================================
// Testbench
// ============================================================================
module tb_fourstate;

  parameter integer RUN_US = 40;

  localparam realtime DCO_PERIOD  = 1.0e6 / 88.0;
  localparam realtime OSC_PERIOD  = 40_000.0;
  localparam realtime FT_PERIOD   = 10_000.0;
  localparam realtime B_OFFSET    = 3_100.0;

  // ==========================================================================
  // Board
  // ==========================================================================
  reg         adc_a_dco;
  reg  [11:0] adc_a_data;
  wire        adc_a_sclk, adc_a_csb, adc_a_reset;
  wire        adc_a_sdio;
  reg         adc_b_dco;
  reg  [11:0] adc_b_data;
  wire        adc_b_sclk, adc_b_csb, adc_b_reset;
  wire        adc_b_sdio;
  reg         osc_25m;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;
  reg         ft_clk;
  wire [31:0] ft_data;
  wire [3:0]  ft_be;
  reg         ft_txe_n, ft_rxf_n;
  wire        ft_wr_n, ft_rd_n, ft_oe_n, ft_reset_n;
  wire        ft_wakeup_n;
  wire [1:0]  ft_gpio;
  wire [3:0]  led;

  // Pins the FPGA may leave undriven: ECP5 pull-downs on the buses, board
  // pull-ups on the serial data and bridge side-band lines. An unknown
  // output enable still shows as X through them.
  pullup   (adc_a_sdio);
  pullup   (adc_b_sdio);
  pullup   (ft_wakeup_n);
  pullup   (ft_gpio[0]);
  pullup   (ft_gpio[1]);
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : dq_pull
      pulldown (sdram_dq[bit_index]);
    end
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : data_pull
      pulldown (ft_data[bit_index]);
    end
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : be_pull
      pulldown (ft_be[bit_index]);
    end
  endgenerate

  hb_top dut (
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
  // Clocks and idle inputs
  // ==========================================================================
  initial begin
    adc_a_dco  = 1'b0;
    adc_b_dco  = 1'b0;
    adc_a_data = 12'h000;
    adc_b_data = 12'h000;
    osc_25m    = 1'b0;
    ft_clk     = 1'b0;
    ft_txe_n   = 1'b1;
    ft_rxf_n   = 1'b1;
  end

  always #(DCO_PERIOD / 2.0) adc_a_dco = !adc_a_dco;
  initial begin
    #(B_OFFSET);
    forever #(DCO_PERIOD / 2.0) adc_b_dco = !adc_b_dco;
  end
  always #(OSC_PERIOD / 2.0) osc_25m = !osc_25m;
  always #(FT_PERIOD / 2.0) ft_clk = !ft_clk;

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  wire armed_ctrl, armed_sdram, armed_host, armed_core, armed_rxb;

  fourstate_reset u_reset_ctrl  (.rst (dut.u_shell.rst_ctrl),  .armed (armed_ctrl));
  fourstate_reset u_reset_sdram (.rst (dut.u_shell.rst_sdram), .armed (armed_sdram));
  fourstate_reset u_reset_host  (.rst (dut.u_shell.rst_host),  .armed (armed_host));
  fourstate_reset u_reset_core  (.rst (dut.u_shell.rst_core),  .armed (armed_core));
  fourstate_reset u_reset_rxb   (.rst (dut.u_shell.rst_rxb),   .armed (armed_rxb));

  // led[3] is a clk_host flag passed through a clk_ctrl synchronizer and the
  // LED register, so it is checked from four clk_ctrl ticks after the clk_host
  // release. The flag's flip-flop is held by the bridge's reset from power-up,
  // which the simulator applies only at the first clk_host edge, and that
  // edge comes once the bridge clock's gate opens.
  wire armed_host_status;
  reg  host_status_rst = 1'b1;

  always @(negedge dut.u_shell.rst_host)
    if (host_status_rst) #(4 * OSC_PERIOD) host_status_rst = 1'b0;

  fourstate_reset u_reset_host_status (.rst (host_status_rst), .armed (armed_host_status));

  // ==========================================================================
  // Watched outputs
  // ==========================================================================
  fourstate_watch #("sdram_clk",   "sdram", 1)  w_sdram_clk   (sdram_clk,   armed_sdram);
  fourstate_watch #("sdram_cke",   "sdram", 1)  w_sdram_cke   (sdram_cke,   armed_sdram);
  fourstate_watch #("sdram_cs_n",  "sdram", 1)  w_sdram_cs_n  (sdram_cs_n,  armed_sdram);
  fourstate_watch #("sdram_ras_n", "sdram", 1)  w_sdram_ras_n (sdram_ras_n, armed_sdram);
  fourstate_watch #("sdram_cas_n", "sdram", 1)  w_sdram_cas_n (sdram_cas_n, armed_sdram);
  fourstate_watch #("sdram_we_n",  "sdram", 1)  w_sdram_we_n  (sdram_we_n,  armed_sdram);
  fourstate_watch #("sdram_ba",    "sdram", 2)  w_sdram_ba    (sdram_ba,    armed_sdram);
  fourstate_watch #("sdram_a",     "sdram", 13) w_sdram_a     (sdram_a,     armed_sdram);
  fourstate_watch #("sdram_dqm",   "sdram", 2)  w_sdram_dqm   (sdram_dqm,   armed_sdram);
  fourstate_watch #("sdram_dq",    "sdram", 16) w_sdram_dq    (sdram_dq,    armed_sdram);

  fourstate_watch #("ft_wr_n",     "host",  1)  w_ft_wr_n     (ft_wr_n,     armed_host);
  fourstate_watch #("ft_rd_n",     "host",  1)  w_ft_rd_n     (ft_rd_n,     armed_host);
  fourstate_watch #("ft_oe_n",     "host",  1)  w_ft_oe_n     (ft_oe_n,     armed_host);
  fourstate_watch #("ft_data",     "host",  32) w_ft_data     (ft_data,     armed_host);
  fourstate_watch #("ft_be",       "host",  4)  w_ft_be       (ft_be,       armed_host);
  fourstate_watch #("ft_wakeup_n", "host",  1)  w_ft_wakeup_n (ft_wakeup_n, armed_host);
  fourstate_watch #("ft_gpio",     "host",  2)  w_ft_gpio     (ft_gpio,     armed_host);

  fourstate_watch #("ft_reset_n",  "ctrl",  1)  w_ft_reset_n  (ft_reset_n,  armed_ctrl);
  fourstate_watch #("adc_a_sclk",  "ctrl",  1)  w_adc_a_sclk  (adc_a_sclk,  armed_ctrl);
  fourstate_watch #("adc_a_csb",   "ctrl",  1)  w_adc_a_csb   (adc_a_csb,   armed_ctrl);
  fourstate_watch #("adc_a_sdio",  "ctrl",  1)  w_adc_a_sdio  (adc_a_sdio,  armed_ctrl);
  fourstate_watch #("adc_a_reset", "ctrl",  1)  w_adc_a_reset (adc_a_reset, armed_ctrl);
  fourstate_watch #("adc_b_sclk",  "ctrl",  1)  w_adc_b_sclk  (adc_b_sclk,  armed_ctrl);
  fourstate_watch #("adc_b_csb",   "ctrl",  1)  w_adc_b_csb   (adc_b_csb,   armed_ctrl);
  fourstate_watch #("adc_b_sdio",  "ctrl",  1)  w_adc_b_sdio  (adc_b_sdio,  armed_ctrl);
  fourstate_watch #("adc_b_reset", "ctrl",  1)  w_adc_b_reset (adc_b_reset, armed_ctrl);
  fourstate_watch #("led",         "ctrl",  3)  w_led         (led[2:0],    armed_ctrl);
  fourstate_watch #("led[3]",      "host",  1)  w_led_host    (led[3],      armed_host_status);

  // ==========================================================================
  // Core handshakes
  // ==========================================================================
  // The core has no pins of its own, so the valid and ready lines between
  // its units are watched, with the register response's ack and err bits.
  fourstate_watch #("desc_a_valid",      "core",  1)  w_desc_a_valid      (dut.\u_core.desc_a_valid      , armed_core);
  fourstate_watch #("desc_b_valid",      "core",  1)  w_desc_b_valid      (dut.\u_core.desc_b_valid      , armed_core);
  fourstate_watch #("tbl_cmd_valid",     "core",  1)  w_tbl_cmd_valid     (dut.\u_core.tbl_cmd_valid     , armed_core);
  fourstate_watch #("comb_desc_valid",   "core",  1)  w_comb_desc_valid   (dut.\u_core.comb_desc_valid   , armed_core);
  fourstate_watch #("comb_desc_ready",   "core",  1)  w_comb_desc_ready   (dut.\u_core.comb_desc_ready   , armed_core);
  fourstate_watch #("comb_pay_valid",    "core",  1)  w_comb_pay_valid    (dut.\u_core.comb_pay_valid    , armed_core);
  fourstate_watch #("comb_pay_ready",    "core",  1)  w_comb_pay_ready    (dut.\u_core.comb_pay_ready    , armed_core);
  fourstate_watch #("follow_desc_valid", "core",  1)  w_follow_desc_valid (dut.\u_core.follow_desc_valid , armed_core);
  fourstate_watch #("follow_desc_ready", "core",  1)  w_follow_desc_ready (dut.\u_core.follow_desc_ready , armed_core);
  fourstate_watch #("follow_pay_valid",  "core",  1)  w_follow_pay_valid  (dut.\u_core.follow_pay_valid  , armed_core);
  fourstate_watch #("follow_pay_ready",  "core",  1)  w_follow_pay_ready  (dut.\u_core.follow_pay_ready  , armed_core);
  fourstate_watch #("follow_rec_valid",  "core",  1)  w_follow_rec_valid  (dut.\u_core.follow_rec_valid  , armed_core);
  fourstate_watch #("follow_rec_ready",  "core",  1)  w_follow_rec_ready  (dut.\u_core.follow_rec_ready  , armed_core);
  fourstate_watch #("ctrl_valid",        "core",  1)  w_ctrl_valid        (dut.\u_core.ctrl_valid        , armed_core);
  fourstate_watch #("ctrl_ready",        "core",  1)  w_ctrl_ready        (dut.\u_core.ctrl_ready        , armed_core);
  fourstate_watch #("clear_desc_valid",  "core",  1)  w_clear_desc_valid  (dut.\u_core.clear_desc_valid  , armed_core);
  fourstate_watch #("clear_desc_ready",  "core",  1)  w_clear_desc_ready  (dut.\u_core.clear_desc_ready  , armed_core);
  fourstate_watch #("clear_pay_valid",   "core",  1)  w_clear_pay_valid   (dut.\u_core.clear_pay_valid   , armed_core);
  fourstate_watch #("clear_pay_ready",   "core",  1)  w_clear_pay_ready   (dut.\u_core.clear_pay_ready   , armed_core);
  fourstate_watch #("gate_desc_valid",   "core",  1)  w_gate_desc_valid   (dut.\u_core.gate_desc_valid   , armed_core);
  fourstate_watch #("gate_desc_ready",   "core",  1)  w_gate_desc_ready   (dut.\u_core.gate_desc_ready   , armed_core);
  fourstate_watch #("gate_pay_valid",    "core",  1)  w_gate_pay_valid    (dut.\u_core.gate_pay_valid    , armed_core);
  fourstate_watch #("gate_pay_ready",    "core",  1)  w_gate_pay_ready    (dut.\u_core.gate_pay_ready    , armed_core);
  fourstate_watch #("gate_rec_valid",    "core",  1)  w_gate_rec_valid    (dut.\u_core.gate_rec_valid    , armed_core);
  fourstate_watch #("gate_rec_ready",    "core",  1)  w_gate_rec_ready    (dut.\u_core.gate_rec_ready    , armed_core);
  fourstate_watch #("l2cap_rec_valid",   "core",  1)  w_l2cap_rec_valid   (dut.\u_core.l2cap_rec_valid   , armed_core);
  fourstate_watch #("l2cap_rec_ready",   "core",  1)  w_l2cap_rec_ready   (dut.\u_core.l2cap_rec_ready   , armed_core);
  fourstate_watch #("pkt_desc_valid",    "core",  1)  w_pkt_desc_valid    (dut.\u_core.pkt_desc_valid    , armed_core);
  fourstate_watch #("pkt_desc_ready",    "core",  1)  w_pkt_desc_ready    (dut.\u_core.pkt_desc_ready    , armed_core);
  fourstate_watch #("pay_valid",         "core",  1)  w_pay_valid         (dut.\u_core.pay_valid         , armed_core);
  fourstate_watch #("pay_ready",         "core",  1)  w_pay_ready         (dut.\u_core.pay_ready         , armed_core);
  fourstate_watch #("rec_valid",         "core",  1)  w_rec_valid         (dut.\u_core.rec_valid         , armed_core);
  fourstate_watch #("rec_ready",         "core",  1)  w_rec_ready         (dut.\u_core.rec_ready         , armed_core);
  fourstate_watch #("reg_rsp_ack_err",   "core",  2)  w_reg_rsp_ack_err   (dut.core_reg_rsp[33:32], armed_core);

  // ==========================================================================
  // Run and report
  // ==========================================================================
  integer passed;
  integer failed;
  integer pins_passed;
  integer pins_failed;

  task tally;
    begin
      passed = passed + pins_passed;
      failed = failed + pins_failed;
    end
  endtask

  task show_release(input [8*6-1:0] name, input reg armed, input realtime released);
    if (armed) $display("RESET %-6s released at %0.3f us", name, released / 1.0e6);
    else       $display("RESET %-6s not released by %0d us", name, RUN_US);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    #(RUN_US * 1_000_000.0);

    show_release("ctrl",  armed_ctrl,  u_reset_ctrl.released);
    show_release("sdram", armed_sdram, u_reset_sdram.released);
    show_release("host",  armed_host,  u_reset_host.released);
    show_release("core",  armed_core,  u_reset_core.released);
    show_release("rxb",   armed_rxb,   u_reset_rxb.released);

    w_sdram_clk.report(u_reset_sdram.released, pins_passed, pins_failed);   tally;
    w_sdram_cke.report(u_reset_sdram.released, pins_passed, pins_failed);   tally;
    w_sdram_cs_n.report(u_reset_sdram.released, pins_passed, pins_failed);  tally;
    w_sdram_ras_n.report(u_reset_sdram.released, pins_passed, pins_failed); tally;
    w_sdram_cas_n.report(u_reset_sdram.released, pins_passed, pins_failed); tally;
    w_sdram_we_n.report(u_reset_sdram.released, pins_passed, pins_failed);  tally;
    w_sdram_ba.report(u_reset_sdram.released, pins_passed, pins_failed);    tally;
    w_sdram_a.report(u_reset_sdram.released, pins_passed, pins_failed);     tally;
    w_sdram_dqm.report(u_reset_sdram.released, pins_passed, pins_failed);   tally;
    w_sdram_dq.report(u_reset_sdram.released, pins_passed, pins_failed);    tally;

    w_ft_wr_n.report(u_reset_host.released, pins_passed, pins_failed);      tally;
    w_ft_rd_n.report(u_reset_host.released, pins_passed, pins_failed);      tally;
    w_ft_oe_n.report(u_reset_host.released, pins_passed, pins_failed);      tally;
    w_ft_data.report(u_reset_host.released, pins_passed, pins_failed);      tally;
    w_ft_be.report(u_reset_host.released, pins_passed, pins_failed);        tally;
    w_ft_wakeup_n.report(u_reset_host.released, pins_passed, pins_failed);  tally;
    w_ft_gpio.report(u_reset_host.released, pins_passed, pins_failed);      tally;

    w_ft_reset_n.report(u_reset_ctrl.released, pins_passed, pins_failed);   tally;
    w_adc_a_sclk.report(u_reset_ctrl.released, pins_passed, pins_failed);   tally;
    w_adc_a_csb.report(u_reset_ctrl.released, pins_passed, pins_failed);    tally;
    w_adc_a_sdio.report(u_reset_ctrl.released, pins_passed, pins_failed);   tally;
    w_adc_a_reset.report(u_reset_ctrl.released, pins_passed, pins_failed);  tally;
    w_adc_b_sclk.report(u_reset_ctrl.released, pins_passed, pins_failed);   tally;
    w_adc_b_csb.report(u_reset_ctrl.released, pins_passed, pins_failed);    tally;
    w_adc_b_sdio.report(u_reset_ctrl.released, pins_passed, pins_failed);   tally;
    w_adc_b_reset.report(u_reset_ctrl.released, pins_passed, pins_failed);  tally;
    w_led.report(u_reset_ctrl.released, pins_passed, pins_failed);          tally;
    w_led_host.report(u_reset_host_status.released, pins_passed, pins_failed); tally;

    w_desc_a_valid.report(u_reset_core.released, pins_passed, pins_failed);       tally;
    w_desc_b_valid.report(u_reset_core.released, pins_passed, pins_failed);       tally;
    w_tbl_cmd_valid.report(u_reset_core.released, pins_passed, pins_failed);      tally;
    w_comb_desc_valid.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_comb_desc_ready.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_comb_pay_valid.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_comb_pay_ready.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_follow_desc_valid.report(u_reset_core.released, pins_passed, pins_failed);  tally;
    w_follow_desc_ready.report(u_reset_core.released, pins_passed, pins_failed);  tally;
    w_follow_pay_valid.report(u_reset_core.released, pins_passed, pins_failed);   tally;
    w_follow_pay_ready.report(u_reset_core.released, pins_passed, pins_failed);   tally;
    w_follow_rec_valid.report(u_reset_core.released, pins_passed, pins_failed);   tally;
    w_follow_rec_ready.report(u_reset_core.released, pins_passed, pins_failed);   tally;
    w_ctrl_valid.report(u_reset_core.released, pins_passed, pins_failed);         tally;
    w_ctrl_ready.report(u_reset_core.released, pins_passed, pins_failed);         tally;
    w_clear_desc_valid.report(u_reset_core.released, pins_passed, pins_failed);   tally;
    w_clear_desc_ready.report(u_reset_core.released, pins_passed, pins_failed);   tally;
    w_clear_pay_valid.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_clear_pay_ready.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_gate_desc_valid.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_gate_desc_ready.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_gate_pay_valid.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_gate_pay_ready.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_gate_rec_valid.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_gate_rec_ready.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_l2cap_rec_valid.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_l2cap_rec_ready.report(u_reset_core.released, pins_passed, pins_failed);    tally;
    w_pkt_desc_valid.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_pkt_desc_ready.report(u_reset_core.released, pins_passed, pins_failed);     tally;
    w_pay_valid.report(u_reset_core.released, pins_passed, pins_failed);          tally;
    w_pay_ready.report(u_reset_core.released, pins_passed, pins_failed);          tally;
    w_rec_valid.report(u_reset_core.released, pins_passed, pins_failed);          tally;
    w_rec_ready.report(u_reset_core.released, pins_passed, pins_failed);          tally;
    w_reg_rsp_ack_err.report(u_reset_core.released, pins_passed, pins_failed);    tally;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
