// ============================================================================
// trigger_rule.sv
// One match rule with its registers and count
// ============================================================================

module trigger_rule
  import hb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [2:0]  select,
  input  logic [31:0] write_data,

  input  pkt_desc_t   desc,
  input  logic        packet_start,
  input  logic        word_valid,
  input  logic [6:0]  word_index,
  input  logic [31:0] word_data,

  input  logic        clear,
  input  logic        step,
  output logic        chained,
  output logic        active,
  output logic        hit,
  output logic        reached
);

  logic [31:0] control;
  logic [31:0] access_address;
  logic [31:0] access_mask;
  logic [31:0] data;
  logic [31:0] data_mask;
  logic [39:0] channels;
  logic [15:0] match_count;

  logic        enabled;
  logic        need_crc;
  logic [1:0]  direction;
  logic [7:0]  offset;
  logic [15:0] count;

  assign enabled   = control[0];
  assign need_crc  = control[1];
  assign chained   = control[2];
  assign active    = control[0];
  assign direction = control[5:4];
  assign offset    = control[15:8];
  assign count     = control[31:16];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (write) begin
      case (select)
        3'd0:    control         <= write_data;
        3'd1:    access_address  <= write_data;
        3'd2:    access_mask     <= write_data;
        3'd3:    data            <= write_data;
        3'd4:    data_mask       <= write_data;
        3'd5:    channels[31:0]  <= write_data;
        3'd6:    channels[39:32] <= write_data[7:0];
        default: ;
      endcase
    end

    if (rst) begin
      control        <= '0;
      access_address <= '0;
      access_mask    <= '0;
      data           <= '0;
      data_mask      <= '0;
      channels       <= '1;
    end
  end

  // --------------------------------------------------------------------------
  // PDU window
  // --------------------------------------------------------------------------
  // The two payload words that hold bytes offset to offset + 3 are caught as
  // the packet enters. Bytes at or beyond 2 + length (the CRC and the zero
  // padding) compare as zero.
  logic [63:0] pair;
  logic [63:0] shifted;
  logic [31:0] window;
  logic [8:0]  pdu_bytes;
  logic [6:0]  first_word;

  assign first_word = {1'b0, offset[7:2]};
  assign pdu_bytes  = 9'(desc.length) + 9'd2;
  assign shifted    = pair >> {offset[1:0], 3'b000};

  always_ff @(posedge clk) begin
    if (packet_start) begin
      pair <= '0;
    end else if (word_valid) begin
      if (word_index == first_word)         pair[31:0]  <= word_data;
      if (word_index == first_word + 7'd1)  pair[63:32] <= word_data;
    end

    for (int i = 0; i < 4; i++)
      window[8*i +: 8] <= (9'(offset) + 9'(i) < pdu_bytes) ? shifted[8*i +: 8] : 8'd0;
  end

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------
  logic [63:0] channel_set;
  logic        channel_ok;

  assign channel_set = {24'd0, channels};
  assign channel_ok  = channel_set[desc.chan];

  always_ff @(posedge clk) begin
    hit <= enabled
        && (!need_crc || desc.crc_ok)
        && (direction == 2'd0 || direction == 2'(desc.dir))
        && channel_ok
        && ((desc.aa ^ access_address) & access_mask) == 32'd0
        && ((window ^ data) & data_mask) == 32'd0;
  end

  // --------------------------------------------------------------------------
  // Count since arming
  // --------------------------------------------------------------------------
  // A count of 0 is taken as 1. The count saturates, which cannot change a
  // comparison with a 16-bit threshold.
  logic [15:0] threshold;

  assign threshold = (count == 16'd0) ? 16'd0 : count - 16'd1;

  always_ff @(posedge clk) begin
    if (clear)
      match_count <= '0;
    else if (step && match_count != 16'hFFFF)
      match_count <= match_count + 16'd1;
    reached <= match_count >= threshold;

    if (rst) begin
      match_count <= '0;
      reached     <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{desc, control[7:6], control[3]};

endmodule
