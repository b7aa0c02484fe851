// ============================================================================
// tb_reset_edges.sv
// Crossing buffer resets against their own clock edges
// ============================================================================

`timescale 1ns/1ps

// Counts the changes of one reset input and those that fall in a time step
// without a rising edge of the clock beside it
module reset_edge_monitor (
  input logic clk,
  input logic rst
);

  realtime last_edge = -1.0;
  int      changes   = 0;
  int      off_edge  = 0;
  realtime first_off = 0.0;

  always @(posedge clk) last_edge = $realtime;

  always @(rst) begin
    if ($realtime > 0.0) begin
      changes++;
      if ($realtime != last_edge) begin
        if (off_edge == 0) first_off = $realtime;
        off_edge++;
      end
    end
  end

endmodule

module tb_reset_edges;

  import hb_pkg::*;
  import hb_regs_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, name);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // No edge of clk_core, clk_sdram or clk_host meets a clk_ctrl edge, so an
  // asynchronous assertion from clk_ctrl never lands on the domain's edge.
  logic clk_ctrl  = 0;
  logic clk_core  = 0;
  logic clk_rxb   = 0;
  logic clk_sdram = 0;
  logic clk_host  = 0;

  always #20.0 clk_ctrl = !clk_ctrl;

  initial begin
    #3.1;
    forever #5.682 clk_core = !clk_core;
  end

  initial begin
    #1.7;
    forever #5.682 clk_rxb = !clk_rxb;
  end

  initial begin
    #1.3;
    forever #4.0 clk_sdram = !clk_sdram;
  end

  initial begin
    #2.7;
    forever #5.0 clk_host = !clk_host;
  end

  // ==========================================================================
  // Reset control as in the shell
  // ==========================================================================
  logic       rst_ctrl;
  logic       rst_core;
  logic       rst_rxb;
  logic       rst_sdram;
  logic       rst_host;
  logic       host_strobe_hold = 1'b0;
  logic [3:0] domain_reset_request;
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
    .core_started         (1'b1),
    .core_running         (1'b1),
    .b_ok                 (1'b1),
    .sdram_ok             (1'b1),
    .host_ok              (1'b1),
    .core_alive           (core_alive),
    .sdram_alive          (sdram_alive),
    .b_ready              (b_ready)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [63:0] ts_now          = '0;
  pkt_desc_t   pkt_desc        = '0;
  logic        pkt_desc_valid  = 0;
  logic        pkt_desc_ready;
  pay_word_t   pay_word        = '0;
  logic        pay_valid       = 0;
  logic        pay_ready;
  rec_word_t   core_rec        = '0;
  logic        core_rec_valid  = 0;
  logic        core_rec_ready;
  rec_word_t   shell_rec       = '0;
  logic        shell_rec_valid = 0;
  logic        shell_rec_ready;
  rec_word_t   ctrl_rec        = '0;
  logic        ctrl_rec_valid  = 0;
  logic        ctrl_rec_ready;
  reg_req_t    core_reg_req;
  reg_rsp_t    core_reg_rsp    = '0;
  reg_req_t    ctrl_reg_req;
  reg_rsp_t    ctrl_reg_rsp    = '0;
  logic [31:0] ctrl_ticks;
  logic        rst_ctrl_regs;
  logic [7:0]  build_code      = 8'd1;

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
    .RING_LOG2   (12),
    .INIT_CYCLES (200)
  ) dut (.*);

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
  // Reset inputs of every crossing buffer
  // ==========================================================================
  reset_edge_monitor core_write     (.clk (dut.core_buffer.wr_clk),     .rst (dut.core_buffer.wr_rst));
  reset_edge_monitor core_read      (.clk (dut.core_buffer.rd_clk),     .rst (dut.core_buffer.rd_rst));
  reset_edge_monitor ctrl_write     (.clk (dut.ctrl_buffer.wr_clk),     .rst (dut.ctrl_buffer.wr_rst));
  reset_edge_monitor ctrl_read      (.clk (dut.ctrl_buffer.rd_clk),     .rst (dut.ctrl_buffer.rd_rst));
  reset_edge_monitor host_write     (.clk (dut.host_buffer.wr_clk),     .rst (dut.host_buffer.wr_rst));
  reset_edge_monitor host_read      (.clk (dut.host_buffer.rd_clk),     .rst (dut.host_buffer.rd_rst));
  reset_edge_monitor response_write (.clk (dut.response_buffer.wr_clk), .rst (dut.response_buffer.wr_rst));
  reset_edge_monitor response_read  (.clk (dut.response_buffer.rd_clk), .rst (dut.response_buffer.rd_rst));
  reset_edge_monitor command_write  (.clk (dut.command_buffer.wr_clk),  .rst (dut.command_buffer.wr_rst));
  reset_edge_monitor command_read   (.clk (dut.command_buffer.rd_clk),  .rst (dut.command_buffer.rd_rst));

  task automatic report(string name, int changes, int off_edge, realtime first_off, bit must_change);
    check((changes > 0 || !must_change) && off_edge == 0,
          $sformatf("%s: %0d reset changes, %0d outside a clock edge%s", name, changes, off_edge,
                    off_edge > 0 ? $sformatf(", first at %0.3f ns", first_off) : ""));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam logic [31:0] RESET_VALUES [6] = '{32'h1, 32'h2, 32'h4, 32'h10, 32'h3, 32'h7};

  initial begin
    int tag;
    tag = 0;
    wait (ft_reset_n === 1'b1 && rst_host === 1'b0);
    #(2_000);

    // SYS RESET writes at drifting phases of clk_ctrl against each domain
    for (int round = 0; round < 4; round++) begin
      foreach (RESET_VALUES[k]) begin
        bridge.downstream.push_back({2'b10, 6'd0, 8'(tag), REG_RESET});
        bridge.downstream.push_back(RESET_VALUES[k]);
        tag = (tag + 1) % 256;
        #(4_000.0 + real'($urandom_range(0, 997)) * 0.037);
        wait (rst_ctrl_regs === 1'b0 && rst_host === 1'b0);
      end
    end
    #(2_000);

    check(domain_reset_request == 4'b0000 && !rst_core && !rst_sdram && !rst_host,
          "every requested reset ended");
    report("core_buffer write side (clk_core)", core_write.changes, core_write.off_edge,
           core_write.first_off, 1);
    report("core_buffer read side (clk_sdram)", core_read.changes, core_read.off_edge,
           core_read.first_off, 1);
    report("ctrl_buffer write side (clk_ctrl)", ctrl_write.changes, ctrl_write.off_edge,
           ctrl_write.first_off, 1);
    report("ctrl_buffer read side (clk_sdram)", ctrl_read.changes, ctrl_read.off_edge,
           ctrl_read.first_off, 1);
    report("host_buffer write side (clk_sdram)", host_write.changes, host_write.off_edge,
           host_write.first_off, 1);
    report("host_buffer read side (clk_host)", host_read.changes, host_read.off_edge,
           host_read.first_off, 1);
    report("response_buffer write side (clk_ctrl)", response_write.changes, response_write.off_edge,
           response_write.first_off, 1);
    report("response_buffer read side (clk_host)", response_read.changes, response_read.off_edge,
           response_read.first_off, 1);
    report("command_buffer write side (clk_host)", command_write.changes, command_write.off_edge,
           command_write.first_off, 1);
    report("command_buffer read side (clk_ctrl)", command_read.changes, command_read.off_edge,
           command_read.first_off, 0);
    check(bridge.errors == 0, $sformatf("bridge model: %0d errors %s", bridge.errors, bridge.first_error));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1_000_000);
    $display("time-out");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
