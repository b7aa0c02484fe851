// ============================================================================
// core_records.sv
// Follower and l2cap record merge
// ============================================================================

module core_records
  import hb_pkg::*;
(
  input  logic      clk,
  input  logic      rst,

  input  rec_word_t follower_rec,
  input  logic      follower_valid,
  output logic      follower_ready,

  input  rec_word_t l2cap_rec,
  input  logic      l2cap_valid,
  output logic      l2cap_ready,

  output rec_word_t rec,
  output logic      rec_valid,
  input  logic      rec_ready
);

  // --------------------------------------------------------------------------
  // Source choice at record boundaries
  //   The follower goes first. A PHY_LEFT keeps the follower for one more
  //   record, because its CONN_RELEASE must follow it directly.
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    FOLLOWER,
    L2CAP
  } source_e;

  source_e source;
  logic    first_word;
  logic    hold_follower;

  always_ff @(posedge clk) begin
    if (rst) begin
      source        <= IDLE;
      first_word    <= 1'b1;
      hold_follower <= 1'b0;
    end else begin
      case (source)
        IDLE:
          if (follower_valid)                     source <= FOLLOWER;
          else if (l2cap_valid && !hold_follower) source <= L2CAP;

        FOLLOWER:
          if (follower_valid && follower_ready) begin
            first_word <= follower_rec.last;
            if (first_word)
              hold_follower <= follower_rec.data[31:24] == REC_PHY_LEFT;
            if (follower_rec.last) source <= IDLE;
          end

        default:
          if (l2cap_valid && l2cap_ready && l2cap_rec.last) source <= IDLE;
      endcase
    end
  end

  assign follower_ready = source == FOLLOWER && rec_ready;
  assign l2cap_ready    = source == L2CAP && rec_ready;
  assign rec            = source == L2CAP ? l2cap_rec : follower_rec;
  assign rec_valid      = (source == FOLLOWER && follower_valid) || (source == L2CAP && l2cap_valid);

endmodule
