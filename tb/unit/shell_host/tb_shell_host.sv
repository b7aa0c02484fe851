// ============================================================================
// tb_shell_host.sv
// Unit testbench of shell_host
// ============================================================================

`timescale 1ns/1ps

module tb_shell_host;

  import hb_pkg::*;
  import hb_regs_pkg::*;

  localparam int RING_LOG2 = 12;

  // ==========================================================================
  // Fault selection
  // ==========================================================================
  // Each FAULT_* define plants one bad input, to show that a check fails.
`ifdef FAULT_TRCD
  localparam int P_T_RCD = 2;
`else
  localparam int P_T_RCD = 3;
`endif
`ifdef FAULT_TRP
  localparam int P_T_RP = 2;
`else
  localparam int P_T_RP = 3;
`endif
`ifdef FAULT_TRAS
  localparam int P_T_RAS = 4;
`else
  localparam int P_T_RAS = 6;
`endif
`ifdef FAULT_TWR
  localparam int P_T_WR = 1;
`else
  localparam int P_T_WR = 2;
`endif
`ifdef FAULT_TRFC
  localparam int P_T_RFC = 7;
`else
  localparam int P_T_RFC = 9;
`endif
`ifdef FAULT_REFRESH
  localparam int P_REFRESH = 1_150;
`else
  localparam int P_REFRESH = 875;
`endif
`ifdef FAULT_CAPTURE
  localparam int P_CAPTURE_EXTRA = 1;
`else
  localparam int P_CAPTURE_EXTRA = 0;
`endif
`ifdef FAULT_CAS
  localparam int P_CAS = 2;
`elsif CAS_LATENCY_2
  localparam int P_CAS = 2;
`else
  localparam int P_CAS = 3;
`endif

  // The SDRAM model's own CAS latency, 2 only in the CAS_LATENCY_2 run
`ifdef CAS_LATENCY_2
  localparam int MODEL_CAS = 2;
`else
  localparam int MODEL_CAS = 3;
`endif
`ifdef FAULT_INIT
  localparam int P_INIT = 20_000;
`else
  localparam int P_INIT = 25_000;
`endif

  // ==========================================================================
  // Check accounting
  // ==========================================================================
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
  // Clocks, drifting slowly around their nominal periods
  // ==========================================================================
  logic clk_core  = 0;
  logic clk_sdram = 0;
  logic clk_host  = 0;
  logic clk_ctrl  = 0;
  bit   core_run  = 1;
  bit   sdram_run = 1;
  bit   host_run  = 1;

  function automatic real drift(real nominal, real depth, real period_us, real phase);
    return nominal * (1.0 + depth * $sin(6.2831853 * ($realtime / (period_us * 1000.0)) + phase));
  endfunction

  always begin
    if (core_run) begin
      clk_core = 1; #(drift(11.364, 0.010, 37.0, 0.0) / 2.0);
      clk_core = 0; #(drift(11.364, 0.010, 37.0, 0.0) / 2.0);
    end else begin
      #1;
    end
  end

  always begin
    if (sdram_run) begin
      clk_sdram = 1; #(drift(8.0, 0.015, 53.0, 1.0) / 2.0);
      clk_sdram = 0; #(drift(8.0, 0.015, 53.0, 1.0) / 2.0);
    end else begin
      #1;
    end
  end

  always begin
    if (host_run) begin
      clk_host = 1; #(drift(10.0, 0.010, 29.0, 2.0) / 2.0);
      clk_host = 0; #(drift(10.0, 0.010, 29.0, 2.0) / 2.0);
    end else begin
      #1;
    end
  end

  always begin
    clk_ctrl = 1; #(drift(40.0, 0.005, 71.0, 3.0) / 2.0);
    clk_ctrl = 0; #(drift(40.0, 0.005, 71.0, 3.0) / 2.0);
  end

  // ==========================================================================
  // Resets and alive flags
  // ==========================================================================
  logic rst_core  = 1;
  logic rst_sdram = 1;
  logic rst_host  = 1;
  logic host_strobe_hold = 1'b0;
  logic rst_ctrl  = 1;

  // released just after an edge of the domain's own clock
  task automatic release_core();  @(posedge clk_core);  #0.1 rst_core  = 0; endtask
  task automatic release_sdram(); @(posedge clk_sdram); #0.1 rst_sdram = 0; endtask
  task automatic release_host();  @(posedge clk_host);  #0.1 rst_host  = 0; endtask
  task automatic release_ctrl();  @(posedge clk_ctrl);  #0.1 rst_ctrl  = 0; endtask

  bit   force_core_alive  = 0;
  bit   force_sdram_alive = 0;
  logic [1:0] core_alive_sync  = '0;
  logic [1:0] sdram_alive_sync = '0;
  logic core_alive;
  logic sdram_alive;

  always @(posedge clk_ctrl) begin
    core_alive_sync  <= {core_alive_sync[0],  core_run  && !rst_core};
    sdram_alive_sync <= {sdram_alive_sync[0], sdram_run && !rst_sdram};
  end

  assign core_alive  = core_alive_sync[1]  || force_core_alive;
  assign sdram_alive = sdram_alive_sync[1] || force_sdram_alive;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [3:0]  domain_reset_request;
  logic [63:0] ts_now = '0;
  pkt_desc_t   pkt_desc;
  logic        pkt_desc_valid = 0;
  logic        pkt_desc_ready;
  pay_word_t   pay_word;
  logic        pay_valid = 0;
  logic        pay_ready;
  rec_word_t   core_rec;
  logic        core_rec_valid = 0;
  logic        core_rec_ready;
  rec_word_t   shell_rec;
  logic        shell_rec_valid = 0;
  logic        shell_rec_ready;
  rec_word_t   ctrl_rec;
  logic        ctrl_rec_valid = 0;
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
    .RING_LOG2      (RING_LOG2),
    .INIT_CYCLES    (P_INIT),
    .REFRESH_CYCLES (P_REFRESH),
    .CAS_LATENCY    (P_CAS),
    .CAPTURE_EXTRA  (P_CAPTURE_EXTRA),
    .T_RCD          (P_T_RCD),
    .T_RP           (P_T_RP),
    .T_RAS          (P_T_RAS),
    .T_WR           (P_T_WR),
    .T_RFC          (P_T_RFC)
  ) dut (.*);

  sdram_model #(
    .CAS_LATENCY (MODEL_CAS)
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

  logic ft_oe_n_seen;

`ifdef FAULT_OE
  // OE_N lost in the cycle ahead of one read strobe
  assign ft_oe_n_seen = ft_oe_n || (bridge.words_down == 5 && dut.bridge.state == 3);
`else
  assign ft_oe_n_seen = ft_oe_n;
`endif

  bridge_model bridge (
    .clk         (clk_host),
    .data        (ft_data),
    .be          (ft_be),
    .txe_n       (ft_txe_n),
    .rxf_n       (ft_rxf_n),
    .wr_n        (ft_wr_n),
    .rd_n        (ft_rd_n),
    .oe_n        (ft_oe_n_seen),
    .reset_n     (ft_reset_n),
    .fpga_drives (!dut.ft_data_pins.g_bit[0].released)
  );

  always @(posedge clk_core) ts_now <= ts_now + 64'd1;


  // ==========================================================================
  // Bridge reset
  // ==========================================================================
  // The pins and the clk_host sides of the crossings are held by the
  // bridge's own reset. The earlier bridge had none and was held by rst_host.
  logic bridge_reset;

`ifdef PREVIOUS_BRIDGE
  assign bridge_reset = rst_host;
`elsif FAULT_LINK_LATE
  // Bridge reset seen five cycles late
  logic [4:0] link_delay = '1;
  always @(posedge clk_host) link_delay <= {link_delay[3:0], dut.link_rst};
  assign bridge_reset = link_delay[4];
`else
  assign bridge_reset = dut.link_rst;
`endif

  // ==========================================================================
  // Ports closed while in reset
  // ==========================================================================
  int reset_port_errors = 0;

  task automatic port_error(string name);
    reset_port_errors++;
    if (reset_port_errors <= 5) $display("[%0t] %s open in reset", $time, name);
  endtask

`ifdef FAULT_RESET_PORT
  // a ready seen high once during the power-up reset
  wire pkt_desc_ready_seen = pkt_desc_ready || ($time > 20 && $time < 60);
`else
  wire pkt_desc_ready_seen = pkt_desc_ready;
`endif

  always @(negedge clk_core) if (rst_core && (pkt_desc_ready_seen || pay_ready || core_rec_ready ||
                                              shell_rec_ready || core_reg_req.strobe))
    port_error("clk_core port");
  always @(negedge clk_ctrl) if (rst_ctrl && (ctrl_rec_ready || ctrl_reg_req.strobe))
    port_error("clk_ctrl port");
  always @(negedge clk_ctrl) if (rst_ctrl_regs && (ctrl_reg_req.strobe || dut.command_ready ||
                                                   dut.response_valid || dut.core_request ||
                                                   dut.sdram_request))
    port_error("clk_ctrl register port");
  always @(negedge clk_host) if (bridge_reset && (!ft_wr_n || !ft_rd_n || !ft_oe_n))
    port_error("bridge port");

  // ==========================================================================
  // Bounds of the bridge reset
  // ==========================================================================
  // Sampled at the rising edge of clk_host, where bridge_reset still holds
  // its value from the edge before. A request counts the edges that have
  // seen it, rst_host high or not, until the bridge reset is seen. The end
  // is bounded only where the bridge reset was asserted before the last edge
  // that saw rst_host, because a shorter request is held and served later.
  int     link_requests     = 0;
  int     link_worst_start  = 0;
  int     link_start_errors = 0;
  int     link_end_errors   = 0;
  int     link_ends_checked = 0;
  int     link_word_errors  = 0;
  longint link_words_down   = 0;
  bit     request_open      = 0;
  int     request_edges     = 0;
  bit     host_reset_before = 0;
  bit     link_before       = 0;
  bit     end_due           = 0;

  task automatic link_error(string message);
    if (link_start_errors + link_end_errors + link_word_errors <= 5)
      $display("[%0t] bridge reset: %s", $time, message);
  endtask

  always @(posedge clk_host) begin
    bit link_now;
    link_now = bridge_reset;

    // end
    if (end_due) begin
      end_due = 0;
      if (link_now) begin
        link_end_errors++;
        link_error("still asserted two cycles after rst_host");
      end
    end
    if (host_reset_before && !rst_host && link_before) begin
      link_ends_checked++;
      if (link_now) end_due = 1;
      else begin
        link_end_errors++;
        link_error("ended with rst_host");
      end
    end

    // start
    if (link_now && !link_before) link_words_down = bridge.words_down;
    if (request_open) begin
      if (link_now) begin
        request_open = 0;
        if (request_edges > link_worst_start) link_worst_start = request_edges;
        if (request_edges > 5) begin
          link_start_errors++;
          link_error($sformatf("asserted %0d cycles after rst_host", request_edges));
        end
      end else if (request_edges >= 12) begin
        request_open = 0;
        link_start_errors++;
        link_error("not asserted 12 cycles after rst_host");
      end
    end
    if (rst_host && !host_reset_before && !link_now) begin
      request_open  = 1;
      request_edges = 0;
      link_requests++;
    end
    if (request_open) request_edges++;

    // words moved in reset
    if (link_now && ((!ft_wr_n && !ft_txe_n) || (!ft_oe_n_seen && !ft_rd_n && !ft_rxf_n))) begin
      link_word_errors++;
      link_error("chip moved a word");
    end

    link_before       = link_now;
    host_reset_before = rst_host;
  end

  // Position of the next upstream word in its record, from the words the
  // chip has taken
  int upstream_position = 0;
  int upstream_length   = 0;

  always @(posedge clk_host) begin
    if (!ft_wr_n && !ft_txe_n) begin
      if (upstream_position == 0) upstream_length = int'(ft_data[15:0]);
      upstream_position = upstream_position + 1 >= upstream_length ? 0 : upstream_position + 1;
    end
  end

  // ==========================================================================
  // Register responders of the clk_ctrl and clk_core buses
  // ==========================================================================
  logic [31:0] ctrl_registers [int];
  logic [31:0] core_registers [int];

  function automatic logic [31:0] ctrl_default(logic [15:0] address);
    return 32'hC7A1_0000 | 32'(address);
  endfunction

  function automatic logic [31:0] core_default(logic [15:0] address);
    return 32'hC0DE_0000 | 32'(address);
  endfunction

  // Each stub rejects one address. Write acknowledges and rejections carry
  // nonzero data, which the REG_RESPONSE must not pass on to the host.
  localparam logic [15:0] CTRL_REJECTED = 16'h00FC;
  localparam logic [15:0] CORE_REJECTED = 16'h16FC;

  function automatic logic [31:0] write_echo(logic [15:0] address);
    return 32'hE0E0_0000 | 32'(address);
  endfunction

  // Testbench processes sample on the falling edge and drive just after the
  // rising edge, so they never race the design's own registers.
  always @(negedge clk_ctrl) begin
    reg_req_t request;
    bit       rejected;
    request  = ctrl_reg_req;
    rejected = request.addr == CTRL_REJECTED;
    if (request.strobe && request.addr >= 16'h0040 && request.addr < 16'h0100) begin
      repeat (2) @(posedge clk_ctrl);
      #0.1;
      if (request.write && !rejected) ctrl_registers[int'(request.addr)] = request.wdata;
      ctrl_reg_rsp.ack   = 1'b1;
      ctrl_reg_rsp.err   = rejected;
      ctrl_reg_rsp.rdata = request.write ? write_echo(request.addr) :
                           (ctrl_registers.exists(int'(request.addr)) ?
                            ctrl_registers[int'(request.addr)] : ctrl_default(request.addr));
      @(posedge clk_ctrl);
      #0.1;
      ctrl_reg_rsp = '0;
    end
  end

  always @(negedge clk_core) begin
    reg_req_t request;
    bit       rejected;
    request  = core_reg_req;
    rejected = request.addr == CORE_REJECTED;
    if (request.strobe && request.addr >= 16'h1000 && request.addr < 16'h1700) begin
      repeat ($urandom_range(1, 5)) @(posedge clk_core);
      #0.1;
      if (request.write && !rejected) core_registers[int'(request.addr)] = request.wdata;
      core_reg_rsp.ack   = 1'b1;
      core_reg_rsp.err   = rejected;
      core_reg_rsp.rdata = request.write ? write_echo(request.addr) :
                           (core_registers.exists(int'(request.addr)) ?
                            core_registers[int'(request.addr)] : core_default(request.addr));
      @(posedge clk_core);
      #0.1;
      core_reg_rsp = '0;
    end
  end

  // ==========================================================================
  // Expected record streams
  // ==========================================================================
  // stream 0: clk_core records, stream 1: clk_ctrl records
  logic [31:0] expected [2][$];

  // Records whose source length differs from the header are expected by
  // their sending task, in the form that reaches the host.
  bit          shaped_records = 0;

  function automatic logic [31:0] packet_word(pkt_desc_t d, int i);
    logic [15:0] words;
    words = 16'(6 + (int'(d.length) + 8) / 4);
    case (i)
      0: return {8'h01, 6'd0, d.aa_adv, d.crc_ok, words};
      1: return d.ts[31:0];
      2: return d.ts[63:32];
      3: return {d.flags, 6'd0, d.dir, d.rx, d.slot, d.rx_seen[1], d.rx_seen[0], d.chan};
      4: return {d.rx_seen[1] ? d.rssi_b : 8'd0, d.rx_seen[0] ? d.rssi_a : 8'd0, d.event_counter};
      default: return d.aa;
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core && !shaped_records) begin
      if (pkt_desc_valid && pkt_desc_ready)
        for (int i = 0; i < 6; i++) expected[0].push_back(packet_word(pkt_desc, i));
      if (pay_valid && pay_ready)             expected[0].push_back(pay_word.data);
      if (core_rec_valid && core_rec_ready)   expected[0].push_back(core_rec.data);
      if (shell_rec_valid && shell_rec_ready) expected[0].push_back(shell_rec.data);
    end
  end

  always @(negedge clk_ctrl) begin
    if (!rst_ctrl && ctrl_rec_valid && ctrl_rec_ready) expected[1].push_back(ctrl_rec.data);
  end

  // ==========================================================================
  // Record sources
  // ==========================================================================
  bit     generate_packets = 0;
  bit     generate_status  = 0;
  int     packet_gap       = 400;
  longint packets_sent     = 0;
  longint status_sent      = 0;
  bit     packet_busy      = 0;
  int     payload_sent     = 0;

  task automatic send_packet();
    pkt_desc_t d;
    int        words;
    d = '0;
    d.rx            = 1'($urandom);
    d.chan          = 6'($urandom_range(39));
    d.aa            = $urandom;
    d.aa_adv        = 1'($urandom);
    d.ts            = ts_now;
    d.length        = 8'($urandom_range(255));
    d.crc_ok        = 1'($urandom);
    d.rx_seen       = 2'($urandom_range(1, 3));
    d.rssi_a        = 8'($urandom);
    d.rssi_b        = 8'($urandom);
    d.slot          = 7'($urandom);
    d.event_counter = 16'($urandom);
    d.dir           = direction_e'($urandom_range(2));
    d.flags         = 8'($urandom);
    words           = (int'(d.length) + 8) / 4;
    packet_busy     = 1;
    payload_sent    = 0;

    pkt_desc       = d;
    pkt_desc_valid = 1;
    do @(negedge clk_core); while (!(pkt_desc_ready && !rst_core));
    @(posedge clk_core); #0.1;
    pkt_desc_valid = 0;

    for (int i = 0; i < words; i++) begin
      pay_word.data = $urandom;
      pay_word.last = (i == words - 1);
      pay_valid     = 1;
      do @(negedge clk_core); while (!(pay_ready && !rst_core));
      @(posedge clk_core); #0.1;
      payload_sent++;
      pay_valid = 0;
      if ($urandom_range(7) == 0) begin @(posedge clk_core); #0.1; end
    end
    packet_busy = 0;
    packets_sent++;
  endtask

  task automatic send_core_record(bit shell);
    int words;
    words = $urandom_range(4, 9);
    for (int i = 0; i < words; i++) begin
      rec_word_t w;
      case (i)
        0:       w.data = {shell ? 8'h04 : 8'h06, 8'h00, 16'(words)};
        1:       w.data = ts_now[31:0];
        2:       w.data = ts_now[63:32];
        default: w.data = $urandom;
      endcase
      w.last = (i == words - 1);
      if (shell) begin
        shell_rec = w; shell_rec_valid = 1;
        do @(negedge clk_core); while (!(shell_rec_ready && !rst_core));
        @(posedge clk_core); #0.1;
        shell_rec_valid = 0;
      end else begin
        core_rec = w; core_rec_valid = 1;
        do @(negedge clk_core); while (!(core_rec_ready && !rst_core));
        @(posedge clk_core); #0.1;
        core_rec_valid = 0;
      end
    end
  endtask

  always begin
    if (generate_packets && !rst_core) begin
      case ($urandom_range(9))
        0:       send_core_record(0);
        1:       send_core_record(1);
        default: send_packet();
      endcase
      repeat ($urandom_range(packet_gap)) @(posedge clk_core);
      #0.1;
    end else begin
      @(posedge clk_core);
      #0.1;
    end
  end

  task automatic send_gap_record(bit gap_end);
    int words;
    words = gap_end ? 6 : 5;
    for (int i = 0; i < words; i++) begin
      ctrl_rec.data = (i == 0) ? {gap_end ? 8'h03 : 8'h02, 8'h00, 16'(words)} :
                      (i == 3) ? ctrl_ticks : $urandom;
      ctrl_rec.last = (i == words - 1);
      ctrl_rec_valid = 1;
      do @(negedge clk_ctrl); while (!(ctrl_rec_ready && !rst_ctrl));
      @(posedge clk_ctrl); #0.1;
      ctrl_rec_valid = 0;
    end
    status_sent++;
  endtask

  always begin
    if (generate_status && !rst_ctrl) begin
      send_gap_record(status_sent[0]);
      repeat ($urandom_range(20, 200)) @(posedge clk_ctrl);
      #0.1;
    end else begin
      @(posedge clk_ctrl);
      #0.1;
    end
  end

  // ==========================================================================
  // Records with a body shorter or longer than the header length
  // ==========================================================================
  // The header gives header_words, the source ends its record after
  // sent_words (last set). Missing words are expected as zeros and extra
  // words not at all. A header below three words expects no record.
  task automatic send_shaped_record(bit shell, int header_words, int sent_words,
                                    output logic [63:0] timestamp);
    logic [31:0] words [$];
    @(posedge clk_core); #0.1;
    timestamp = ts_now;
    for (int i = 0; i < sent_words; i++) begin
      case (i)
        0:       words.push_back({shell ? 8'h04 : 8'h06, 8'h00, 16'(header_words)});
        1:       words.push_back(timestamp[31:0]);
        2:       words.push_back(timestamp[63:32]);
        default: words.push_back($urandom);
      endcase
    end
    if (header_words >= 3)
      for (int i = 0; i < header_words; i++)
        expected[0].push_back(i < sent_words ? words[i] : 32'd0);

    foreach (words[i]) begin
      rec_word_t w;
      w.data = words[i];
      w.last = (i == sent_words - 1);
      if (shell) begin
        shell_rec = w; shell_rec_valid = 1;
        do @(negedge clk_core); while (!(shell_rec_ready && !rst_core));
        @(posedge clk_core); #0.1;
        shell_rec_valid = 0;
      end else begin
        core_rec = w; core_rec_valid = 1;
        do @(negedge clk_core); while (!(core_rec_ready && !rst_core));
        @(posedge clk_core); #0.1;
        core_rec_valid = 0;
      end
    end
  endtask

  task automatic send_shaped_packet(logic [7:0] length, int sent_words);
    pkt_desc_t   d;
    int          body_words;
    logic [31:0] payload [$];
    @(posedge clk_core); #0.1;
    d = '0;
    d.chan          = 6'($urandom_range(39));
    d.aa            = $urandom;
    d.ts            = ts_now;
    d.length        = length;
    d.crc_ok        = 1'b1;
    d.rx_seen       = 2'b01;
    d.rssi_a        = 8'($urandom);
    d.event_counter = 16'($urandom);
    body_words      = (int'(length) + 8) / 4;
    for (int i = 0; i < sent_words; i++) payload.push_back($urandom);
    for (int i = 0; i < 6; i++) expected[0].push_back(packet_word(d, i));
    for (int i = 0; i < body_words; i++) expected[0].push_back(i < sent_words ? payload[i] : 32'd0);

    pkt_desc       = d;
    pkt_desc_valid = 1;
    do @(negedge clk_core); while (!(pkt_desc_ready && !rst_core));
    @(posedge clk_core); #0.1;
    pkt_desc_valid = 0;

    foreach (payload[i]) begin
      pay_word.data = payload[i];
      pay_word.last = (i == sent_words - 1);
      pay_valid     = 1;
      do @(negedge clk_core); while (!(pay_ready && !rst_core));
      @(posedge clk_core); #0.1;
      pay_valid = 0;
    end
  endtask

  // ==========================================================================
  // Host side: record parser and checker
  // ==========================================================================
  typedef struct {
    bit          seen;
    bit          error;
    logic [15:0] address;
    logic [31:0] data;
    realtime     arrival;
  } response_t;

  localparam int LONGEST_RECORD = 262;

  response_t   responses [int];
  longint      responses_received = 0;
  longint      records_checked  = 0;
  longint      record_errors    = 0;
  longint      drop_records     = 0;
  longint      dropped_checked  = 0;
  longint      dropped_ring     = 0;
  int          drop_errors      = 0;
  int          drops_ring       = 0;
  int          drops_core       = 0;
  int          unknown_records  = 0;
  longint      core_records_got = 0;
  longint      core_words_got   = 0;
  bit          delivered [logic [63:0]];

  // Received records must be the expected ones in order, with gaps. Every
  // gap must be announced by drop records, checked by settle_drops.
  typedef struct {
    int          count;
    bit          core_side;
    logic [63:0] first_ts;
    logic [63:0] last_ts;
  } announcement_t;

  announcement_t announced [$];
  logic [63:0]   missing   [$];
  logic [31:0]   record    [$];

  function automatic bit matches_at(int stream, int offset);
    if (expected[stream].size() < offset + record.size()) return 0;
    if (expected[stream][offset][15:0] != 16'(record.size())) return 0;
    for (int i = 0; i < record.size(); i++) if (expected[stream][offset + i] !== record[i]) return 0;
    return 1;
  endfunction

  task automatic match_record(int stream);
    int offset;
    int skipped;
    offset  = 0;
    skipped = 0;
    records_checked++;
    while (offset < expected[stream].size() && !matches_at(stream, offset)) begin
      offset += int'(expected[stream][offset][15:0]);
      skipped++;
    end
    if (offset >= expected[stream].size()) begin
      record_errors++;
      if (record_errors <= 5)
        $display("[%0t] record not expected: %h %h %h, head %h %h %h", $time,
                 record[0], record[1], record[2],
                 expected[stream].size() > 0 ? expected[stream][0] : 32'hx,
                 expected[stream].size() > 1 ? expected[stream][1] : 32'hx,
                 expected[stream].size() > 2 ? expected[stream][2] : 32'hx);
      return;
    end
    repeat (skipped) begin
      missing.push_back({expected[stream][2], expected[stream][1]});
      repeat (int'(expected[stream][0][15:0])) void'(expected[stream].pop_front());
    end
    repeat (record.size()) void'(expected[stream].pop_front());
    if (stream == 0) begin
      core_records_got++;
      core_words_got += record.size();
      delivered[{record[2], record[1]}] = 1;
    end
  endtask

  // Records still expected after a full drain were dropped at the end
  task automatic settle_drops();
    int announced_total;
    int ring_total;
    while (expected[0].size() > 0) begin
      missing.push_back({expected[0][2], expected[0][1]});
      repeat (int'(expected[0][0][15:0])) void'(expected[0].pop_front());
    end
    announced_total = 0;
    ring_total      = 0;
    foreach (announced[i]) begin
      bit first_found;
      bit last_found;
      announced_total += announced[i].count;
      if (!announced[i].core_side) ring_total += announced[i].count;
      first_found = 0;
      last_found  = 0;
      foreach (missing[j]) begin
        if (missing[j] == announced[i].first_ts) first_found = 1;
        if (missing[j] == announced[i].last_ts)  last_found  = 1;
      end
      if (!first_found || !last_found) begin
        drop_errors++;
        $display("[%0t] drop record for %0d records %h..%h names a record that was not lost",
                 $time, announced[i].count, announced[i].first_ts, announced[i].last_ts);
      end
    end
    foreach (missing[j]) begin
      bit covered;
      covered = 0;
      foreach (announced[i])
        if (missing[j] >= announced[i].first_ts && missing[j] <= announced[i].last_ts) covered = 1;
      if (!covered) begin
        drop_errors++;
        $display("[%0t] record %h lost without a drop record", $time, missing[j]);
      end
    end
    if (announced_total != missing.size()) begin
      foreach (announced[i]) begin
        int lost_here;
        lost_here = 0;
        foreach (missing[j])
          if (missing[j] >= announced[i].first_ts && missing[j] <= announced[i].last_ts) lost_here++;
        $display("  drop record %0d (core side %0d): %0d records %h..%h, %0d lost within",
                 i, announced[i].core_side, announced[i].count, announced[i].first_ts,
                 announced[i].last_ts, lost_here);
      end
      drop_errors++;
      $display("[%0t] drop records announce %0d records, %0d were lost", $time,
               announced_total, missing.size());
    end
    dropped_checked += missing.size();
    dropped_ring    += ring_total;
    announced.delete();
    missing.delete();
  endtask

  always begin
    int words;
    while (bridge.received.size() == 0) @(posedge clk_host);
    record.delete();
    record.push_back(bridge.received.pop_front());
    words = int'(record[0][15:0]);

    // A length beyond the longest record means that the framing is lost. The
    // word is counted as a broken record, and the next one is read as a header.
    if (words > LONGEST_RECORD) begin
      record_errors++;
      if (record_errors <= 5) $display("[%0t] record length %0d in %h", $time, words, record[0]);
    end else begin
      while (record.size() < words) begin
        while (bridge.received.size() == 0) @(posedge clk_host);
        record.push_back(bridge.received.pop_front());
      end
`ifdef FAULT_WORD
      if (records_checked == 100) record[words - 1] ^= 32'h1;
`endif
      case (record[0][31:24])
        8'hF0: begin
          response_t r;
          r.seen    = 1;
          r.error   = record[0][16];
          r.address = record[3][15:0];
          r.data    = record[4];
          r.arrival = $realtime;
          responses[int'(record[3][23:16])] = r;
          responses_received++;
        end
        8'h05: begin
          announcement_t a;
          drop_records++;
          if (record[0][16]) drops_core++; else drops_ring++;
          a.count     = int'(record[3]);
`ifdef FAULT_DROP_COUNT
          a.count     = a.count + 1;
`endif
          a.core_side = record[0][16];
          a.first_ts  = {record[2], record[1]};
          a.last_ts   = {record[6], record[5]};
          announced.push_back(a);
          records_checked++;
        end
        8'h02, 8'h03:        match_record(1);
        8'h01, 8'h04, 8'h06: match_record(0);
        default:             unknown_records++;
      endcase
    end
  end

  // ==========================================================================
  // Register access from the host
  // ==========================================================================
  int tag_next = 0;

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output bit error, output logic [31:0] rdata, output realtime latency);
    int      tag;
    realtime start;
    tag = tag_next;
    tag_next = (tag_next + 1) % 256;
    responses.delete(tag);
    start = $realtime;
    if (write) begin
      bridge.downstream.push_back({2'b10, 6'd0, 8'(tag), address});
      bridge.downstream.push_back(wdata);
    end else begin
      bridge.downstream.push_back({2'b01, 6'd0, 8'(tag), address});
    end
    while (!responses.exists(tag) && $realtime - start < 200_000.0) #(20);
    if (responses.exists(tag)) begin
      error   = responses[tag].error;
      rdata   = responses[tag].data;
      latency = responses[tag].arrival - start;
      if (responses[tag].address != address) begin
        error = 1;
        $display("[%0t] response address %h for %h", $time, responses[tag].address, address);
      end
    end else begin
      error   = 1;
      rdata   = 'x;
      latency = 1.0e9;
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value, string name);
    bit error; logic [31:0] data; realtime latency;
    host_access(0, address, 0, error, data, latency);
`ifdef FAULT_REGISTER
    if (address == REG_ID) value = value ^ 32'h1;
`endif
    check(!error && data === value, $sformatf("%s: read %h = %h err %0d, expected %h",
                                             name, address, data, error, value));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] value, string name);
    bit error; logic [31:0] data; realtime latency;
    host_access(1, address, value, error, data, latency);
    check(!error && data === 32'd0, $sformatf("%s: write %h err %0d data %h", name, address, error, data));
  endtask

  // An error must arrive lost_here the bound, from the command's arrival
  localparam realtime ERROR_BOUND = 6_000.0;

  task automatic expect_error(bit write, logic [15:0] address, string name);
    bit error; logic [31:0] data; realtime latency;
    host_access(write, address, 32'h1234_5678, error, data, latency);
`ifdef FAULT_BOUND
    latency = latency * 100.0;
`endif
    check(error && data === 32'd0 && latency < ERROR_BOUND,
          $sformatf("%s: %h err %0d data %h after %0.0f ns", name, address, error, data, latency));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_drained(realtime limit);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit) begin
      #(2_000);
      if (packet_busy == 0 && dut.ring.fill_q == 0 && dut.ring.inflight == 0 &&
          bridge.received.size() == 0 && !dut.ring_word_valid && dut.core_buffer_fill == 0 &&
          !dut.core_side_valid && expected[0].size() == 0 && expected[1].size() == 0)
        break;
    end
    #(5_000);
  endtask

  // A mismatch leaves its words queued, and they are cleared so that the
  // next record is judged alone.
  task automatic check_delivered(longint errors_before, string name);
    wait_drained(50_000);
    check(record_errors == errors_before && expected[0].size() == 0,
          $sformatf("%s (%0d errors, %0d words left)", name, record_errors - errors_before,
                    expected[0].size()));
    expected[0].delete();
  endtask

  // Core record that the merge is taking, counted in words taken
  int          merge_position = 0;
  int          merge_length   = 0;
  logic [63:0] merge_ts       = '0;

  always @(negedge clk_sdram) begin
    if (rst_sdram) begin
      merge_position = 0;
    end else if (dut.merge.core_valid && dut.merge.core_ready) begin
      case (merge_position)
        0:       merge_length = int'(dut.merge.core_data[15:0]);
        1:       merge_ts[31:0]  = dut.merge.core_data[31:0];
        2:       merge_ts[63:32] = dut.merge.core_data[31:0];
        default: ;
      endcase
      merge_position = dut.merge.core_data[32] ? 0 : merge_position + 1;
    end
  end

  task automatic stop_sources();
    generate_packets = 0;
    generate_status  = 0;
    while (!(packet_busy == 0)) #(1);
    #(2_000);
  endtask

  // Command words go straight to the chip, and the response is looked up
  // later by its tag
  task automatic queue_command(bit write, logic [15:0] address, logic [31:0] wdata, output int tag);
    tag = tag_next;
    tag_next = (tag_next + 1) % 256;
    responses.delete(tag);
    bridge.downstream.push_back({write ? 2'b10 : 2'b01, 6'd0, 8'(tag), address});
    if (write) bridge.downstream.push_back(wdata);
  endtask

  // rst_host is asserted between edges, so the first edge to see it is
  // phase cycles after the one that registers the access, and is held for
  // the given number of edges
  task automatic pulse_host_reset(int phase, int cycles);
    repeat (phase) @(negedge clk_host);
    #0.1 rst_host = 1;
    repeat (cycles) @(posedge clk_host);
    #0.1 rst_host = 0;
    do @(negedge clk_host); while (request_open || bridge_reset);
  endtask

  // rst_host follows RESET[2] as reset_control drives it, through a
  // register in clk_ctrl and the synchronizer in clk_host
  task automatic follow_host_reset_request();
    while (!domain_reset_request[2]) @(negedge clk_ctrl);
    @(posedge clk_ctrl);
    repeat (3) @(posedge clk_host);
    #0.1 rst_host = 1;
    while (domain_reset_request[2]) @(negedge clk_ctrl);
    @(posedge clk_ctrl);
    repeat (5) @(posedge clk_host);
    #0.1 rst_host = 0;
  endtask

  // Upstream write of a word at a place in its record (0 first, 1 middle,
  // 2 last), which the chip takes or refuses. Phase 0 is the edge that
  // registers the strobe, 1 the chip's edge, 2 the end of the check cycle
  // and 3 the idle cycle after it.
  task automatic reset_at_write(int phase, bit refuse, int place, int cycles, output bit aimed);
    realtime start;
    int      next_place;
    start = $realtime;
    forever begin
      @(negedge clk_host);
      next_place = upstream_position == 0 ? 0 : upstream_position == upstream_length - 1 ? 2 : 1;
      aimed      = next_place == place;
      if (dut.ft_wr_n_next === 1'b0 && ft_wr_n && !bridge_reset && (aimed || $realtime - start > 20_000.0))
        break;
    end
    if (refuse) bridge.refuse_once = 1;
    else        bridge.accept_once = 1;
    pulse_host_reset(phase, cycles);
  endtask

  // Downstream read of the word at the given index from base. Phase 0 is
  // the edge that registers the read, 1 drives RD_N, 2 is the chip's edge,
  // 3 ends the check cycle, 4 the turnaround and 5 the idle cycle after it.
  task automatic reset_at_read(int phase, longint base, int index, int cycles, output bit aimed);
    realtime start;
    start = $realtime;
    do begin
      @(negedge clk_host);
      aimed = bridge.words_down - base == index;
    end while (!(dut.ft_oe_n_next === 1'b0 && ft_oe_n && !bridge_reset &&
                 (aimed || $realtime - start > 20_000.0)));
    pulse_host_reset(phase, cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    bit          error;
    logic [31:0] data;
    realtime     latency;
    realtime     start;

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------
    $display("[%0t] Power-up", $time);
    #(100);
    release_ctrl();
    release_sdram();
    release_host();
    release_core();
    while (!(dut.ring_initialized)) #(1);
    #(2_000);
    check(reset_port_errors == 0, "ports closed during power-up reset");

    // ------------------------------------------------------------------------
    // Registers of every domain
    // ------------------------------------------------------------------------
    $display("[%0t] Registers of every domain", $time);
    expect_read (REG_ID, ID_VALUE, "system id");
    expect_read (REG_BUILD, 32'h0000_0001, "build code");
    expect_write(REG_SCRATCH, 32'hA5A5_5A5A, "scratch write");
    expect_read (REG_SCRATCH, 32'hA5A5_5A5A, "scratch read");
    expect_read (REG_STATUS, 32'h0000_0027, "status");
    expect_error(1, REG_ID, "write to read-only id");
    expect_read (16'h0044, ctrl_default(16'h0044), "ctrl bus read");
    expect_write(16'h0048, 32'h1122_3344, "ctrl bus write");
    expect_read (16'h0048, 32'h1122_3344, "ctrl bus read back");
    expect_error(0, 16'h0100, "ctrl bus unmapped");
    expect_error(0, CTRL_REJECTED, "ctrl bus read rejected");
    expect_error(1, CTRL_REJECTED, "ctrl bus write rejected");
    expect_error(0, REG_ID + 16'h0001, "unaligned system read");
    expect_read (16'h1104, core_default(16'h1104), "core bus read");
    expect_write(16'h1300, 32'hCAFE_F00D, "core bus write");
    expect_read (16'h1300, 32'hCAFE_F00D, "core bus read back");
    expect_read (16'h1704, 32'd0, "records dropped register");
    expect_error(0, 16'h1800, "core bus unmapped");
    expect_error(0, CORE_REJECTED, "core bus read rejected");
    expect_error(1, CORE_REJECTED, "core bus write rejected");
    expect_read (16'h2014, 32'(1 << RING_LOG2), "ring size");
    expect_read (16'h2000, 32'd0, "ring fill");
    expect_error(0, 16'h2040, "sdram bus unmapped");
    expect_error(0, 16'h3000, "no such domain");

    begin
      int          ticks;
      bit          seen;
      ticks = ctrl_ticks;
      seen  = 0;
      fork
        expect_write(REG_RESET, 32'h0000_0005, "reset request write");
        begin
          repeat (4000) begin
            @(negedge clk_ctrl);
            if (domain_reset_request == 4'b0101) seen = 1;
          end
        end
      join
      check(seen && domain_reset_request == 4'b0000, "reset request pulses and clears");
      check(ctrl_ticks - ticks > 100, "ctrl_ticks counts");
      check(led[1] == core_alive && led[2] == 1'b0, "status LEDs");
    end

    begin
      logic [31:0] ticks_start;
      @(negedge clk_ctrl);
      ticks_start = ctrl_ticks;
      repeat (1000) @(negedge clk_ctrl);
      check(ctrl_ticks - ticks_start == 32'd1000, "ctrl_ticks counts one a clk_ctrl cycle");
    end

    // ------------------------------------------------------------------------
    // Record stream with short host stalls and refused words
    // ------------------------------------------------------------------------
    $display("[%0t] Record stream with short host stalls and refused words", $time);
    bridge.glitch_rate = 50;
    generate_packets = 1;
    generate_status  = 1;
    repeat (6) begin
      #(20_000);
      bridge.stall = 1;
      #(15_000);
      bridge.stall = 0;
    end
    bridge.stall = 1;
    #(150_000);
    check(dut.ring.fill_q > 1000 && !dut.ring_dropping, $sformatf("ring partly filled (%0d words)", dut.ring.fill_q));
    bridge.stall = 0;
    #(40_000);
    stop_sources();
    wait_drained(400_000);
    check(record_errors == 0 && records_checked > 150,
          $sformatf("record stream checked word by word (%0d records, %0d errors)", records_checked, record_errors));
    check(drop_records == 0, "no drop record without a full ring");
    check(expected[0].size() == 0 && expected[1].size() == 0,
          $sformatf("every record delivered (%0d, %0d words left)", expected[0].size(), expected[1].size()));

    // ------------------------------------------------------------------------
    // Host stall that fills the ring
    // ------------------------------------------------------------------------
    $display("[%0t] Host stall that fills the ring", $time);
    records_checked = 0;
    bridge.stall = 1;
    packet_gap = 2;
    generate_packets = 1;
    #(250_000);
    check(dut.ring_dropping, "ring full and dropping");
    stop_sources();
    bridge.stall = 0;
    packet_gap = 400;
    #(20_000);
    generate_packets = 1;
    #(30_000);
    stop_sources();
    wait_drained(400_000);
    settle_drops();
    check(drops_ring >= 1 && drop_errors == 0 && dropped_checked > 0,
          $sformatf("RING_DROP count and timestamps (%0d drop records, %0d records dropped, %0d errors)",
                    drops_ring, dropped_checked, drop_errors));
    check(record_errors == 0 && expected[0].size() == 0,
          $sformatf("records around the drop (%0d errors, %0d words left)", record_errors, expected[0].size()));
    expect_read(16'h2004, 32'(dropped_ring), "ring dropped register");

    // ------------------------------------------------------------------------
    // SDRAM clock stopped: the crossing buffer drops in clk_core
    // ------------------------------------------------------------------------
    $display("[%0t] SDRAM clock stopped: the crossing buffer drops in clk_core", $time);
    dropped_checked = 0;
    packet_gap = 1;
    generate_packets = 1;
    #(5_000);
    sdram_run = 0;
    #(25_000);
    sdram_run = 1;
    #(10_000);
    stop_sources();
    wait_drained(400_000);
    settle_drops();
    check(drops_core >= 1 && drop_errors == 0 && dropped_checked > 0,
          $sformatf("core-side drop record (%0d drop records, %0d records, %0d errors)",
                    drops_core, dropped_checked, drop_errors));
    check(record_errors == 0 && expected[0].size() == 0, "records around the core-side drop");
    packet_gap = 400;

    // ------------------------------------------------------------------------
    // Accesses to domains in reset or without clock
    // ------------------------------------------------------------------------
    $display("[%0t] Accesses to domains in reset or without clock", $time);
    rst_core = 1;
    #(1_000);
    expect_error(0, 16'h1104, "core held in reset");
    expect_read (REG_STATUS, 32'h0000_0026, "status with core in reset");
    release_core();
    #(1_000);
    expect_read (16'h1104, core_default(16'h1104), "core after reset");

    core_run = 0;
    #(1_000);
    expect_error(0, 16'h1108, "core clock stopped");
    force_core_alive = 1;
    expect_error(1, 16'h1200, "core clock stopped, monitor not yet told");
    force_core_alive = 0;
    core_run = 1;
    #(2_000);
    expect_read (16'h1200, core_default(16'h1200), "late write dropped or applied, no stale ack");
    expect_read (16'h110C, core_default(16'h110C), "core bridge recovered");

    // request delivered, then the clock stops before the reply
    force_core_alive = 1;
    fork
      expect_error(0, 16'h1120, "core clock stopped before the reply");
      begin
        while (!core_reg_req.strobe) #(0.5);
        @(negedge clk_core);
        core_run = 0;
      end
    join
    force_core_alive = 0;
    core_run = 1;
    #(2_000);
    expect_read (16'h1124, core_default(16'h1124), "late reply not taken as the next one's");

    rst_sdram = 1;
    #(1_000);
    expect_error(0, 16'h2014, "sdram held in reset");
    release_sdram();
    while (!(dut.ring_initialized)) #(1);
    expect_read (16'h2014, 32'(1 << RING_LOG2), "sdram after reset");

    // ------------------------------------------------------------------------
    // Access in the first cycle after each reset
    // ------------------------------------------------------------------------
    $display("[%0t] Access in the first cycle after each reset", $time);
    rst_core = 1;
    force_core_alive = 1;
    fork
      begin
        bit e; logic [31:0] d; realtime l;
        host_access(0, 16'h1110, 0, e, d, l);
        error = e; data = d;
      end
      begin
        while (!(dut.core_bridge.cross_request.request_sync === 1'b1)) #(1);
        #(300);
        release_core();
        @(posedge clk_core);
        #0.5;
        check(core_reg_req.strobe, "core request in the first cycle after reset");
      end
    join
    force_core_alive = 0;
    check(!error && data === core_default(16'h1110), "core access at reset release");

    rst_sdram = 1;
    force_sdram_alive = 1;
    fork
      begin
        bit e; logic [31:0] d; realtime l;
        host_access(0, 16'h2014, 0, e, d, l);
        error = e; data = d;
      end
      begin
        while (!(dut.sdram_bridge.cross_request.request_sync === 1'b1)) #(1);
        #(300);
        release_sdram();
        @(posedge clk_sdram);
        #0.5;
        check(dut.sdram_bus_req.strobe, "sdram request in the first cycle after reset");
      end
    join
    force_sdram_alive = 0;
    check(!error && data === 32'(1 << RING_LOG2), "sdram access at reset release");
    while (!(dut.ring_initialized)) #(1);

    // The bridge chip is held in reset with clk_ctrl, so the command is
    // caught on its way in: reset starts as it reaches clk_ctrl.
    fork
      begin
        bit e; logic [31:0] d; realtime l;
        host_access(0, REG_ID, 0, e, d, l);
        error = e; data = d;
      end
      begin
        while (!(dut.command_valid === 1'b1)) #(0.2);
        rst_ctrl = 1;
        #(1_000);
        release_ctrl();
        @(posedge clk_ctrl);
        #0.5;
        check(dut.master.state != 0, "ctrl command taken in the first cycle after reset");
      end
    join
    check(!error && data === ID_VALUE, "ctrl access at reset release");

    rst_host = 1;
    fork
      begin
        bit e; logic [31:0] d; realtime l;
        host_access(0, REG_SCRATCH, 0, e, d, l);
        error = e; data = d;
      end
      begin
        #(1_000);
        release_host();
        repeat (2) @(posedge clk_host);
        #0.5;
        check(!ft_oe_n, "host bridge reads in the first cycles after reset");
      end
    join
    check(!error && data === 32'd0, "host access at reset release");

    // ------------------------------------------------------------------------
    // clk_ctrl reset alone, in mid-traffic
    // ------------------------------------------------------------------------
    $display("[%0t] clk_ctrl reset alone, in mid-traffic", $time);
    expect_write(REG_SCRATCH, 32'h0BAD_CAFE, "scratch before the clk_ctrl reset");
    records_checked = 0;
    status_sent     = 0;
    generate_packets = 1;
    generate_status  = 1;
    #(10_000);
    begin
      bit          reset_error;
      bit          id_error;
      bit          scratch_error;
      logic [31:0] id_data;
      logic [31:0] scratch_data;
      logic [31:0] ticks_before;
      bit          other_requests;
      bit          first_cycle;
      bit          released;
      realtime     unused_latency;

      ticks_before   = ctrl_ticks;
      other_requests = 0;
      first_cycle    = 0;
      released       = 0;
      fork
        begin
          logic [31:0] unused_data;
          host_access(1, REG_RESET, 32'h0000_0010, reset_error, unused_data, unused_latency);
        end
        begin
          #(1);
          host_access(0, REG_ID, 0, id_error, id_data, unused_latency);
        end
        begin
          #(2);
          host_access(0, REG_SCRATCH, 0, scratch_error, scratch_data, unused_latency);
        end
        begin
          while (!released) begin
            @(negedge clk_ctrl);
            if (domain_reset_request != 4'b0000) other_requests = 1;
          end
        end
        begin
          @(posedge rst_ctrl_regs);
          @(negedge rst_ctrl_regs);
`ifdef FAULT_CTRL_RESET
          // Release seen one cycle late by the register bus master
          force dut.master.rst = 1'b1;
          @(posedge clk_ctrl);
          #0.5;
          release dut.master.rst;
`else
          @(posedge clk_ctrl);
          #0.5;
`endif
          first_cycle = dut.master.state != 0;
          released    = 1;
        end
      join
      check(!reset_error, "clk_ctrl reset write answered before the reset");
      check(first_cycle, "ctrl command taken in the first cycle after the clk_ctrl reset");
      check(!id_error && id_data === ID_VALUE,
            $sformatf("ctrl access after the clk_ctrl reset (err %0d, %h)", id_error, id_data));
      check(!scratch_error && scratch_data === 32'd0, "clk_ctrl reset clears SCRATCH");
      check(!other_requests && !rst_core && !rst_sdram && !rst_host,
            "clk_ctrl reset requests no other domain reset");
      check(ctrl_ticks - ticks_before > 40, "ctrl_ticks runs through the clk_ctrl reset");
    end
    #(20_000);
    stop_sources();
    generate_status = 0;
    wait_drained(400_000);
    check(record_errors == 0 && records_checked > 10 && status_sent > 0 && expected[0].size() == 0
          && expected[1].size() == 0,
          $sformatf("records through the clk_ctrl reset (%0d records, %0d gap records, %0d errors)",
                    records_checked, status_sent, record_errors));

    // ------------------------------------------------------------------------
    // Core clock stopped in mid-record
    // ------------------------------------------------------------------------
    $display("[%0t] Core clock stopped in mid-record", $time);
    records_checked = 0;
    generate_packets = 1;
    while (!(packet_busy && payload_sent >= 2)) #(1);
    @(negedge clk_core);
    core_run = 0;
    generate_status = 1;
    start = $realtime;
    #(20_000);
    generate_status = 0;
    #(8_000);
    check(status_sent > 0 && expected[1].size() == 0,
          $sformatf("gap records delivered with the core clock stopped (%0d sent, %0d words waiting)",
                    status_sent, expected[1].size()));
    expect_read (REG_ID, ID_VALUE, "ctrl register with the core clock stopped");
    expect_read (16'h2000, 32'(dut.ring.fill_q), "sdram register with the core clock stopped");
    core_run = 1;
    #(20_000);
    stop_sources();
    wait_drained(400_000);
    check(record_errors == 0 && expected[0].size() == 0 && expected[1].size() == 0,
          "stopped record completed after the clock returned");

    // ------------------------------------------------------------------------
    // Record bodies forced to the header length
    // ------------------------------------------------------------------------
    $display("[%0t] Record bodies forced to the header length", $time);
    begin
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      logic [63:0] timestamp;
      longint      errors_before;
      int          drops_before;
      int          drop_errors_before;

      host_access(0, 16'h1704, 0, error, dropped_before, latency);
      shaped_records = 1;

      // short bodies padded with zeros
      errors_before = record_errors;
      send_shaped_record(0, 8, 5, timestamp);
      check_delivered(errors_before, "core record ending 3 words early padded with zeros");
      errors_before = record_errors;
      send_shaped_record(1, 6, 4, timestamp);
      check_delivered(errors_before, "shell record ending 2 words early padded with zeros");
      errors_before = record_errors;
      send_shaped_record(1, 5, 1, timestamp);
      check_delivered(errors_before, "shell record ending at its first word padded with zeros");
      errors_before = record_errors;
      send_shaped_packet(8'd40, 5);
      check_delivered(errors_before, "packet with 5 of 12 payload words padded with zeros");

      // long bodies cut at the header length
      errors_before = record_errors;
      send_shaped_record(0, 4, 9, timestamp);
      check_delivered(errors_before, "core record 5 words long cut to its header length");
      errors_before = record_errors;
      send_shaped_packet(8'd0, 5);
      check_delivered(errors_before, "packet with 5 payload words for 2 cut to its header length");

      // headers below three words
      drop_errors_before = drop_errors;
      errors_before      = record_errors;
      drops_before       = drops_core;
      send_shaped_record(0, 2, 4, timestamp);
      missing.push_back(timestamp);
      check_delivered(errors_before, "core record with a 2-word header not delivered");
      check(drops_core == drops_before + 1, "RING_DROP after the 2-word header");
      errors_before = record_errors;
      drops_before  = drops_core;
      send_shaped_record(1, 0, 3, timestamp);
      missing.push_back(timestamp);
      check_delivered(errors_before, "shell record with a 0-word header not delivered");
      check(drops_core == drops_before + 1, "RING_DROP after the 0-word header");
      settle_drops();
      check(drop_errors == drop_errors_before,
            "RING_DROP records name the records with short headers");
      host_access(0, 16'h1704, 0, error, dropped_after, latency);
      check(!error && dropped_after - dropped_before == 32'd2,
            $sformatf("RECORDS DROPPED counts the short headers (%0d to %0d)", dropped_before, dropped_after));

      // framing kept after the drops
      errors_before = record_errors;
      send_shaped_record(0, 6, 6, timestamp);
      check_delivered(errors_before, "record after the dropped ones");
      shaped_records = 0;
    end

    // ------------------------------------------------------------------------
    // clk_sdram held in reset while records arrive
    // ------------------------------------------------------------------------
    $display("[%0t] clk_sdram held in reset while records arrive", $time);
    begin
      logic [31:0] kept_before;
      logic [31:0] kept_after;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      longint      records_before;
      longint      words_before;
      longint      errors_before;
      longint      counted_before;
      int          core_drops_before;
      int          ring_drops_before;
      int          drop_errors_before;

      host_access(0, 16'h1700, 0, error, kept_before, latency);
      host_access(0, 16'h1704, 0, error, dropped_before, latency);
      wait_drained(100_000);
      records_before     = core_records_got;
      words_before       = core_words_got;
      errors_before      = record_errors;
      counted_before     = dropped_checked;
      core_drops_before  = drops_core;
      ring_drops_before  = drops_ring;
      drop_errors_before = drop_errors;
      status_sent        = 0;

      // The 512-word crossing buffer fills within a few microseconds, and the
      // gap source blocks once the 32-word buffer is full.
      rst_sdram = 1;
      packet_gap = 2;
      generate_packets = 1;
      generate_status  = 1;
      #(40_000);
      stop_sources();
      #(5_000);
      release_sdram();
      packet_gap = 400;
      while (!(dut.ring_initialized)) #(1);
      wait_drained(400_000);
      check(record_errors == errors_before && expected[1].size() == 0 && status_sent > 2,
            $sformatf("gap records kept over the clk_sdram reset (%0d sent, %0d words lost, %0d errors)",
                      status_sent, expected[1].size(), record_errors - errors_before));
      check(core_words_got - words_before >= 512 - 80,
            $sformatf("crossing buffer contents delivered after the reset (%0d records, %0d words)",
                      core_records_got - records_before, core_words_got - words_before));
      settle_drops();
      // Space left after the first drop can take a RING_DROP and more records
      // in the reset, so the builder may write more than one.
      check(drops_core > core_drops_before && drops_ring == ring_drops_before,
            $sformatf("RING_DROP with flag 1 only (%0d core, %0d ring)",
                      drops_core - core_drops_before, drops_ring - ring_drops_before));
      check(drop_errors == drop_errors_before && dropped_checked > counted_before,
            $sformatf("records that did not fit dropped whole and announced (%0d records, %0d errors)",
                      dropped_checked - counted_before, drop_errors - drop_errors_before));
      host_access(0, 16'h1700, 0, error, kept_after, latency);
      host_access(0, 16'h1704, 0, error, dropped_after, latency);
      check(kept_after - kept_before == 32'(core_records_got - records_before),
            $sformatf("RECORDS KEPT counts the records delivered (%0d to %0d, %0d delivered)",
                      kept_before, kept_after, core_records_got - records_before));
      check(dropped_after - dropped_before == 32'(dropped_checked - counted_before),
            $sformatf("RECORDS DROPPED counts the dropped records (%0d to %0d)",
                      dropped_before, dropped_after));
      expected[1].delete();
    end

    // ------------------------------------------------------------------------
    // clk_sdram reset while the merge takes a core record
    // ------------------------------------------------------------------------
    $display("[%0t] clk_sdram reset while the merge takes a core record", $time);
    begin
      logic [63:0] cut_ts;
      int          cut_position;
      int          cut_length;
      longint      errors_before;
      int          unknown_before;

      errors_before  = record_errors;
      unknown_before = unknown_records;
      generate_packets = 1;
      do @(posedge clk_sdram); while (!(merge_position >= 4 && merge_length - merge_position >= 4));
      #(1.3);
      rst_sdram    = 1;
      cut_ts       = merge_ts;
      cut_position = merge_position;
      cut_length   = merge_length;
      stop_sources();
      #(2_000);
      release_sdram();
      while (!(dut.ring_initialized)) #(1);
      wait_drained(400_000);
      check(delivered.exists(cut_ts),
            $sformatf("record cut after %0d of %0d words delivered whole after the reset (%h)",
                      cut_position, cut_length, cut_ts));
      check(record_errors == errors_before && unknown_records == unknown_before,
            $sformatf("no record delivered from its middle (%0d errors, %0d unknown)",
                      record_errors - errors_before, unknown_records - unknown_before));
      // Records in the ring at the reset are lost without a RING_DROP
      expected[0].delete();
      expected[1].delete();
      missing.delete();
      announced.delete();
    end

    // ------------------------------------------------------------------------
    // clk_host reset at each phase of an upstream write
    // ------------------------------------------------------------------------
    $display("[%0t] clk_host reset at each phase of an upstream write", $time);
    begin
      int          pulse_cycles [3] = '{1, 3, 40};
      string       place_names  [3] = '{"first", "middle", "last"};
      int          tags [$];
      longint      errors_before;
      int          unknown_before;
      int          drops_before;
      int          unanswered;

      wait_drained(100_000);
      errors_before  = record_errors;
      unknown_before = unknown_records;
      drops_before   = drop_records;
      records_checked = 0;
      bridge.glitch_rate = 50;
      generate_packets = 1;
      generate_status  = 1;
      #(5_000);

      foreach (pulse_cycles[p]) begin
        int broken;
        int missed;
        broken = 0;
        missed = 0;
        for (int phase = 0; phase < 4; phase++)
          for (int refuse = 0; refuse < 2; refuse++)
            for (int place = 0; place < 3; place++) begin
              longint case_errors;
              int     case_unknown;
              int     case_missing;
              int     tag;
              bit     aimed;
              string  outcome;
              case_errors  = record_errors;
              case_unknown = unknown_records;
              case_missing = missing.size();
              queue_command(0, REG_ID, 0, tag);
              tags.push_back(tag);
              reset_at_write(phase, refuse, place, pulse_cycles[p], aimed);
              if (!aimed) missed++;
              if (refuse) outcome = "refused";
              else        outcome = "taken";
              #(2_000);
              if (record_errors != case_errors || unknown_records != case_unknown ||
                  missing.size() != case_missing) begin
                broken++;
                $display("[%0t] write phase %0d, %s word %s, %0d-cycle reset: %0d records broken, %0d unknown, %0d skipped",
                         $time, phase, place_names[place], outcome, pulse_cycles[p],
                         record_errors - case_errors, unknown_records - case_unknown,
                         missing.size() - case_missing);
              end
            end
        check(broken == 0 && missed == 0,
              $sformatf("records whole across %0d-cycle clk_host resets at each write phase (24 cases, %0d broken, %0d not at the word aimed at)",
                        pulse_cycles[p], broken, missed));
      end

      // bridge idle
      stop_sources();
      wait_drained(400_000);
      foreach (pulse_cycles[p]) begin
        pulse_host_reset(0, pulse_cycles[p]);
        #(1_000);
      end
      expect_read(REG_ID, ID_VALUE, "host read after clk_host resets with the bridge idle");

      unanswered = 0;
      foreach (tags[i]) begin
        if (!responses.exists(tags[i])) unanswered++;
        else if (responses[tags[i]].error || responses[tags[i]].data !== ID_VALUE) unanswered++;
      end
      check(unanswered == 0,
            $sformatf("responses in flight across the write-phase resets (%0d reads, %0d not answered)",
                      tags.size(), unanswered));
      check(record_errors == errors_before && unknown_records == unknown_before &&
            drop_records == drops_before && missing.size() == 0 &&
            expected[0].size() == 0 && expected[1].size() == 0 && records_checked > 20,
            $sformatf("every record delivered once across the write-phase resets (%0d records, %0d errors, %0d words left)",
                      records_checked, record_errors - errors_before, expected[0].size() + expected[1].size()));
    end

    // ------------------------------------------------------------------------
    // clk_host reset at each phase of a downstream read
    // ------------------------------------------------------------------------
    // Each case queues a write, a read, a write and a read of SCRATCH and
    // resets the bridge on the read of word 0 (a write command), word 1 (its
    // data) or word 2 (a read command). A data word holds an op in bits 31:30,
    // a tag the host has not sent and the SCRATCH offset, so one parsed as a
    // command gives a stray response, a wrong SCRATCH or a lost command.
    $display("[%0t] clk_host reset at each phase of a downstream read", $time);
    begin
      int          pulse_cycles [3] = '{1, 3, 40};
      longint      errors_before;
      int          unknown_before;

      expect_write(REG_SCRATCH, 32'h1357_9BDF, "scratch before the read-phase resets");
      errors_before  = record_errors;
      unknown_before = unknown_records;
      generate_packets = 1;
      #(5_000);

      foreach (pulse_cycles[p]) begin
        int       broken;
        int       missed;
        int       split;
        bit [3:0] split_ops;
        broken    = 0;
        missed    = 0;
        split     = 0;
        split_ops = '0;
        for (int phase = 0; phase < 6; phase++)
          for (int target = 0; target < 3; target++) begin
            logic [31:0] values      [2];
            int          tags        [4];
            int          first_words [4] = '{0, 2, 3, 5};
            logic [7:0]  stray_tag;
            longint      base;
            longint      received_before;
            realtime     start;
            int          faults;
            int          present;
            bit          aimed;
            string       notes;

            // The op of both data words is the count of split cases so far, so
            // the data words that follow a reset take every op in turn.
            responses.delete();
            received_before = responses_received;
            base      = bridge.words_down;
            stray_tag = 8'(tag_next + 128);
            values[0] = {2'(split), 6'($urandom), stray_tag,        REG_SCRATCH};
            values[1] = {2'(split), 6'($urandom), stray_tag + 8'd1, REG_SCRATCH};
            queue_command(1, REG_SCRATCH, values[0], tags[0]);
            queue_command(0, REG_SCRATCH, 0, tags[1]);
            queue_command(1, REG_SCRATCH, values[1], tags[2]);
            queue_command(0, REG_SCRATCH, 0, tags[3]);
            reset_at_read(phase, base, target, pulse_cycles[p], aimed);
            if (!aimed) missed++;
            start = $realtime;
            while (!responses.exists(tags[3]) && $realtime - start < 40_000.0) #(20);
            #(1_000);

            // split cases
            for (int write = 0; write < 2; write++)
              if (link_words_down == base + first_words[2 * write] + 1) begin
                split++;
                split_ops[values[write][31:30]] = 1'b1;
              end

            // Entries are read only where they exist, because a read of a
            // missing one adds it.
            faults  = 0;
            present = 0;
            notes   = "";
            for (int command = 0; command < 4; command++) begin
              string       name;
              logic [31:0] value;
              if (command % 2 == 0) begin
                name  = $sformatf("write %0d", command / 2);
                value = 32'd0;
              end else begin
                name  = $sformatf("read %0d", command / 2);
                value = values[command / 2];
              end
              if (!responses.exists(tags[command])) begin
                faults++;
                notes = {notes, " ", name, " lost"};
              end else begin
                response_t answer;
                present++;
                answer = responses[tags[command]];
                if (answer.error || answer.address != REG_SCRATCH || answer.data !== value) begin
                  faults++;
                  notes = {notes, $sformatf(" %s err %0d %h", name, answer.error, answer.data)};
                end
              end
            end
            if (responses_received - received_before != 4 || responses.size() != present) begin
              faults++;
              notes = {notes, $sformatf(" %0d responses, %0d stray tags",
                                        responses_received - received_before,
                                        responses.size() - present)};
            end
            if (faults > 0) begin
              broken++;
              $display("[%0t] read phase %0d, word %0d, %0d-cycle reset, data op %b:%s", $time,
                       phase, target, pulse_cycles[p], values[0][31:30], notes);
            end
          end
        check(broken == 0,
              $sformatf("host commands across %0d-cycle clk_host resets at each read phase, each answered once and in effect (18 cases, %0d broken)",
                        pulse_cycles[p], broken));
        check(missed == 0 && split > 0 && split_ops == 4'b1111,
              $sformatf("%0d-cycle clk_host resets at the read phases aimed at (%0d missed, %0d between a write command and its data word, data ops %b seen there)",
                        pulse_cycles[p], missed, split, split_ops));
      end
      stop_sources();
      wait_drained(400_000);
      check(record_errors == errors_before && unknown_records == unknown_before && missing.size() == 0 &&
            expected[0].size() == 0,
            $sformatf("records and responses whole across the read-phase resets (%0d errors, %0d unknown)",
                      record_errors - errors_before, unknown_records - unknown_before));
    end

    // ------------------------------------------------------------------------
    // clk_host reset between the two words of a write
    // ------------------------------------------------------------------------
    // The command word 0x805A_0008 of a SCRATCH write is read, the bridge is
    // reset, and the data word 0x4077_0000 comes late. As a command it would
    // read SYS ID with tag 0x77. The reset follows a RESET[2] write in the
    // first pass and a 10 us stop of clk_host in the second.
    $display("[%0t] clk_host reset between the two words of a write", $time);
    begin
      string       source_names [2] = '{"a RESET[2] write", "a 10 us clk_host stop"};
      logic [31:0] before_values [2] = '{32'h2468_ACE0, 32'h3579_BDF1};
      int          reset_tag;
      longint      base;
      longint      received_before;
      int          words_read;
      int          expected_responses;
      realtime     offer_at;
      bit          reached;

      // Host tags start clear of 0x5A and 0x77, which the scene sends by hand
      tag_next = 'h80;

      foreach (source_names[source]) begin
        expect_write(REG_SCRATCH, before_values[source],
                     $sformatf("scratch before the write split by %s", source_names[source]));
        responses.delete();
        received_before = responses_received;
        base = bridge.words_down;

        if (source == 0) begin
          // RESET write, then the SCRATCH command word right behind it
          queue_command(1, REG_RESET, 32'h0000_0004, reset_tag);
          bridge.downstream.push_back(32'h805A_0008);
          words_read         = 3;
          expected_responses = 3;
          offer_at           = $realtime + 20_000.0;

          follow_host_reset_request();
        end else begin
          bridge.downstream.push_back(32'h805A_0008);
          words_read         = 1;
          expected_responses = 2;
          while (bridge.words_down == base) @(posedge clk_host);
          repeat (4) @(posedge clk_host);

          // The reset of a lost clock is asserted two edges after the clock
          // returns and released after 64 clk_ctrl ticks of good clock.
          host_run = 0;
          #(10_000);
          host_run = 1;
          offer_at = $realtime + 3_000.0;
          repeat (2) @(posedge clk_host);
          #0.1 rst_host = 1;
          repeat (64) @(posedge clk_ctrl);
          @(posedge clk_host);
          #0.1 rst_host = 0;
        end
        reached = link_words_down == base + words_read && bridge.words_down == base + words_read;

        // late data word
        while ($realtime < offer_at) #(20);
        bridge.downstream.push_back(32'h4077_0000);
        while (!responses.exists('h5A) && $realtime - offer_at < 20_000.0) #(20);
        host_access(0, REG_SCRATCH, 0, error, data, latency);
        #(1_000);

        check(reached && (source != 0 || (responses.exists(reset_tag) && !responses[reset_tag].error)),
              $sformatf("bridge reset by %s after the command word and before its data word (%0d words read of %0d)",
                        source_names[source], link_words_down - base, words_read));
        if (responses.exists('h5A))
          check(!responses['h5A].error && responses['h5A].address == REG_SCRATCH && !error &&
                data === 32'h4077_0000,
                $sformatf("write split by %s completed by its data word (tag 5A err %0d, SCRATCH %h)",
                          source_names[source], responses['h5A].error, data));
        else
          check(0, $sformatf("write split by %s completed by its data word (tag 5A not answered, SCRATCH %h)",
                             source_names[source], data));
        check(!responses.exists('h77) && responses_received - received_before == expected_responses,
              $sformatf("data word of the write split by %s not taken as a command (%0d responses to tag 77, %0d responses for %0d)",
                        source_names[source], responses.exists('h77),
                        responses_received - received_before, expected_responses));
      end
    end

    // ------------------------------------------------------------------------
    // Response to a clk_host reset request
    // ------------------------------------------------------------------------
    // rst_host follows RESET[2] as reset_control would, through a register
    // in clk_ctrl and the synchronizer in clk_host. The host stops reading,
    // so the response and the ring records wait in the crossings.
    $display("[%0t] Response to a clk_host reset request", $time);
    begin
      int      tag;
      int      requests_before;
      realtime released;
      longint  errors_before;

      errors_before   = record_errors;
      requests_before = link_requests;
      bridge.stall    = 1;
      generate_packets = 1;
      #(5_000);
      queue_command(1, REG_RESET, 32'h0000_0004, tag);
      follow_host_reset_request();
      released = $realtime;
      stop_sources();
      bridge.stall = 0;
      while (!responses.exists(tag) && $realtime - released < 100_000.0) #(20);
      if (responses.exists(tag))
        check(!responses[tag].error && responses[tag].arrival > released && link_requests > requests_before,
              $sformatf("response to the clk_host reset write received after the reset (error %0d at %0.0f ns)",
                        responses[tag].error, responses[tag].arrival));
      else
        check(0, "response to the clk_host reset write received after the reset (none)");
      wait_drained(400_000);
      check(record_errors == errors_before && expected[0].size() == 0,
            $sformatf("ring records waiting across the reset delivered (%0d errors, %0d words left)",
                      record_errors - errors_before, expected[0].size()));
    end

    // ------------------------------------------------------------------------
    // Bounds of the bridge reset
    // ------------------------------------------------------------------------
    $display("[%0t] Bounds of the bridge reset", $time);
    check(link_start_errors == 0,
          $sformatf("bridge reset asserted within five clk_host cycles of rst_host (%0d requests, worst %0d, %0d late)",
                    link_requests, link_worst_start, link_start_errors));
    check(link_end_errors == 0,
          $sformatf("bridge reset ends one cycle after rst_host (%0d ends checked, %0d errors)",
                    link_ends_checked, link_end_errors));
    check(link_word_errors == 0,
          $sformatf("no word moved by the chip in the bridge reset (%0d words)", link_word_errors));

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    $display("[%0t] Summary", $time);
    check(reset_port_errors == 0, $sformatf("ports closed in reset (%0d violations)", reset_port_errors));
    check(unknown_records == 0, "no unknown record types");
    sdram.final_checks();
    check(sdram.errors == 0, $sformatf("SDRAM model: %0d errors in %0d checks %s",
                                       sdram.errors, sdram.checks, sdram.first_error));
    check(bridge.errors == 0, $sformatf("bridge model: %0d errors in %0d checks %s",
                                        bridge.errors, bridge.checks, bridge.first_error));
    $display("SDRAM worst refresh gap %0.0f ns, worst debt %0.2f; %0d words up, %0d down",
             sdram.worst_gap, sdram.worst_debt, bridge.words_up, bridge.words_down);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Whole run bound
  initial begin
    #(20_000_000);
    $display("time-out");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
