// ============================================================================
// align.sv
// Sample streams, receiver alignment and slip records
// ============================================================================

module align
  import hb_pkg::*;
#(
  parameter int START_LEVEL = 8,
  parameter int LATENCY_A   = 3,
  parameter int LATENCY_B   = 15
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           hold,
  input  logic           realign,
  input  logic           b_ready,
  input  logic [63:0]    ts_now,
  input  logic [5:0]     phase_now,

  // Receiver A capture
  input  sample_t        sample_a_in,

  // Receiver B FIFO control and data
  output logic           fifo_start,
  output logic           fifo_stop,
  input  logic           fifo_running,
  input  logic [4:0]     fifo_fill,
  input  sample_t        sample_b_in,
  input  logic           sample_b_in_valid,

  output sample_stream_t samples_a,
  output sample_stream_t samples_b,
  output logic           b_present,
  output logic           flush,

  // Register bus
  input  reg_req_t       reg_req,
  output reg_rsp_t       reg_rsp,

  // Records
  output rec_word_t      rec,
  output logic           rec_valid,
  input  logic           rec_ready
);

  localparam int FRAME = BINS;

  logic b_clock_ok;

  cdc_sync #(.WIDTH(1)) u_sync_ready (
    .clk (clk),
    .rst (rst),
    .d   (b_ready),
    .q   (b_clock_ok)
  );

  localparam logic [5:0] OFFSET_A_MOD = 6'((LATENCY_A - 1) % FRAME);

  localparam logic [1:0] CAUSE_FILL = 2'd0;
  localparam logic [1:0] CAUSE_LOSS = 2'd1;
  localparam logic [1:0] CAUSE_HOST = 2'd2;

  // A slip must outlast the clock monitor's loss report, so a stopped B
  // clock is reported as a loss and not as a fill change
  localparam int SLIP_PERSIST = 64;
  localparam int SLIP_SETTLE  = 8;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [15:0] REG_TRIM    = hb_regs_pkg::BASE_ALIGN + 16'h00;
  localparam logic [15:0] REG_CONTROL = hb_regs_pkg::BASE_ALIGN + 16'h04;
  localparam logic [15:0] REG_STATUS  = hb_regs_pkg::BASE_ALIGN + 16'h08;
  localparam logic [15:0] REG_COUNTS  = hb_regs_pkg::BASE_ALIGN + 16'h0C;
  localparam logic [15:0] REG_LATENCY = hb_regs_pkg::BASE_ALIGN + 16'h10;

  /* verilator lint_off PROCASSINIT */
  logic signed [7:0] trim = '0;
  /* verilator lint_on PROCASSINIT */
  logic              host_realign;
  logic [2:0]        trim_restart;
  logic              host_restart;
  logic [15:0]       slip_count;
  logic [15:0]       loss_count;

  logic block_hit;
  assign block_hit = reg_req.strobe && reg_req.addr[15:6] == hb_regs_pkg::BASE_ALIGN[15:6];

  // Trim is kept over a core reset because it describes the board
  always_ff @(posedge clk)
    if (!rst && block_hit && reg_req.write && reg_req.addr == REG_TRIM)
      trim <= reg_req.wdata[7:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp      <= REG_RSP_IDLE;
      host_realign <= 1'b0;
      trim_restart <= '0;
    end else begin
      reg_rsp      <= REG_RSP_IDLE;
      host_realign <= 1'b0;
      trim_restart <= {trim_restart[1:0], block_hit && reg_req.write && reg_req.addr == REG_TRIM};
      if (block_hit) begin
        reg_rsp.ack <= 1'b1;
        case (reg_req.addr)
          REG_TRIM:    reg_rsp.rdata <= {{24{trim[7]}}, trim};
          REG_CONTROL: host_realign  <= reg_req.write && reg_req.wdata[0];
          REG_STATUS:  reg_rsp.rdata <= {11'd0, 5'(START_LEVEL), 3'd0, fifo_fill,
                                         5'd0, b_clock_ok, fifo_running, b_present};
          REG_COUNTS:  reg_rsp.rdata <= {loss_count, slip_count};
          REG_LATENCY: reg_rsp.rdata <= {16'd0, 8'(LATENCY_B), 8'(LATENCY_A)};
          default:     reg_rsp.err   <= 1'b1;
        endcase
      end
    end
  end

  // A TRIM write restarts B as a CONTROL write does, two cycles later, so that
  // the first sample after the restart is the first with the new offset and
  // no B frame mixes two timings
  assign host_restart = host_realign || trim_restart[2];

  // ==========================================================================
  // B offset, latency plus trim, and its value mod 44
  //   The reduction is spread over three registered steps, and the offset
  //   used for the timestamp is delayed by the same three steps, so a trim
  //   write moves the timestamp and the phase in the same cycle. The offset
  //   lies within -114 to 141, so one wrap by 176 brings it to 0 to 175.
  // ==========================================================================
  logic signed [9:0] offset_b_reg;
  logic [7:0]        offset_positive;
  logic [6:0]        offset_below_88;
  logic [5:0]        offset_b_mod;
  logic signed [9:0] offset_b_delay [3];

  always_ff @(posedge clk) begin
    offset_b_reg    <= 10'(LATENCY_B - 1) + {{2{trim[7]}}, trim};
    offset_b_delay  <= '{offset_b_reg, offset_b_delay[0], offset_b_delay[1]};
    offset_positive <= 8'(offset_b_reg + (offset_b_reg[9] ? 10'sd176 : 10'sd0));
    offset_below_88 <= 7'((offset_positive >= 8'd88) ? offset_positive - 8'd88 : offset_positive);
    offset_b_mod    <= 6'((offset_below_88 >= 7'd44) ? offset_below_88 - 7'd44 : offset_below_88);
  end

  function automatic logic [5:0] phase_minus(logic [5:0] phase, logic [5:0] offset);
    return (phase >= offset) ? phase - offset : phase + 6'(FRAME) - offset;
  endfunction

  // ==========================================================================
  // Receiver A stream
  // ==========================================================================
  // The timestamp is taken from a delay line, not a subtractor. Samples are
  // valid only after LATENCY_A unheld cycles, in which ts_now counted by one
  // each cycle, so the line then holds ts_now minus its length.
  logic [LATENCY_A-2:0] valid_a_pipe;
  logic [63:0]          ts_line [LATENCY_A-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_a_pipe <= '0;
    else     valid_a_pipe <= {valid_a_pipe[LATENCY_A-3:0], !hold};
  end

  always_ff @(posedge clk) begin
    ts_line[0] <= ts_now;
    for (int k = 1; k < LATENCY_A - 1; k++) ts_line[k] <= ts_line[k-1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      samples_a <= '0;
    end else begin
      samples_a.valid  <= valid_a_pipe[LATENCY_A-2] && !hold;
      samples_a.sample <= sample_a_in;
      samples_a.ts     <= ts_line[LATENCY_A-2];
      samples_a.phase  <= phase_minus(phase_now, OFFSET_A_MOD);
    end
  end

  // ==========================================================================
  // Receiver B alignment
  // ==========================================================================
  logic       b_clock_ok_prev;
  logic       b_lost;
  logic [3:0] settle;
  logic [6:0] persist;
  logic       fill_off;
  logic       slip;
  logic       start_any;

  logic signed [5:0] fill_error;
  assign fill_error = 6'(fifo_fill) - 6'(START_LEVEL);

  always_ff @(posedge clk or posedge rst)
    if (rst) fill_off <= 1'b0;
    else     fill_off <= fill_error >= 6'sd2 || fill_error <= -6'sd2;

  // The pointer synchronizer leaves reset at zero, so no start is made
  // before it has carried the real write pointer
  logic [2:0] warmup;

  assign slip      = fifo_running && settle == 0 && !hold && persist == 7'(SLIP_PERSIST - 1) && fill_off;
  assign start_any = warmup == '1 && b_clock_ok
                  && (!b_clock_ok_prev || realign || host_restart || slip || (!fifo_running && !b_lost));

  assign fifo_start = start_any;
  assign fifo_stop  = !b_clock_ok && fifo_running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      warmup          <= '0;
      b_clock_ok_prev <= 1'b0;
      b_lost          <= 1'b0;
      settle          <= '0;
      persist         <= '0;
    end else begin
      if (warmup != '1) warmup <= warmup + 3'd1;
      b_clock_ok_prev <= b_clock_ok;
      if (b_clock_ok_prev && !b_clock_ok) b_lost <= 1'b1;
      else if (start_any)                 b_lost <= 1'b0;

      if (start_any)        settle <= 4'(SLIP_SETTLE);
      else if (settle != 0) settle <= settle - 4'd1;

      if (start_any || !fill_off || hold) persist <= '0;
      else if (persist != 7'(SLIP_PERSIST - 1)) persist <= persist + 7'd1;
    end
  end

  assign b_present = fifo_running && b_clock_ok;

  // ==========================================================================
  // Receiver B stream
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      samples_b <= '0;
    end else begin
      samples_b.valid  <= sample_b_in_valid && b_present;
      samples_b.sample <= sample_b_in;
      samples_b.ts     <= ts_now - 64'(offset_b_delay[2]);
      samples_b.phase  <= phase_minus(phase_now, offset_b_mod);
    end
  end

  // ==========================================================================
  // SLIP and RX_PRESENCE records
  // ==========================================================================
  logic        slip_pending;
  logic [1:0]  slip_cause;
  logic [4:0]  slip_fill;
  logic [63:0] slip_ts;
  logic        presence_pending;
  logic        presence_state;
  logic [63:0] presence_ts;

  logic        presence_event;
  logic        slip_event;
  logic [1:0]  slip_event_cause;

  assign presence_event   = b_clock_ok != b_clock_ok_prev;
  assign slip_event       = start_any && (slip || host_restart || (b_lost && b_clock_ok));
  assign slip_event_cause = slip ? CAUSE_FILL : host_restart ? CAUSE_HOST : CAUSE_LOSS;

  // The fields of an event are taken in its clock and kept in the next, when
  // flush is its registered copy. slip_event is the end of a long gate chain
  // from the hold, so it drives one register rather than every field's enable.
  logic [1:0]  event_cause;
  logic [4:0]  event_fill;
  logic [63:0] event_ts;

  always_ff @(posedge clk) begin
    event_cause <= slip_event_cause;
    event_fill  <= slip ? fifo_fill : 5'd0;
    event_ts    <= ts_now;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slip_cause     <= '0;
      slip_fill      <= '0;
      slip_ts        <= '0;
      presence_state <= 1'b0;
      presence_ts    <= '0;
      slip_count     <= '0;
      loss_count     <= '0;
      flush          <= 1'b0;
    end else begin
      flush <= slip_event;

      if (flush) begin
        slip_cause <= event_cause;
        slip_fill  <= event_fill;
        slip_ts    <= event_ts;
        slip_count <= slip_count + 16'd1;
      end

      if (presence_event) begin
        presence_state <= b_clock_ok;
        presence_ts    <= ts_now;
        if (!b_clock_ok) loss_count <= loss_count + 16'd1;
      end
    end
  end

  // Sender, fields copied at the header so a later event cannot tear a record
  logic        sending;
  logic [1:0]  word_index;
  logic [31:0] body_header;
  logic [63:0] body_ts;
  logic [31:0] body_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slip_pending     <= 1'b0;
      presence_pending <= 1'b0;
      sending          <= 1'b0;
      word_index       <= '0;
      body_header      <= '0;
      body_ts          <= '0;
      body_last        <= '0;
    end else begin
      if (flush)          slip_pending     <= 1'b1;
      if (presence_event) presence_pending <= 1'b1;

      if (!sending) begin
        word_index <= '0;
        if (presence_pending && !presence_event) begin
          sending          <= 1'b1;
          presence_pending <= 1'b0;
          body_header      <= {REC_RX_PRESENCE, 6'd0, 1'b1, presence_state, 16'd4};
          body_ts          <= presence_ts;
          body_last        <= {16'd0, loss_count};
        end else if (slip_pending && !flush) begin
          sending      <= 1'b1;
          slip_pending <= 1'b0;
          body_header  <= {REC_SLIP, 6'd0, slip_cause, 16'd4};
          body_ts      <= slip_ts;
          body_last    <= {slip_count, 3'd0, 5'(START_LEVEL), 3'd0, slip_fill};
        end
      end else if (rec_ready) begin
        word_index <= word_index + 2'd1;
        if (word_index == 2'd3) sending <= 1'b0;
      end
    end
  end

  always_comb begin
    case (word_index)
      2'd0:    rec.data = body_header;
      2'd1:    rec.data = body_ts[31:0];
      2'd2:    rec.data = body_ts[63:32];
      default: rec.data = body_last;
    endcase
  end

  assign rec.last  = word_index == 2'd3;
  assign rec_valid = sending;

endmodule
