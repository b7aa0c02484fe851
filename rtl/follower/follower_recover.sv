// ============================================================================
// follower_recover.sv
// Re-acquisition engine, interval and counter search
// ============================================================================

module follower_recover
  import hb_pkg::*;
#(
  parameter int SLOTS = 48
) (
  input  logic              clk,
  input  logic              rst,

  // Engine requests and releases, loop stage 9
  input  logic              request_valid,
  input  logic [SLOT_W-1:0] request_slot,
  input  logic              release_valid,
  input  logic [SLOT_W-1:0] release_slot,

  // Start ring write, loop stage 9
  input  logic              ring_write,
  input  logic [SLOT_W-1:0] ring_slot,
  input  logic [3:0]        ring_pointer,
  input  logic [35:0]       ring_time,
  input  logic [5:0]        ring_channel,
  input  logic [15:0]       ring_counter,

  // FETCH and RECOVER issue, requested for one clock and held by the loop
  output logic              op_request,
  output logic              op_recover,
  output logic [SLOT_W-1:0] op_slot,
  input  logic              op_taken,

  // FETCH read, loop stage 3
  input  logic              fetch_seen,
  input  logic              fetch_active,
  input  logic              fetch_reacquire,
  input  logic              fetch_update,
  input  logic [28:0]       fetch_interval,
  input  logic              fetch_csa2,
  input  logic              fetch_checked,
  input  logic [3:0]        fetch_sequence,
  input  logic [3:0]        fetch_pointer,
  input  logic [4:0]        fetch_count,
  input  logic [15:0]       fetch_ident,
  input  logic [4:0]        fetch_hop,
  input  logic [9:0]        fetch_factor,
  input  logic [36:0]       fetch_map,
  input  logic [5:0]        fetch_used,
  input  logic [15:0]       fetch_sync_counter,
  input  logic [35:0]       fetch_sync_time,
  input  logic [5:0]        fetch_sync_unmapped,

  // Recovered schedule, held until RECOVER has passed stage 9
  output logic [35:0]       result_window_start,
  output logic [18:0]       result_window_width,
  output logic [15:0]       result_counter,
  output logic [5:0]        result_channel,
  output logic [5:0]        result_unmapped,
  output logic [28:0]       result_interval,
  output logic              result_counter_valid,
  output logic              result_modulo,
  output logic              result_provisional,
  output logic              result_changed,
  output logic [3:0]        result_sequence,

  // Attempt figures
  output logic              attempt_done,
  output logic [15:0]       attempt_clocks,
  output logic [12:0]       attempt_evaluations
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int SW              = $clog2(SLOTS);
  localparam int UNIT_SAMPLES    = 110_000;
  localparam int HALF_UNIT       = 55_000;
  localparam int WIDEN_BASE      = 2_816;
  localparam int RESIDUE_SLACK   = 88;
  localparam int SHORTEST_UNITS  = 6;
  localparam int LONGEST_UNITS   = 3_200;
  localparam int RANGE_STEP      = 659_600;   // 7.5 ms at 550 ppm fast
  localparam int RANGE_LIMIT     = 4_096;
  localparam int EVALUATION_CAP  = 4_096;
  localparam int ATTEMPT_LIMIT   = 4_608;     // 4,096 evaluations and 512 clocks
  localparam int TAIL_CLOCKS     = 128;       // drain, counter, channel and RECOVER
  localparam int POWER_LIMIT     = 1 << 22;
  localparam int LATENCY         = 9;
  localparam int RING            = LATENCY + 1;   // evaluator and the registered compare
  localparam int RECOVER_WAIT    = 10;
  localparam int UPDATE_SLACK    = WIDEN_BASE + RESIDUE_SLACK;
  localparam int UPDATE_SPAN     = 36;
  localparam int PROVISIONAL_LEAD = 6 * UNIT_SAMPLES - 6_600;  // 7.5 ms less its widening

  localparam logic [31:0] RANGE_SATURATED  = 32'((RANGE_LIMIT - 2) * RANGE_STEP);
  localparam logic [31:0] UPDATE_SATURATED = 32'((RANGE_LIMIT - 1) * RANGE_STEP);

  // Sum of the base-4 digits of a unit count, which has its remainder
  // modulo 3 (4 = 1 mod 3)
  function automatic logic [4:0] digit_sum(logic [11:0] value);
    digit_sum = '0;
    for (int k = 0; k < 6; k++) digit_sum += 5'(value[2*k +: 2]);
  endfunction

  function automatic logic [5:0] add37(logic [5:0] a, logic [5:0] b);
    logic [6:0] sum;
    sum = 7'(a) + 7'(b);
    return (sum >= 7'd37) ? 6'(sum - 7'd37) : 6'(sum);
  endfunction

  // ==========================================================================
  // Inputs, registered
  // ==========================================================================
  // The loop is placed apart from the engine, so every input is registered
  // before it is used
  logic              request_valid_q, release_valid_q, ring_write_q, op_taken_q;
  logic [SLOT_W-1:0] request_slot_q, release_slot_q, ring_slot_q;
  logic [3:0]        ring_pointer_q;
  logic [35:0]       ring_time_q;
  logic [5:0]        ring_channel_q;
  logic [15:0]       ring_counter_q;

  logic              fetch_seen_q, fetch_active_q, fetch_reacquire_q, fetch_csa2_q;
  logic              fetch_update_q;
  logic [28:0]       fetch_interval_q;
  logic              fetch_checked_q;
  logic [3:0]        fetch_sequence_q, fetch_pointer_q;
  logic [4:0]        fetch_count_q;
  logic [15:0]       fetch_ident_q, fetch_sync_counter_q;
  logic [4:0]        fetch_hop_q;
  logic [9:0]        fetch_factor_q;
  logic [36:0]       fetch_map_q;
  logic [5:0]        fetch_used_q, fetch_sync_unmapped_q;
  logic [35:0]       fetch_sync_time_q;

  always_ff @(posedge clk) begin
    request_valid_q       <= !rst && request_valid;
    request_slot_q        <= request_slot;
    release_valid_q       <= !rst && release_valid;
    release_slot_q        <= release_slot;
    ring_write_q          <= !rst && ring_write;
    ring_slot_q           <= ring_slot;
    ring_pointer_q        <= ring_pointer;
    ring_time_q           <= ring_time;
    ring_channel_q        <= ring_channel;
    ring_counter_q        <= ring_counter;
    op_taken_q            <= !rst && op_taken;
    fetch_seen_q          <= !rst && fetch_seen;
    fetch_active_q        <= fetch_active;
    fetch_reacquire_q     <= fetch_reacquire;
    fetch_update_q        <= fetch_update;
    fetch_interval_q      <= fetch_interval;
    fetch_csa2_q          <= fetch_csa2;
    fetch_checked_q       <= fetch_checked;
    fetch_sequence_q      <= fetch_sequence;
    fetch_pointer_q       <= fetch_pointer;
    fetch_count_q         <= fetch_count;
    fetch_ident_q         <= fetch_ident;
    fetch_hop_q           <= fetch_hop;
    fetch_factor_q        <= fetch_factor;
    fetch_map_q           <= fetch_map;
    fetch_used_q          <= fetch_used;
    fetch_sync_counter_q  <= fetch_sync_counter;
    fetch_sync_time_q     <= fetch_sync_time;
    fetch_sync_unmapped_q <= fetch_sync_unmapped;
  end

  // ==========================================================================
  // Start ring
  // ==========================================================================
  typedef struct packed {
    logic [35:0] time_start;
    logic [5:0]  channel;
    logic [15:0] counter;
  } start_t;

  (* ram_style = "block", no_rw_check *) start_t ring_ram [SLOTS * 16];
  start_t            ring_q;
  logic [SW+3:0]     ring_read_addr;

  always_ff @(posedge clk) begin
    if (ring_write_q)
      ring_ram[{SW'(ring_slot_q), ring_pointer_q}] <= '{ring_time_q, ring_channel_q, ring_counter_q};
    ring_q <= ring_ram[ring_read_addr];
  end

  // ==========================================================================
  // Requests and rotation
  // ==========================================================================
  typedef enum logic [5:0] {
    E_IDLE, E_GRANT, E_FETCH, E_FETCH_WAIT, E_READ, E_SPACING_START, E_SPACING_LOAD,
    E_SPACING_WAIT, E_SPACING_TEST, E_SPACING_CHECK, E_DROP, E_MINIMUM, E_MULTIPLE_LOAD,
    E_MULTIPLE_WAIT, E_MULTIPLE_TEST, E_MODULO_WAIT, E_INTERVAL, E_WIDEN, E_RANGE,
    E_RANGE_WAIT, E_RANGE_COUNT, E_BOUND, E_SEARCH, E_DIVISOR_LOAD, E_DIVISOR_WAIT,
    E_RESTORE, E_COUNTER, E_COUNTER_WAIT, E_COUNTER_ADD, E_NEXT, E_NEXT_LOAD, E_NEXT_WAIT,
    E_CHANNEL, E_RECOVER, E_RECOVER_WAIT, E_DONE
  } engine_e;

  // One-hot, so that the many enables of the sequencer decode a single bit
  (* fsm_encoding = "one-hot" *) engine_e state;
  logic [SLOTS-1:0]  pending;
  logic [SLOT_W-1:0] scan, look_slot, found_slot;
  logic              look_hit, found, aborted, grant;

  assign grant = state == E_IDLE && found;

  // The pointer reads one request bit a clock and stops on a requesting
  // slot, so that the next grant is ready when an attempt ends
  always_ff @(posedge clk) begin
    if (rst) begin
      pending  <= '0;
      scan     <= '0;
      look_hit <= 1'b0;
      found    <= 1'b0;
    end else begin
      if (!found) begin
        scan      <= (scan == SLOT_W'(SLOTS - 1)) ? '0 : scan + 1'b1;
        look_slot <= scan;
        look_hit  <= pending[SW'(scan)];
        if (look_hit) begin
          found      <= 1'b1;
          found_slot <= look_slot;
        end
      end
      if (grant) begin
        found                    <= 1'b0;
        pending[SW'(found_slot)] <= 1'b0;
      end
      if (release_valid_q) pending[SW'(release_slot_q)] <= 1'b0;
      if (request_valid_q) pending[SW'(request_slot_q)] <= 1'b1;
    end
  end

  // ==========================================================================
  // Divider, radix 4, two quotient bits a clock
  // ==========================================================================
  logic        div_load, div_busy;
  logic [19:0] div_load_high, div_load_divisor;
  logic [13:0] div_load_low;
  logic [2:0]  div_load_steps;
  logic [19:0] div_rem, div_divisor;
  logic [21:0] div_double, div_triple;
  logic [13:0] div_low, div_quotient;
  logic [2:0]  div_steps;

  always_ff @(posedge clk) begin
    logic [21:0] trial;
    logic [22:0] minus1, minus2, minus3;
    trial  = {div_rem, div_low[13:12]};
    minus1 = {1'b0, trial} - {3'b0, div_divisor};
    minus2 = {1'b0, trial} - {1'b0, div_double};
    minus3 = {1'b0, trial} - {1'b0, div_triple};
    if (rst) begin
      div_busy <= 1'b0;
    end else if (div_load) begin
      div_rem      <= div_load_high;
      div_low      <= div_load_low;
      div_divisor  <= div_load_divisor;
      div_double   <= 22'(div_load_divisor) << 1;
      div_triple   <= (22'(div_load_divisor) << 1) + 22'(div_load_divisor);
      div_quotient <= '0;
      div_steps    <= div_load_steps;
      div_busy     <= 1'b1;
    end else if (div_busy) begin
      if (!minus3[22]) begin
        div_rem      <= 20'(minus3);
        div_quotient <= {div_quotient[11:0], 2'd3};
      end else if (!minus2[22]) begin
        div_rem      <= 20'(minus2);
        div_quotient <= {div_quotient[11:0], 2'd2};
      end else if (!minus1[22]) begin
        div_rem      <= 20'(minus1);
        div_quotient <= {div_quotient[11:0], 2'd1};
      end else begin
        div_rem      <= 20'(trial);
        div_quotient <= {div_quotient[11:0], 2'd0};
      end
      div_low   <= div_low << 2;
      div_steps <= div_steps - 1'b1;
      if (div_steps == 3'd1) div_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Multiplier, shift and add, two bits a clock
  // ==========================================================================
  logic        mul_load, mul_load_chain, mul_chain, mul_start, mul_busy;
  logic [28:0] mul_load_a, mul_start_a;
  logic [11:0] mul_load_b, mul_load_chain_b, mul_chain_b;
  logic [2:0]  mul_load_steps;
  logic [39:0] mul_acc, mul_a, mul_triple;
  logic [11:0] mul_b;
  logic [2:0]  mul_steps;

  // The interval product is widened by a second product that the multiplier
  // starts itself when the first ends, in the clock that E_WIDEN would. This
  // keeps the state and wait decode out of the multiplier's load.
  assign mul_start   = mul_load || (mul_chain && !mul_busy);
  assign mul_start_a = mul_load ? mul_load_a : 29'(mul_acc);

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_busy  <= 1'b0;
      mul_chain <= 1'b0;
    end else if (mul_start) begin
      mul_acc     <= '0;
      mul_a       <= 40'(mul_start_a);
      mul_triple  <= (40'(mul_start_a) << 1) + 40'(mul_start_a);
      mul_b       <= mul_load ? mul_load_b : mul_chain_b;
      mul_steps   <= mul_load ? mul_load_steps : 3'd5;
      mul_busy    <= 1'b1;
      mul_chain   <= mul_load_chain;
      mul_chain_b <= mul_load_chain_b;
    end else if (mul_busy) begin
      case (mul_b[1:0])
        2'd1:    mul_acc <= mul_acc + mul_a;
        2'd2:    mul_acc <= mul_acc + (mul_a << 1);
        2'd3:    mul_acc <= mul_acc + mul_triple;
        default: ;
      endcase
      mul_a      <= mul_a << 2;
      mul_triple <= mul_triple << 2;
      mul_b      <= mul_b >> 2;
      mul_steps  <= mul_steps - 1'b1;
      if (mul_steps == 3'd1) mul_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Attempt data
  // ==========================================================================
  logic [SLOT_W-1:0] slot;
  logic              csa2, checked, update;
  logic [28:0]       old_interval;
  logic [15:0]       ident;
  logic [4:0]        hop;
  logic [9:0]        factor;
  logic [36:0]       map;
  logic [5:0]        used;
  logic [15:0]       sync_counter;
  logic [35:0]       sync_time;
  logic [5:0]        sync_unmapped;

  logic [35:0]       start_time    [16];
  logic [5:0]        start_channel [16];
  logic [15:0]       start_counter [16];
  logic [11:0]       unit          [16];
  logic [15:0]       offset        [16];
  logic [5:0]        offset37      [16];

  logic [3:0]        read_index, read_slot, ring_base;
  logic              read_more, read_back, read_final;
  logic [4:0]        index;
  logic [3:0]        first, last, spacing_index;
  logic [35:0]       spacing, spacing_next, since_sync;
  logic              spacing_wide;
  logic [11:0]       unit_min;
  logic [15:0]       offset_run;
  logic [5:0]        offset37_run;
  logic [28:0]       interval, lead;
  logic [19:0]       widening;
  logic [17:0]       spacing_error;
  logic [20:0]       spacing_tolerance;
  logic              spacing_range;
  logic [12:0]       candidates;
  logic [22:0]       bound_power;
  logic              tables_ready, too_few, few, single, pair, divided;
  logic [3:0]        wait_count;

  // Unmapped channel of counter c_sync + z, for z below 37
  logic [5:0]        unmapped_table [64];
  logic [5:0]        table_index, table_value;
  logic              table_run;

  // N^s for s = 1 to 16, saturated at 2^22, formed while the starts are read
  logic [22:0]       power [17];
  logic [4:0]        power_index;
  logic [2:0]        power_bit;
  logic [27:0]       power_acc, power_shift;
  logic [5:0]        power_multiplier;
  logic              power_run;

  // Search contexts: decision, two issue stages, evaluator
  logic              p1_valid, p2_valid, p2_last;
  logic [15:0]       p1_candidate, p2_candidate, p2_counter;
  logic [3:0]        p1_index, p2_index;
  logic [5:0]        p2_residue, p2_expected;
  logic              pipe_valid     [RING];
  logic              pipe_last      [RING];
  logic [15:0]       pipe_candidate [RING];
  logic [3:0]        pipe_index     [RING];
  logic [5:0]        pipe_expected  [RING];
  logic              pipe_more, pipe_complete;
  logic [15:0]       next_candidate;
  logic [12:0]       candidates_left, evaluations;
  logic              candidates_more;
  logic [1:0]        full_matches;
  logic [15:0]       found_candidate;
  logic              capped, clock_limit, recover_issued;

  // Attempts after an unread update: the range from the old schedule, the
  // interval divisors and the provisional entries
  logic [35:0]       range_time, update_lead;
  logic [12:0]       span;
  logic              ranged, trial, instant_first;
  logic [11:0]       unit_base;
  logic [2:0]        divisor, divisor_next;
  logic              valid2, valid3, valid4;
  logic [4:0]        unit_digits;
  logic [14:0]       trial_hypotheses;
  logic [23:0]       trial_limit, plain_limit, single_limit;
  logic              trial_go, plain_go;
  logic [15:0]       found_offset;
  logic [28:0]       found_interval;
  logic [19:0]       found_widening;
  logic [1:0]        ahead;
  logic [5:0]        entry_channel  [4];
  logic [5:0]        entry_unmapped [4];
  logic              unchecked_counter;

  logic [15:0]       match_counter, following, step_counter, step_since_sync, next_distance;
  logic [16:0]       distance;
  logic [5:0]        next_residue;
  logic [5:0]        eval_channel;
  logic              list_start, list_busy;

  assign spacing_next = start_time[spacing_index] - start_time[spacing_index - 1'b1];

  // Registered, so that an index must be set a clock before its spacing is used
  always_ff @(posedge clk) begin
    spacing      <= spacing_next;
    spacing_wide <= |spacing_next[35:29];
    since_sync <= start_time[first] - sync_time;
    lead       <= interval - 29'(widening);
    tables_ready <= !power_run && !table_run && !list_busy && !list_start;
    clock_limit  <= attempt_clocks >= 16'(ATTEMPT_LIMIT - TAIL_CLOCKS - 1);
    few          <= 5'(last) < 5'(first) + 5'd2;
    too_few      <= !update && 5'(last) < 5'(first) + 5'd2;
    single       <= last == first;
    pair         <= 5'(last) == 5'(first) + 5'd1;

    // After an unread update the old schedule reaches c_sync + 1 no earlier
    // than this after the sync point
    update_lead <= 36'(29'(old_interval - (old_interval >> 10) - 29'(UPDATE_SLACK)));
    range_time  <= !update ? since_sync
                 : (since_sync > update_lead) ? since_sync - update_lead : '0;

    // K x D and the limits of one start, two starts and more
    case (2'(valid2) + 2'(valid3) + 2'(valid4))
      2'd0:    trial_hypotheses <= 15'(candidates);
      2'd1:    trial_hypotheses <= 15'(candidates) << 1;
      2'd2:    trial_hypotheses <= (15'(candidates) << 1) + 15'(candidates);
      default: trial_hypotheses <= 15'(candidates) << 2;
    endcase
    trial_limit  <= pair ? 24'(trial_hypotheses) << 8
                  : (24'(trial_hypotheses) << 10) - (24'(trial_hypotheses) << 4)
                    - (24'(trial_hypotheses) << 3);
    plain_limit  <= pair ? 24'(candidates) << 8
                  : (24'(candidates) << 10) - (24'(candidates) << 4) - (24'(candidates) << 3);
    single_limit <= 24'(candidates) << 10;
    instant_first <= step_counter == sync_counter + 16'd1;

    // Divisors of U that leave at least 6 units, settled long before E_BOUND
    unit_digits <= digit_sum(unit_base);
    valid2      <= !unit_base[0] && unit_base >= 12'd12;
    valid3      <= unit_digits % 5'd3 == 5'd0 && unit_base >= 12'd18;
    valid4      <= unit_base[1:0] == 2'd0 && unit_base >= 12'd24;

    // The search decision, registered a clock after its limits
    trial_go <= ranged && !single && 5'(last) - 5'(first) < 5'd4 && (valid2 || valid3 || valid4)
                && trial_limit < 24'(bound_power);
    plain_go <= single ? ranged && single_limit < 24'(bound_power)
              : pair   ? ranged && plain_limit < 24'(bound_power)
              : plain_limit < 24'(bound_power);

    // Counter operands, settled long before the search ends. The distance
    // c_step - c_sync - r + 37 places the CSA #1 counter modulo 37.
    step_counter    <= start_counter[first];
    step_since_sync <= step_counter - sync_counter;
    distance        <= 17'(step_since_sync) + 17'd37 - 17'(found_candidate[5:0]);
    next_distance   <= following - sync_counter;
  end

  // ==========================================================================
  // Channel evaluator, the loop's own datapath for one slot
  // ==========================================================================
  follower_channel #(.SLOTS(1)) u_evaluator (
    .clk, .rst,
    .in_slot         ('0),
    .in_bank         (1'b0),
    .in_counter      (p2_counter),
    .in_ident        (ident),
    .in_unmapped     (unmapped_table[p2_residue]),
    .in_csa2         (csa2),
    .in_map          (map),
    .in_used         (used),
    .out_channel     (eval_channel),
    .out_csa1_direct (),
    .build_start     (list_start),
    .build_slot      ('0),
    .build_bank      (1'b0),
    .build_map       (map),
    .build_busy      (list_busy),
    .build_busy_slot ()
  );

  // ==========================================================================
  // Unmapped table and powers, started by FETCH
  // ==========================================================================
  // Each power takes six shift-and-add steps and a store. Once the product
  // saturates, the remaining powers are stored a clock each.
  always_ff @(posedge clk) begin
    logic saturated;
    saturated = |power_acc[27:22];
    if (rst) begin
      table_run <= 1'b0;
      power_run <= 1'b0;
    end else if (list_start) begin
      table_run        <= 1'b1;
      table_index      <= '0;
      table_value      <= sync_unmapped;
      power[0]         <= 23'd1;
      power_index      <= 5'd1;
      power_bit        <= '0;
      power_acc        <= '0;
      power_shift      <= 28'd1;
      power_multiplier <= used;
      power_run        <= 1'b1;
    end else begin
      if (table_run) begin
        unmapped_table[table_index] <= table_value;
        table_value <= add37(table_value, 6'(hop));
        table_index <= table_index + 1'b1;
        if (table_index == 6'd36) table_run <= 1'b0;
      end
      if (power_run && power_bit != 3'd6) begin
        if (power_multiplier[0]) power_acc <= power_acc + power_shift;
        power_shift      <= power_shift << 1;
        power_multiplier <= power_multiplier >> 1;
        power_bit        <= power_bit + 1'b1;
      end else if (power_run) begin
        power[power_index] <= saturated ? 23'(POWER_LIMIT) : 23'(power_acc);
        power_shift        <= saturated ? 28'(POWER_LIMIT) : power_acc;
        power_acc          <= saturated ? 28'(POWER_LIMIT) : '0;
        power_multiplier   <= used;
        power_bit          <= saturated ? 3'd6 : 3'd0;
        power_index        <= power_index + 1'b1;
        if (power_index == 5'd16) power_run <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  assign divisor_next = (divisor < 3'd2 && valid2) ? 3'd2
                      : (divisor < 3'd3 && valid3) ? 3'd3
                      : (divisor < 3'd4 && valid4) ? 3'd4 : 3'd0;

  function automatic logic [5:0] entry_alone(int k);
    logic repeated;
    repeated = 1'b0;
    for (int j = 0; j < 4; j++) if (j != k && entry_channel[j] == entry_channel[k]) repeated = 1'b1;
    return repeated ? CHAN_NONE : entry_channel[k];
  endfunction

  always_comb begin
    ring_read_addr = {SW'(slot), 4'(ring_base + read_index)};

    div_load         = 1'b0;
    div_load_high    = '0;
    div_load_low     = '0;
    div_load_divisor = 20'd37;
    div_load_steps   = 3'd6;
    mul_load         = 1'b0;
    mul_load_chain   = 1'b0;
    mul_load_chain_b = '0;
    mul_load_a       = '0;
    mul_load_b       = '0;
    mul_load_steps   = 3'd5;

    case (state)
      // (D + 55,000) / 110,000 and D x (ppm + 50)
      E_SPACING_LOAD: begin
        div_load         = 1'b1;
        div_load_high    = 20'((30'(spacing) + 30'(HALF_UNIT)) >> 14);
        div_load_low     = 14'(30'(spacing) + 30'(HALF_UNIT));
        div_load_divisor = 20'(UNIT_SAMPLES);
        div_load_steps   = 3'd7;
        mul_load         = 1'b1;
        mul_load_a       = spacing[28:0];
        mul_load_b       = 12'(factor);
      end
      E_MULTIPLE_LOAD: begin
        div_load         = 1'b1;
        div_load_high    = 20'(unit[4'(index)] >> 10);
        div_load_low     = {unit[4'(index)][9:0], 4'b0};
        div_load_divisor = 20'(unit_min);
        div_load_steps   = 3'd5;
      end
      // The quotient of u_k / U modulo 37, for the CSA #1 offsets
      E_MULTIPLE_TEST: begin
        div_load         = 1'b1;
        div_load_high    = 20'(div_quotient[9:6]);
        div_load_low     = {div_quotient[5:0], 8'b0};
        div_load_steps   = 3'd3;
      end
      E_INTERVAL: begin
        mul_load         = 1'b1;
        mul_load_chain   = 1'b1;
        mul_load_chain_b = 12'(factor);
        mul_load_a       = 29'(UNIT_SAMPLES);
        mul_load_b       = unit_min;
        mul_load_steps   = 3'd6;
      end
      E_RANGE: begin
        div_load         = 1'b1;
        div_load_high    = 20'(range_time >> 12);
        div_load_low     = {range_time[11:0], 2'b0};
        div_load_divisor = 20'(RANGE_STEP);
      end
      // U / d for the next interval divisor
      E_DIVISOR_LOAD: begin
        div_load         = 1'b1;
        div_load_low     = {unit_base, 2'b0};
        div_load_divisor = 20'(divisor_next);
      end
      // (c_step - c_sync - r) mod 37 for CSA #1, then (c1 - c_sync) mod 37
      E_COUNTER: begin
        div_load      = 1'b1;
        div_load_high = 20'(distance >> 12);
        div_load_low  = {distance[11:0], 2'b0};
      end
      E_NEXT_LOAD: begin
        div_load      = 1'b1;
        div_load_high = 20'(next_distance >> 12);
        div_load_low  = {next_distance[11:0], 2'b0};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    logic        match;
    logic [4:0]  kept;

    attempt_done <= 1'b0;
    list_start   <= 1'b0;
    if (state != E_IDLE) attempt_clocks <= attempt_clocks + 1'b1;
    op_request   <= 1'b0;
    if (release_valid_q && release_slot_q == slot && state != E_IDLE) aborted <= 1'b1;

    if (rst) begin
      state      <= E_IDLE;
      op_recover <= 1'b0;
      op_slot    <= '0;
      p1_valid   <= 1'b0;
      p2_valid   <= 1'b0;
      pipe_more     <= 1'b0;
      pipe_complete <= 1'b0;
      for (int k = 0; k < RING; k++) pipe_valid[k] <= 1'b0;
    end else begin
      // Context ring, shifted every clock
      pipe_valid[0]     <= p2_valid;
      pipe_last[0]      <= p2_last;
      pipe_candidate[0] <= p2_candidate;
      pipe_index[0]     <= p2_index;
      pipe_expected[0]  <= p2_expected;
      for (int k = 1; k < RING; k++) begin
        pipe_valid[k]     <= pipe_valid[k - 1];
        pipe_last[k]      <= pipe_last[k - 1];
        pipe_candidate[k] <= pipe_candidate[k - 1];
        pipe_index[k]     <= pipe_index[k - 1];
        pipe_expected[k]  <= pipe_expected[k - 1];
      end

      // The evaluator's channel is compared a clock after it arrives, to keep
      // the compare off the many enables of the issue decision
      match         = eval_channel == pipe_expected[LATENCY - 1];
      pipe_more     <= pipe_valid[LATENCY - 1] && match && !pipe_last[LATENCY - 1];
      pipe_complete <= pipe_valid[LATENCY - 1] && match && pipe_last[LATENCY - 1];

      p2_valid     <= p1_valid;
      p2_last      <= p1_index == last;
      p2_candidate <= p1_candidate;
      p2_index     <= p1_index;
      p2_expected  <= start_channel[p1_index];
      p2_counter   <= p1_candidate + offset[p1_index];
      p2_residue   <= add37(p1_candidate[5:0], offset37[p1_index]);
      p1_valid     <= 1'b0;

      case (state)
        E_IDLE: if (found) begin
          slot           <= found_slot;
          aborted        <= 1'b0;
          attempt_clocks <= 16'd1;
          evaluations    <= '0;
          state          <= E_GRANT;
        end

        // One clock for the loop's interlock to see the new slot
        E_GRANT: begin
          op_request <= 1'b1;
          op_recover <= 1'b0;
          op_slot    <= slot;
          state      <= E_FETCH;
        end

        E_FETCH: if (op_taken_q) state <= E_FETCH_WAIT;

        E_FETCH_WAIT: if (fetch_seen_q) begin
          csa2            <= fetch_csa2_q;
          checked         <= fetch_checked_q;
          result_sequence <= fetch_sequence_q;
          ring_base       <= fetch_pointer_q - 4'(fetch_count_q);
          last            <= 4'(fetch_count_q - 1'b1);
          ident           <= fetch_ident_q;
          hop             <= fetch_hop_q;
          factor          <= fetch_factor_q;
          map             <= fetch_map_q;
          used            <= fetch_used_q;
          sync_counter    <= fetch_sync_counter_q;
          sync_time       <= fetch_sync_time_q;
          sync_unmapped   <= fetch_sync_unmapped_q;
          update          <= fetch_update_q;
          ranged          <= 1'b0;
          old_interval    <= fetch_interval_q;
          divided         <= 1'b0;
          unchecked_counter <= 1'b0;
          read_index      <= '0;
          read_more       <= 1'b1;
          read_back       <= 1'b0;
          read_final      <= 1'b0;
          first           <= '0;
          index           <= 5'd1;
          spacing_index   <= 4'd1;
          if (!fetch_active_q || !fetch_reacquire_q || aborted
              || fetch_count_q < (fetch_update_q ? 5'd1 : 5'd3)) begin
            state <= E_DONE;
          end else begin
            list_start <= 1'b1;
            state      <= E_READ;
          end
        end

        // Oldest start first, one a clock, each written a clock after its read
        E_READ: begin
          read_back  <= read_more;
          read_final <= read_index == last;
          read_slot  <= read_index;
          if (read_more) begin
            read_index <= read_index + 1'b1;
            read_more  <= read_index != last;
          end
          if (read_back) begin
            start_time[read_slot]    <= ring_q.time_start;
            start_channel[read_slot] <= ring_q.channel;
            start_counter[read_slot] <= ring_q.counter;
            if (read_final) state <= (last == 4'd0) ? E_DROP : E_SPACING_START;
          end
        end

        E_SPACING_START: state <= E_SPACING_LOAD;

        // A spacing of 2^29 samples or more fails without a division
        E_SPACING_LOAD: begin
          spacing_index <= 4'(index + 1'b1);
          if (spacing_wide) begin
            first <= 4'(index);
            index <= index + 1'b1;
            state <= (index == 5'(last)) ? E_DROP : E_SPACING_START;
          end else begin
            state <= E_SPACING_WAIT;
          end
        end

        E_SPACING_WAIT: if (!div_busy && !mul_busy) state <= E_SPACING_TEST;

        // |D - u x 110,000| against 2 W(D) + 88, registered before the compare
        E_SPACING_TEST: begin
          spacing_tolerance <= (21'(mul_acc >> 20) << 1) + 21'(2 * WIDEN_BASE + RESIDUE_SLACK);
          spacing_error     <= (div_rem >= 20'(HALF_UNIT)) ? 18'(div_rem - 20'(HALF_UNIT))
                                                           : 18'(20'(HALF_UNIT) - div_rem);
          spacing_range     <= div_quotient >= 14'(SHORTEST_UNITS)
                               && div_quotient <= 14'(LONGEST_UNITS);
          unit[4'(index)]   <= 12'(div_quotient);
          state             <= E_SPACING_CHECK;
        end

        E_SPACING_CHECK: begin
          if (!spacing_range || 21'(spacing_error) > spacing_tolerance) first <= 4'(index);
          index <= index + 1'b1;
          state <= (index == 5'(last)) ? E_DROP : E_SPACING_LOAD;
        end

        // Smallest unit of the kept spacings, then the multiple test from the oldest
        E_DROP: begin
          unit_min <= '1;
          index    <= 5'(first) + 5'd1;
          state    <= E_MINIMUM;
        end

        E_MINIMUM: begin
          if (too_few || aborted) begin
            state <= E_DONE;
          end else if (index <= 5'(last)) begin
            if (unit[4'(index)] < unit_min) unit_min <= unit[4'(index)];
            index <= index + 1'b1;
          end else begin
            index           <= 5'(first) + 5'd1;
            offset_run      <= '0;
            offset37_run    <= '0;
            offset[first]   <= '0;
            offset37[first] <= '0;
            unit_base       <= unit_min;
            divisor         <= 3'd1;
            state           <= (first == last) ? E_INTERVAL : E_MULTIPLE_LOAD;
          end
        end

        // A further divisor pass repeats the multiple test with U / d
        E_DIVISOR_LOAD: begin
          divisor <= divisor_next;
          divided <= 1'b1;
          state   <= E_DIVISOR_WAIT;
        end

        E_DIVISOR_WAIT: if (!div_busy) begin
          unit_min        <= 12'(div_quotient);
          index           <= 5'(first) + 5'd1;
          offset_run      <= '0;
          offset37_run    <= '0;
          offset[first]   <= '0;
          offset37[first] <= '0;
          state           <= E_MULTIPLE_LOAD;
        end

        E_MULTIPLE_LOAD: state <= E_MULTIPLE_WAIT;

        E_MULTIPLE_WAIT: if (!div_busy) state <= E_MULTIPLE_TEST;

        // A unit that is not a multiple of U drops the oldest start
        E_MULTIPLE_TEST: begin
          if (div_rem != '0) begin
            first <= first + 1'b1;
            state <= E_DROP;
          end else begin
            offset_run    <= offset_run + 16'(div_quotient);
            offset[4'(index)] <= offset_run + 16'(div_quotient);
            state         <= csa2 ? ((index == 5'(last)) ? E_INTERVAL : E_MULTIPLE_LOAD)
                                  : E_MODULO_WAIT;
            index         <= index + 1'b1;
          end
        end

        E_MODULO_WAIT: if (!div_busy) begin
          offset37_run               <= add37(offset37_run, 6'(div_rem));
          offset37[4'(index - 1'b1)] <= add37(offset37_run, 6'(div_rem));
          state <= (index - 1'b1 == 5'(last)) ? E_INTERVAL : E_MULTIPLE_LOAD;
        end

        // I = U x 110,000, then W1 from I x (ppm + 50)
        E_INTERVAL: begin
          wait_count <= 4'd1;
          state      <= E_WIDEN;
        end

        E_WIDEN: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 1'b1;
          end else if (!mul_busy) begin
            interval   <= 29'(mul_acc);
            wait_count <= 4'd2;
            state      <= E_RANGE;
          end
        end

        // Candidates: c_sync to c_sync + K for CSA #2, 37 residues for CSA #1
        E_RANGE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 1'b1;
          end else if (!mul_busy) begin
            widening <= 20'(WIDEN_BASE) + 20'(mul_acc >> 20);
            // With the map unknown after an unread update, the first start's
            // label is taken only for the instant event
            if (!checked) begin
              unchecked_counter <= update && instant_first && interval >= old_interval;
              state <= few ? E_DONE
                     : (update && instant_first && interval >= old_interval) ? E_COUNTER
                     : E_RECOVER;
            end else if (!csa2 && !update) begin
              candidates <= 13'd37;
              wait_count <= 4'd2;
              state      <= E_BOUND;
            end else begin
              state <= E_RANGE_WAIT;
            end
          end
        end

        E_RANGE_WAIT: if (!div_busy) begin
          if (update) span <= (range_time >= 36'(UPDATE_SATURATED))
                              ? 13'(RANGE_LIMIT) : 13'(div_quotient) + 13'd1;
          else        span <= (range_time >= 36'(RANGE_SATURATED))
                              ? 13'(RANGE_LIMIT) : 13'(div_quotient) + 13'd2;
          state <= E_RANGE_COUNT;
        end

        // A ranged search starts at c_sync + 1, and a ranged CSA #1 search
        // tests the residues 1 to span, which name its counter exactly
        E_RANGE_COUNT: begin
          ranged     <= update && span <= 13'(UPDATE_SPAN);
          candidates <= (update && span <= 13'(UPDATE_SPAN)) ? span
                      : !csa2 ? 13'd37 : span + 13'd1;
          wait_count <= 4'd4;
          state      <= E_BOUND;
        end

        // The expected number of false matches, candidates / N^s, below 1 / 1,000
        // One and two starts are held to N^2, with four entries for one
        E_BOUND: begin
          kept        = 5'(last) - 5'(first) + 5'd1;
          bound_power <= power[(single || pair) ? 5'd2 : kept];
          if (wait_count == 4'd0 && tables_ready) begin
            if (divided || trial_go || plain_go) begin
              next_candidate  <= csa2 ? sync_counter + 16'(ranged) : 16'(ranged);
              candidates_left <= candidates;
              candidates_more <= 1'b1;
              capped          <= 1'b0;
              if (!divided) begin
                full_matches <= '0;
                trial        <= trial_go;
              end
              state <= E_SEARCH;
            end else begin
              state <= E_DONE;
            end
          end
          if (wait_count != 4'd0) wait_count <= wait_count - 1'b1;
        end

        // A returning context moves to its next start on a match, and takes
        // the next candidate on a mismatch or a full match
        E_SEARCH: begin
          if (pipe_complete) begin
            if (full_matches != 2'd2) full_matches <= full_matches + 1'b1;
            if (full_matches == 2'd0) begin
              found_candidate <= pipe_candidate[RING - 1];
              found_offset    <= offset[last];
              found_interval  <= interval;
              found_widening  <= widening;
            end
          end
          // Repeated multiple tests can leave less than the usual 512 clocks,
          // so the search also ends where the attempt would pass its limit
          if ((pipe_more || (candidates_more && !capped))
              && (evaluations[$clog2(EVALUATION_CAP)] || clock_limit)) begin
            capped <= 1'b1;
          end else if (pipe_more) begin
            p1_valid     <= 1'b1;
            p1_candidate <= pipe_candidate[RING - 1];
            p1_index     <= pipe_index[RING - 1] + 1'b1;
            evaluations  <= evaluations + 1'b1;
          end else if (candidates_more && !capped) begin
            p1_valid        <= 1'b1;
            p1_candidate    <= next_candidate;
            p1_index        <= first;
            next_candidate  <= next_candidate + 1'b1;
            candidates_left <= candidates_left - 1'b1;
            candidates_more <= candidates_left != 13'd1;
            evaluations     <= evaluations + 1'b1;
          end
          if (!p1_valid && !p2_valid && !ring_busy() && (!candidates_more || capped)
              && !pipe_valid[RING - 1]) begin
            // Every divisor is tried, and one match over all of them is needed
            if (trial && !capped && divisor_next != 3'd0) state <= E_DIVISOR_LOAD;
            else if (capped || full_matches != 2'd1)       state <= E_DONE;
            else                                           state <= trial ? E_RESTORE : E_COUNTER;
          end
        end

        // The pass of the match gives the last offset, interval and widening
        E_RESTORE: begin
          interval     <= found_interval;
          widening     <= found_widening;
          state        <= E_COUNTER;
        end

        E_COUNTER: begin
          if (!checked)    match_counter <= step_counter + offset[last];
          else if (csa2)   match_counter <= found_candidate + (trial ? found_offset : offset[last]);
          else if (ranged) match_counter <= sync_counter + found_candidate
                                            + (trial ? found_offset : offset[last]);
          ahead <= '0;
          state <= (csa2 || ranged || !checked) ? E_NEXT : E_COUNTER_WAIT;
        end

        // The CSA #1 counter nearest to the stepped one of the first start
        E_COUNTER_WAIT: if (!div_busy) begin
          match_counter <= (div_rem <= 20'd18) ? step_counter - 16'(div_rem)
                                               : step_counter + 16'(6'd37 - 6'(div_rem));
          state         <= E_COUNTER_ADD;
        end

        E_COUNTER_ADD: begin
          match_counter <= match_counter + offset[last];
          state         <= E_NEXT;
        end

        E_NEXT:      state <= E_NEXT_LOAD;
        E_NEXT_LOAD: state <= E_NEXT_WAIT;

        E_NEXT_WAIT: if (!div_busy) begin
          p2_counter   <= following;
          p2_residue   <= 6'(div_rem);
          next_residue <= 6'(div_rem);
          wait_count   <= 4'(LATENCY);
          state      <= E_CHANNEL;
        end

        // One start evaluates the next four counters as provisional entries
        E_CHANNEL: begin
          if (wait_count != 4'd0) wait_count <= wait_count - 1'b1;
          else begin
            if (ahead == 2'd0) begin
              result_channel       <= checked ? eval_channel : CHAN_NONE;
              result_unmapped      <= unmapped_table[next_residue];
              result_counter       <= following;
              result_counter_valid <= 1'b1;
            end
            entry_channel[ahead]  <= eval_channel;
            entry_unmapped[ahead] <= unmapped_table[next_residue];
            if (single && ahead != 2'd3) begin
              ahead         <= ahead + 1'b1;
              match_counter <= match_counter + 16'd1;
              state         <= E_NEXT;
            end else begin
              state <= E_RECOVER;
            end
          end
        end

        // A provisional result keeps its entries in the interval and width
        // fields, and a channel that repeats in them is none
        E_RECOVER: begin
          if (!checked && !unchecked_counter) result_counter_valid <= 1'b0;
          result_window_width <= single ? {1'b0, entry_unmapped[3], entry_unmapped[2],
                                           entry_unmapped[1]}
                                        : 19'(widening << 1);
          result_interval     <= single ? {11'd0, entry_alone(3), entry_alone(2), entry_alone(1)}
                                        : interval;
          if (single) result_channel <= entry_alone(0);
          result_modulo       <= !csa2 && !ranged && checked;
          result_provisional  <= single;
          result_changed      <= interval != old_interval;
          if (aborted) begin
            state <= E_DONE;
          end else begin
            op_request     <= 1'b1;
            op_recover     <= 1'b1;
            op_slot        <= slot;
            recover_issued <= 1'b0;
            wait_count     <= 4'(RECOVER_WAIT);
            state          <= E_RECOVER_WAIT;
          end
        end

        // RECOVER reaches stage 9 at least ten clocks after its request
        E_RECOVER_WAIT: begin
          if (!recover_issued) begin
            if (wait_count == 4'(RECOVER_WAIT))
              result_window_start <= start_time[last] + (single ? 36'(PROVISIONAL_LEAD) : 36'(lead));
            if (op_taken_q) recover_issued <= 1'b1;
          end else if (wait_count == 4'd0) begin
            state <= E_DONE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        E_DONE: begin
          attempt_done        <= 1'b1;
          attempt_evaluations <= evaluations;
          state               <= E_IDLE;
        end

        default: state <= E_IDLE;
      endcase
    end
  end

  assign following = match_counter + 16'd1;

  function automatic logic ring_busy();
    ring_busy = 1'b0;
    for (int k = 0; k < RING - 1; k++) ring_busy |= pipe_valid[k];
  endfunction

endmodule
