// ============================================================================
// gap_control.sv
// Receiver A clock-loss sequencer and gap records
// ============================================================================

module gap_control
  import hb_pkg::*;
#(
  parameter int HOLD_TIMEOUT     = 8,
  parameter int APPLY_TIMEOUT    = 64,
  parameter int WAKE_TICKS       = 4,
  parameter int REPORT_TICKS     = 32,
  parameter int ADVANCE_OFFSET   = 0,
  parameter int UNCERTAINTY      = 16,
  parameter int FAST_OFFSET      = 0,
  parameter int FAST_UNCERTAINTY = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        a_ok,
  input  logic        b_ok,
  input  logic [31:0] ctrl_ticks,

  // Core handshake
  output logic        core_clock_enable,
  output logic        core_started,
  output logic        gap_hold,
  output logic        gap_apply,
  output logic [31:0] advance,
  output logic [5:0]  advance_phase,
  input  logic        hold_ack,
  input  logic        apply_ack,
  input  logic        fast_loss,
  input  logic [63:0] ts_now,

  // Status
  output logic        in_gap,
  output logic [15:0] gap_count,
  output logic [31:0] last_gap_ticks,

  // Records
  output rec_word_t   rec,
  output logic        rec_valid,
  input  logic        rec_ready
);

  localparam int FRAME = BINS;

  // Samples per tick, 88 / 25 = 3 + 13/25
  localparam int WHOLE       = 3;
  localparam int FRACTION    = 13;
  localparam int DENOMINATOR = 25;

  // Uncertainty growth in 1/65536 samples a tick. 12 is the first step above
  // 3.52 samples x 50 ppm of oscillator error, so the bound rounds upward.
  localparam logic [16:0] GROWTH_STEP = 17'd12;

  // The advance starts from the fixed correction, so no adder is needed
  localparam logic [5:0] OFFSET_PHASE      = 6'(((ADVANCE_OFFSET % FRAME) + FRAME) % FRAME);
  localparam logic [5:0] FAST_OFFSET_PHASE = 6'(((FAST_OFFSET % FRAME) + FRAME) % FRAME);

  typedef enum logic [2:0] {
    S_INIT,
    S_RUN,
    S_HOLD,
    S_STOP,
    S_GAP,
    S_WAKE,
    S_APPLY,
    S_END
  } state_e;

  state_e state;

  // ==========================================================================
  // Core acknowledgements
  // ==========================================================================
  logic hold_acked;
  logic apply_acked;
  logic fast_lost;

  cdc_sync #(.WIDTH(3)) u_sync_ack (
    .clk (clk),
    .rst (rst),
    .d   ({fast_loss, apply_ack, hold_ack}),
    .q   ({fast_lost, apply_acked, hold_acked})
  );

  // ==========================================================================
  // Gap timer and fractional accumulator
  // ==========================================================================
  logic        counting;
  logic [31:0] gap_ticks;
  logic [31:0] advance_ticks;
  logic [31:0] gap_samples;
  logic [4:0]  gap_fraction;
  logic [5:0]  gap_phase;
  logic [5:0]  fraction_sum;
  logic        carry;
  logic [2:0]  step;
  logic [6:0]  phase_sum;

  assign fraction_sum = {1'b0, gap_fraction} + 6'(FRACTION);
  assign carry        = fraction_sum >= 6'(DENOMINATOR);
  assign step         = 3'(WHOLE) + {2'd0, carry};
  assign phase_sum    = {1'b0, gap_phase} + {4'd0, step};

  // Uncertainty growth
  logic [19:0] growth;
  logic [15:0] growth_fraction;
  logic [16:0] growth_sum;

  assign growth_sum = {1'b0, growth_fraction} + GROWTH_STEP;

  logic start_counting;
  logic fast_start;

  // The advance fraction is carried from one gap to the next, so rounding
  // never builds up over many gaps. The growth restarts with each gap and
  // steps with the tick count, so it matches GAP_END word 3 and stops with
  // it at 786,432, well inside its 20 bits.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap_ticks       <= '0;
      gap_samples     <= '0;
      gap_fraction    <= '0;
      gap_phase       <= '0;
      growth          <= '0;
      growth_fraction <= '0;
    end else if (start_counting) begin
      gap_ticks       <= '0;
      gap_samples     <= fast_start ? 32'(FAST_OFFSET) : 32'(ADVANCE_OFFSET);
      gap_phase       <= fast_start ? FAST_OFFSET_PHASE : OFFSET_PHASE;
      growth          <= '0;
      growth_fraction <= '0;
    end else if (counting) begin
      if (gap_ticks != '1) begin
        gap_ticks       <= gap_ticks + 32'd1;
        growth          <= growth + {19'd0, growth_sum[16]};
        growth_fraction <= growth_sum[15:0];
      end
      if (gap_samples < 32'hFFFF_FFF0) begin
        gap_samples  <= gap_samples + {29'd0, step};
        gap_fraction <= carry ? 5'(fraction_sum - 6'(DENOMINATOR)) : fraction_sum[4:0];
        gap_phase    <= (phase_sum >= 7'(FRAME)) ? 6'(phase_sum - 7'(FRAME)) : phase_sum[5:0];
      end
    end
  end

  // ==========================================================================
  // Sequencer
  //   Loss: hold the core where its clock still runs, then close the gate.
  //   Return: open the gate with the hold still on, advance the timestamp
  //   and realign B while held, then release.
  // ==========================================================================
  logic [6:0]  wait_count;
  logic [31:0] start_tick;
  logic        b_lost_at_start;
  logic [63:0] ts_capture;
  logic [31:0] advance_bound;
  logic        a_lost_seen;
  logic        send_start;
  logic        send_end;
  logic        sending;


  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= S_INIT;
      core_clock_enable <= 1'b0;
      core_started      <= 1'b0;
      gap_hold          <= 1'b0;
      gap_apply         <= 1'b0;
      advance           <= '0;
      advance_ticks     <= '0;
      advance_phase     <= '0;
      counting          <= 1'b0;
      start_counting    <= 1'b0;
      fast_start        <= 1'b0;
      wait_count        <= '0;
      start_tick        <= '0;
      b_lost_at_start   <= 1'b0;
      ts_capture        <= '0;
      advance_bound     <= '0;
      a_lost_seen       <= 1'b0;
      send_start        <= 1'b0;
      send_end          <= 1'b0;
      gap_count         <= '0;
      last_gap_ticks    <= '0;
    end else begin
      start_counting <= 1'b0;
      send_start     <= 1'b0;
      send_end       <= 1'b0;
      if (wait_count != '1) wait_count <= wait_count + 7'd1;
      if (!a_ok) a_lost_seen <= 1'b1;

      case (state)
        S_INIT: begin
          if (a_ok) begin
            core_clock_enable <= 1'b1;
            core_started      <= 1'b1;
            state             <= S_RUN;
          end
        end

        S_RUN: begin
          if (!a_ok || fast_lost) begin
            gap_hold        <= 1'b1;
            counting        <= 1'b1;
            start_counting  <= 1'b1;
            fast_start      <= fast_lost;
            a_lost_seen     <= !a_ok;
            start_tick      <= ctrl_ticks;
            b_lost_at_start <= !b_ok;
            wait_count      <= '0;
            state           <= S_HOLD;
          end
        end

        // A clock that has already died never acknowledges
        S_HOLD: begin
          if (hold_acked || wait_count >= 7'(HOLD_TIMEOUT)) begin
            core_clock_enable <= 1'b0;
            wait_count        <= '0;
            state             <= S_STOP;
          end
        end

        // The stopped core leaves ts_now static, so it is taken directly
        S_STOP: begin
          if (wait_count >= 7'd3 && !sending) begin
            ts_capture <= ts_now;
            send_start <= 1'b1;
            gap_count  <= gap_count + 16'd1;
            state      <= S_GAP;
          end
        end

        // After a fast loss the monitor may still report the clock good for
        // a few ticks, so the gap waits for its report. A loss it never
        // reports ends the gap after REPORT_TICKS.
        S_GAP: begin
          if (a_ok && !sending && (a_lost_seen || gap_ticks >= 32'(REPORT_TICKS))) begin
            core_clock_enable <= 1'b1;
            wait_count        <= '0;
            state             <= S_WAKE;
          end
        end

        S_WAKE: begin
          if (!a_ok) begin
            core_clock_enable <= 1'b0;
            state             <= S_GAP;
          end else if (wait_count >= 7'(WAKE_TICKS)) begin
            counting      <= 1'b0;
            advance       <= gap_samples;
            advance_ticks <= gap_ticks;
            advance_phase <= gap_phase;
            advance_bound <= (fast_start ? 32'(FAST_UNCERTAINTY) : 32'(UNCERTAINTY))
                             + {12'd0, growth} + {31'd0, growth_fraction != '0};
            wait_count    <= '0;
            state         <= S_APPLY;
          end
        end

        // Advance words are steady a tick before apply rises
        S_APPLY: begin
          if (wait_count == 7'd1) gap_apply <= 1'b1;
          if (apply_acked) begin
            ts_capture     <= ts_now;
            last_gap_ticks <= advance_ticks;
            gap_hold       <= 1'b0;
            gap_apply      <= 1'b0;
            send_end       <= 1'b1;
            state          <= S_END;
          end else if (wait_count >= 7'(APPLY_TIMEOUT)) begin
            gap_apply         <= 1'b0;
            core_clock_enable <= 1'b0;
            counting          <= 1'b1;
            state             <= S_GAP;
          end
        end

        S_END: begin
          if (!hold_acked && !sending) state <= S_RUN;
        end

        default: state <= S_INIT;
      endcase
    end
  end

  assign in_gap = state != S_RUN && state != S_INIT;

  // ==========================================================================
  // GAP_START and GAP_END records
  // ==========================================================================
  logic        sending_end;
  logic [2:0]  word_index;
  logic [31:0] word_data;
  logic [31:0] end_advance;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sending     <= 1'b0;
      sending_end <= 1'b0;
      word_index  <= '0;
      end_advance <= '0;
    end else if (!sending) begin
      word_index <= '0;
      if (send_start || send_end) begin
        sending     <= 1'b1;
        sending_end <= send_end;
        end_advance <= advance;
      end
    end else if (rec_ready) begin
      word_index <= word_index + 3'd1;
      if (rec.last) sending <= 1'b0;
    end
  end

  always_comb begin
    word_data = '0;
    case (word_index)
      3'd0: word_data = sending_end ? {REC_GAP_END, 8'd0, 16'd6} : {REC_GAP_START, 8'd0, 16'd5};
      3'd1: word_data = ts_capture[31:0];
      3'd2: word_data = ts_capture[63:32];
      3'd3: word_data = sending_end ? last_gap_ticks : start_tick;
      3'd4: word_data = sending_end ? end_advance : {29'd0, fast_start, b_lost_at_start, 1'b1};
      3'd5: word_data = advance_bound;
      default: ;
    endcase
  end

  assign rec.data  = word_data;
  assign rec.last  = word_index == (sending_end ? 3'd5 : 3'd4);
  assign rec_valid = sending;

endmodule
