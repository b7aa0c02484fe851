// ============================================================================
// host_bridge.sv
// Synchronous FIFO bridge, upstream mux and command parser
// ============================================================================

module host_bridge (
  input  logic        clk,
  input  logic        rst,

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
  output logic        data_enable_next,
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
  logic   read_word;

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
  assign select_response = (in_record || state != IDLE) ? from_response : response_valid;
  assign word_valid      = select_response ? response_valid : ring_valid;
  assign word            = select_response ? response_data  : ring_data;
  assign response_ready  = word_accepted && select_response;
  assign ring_ready      = word_accepted && !select_response;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_record     <= 1'b0;
      from_response <= 1'b0;
    end else begin
      if (state == IDLE)  from_response <= select_response;
      if (word_accepted) in_record     <= !word[32];
    end
  end


  assign word_accepted = state == WRITE_CHECK && !txe_q;
  assign read_word     = state == READ_CHECK && !rxf_q;

  state_e      state_next;
  logic        load_word;
  logic [31:0] data_held;

  always_comb begin
    state_next = state;
    load_word  = 1'b0;
    case (state)
      IDLE: begin
        if (!rxf_q && command_room) begin
          state_next = READ_ENABLE;
        end else if (word_valid && !txe_q) begin
          state_next = WRITE_DRIVE;
          load_word  = 1'b1;
        end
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= IDLE;
      data_held <= '0;
    end else begin
      state     <= state_next;
      data_held <= data_next;
    end
  end

  // Pin values follow the next state
  assign wr_n_next        = state_next != WRITE_DRIVE;
  assign rd_n_next        = state_next != READ_STROBE;
  assign oe_n_next        = !(state_next inside {READ_ENABLE, READ_STROBE, READ_CHECK});
  assign data_enable_next = state_next inside {WRITE_DRIVE, WRITE_CHECK};
  assign data_next        = load_word ? word[31:0] : data_held;

  // --------------------------------------------------------------------------
  // Command parser
  // --------------------------------------------------------------------------
  logic        expect_data;
  logic [23:0] pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expect_data   <= 1'b0;
      pending       <= '0;
      command_valid <= 1'b0;
      command_data  <= '0;
    end else begin
      command_valid <= 1'b0;
      if (read_word) begin
        if (expect_data) begin
          expect_data   <= 1'b0;
          command_valid <= 1'b1;
          command_data  <= {1'b1, pending, data_in_q};
        end else if (data_in_q[31:30] == HOST_WRITE) begin
          expect_data <= 1'b1;
          pending     <= data_in_q[23:0];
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                activity <= '0;
    else if (word_accepted) activity <= '1;
    else if (activity != '0) activity <= activity - 20'd1;
  end

  assign streaming = activity != '0;

endmodule
