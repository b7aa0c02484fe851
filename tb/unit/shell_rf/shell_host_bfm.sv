// ============================================================================
// shell_host_bfm.sv
// Testbench stand-in for shell_host's RF-facing ports
// ============================================================================

`timescale 1ps/1ps

module shell_host
  import hb_pkg::*;
(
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
  output logic        sdram_clk,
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

  // --------------------------------------------------------------------------
  // Idle pins
  // --------------------------------------------------------------------------
  assign sdram_clk   = clk_sdram;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '0;
  assign ft_wr_n     = 1'b1;
  assign ft_rd_n     = 1'b1;
  assign ft_oe_n     = 1'b1;
  assign ft_reset_n  = 1'b1;
  assign led         = '0;

  assign pkt_desc_ready = 1'b0;
  assign pay_ready      = 1'b0;
  assign core_rec_ready = 1'b0;

  // --------------------------------------------------------------------------
  // Control tick counter and domain resets
  // --------------------------------------------------------------------------
  logic [3:0] reset_request = '0;

  assign domain_reset_request = reset_request;
  assign rst_ctrl_regs        = rst_ctrl;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) ctrl_ticks <= '0;
    else          ctrl_ticks <= ctrl_ticks + 32'd1;

  task automatic request_reset(input int domain, input int ticks);
    @(negedge clk_ctrl);
    reset_request[domain] = 1'b1;
    repeat (ticks) @(negedge clk_ctrl);
    reset_request[domain] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Record sinks
  //   shell_rec stalls every third cycle so the sender's hold is exercised.
  // --------------------------------------------------------------------------
  logic [31:0] shell_words [$];
  logic        shell_lasts [$];
  logic [31:0] ctrl_words  [$];
  logic        ctrl_lasts  [$];
  logic [1:0]  stall_count = '0;

  assign shell_rec_ready = stall_count != 2'd2;
  assign ctrl_rec_ready  = 1'b1;

  always @(posedge clk_core) begin
    stall_count <= (stall_count == 2'd2) ? 2'd0 : stall_count + 2'd1;
    if (shell_rec_valid && shell_rec_ready) begin
      shell_words.push_back(shell_rec.data);
      shell_lasts.push_back(shell_rec.last);
    end
  end

  always @(posedge clk_ctrl) begin
    if (ctrl_rec_valid && ctrl_rec_ready) begin
      ctrl_words.push_back(ctrl_rec.data);
      ctrl_lasts.push_back(ctrl_rec.last);
    end
  end

  // --------------------------------------------------------------------------
  // Register masters
  // --------------------------------------------------------------------------
  initial begin
    core_reg_req = '0;
    ctrl_reg_req = '0;
  end

  // Requests change on the falling edge so the shell samples them cleanly.
  // Returns ack in bit 33, err in bit 32 and read data below.
  task automatic ctrl_access(input logic write, input logic [15:0] addr,
                             input logic [31:0] wdata, output logic [33:0] result);
    int waited;
    @(negedge clk_ctrl);
    ctrl_reg_req = '{strobe: 1'b1, write: write, addr: addr, wdata: wdata};
    @(negedge clk_ctrl);
    ctrl_reg_req = '0;
    result = '0;
    for (waited = 0; waited < REG_ACK_CYCLES; waited++) begin
      if (ctrl_reg_rsp.ack) begin
        result = {1'b1, ctrl_reg_rsp.err, ctrl_reg_rsp.rdata};
        break;
      end
      @(negedge clk_ctrl);
    end
  endtask

  task automatic core_access(input logic write, input logic [15:0] addr,
                             input logic [31:0] wdata, output logic [33:0] result);
    int waited;
    @(negedge clk_core);
    core_reg_req = '{strobe: 1'b1, write: write, addr: addr, wdata: wdata};
    @(negedge clk_core);
    core_reg_req = '0;
    result = '0;
    for (waited = 0; waited < REG_ACK_CYCLES; waited++) begin
      if (core_reg_rsp.ack) begin
        result = {1'b1, core_reg_rsp.err, core_reg_rsp.rdata};
        break;
      end
      @(negedge clk_core);
    end
  endtask

  logic unused;
  assign unused = ^{rst_core, rst_sdram, clk_host, rst_host, host_strobe_hold, core_alive, sdram_alive, ts_now,
                    pkt_desc, pkt_desc_valid, pay_word, pay_valid, core_rec, core_rec_valid,
                    build_code, ft_txe_n, ft_rxf_n};

endmodule
