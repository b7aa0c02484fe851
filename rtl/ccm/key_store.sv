// ============================================================================
// key_store.sv
// Write-only store of LTKs and IRKs
// ============================================================================

module key_store
  import hb_pkg::*;
  import hb_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp,

  // entry 0-63 LTK, 64-95 IRK; words 0-3 key, 4-7 tag
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data,
  output logic [95:0] entry_valid,
  output logic [63:0] entry_pair
);

  localparam logic [5:0] WORD_KEY_CMD = 6'h08;

  logic [31:0]  staged [8];
  logic [255:0] commit_words;
  logic [6:0]   commit_entry;
  logic [3:0]   commit_count;
  logic         commit_pair;

  logic [31:0]  key_mem [1024];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // The request is registered here, a clock inside REG_ACK_CYCLES, because
  // the core's register request is placed far from the key RAM
  reg_req_t   request;
  logic       hit;
  logic [5:0] word;
  logic [5:0] index;
  logic [1:0] kind;

  always_ff @(posedge clk) begin
    request <= reg_req;
    if (rst) request.strobe <= 1'b0;
  end

  assign hit  = request.strobe && request.addr[15:8] == BASE_CCM[15:8] && request.addr[7:2] <= WORD_KEY_CMD;
  assign word = request.addr[7:2];

  // A write is decoded a clock before it acts, because the staging and
  // commit registers sit beside the key RAM, far from the request
  logic        stage_write;
  logic        command_write;
  logic [2:0]  write_word;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    stage_write   <= hit && request.write && word < WORD_KEY_CMD;
    command_write <= hit && request.write && word == WORD_KEY_CMD;
    write_word    <= word[2:0];
    write_data    <= request.wdata;
    if (rst) begin
      stage_write   <= 1'b0;
      command_write <= 1'b0;
    end
  end

  assign index = write_data[5:0];
  assign kind  = write_data[9:8];

  always_ff @(posedge clk) begin
    reg_rsp <= REG_RSP_IDLE;
    if (hit) reg_rsp.ack <= 1'b1;

    if (stage_write) staged[write_word] <= write_data;

    if (commit_count != 0) begin
      commit_count <= commit_count - 1'b1;
      if (commit_count == 4'd1) begin
        entry_valid[commit_entry] <= 1'b1;
        if (!commit_entry[6]) entry_pair[commit_entry[5:0]] <= commit_pair;
      end
    end

    // A command copies the staged words, so the host can stage the next key
    // while the eight RAM writes run.
    if (command_write) begin
      for (int k = 0; k < 4; k++) staged[k] <= '0;
      if (kind != 2'd3 && !(kind == 2'd2 && index[5])) begin
        commit_entry <= (kind == 2'd2) ? {2'b10, index[4:0]} : {1'b0, index};
        entry_valid[(kind == 2'd2) ? {2'b10, index[4:0]} : {1'b0, index}] <= 1'b0;
        if (!write_data[12]) begin
          commit_words <= {staged[7], staged[6], staged[5], staged[4],
                           staged[3], staged[2], staged[1], staged[0]};
          commit_pair  <= kind == 2'd1;
          commit_count <= 4'd8;
        end
      end
    end

    if (rst) begin
      for (int k = 0; k < 8; k++) staged[k] <= '0;
      entry_valid  <= '0;
      entry_pair   <= '0;
      commit_count <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Key RAM
  // --------------------------------------------------------------------------
  logic [2:0] commit_word;

  assign commit_word = 3'(4'd8 - commit_count);

  always_ff @(posedge clk) begin
    if (commit_count != 0) key_mem[{commit_entry, commit_word}] <= commit_words[32 * commit_word +: 32];
    read_data <= key_mem[read_addr];
  end

endmodule
