// ============================================================================
// tb_bridge.sv
// FT601-class 245 synchronous FIFO bridge model
// ============================================================================

`timescale 1ps/1ps

module tb_bridge #(
  parameter longint T_CO    = 4_000,    // bridge clock to output (valid by 7.0 ns, held 1.0 ns)
  parameter longint T_OE_ON = 1_500,
  parameter longint T_POR   = 100_000_000
) (
  input  logic        ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  output logic        ft_txe_n,
  output logic        ft_rxf_n,
  input  logic        ft_wr_n,
  input  logic        ft_rd_n,
  input  logic        ft_oe_n,
  input  logic        ft_reset_n,
  input  logic        stall,
  input  logic        link_reset,
  input  int          busy_cycles,
  input  int          ready_cycles,
  input  int          burst_seed
);

  // ==========================================================================
  // Queues
  // ==========================================================================
  logic [35:0] downstream [$];      // {be, data}
  logic [31:0] upstream   [$];
  longint      upstream_time [$];
  logic [31:0] taken_words [$];
  longint      taken_at;
  int          taken;
  int          violations;
  string       first_violation;
  longint      reset_released;
  logic        reset_seen_low;
  int          reset_marks [$];     // upstream index at each link reset

  logic        bus_drive;
  logic [35:0] head;
  logic        rxf_state;

  // Refusal of one chosen word, set and cleared by the testbench
  typedef enum {REFUSE_IDLE, REFUSE_READY, REFUSE_WAIT, REFUSE_HELD} refuse_e;
  refuse_e     refuse_state;
  int          refuse_word;
  int          refused_word;
  logic [31:0] refused_data;
  int          refuse_cycles;
  int          refuse_misses;

  // Ready bursts
  logic [31:0] burst_state;
  logic        burst_busy;
  int          burst_left;
  longint      burst_cycles;
  longint      busy_count;
  int          refusals;

  // Pin levels at the edge before, and edges since the last read strobe
  logic        last_rd_n;
  logic        last_oe_n;
  longint      strobe_gap;

  assign ft_data = bus_drive ? head[31:0]  : 32'hzzzz_zzzz;
  assign ft_be   = bus_drive ? head[35:32] : 4'hz;

  initial begin
    ft_txe_n = 1'b1;
    ft_rxf_n = 1'b1;
    bus_drive = 1'b0;
    head = '0;
    rxf_state = 1'b1;
    taken = 0;
    taken_at = -1;
    violations = 0;
    first_violation = "";
    reset_released = -1;
    reset_seen_low = 1'b0;
    refuse_state = REFUSE_IDLE;
    refuse_word = -1;
    refused_word = -1;
    refused_data = '0;
    refuse_cycles = 0;
    refuse_misses = 0;
    burst_busy = 1'b0;
    burst_left = 0;
    burst_cycles = 0;
    busy_count = 0;
    refusals = 0;
    last_rd_n = 1'b1;
    last_oe_n = 1'b1;
    strobe_gap = 1000;
    #1;
    burst_state = 32'h2545_F491 ^ burst_seed;
    if (burst_state == 0) burst_state = 32'h2545_F491;
  end

  function automatic void violation(string text);
    violations++;
    if (first_violation == "") first_violation = $sformatf("%0t ps: %s", $time, text);
    if (violations <= 20) $display("[%0t] bridge violation: %s", $time, text);
  endfunction

  // ==========================================================================
  // Chip reset
  //   The chip leaves its own power-on reset after T_POR. The image holds
  //   ft_reset_n high, so a low level after that restarts the chip and is
  //   reported.
  // ==========================================================================
  initial begin
    #(T_POR);
    wait (ft_reset_n === 1'b1);
    reset_released = $time;
  end

  always @(ft_reset_n)
    if (ft_reset_n !== 1'b1 && reset_released >= 0) begin
      reset_seen_low = 1'b1;
      violation($sformatf("ft_reset_n %b after power-on", ft_reset_n));
    end

  always @(posedge link_reset) reset_marks.push_back(upstream.size());

  // ==========================================================================
  // Bus turnaround
  //   The chip drives the bus only while ft_oe_n is low.
  // ==========================================================================
  always @(ft_oe_n) begin
    if (ft_oe_n) bus_drive <= #(T_OE_ON) 1'b0;
    else         bus_drive <= #(T_OE_ON) 1'b1;
  end

  // ==========================================================================
  // Host reading in bursts
  //   With both means set, the chip is not ready for a number of cycles
  //   drawn evenly from 1 to twice busy_cycles, then ready for a number
  //   drawn the same way from ready_cycles. The bridge keeps its own
  //   xorshift generator, so a case repeats exactly in any simulator.
  // ==========================================================================
  function automatic int burst_length(int mean);
    burst_state ^= burst_state << 13;
    burst_state ^= burst_state >> 17;
    burst_state ^= burst_state << 5;
    return 1 + int'(burst_state % 32'(2 * mean - 1));
  endfunction

  // ==========================================================================
  // Transfers, sampled on the rising edge of ft_clk
  // ==========================================================================
  always @(posedge ft_clk) begin
    logic chip_ready;
    logic sent;
    logic ready;
    chip_ready = ft_reset_n === 1'b1 && reset_released >= 0;
    sent = 1'b0;

    // Downstream word taken
    if (!ft_rxf_n && !ft_oe_n && !ft_rd_n) begin
      if (downstream.size() == 0) violation("read with an empty FIFO");
      else begin
        logic [35:0] given;
        given = downstream.pop_front();
        taken_words.push_back(given[31:0]);
        taken_at = $time;
        taken++;
      end
    end
    if (!ft_rd_n && ft_oe_n) violation("ft_rd_n low with ft_oe_n high");

    // Read strobe framing: ft_oe_n low at the edges before and after every
    // read strobe, and five cycles to a downstream word
    if (!ft_rd_n && last_rd_n && last_oe_n) violation("ft_rd_n low after an edge with ft_oe_n high");
    if (ft_rd_n && !last_rd_n && ft_oe_n) violation("ft_oe_n high at the edge after ft_rd_n low");
    if (!ft_rd_n && strobe_gap < 5)
      violation($sformatf("read strobes %0d ft_clk cycles apart", strobe_gap));
    strobe_gap = ft_rd_n ? strobe_gap + 1 : 1;
    last_rd_n = ft_rd_n;
    last_oe_n = ft_oe_n;

    // Upstream word sent
    if (!ft_txe_n && !ft_wr_n) begin
      if (ft_be !== 4'hF) violation($sformatf("upstream byte enables %b", ft_be));
      if (!ft_oe_n) violation("upstream write with ft_oe_n low");
      upstream.push_back(ft_data);
      upstream_time.push_back($time);
      sent = 1'b1;
    end
    if (ft_txe_n && !ft_wr_n) refusals++;

    // Ready bursts
    if (busy_cycles > 0 && ready_cycles > 0) begin
      if (burst_left <= 1) begin
        burst_busy = !burst_busy;
        burst_left = burst_length(burst_busy ? busy_cycles : ready_cycles);
      end else burst_left--;
      burst_cycles++;
      if (burst_busy) busy_count++;
    end else burst_busy = 1'b0;

    // Refusal of word refuse_word
    //   The chip stays ready for the cycle after it takes the word before,
    //   so that the image starts the chosen word, and is busy from the next
    //   cycle until the testbench clears refuse_word. A write that does not
    //   come within three cycles is counted as a miss.
    case (refuse_state)
      REFUSE_IDLE:
        if (refuse_word >= 0 && sent && upstream.size() == refuse_word) refuse_state = REFUSE_READY;
      REFUSE_READY: begin
        refuse_state = REFUSE_WAIT;
        refuse_cycles = 0;
      end
      REFUSE_WAIT:
        if (!ft_wr_n) begin
          refused_word = upstream.size();
          refused_data = ft_data;
          refuse_state = REFUSE_HELD;
        end else if (++refuse_cycles >= 3) begin
          refuse_misses++;
          refuse_state = REFUSE_IDLE;
        end
      default: ;
    endcase
    if (refuse_word < 0 && refuse_state != REFUSE_IDLE) refuse_state = REFUSE_IDLE;

    // Outputs for the next cycle
    case (refuse_state)
      REFUSE_IDLE:  ready = !stall && !burst_busy;
      REFUSE_READY: ready = 1'b1;
      default:      ready = 1'b0;
    endcase
    ft_rxf_n <= #(T_CO) !(chip_ready && downstream.size() > 0);
    ft_txe_n <= #(T_CO) !(chip_ready && ready);
    head     <= #(T_CO) (downstream.size() > 0) ? downstream[0] : 36'h0;
  end

  // ==========================================================================
  // Host side
  // ==========================================================================
  task automatic send(logic [31:0] word, logic [3:0] be = 4'hF);
    downstream.push_back({be, word});
  endtask

endmodule
