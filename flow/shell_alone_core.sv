// ============================================================================
// shell_alone_core.sv
// Register stub in place of the core
// ============================================================================

module hb_core
  import hb_pkg::*;
#(
  parameter build_e BUILD = BUILD_FULL
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           flush,
  input  logic           resume,
  input  logic [63:0]    ts_now,
  input  sample_stream_t samples_a,
  input  sample_stream_t samples_b,
  input  logic           b_present,
  input  reg_req_t       reg_req,
  output reg_rsp_t       reg_rsp,
  output pkt_desc_t      pkt_desc,
  output logic           pkt_desc_valid,
  input  logic           pkt_desc_ready,
  output pay_word_t      pay_word,
  output logic           pay_valid,
  input  logic           pay_ready,
  output rec_word_t      rec,
  output logic           rec_valid,
  input  logic           rec_ready,
  output logic [7:0]     build_code
);

  // --------------------------------------------------------------------------
  // Shell outputs into one parity bit
  // --------------------------------------------------------------------------
  localparam int IN_W    = 7 + 64 + 2 * $bits(sample_stream_t) + $bits(reg_req_t);
  localparam int GROUP_W = 16;
  localparam int GROUPS  = (IN_W + GROUP_W - 1) / GROUP_W;

  logic [GROUPS*GROUP_W-1:0] captured;
  logic [GROUPS-1:0]         partial;
  logic                      parity;

  // The reduction is split over two registers to keep its tree out of the
  // clk_core figures, which then belong to the shell
  always_ff @(posedge clk) begin
    captured <= (GROUPS*GROUP_W)'({rst, flush, resume, ts_now, samples_a, samples_b, b_present,
                                   reg_req, pkt_desc_ready, pay_ready, rec_ready});
    for (int group = 0; group < GROUPS; group++)
      partial[group] <= ^captured[group*GROUP_W +: GROUP_W];
    parity <= ^partial;
  end

  // --------------------------------------------------------------------------
  // Shell inputs from one shift register
  // --------------------------------------------------------------------------
  localparam int OUT_W = $bits(reg_rsp_t) + $bits(pkt_desc_t) + 1 + $bits(pay_word_t) + 1
                         + $bits(rec_word_t) + 1 + 8;

  logic [OUT_W-1:0] driven;

  always_ff @(posedge clk)
    driven <= {driven[OUT_W-2:0], driven[OUT_W-1] ^ parity};

  assign {reg_rsp, pkt_desc, pkt_desc_valid, pay_word, pay_valid, rec, rec_valid, build_code} = driven;

endmodule
