// ============================================================================
// host_bridge.sv
// Synchronous FIFO bridge, upstream mux and command parser
// ============================================================================

module host_bridge (
  input  logic        clk,
  input  logic        rst,
  output logic        link_rst,
  input  logic        strobe_hold,

  // upstream record sources, whole records only
  input  logic        response_valid,
  input  logic [32:0] response_data,
  output logic        response_ready,
  input  logic        ring_valid,
  input  logic [32:0] ring_data,
  output logic        ring_ready,

  // parsed host commands {write, tag, address, data}
  output logic        command_valid,
  output logic [56:0] command_data,
  input  logic        command_room,

  output logic        streaming,

  // Bridge chip pins, registered outside in the I/O cells. The outputs are
  // the values those registers take at the next edge.
  output logic [31:0] data_next,
  output logic [35:0] drive_next,
  input  logic [31:0] data_in_q,
  input  logic        txe_q,
  input  logic        rxf_q,
  output logic        wr_n_next,
  output logic        rd_n_next,
  output logic        oe_n_next
);

  import hb_pkg::*;

  // --------------------------------------------------------------------------
  // Bus sequencer
  // --------------------------------------------------------------------------
  // A word is known to be taken only after TXE_N has been sampled at the
  // edge that wrote it, so every write is followed by a check cycle and a
  // refused word is written again. Reads follow the same pattern on RXF_N.
  typedef enum logic [2:0] {
    IDLE,
    WRITE_DRIVE,
    WRITE_CHECK,
    READ_ENABLE,
    READ_STROBE,
    READ_CHECK,
    TURNAROUND
  } state_e;

  state_e state;
  state_e state_next;
  logic   read_word;

  // Registered decodes of the state for the pin logic
  logic   idle_q;
  logic   read_enable_q;
  logic   reading_q;

  // --------------------------------------------------------------------------
  // Upstream record mux
  // --------------------------------------------------------------------------
  logic        in_record;
  logic        from_response;
  logic        select_response;
  logic        word_valid;
  logic [32:0] word;
  logic        word_accepted;

  // The source is held from the first word driven until the record ends
  assign select_response = (in_record || !idle_q) ? from_response : response_valid;
  assign word_valid      = select_response ? response_valid : ring_valid;
  assign word            = select_response ? response_data  : ring_data;
  assign response_ready  = word_accepted && select_response;
  assign ring_ready      = word_accepted && !select_response;

  // The record in progress is kept through a reset, and the crossings keep
  // every word the chip has not taken, so the record goes on from the word
  // it refused once the reset ends. Power-up values stand in for a reset.
  /* verilator lint_off PROCASSINIT */
  logic in_record_q     = 1'b0;
  logic from_response_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (idle_q)        from_response_q <= select_response;
    if (word_accepted) in_record_q     <= !word[32];
  end

  assign in_record     = in_record_q;
  assign from_response = from_response_q;

  // --------------------------------------------------------------------------
  // Return of the clock
  // --------------------------------------------------------------------------
  // While the clock is gated the read and write strobes are held high, so a
  // strobe that the sequencer set at the last edge before the stop never
  // reached the chip. Its check, in the first cycle after the clock returns,
  // is taken as a refusal and the access is made again. A check that was
  // already under way at the stop belongs to an edge that the chip saw.
  /* verilator lint_off PROCASSINIT */
  logic held    = 1'b1;
  logic resumed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge strobe_hold)
    if (strobe_hold) held <= 1'b1;
    else             held <= 1'b0;

  always_ff @(posedge clk) resumed <= held;

  assign word_accepted = state == WRITE_CHECK && !txe_q && !resumed;
  assign read_word     = state == READ_CHECK && !rxf_q && !resumed;

  // --------------------------------------------------------------------------
  // Start of an access
  // --------------------------------------------------------------------------
  // Only IDLE looks at the flags, so these terms carry the flags into the
  // pins and the state. Every other input of them is a register. The pins
  // take word_valid as it is in IDLE, which leaves idle_q out of their path.
  logic read_go;
  logic write_possible;
  logic word_valid_idle;
  logic write_go;

  assign word_valid_idle = in_record ? (from_response ? response_valid : ring_valid)
                                     : (response_valid || ring_valid);

  always_comb begin
    read_go        = 1'b0;
    write_possible = 1'b0;
    if (!rxf_q && command_room) begin
      read_go = idle_q;
    end else if (!txe_q) begin
      write_possible = word_valid;
    end
  end

  assign write_go = idle_q && write_possible;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (read_go)       state_next = READ_ENABLE;
        else if (write_go) state_next = WRITE_DRIVE;
      end
      WRITE_DRIVE: state_next = WRITE_CHECK;
      WRITE_CHECK: state_next = IDLE;
      READ_ENABLE: state_next = READ_STROBE;
      READ_STROBE: state_next = READ_CHECK;
      READ_CHECK:  state_next = TURNAROUND;
      TURNAROUND:  state_next = IDLE;
      default:     state_next = IDLE;
    endcase
  end

  // Kept, so that idle_q is not merged with the copy for the pins below
  (* keep *)
  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) begin
      state         <= IDLE;
      idle_q        <= 1'b1;
      read_enable_q <= 1'b0;
      reading_q     <= 1'b0;
    end else begin
      state         <= state_next;
      idle_q        <= state_next == IDLE;
      read_enable_q <= state_next == READ_ENABLE;
      reading_q     <= state_next inside {READ_ENABLE, READ_STROBE};
    end
  end

  // --------------------------------------------------------------------------
  // Link reset
  // --------------------------------------------------------------------------
  // A requested reset waits for the access on the pins to end, because a
  // word that the chip took at the edge of the reset would otherwise be sent
  // again. A request shorter than the access is held until it is served.
  // link_rst clears the sequencer, its pins and the clk_host sides of the
  // crossings, and ends one cycle after rst.
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic link_rst_q    = 1'b1;
  logic reset_pending = 1'b0;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_pending <= (rst || reset_pending) && !link_rst_q;
    link_rst_q    <= (rst || reset_pending) && (link_rst_q || state_next == IDLE);
  end

  assign link_rst = link_rst_q;

  // --------------------------------------------------------------------------
  // Pin values at the next edge
  // --------------------------------------------------------------------------
  // The data registers load the selected word in every cycle. Their value
  // reaches the pins only while the tristate registers drive, from the edge
  // that starts a write to the end of its check cycle, and the selected
  // word does not change in that time. This keeps the data registers free
  // of the flags and the state.
  assign wr_n_next = !write_go;
  assign rd_n_next = !read_enable_q;
  assign oe_n_next = !(read_go || reading_q);
  assign data_next = word[31:0];

  // Tristate values {byte enables, data}. The 36 pins lie in three groups
  // far apart: data 0 to 14 at the left of bank 0, data 15 to 23 and BE 0
  // and 1 beside the flags, and data 24 to 31 and BE 2 and 3 in bank 7.
  // Each group takes its own idle copy and its own flag decode, kept apart
  // in synthesis, so that the placer can put the decode beside the group's
  // pins. A shared decode sits between the groups and its route from the
  // flags misses the clock. Each pin has its own gate and its own copy of
  // the WRITE_DRIVE bit.
  function automatic int unsigned pin_group(int unsigned pin);
    if (pin < 15) return 0;
    if (pin < 24 || pin == 32 || pin == 33) return 1;
    return 2;
  endfunction

  logic [2:0] write_go_pins;

  for (genvar group = 0; group < 3; group++) begin : g_group
    logic idle_copy;
    (* keep *) logic word_ready;
    (* keep *) logic go;

    (* keep *)
    always_ff @(posedge clk or posedge link_rst) begin
      if (link_rst) idle_copy <= 1'b1;
      else     idle_copy <= state_next == IDLE;
    end

    assign word_ready = idle_copy && word_valid_idle;
    assign go         = word_ready && !txe_q && (rxf_q || !command_room);

    assign write_go_pins[group] = go;
  end

  for (genvar pin = 0; pin < 36; pin++) begin : g_drive
    logic drive_copy;

    (* keep *)
    always_ff @(posedge clk or posedge link_rst) begin
      if (link_rst) drive_copy <= 1'b0;
      else     drive_copy <= write_go_pins[pin_group(pin)];
    end

    assign drive_next[pin] = drive_copy || write_go_pins[pin_group(pin)];
  end

  // --------------------------------------------------------------------------
  // Command parser
  // --------------------------------------------------------------------------
  // A write command read before a reset is kept through it, so that the
  // next word read, the write's data word, completes it. No word is read
  // while link_rst is high. Power-up values stand in for a reset.
  /* verilator lint_off PROCASSINIT */
  logic        expect_data = 1'b0;
  logic [23:0] pending     = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (read_word) begin
      if (expect_data) begin
        expect_data <= 1'b0;
      end else if (data_in_q[31:30] == HOST_WRITE) begin
        expect_data <= 1'b1;
        pending     <= data_in_q[23:0];
      end
    end
  end

  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) begin
      command_valid <= 1'b0;
      command_data  <= '0;
    end else begin
      command_valid <= 1'b0;
      if (read_word) begin
        if (expect_data) begin
          command_valid <= 1'b1;
          command_data  <= {1'b1, pending, data_in_q};
        end else if (data_in_q[31:30] == HOST_READ) begin
          command_valid <= 1'b1;
          command_data  <= {1'b0, data_in_q[23:0], 32'd0};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  logic [19:0] activity;

  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst)           activity <= '0;
    else if (word_accepted) activity <= '1;
    else if (activity != '0) activity <= activity - 20'd1;
  end

  // Registered because it feeds a synchronizer into clk_ctrl. The decode of
  // the counter can glitch through zero while its bits settle.
  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) streaming <= 1'b0;
    else     streaming <= activity != '0;
  end

endmodule
