// ============================================================================
// record_merge.sv
// Record merge and ring admission
// ============================================================================

module record_merge
  import hb_pkg::*;
#(
  parameter int RESUME_WORDS = 256
) (
  input  logic                 clk,
  input  logic                 rst,

  // whole records from the core and control crossings
  input  logic                 core_valid,
  input  logic [32:0]          core_data,
  output logic                 core_ready,
  input  logic                 ctrl_valid,
  input  logic [32:0]          ctrl_data,
  output logic                 ctrl_ready,

  // ring space in words, clipped to 16 bits and up to four words old
  input  logic [15:0]          ring_space,

  // admitted words toward the ring
  output logic                 out_valid,
  output logic [31:0]          out_data,
  input  logic                 out_ready,

  output logic                 dropping,
  output logic [31:0]          dropped_total
);

  localparam logic [15:0] DROP_WORDS = 16'd7;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    PASS,
    DROP_RECORD
  } state_e;

  state_e       state;
  logic         from_ctrl;
  logic         keep;
  logic [2:0]   position;
  logic [2:0]   index;
  logic [63:0]  record_ts;
  logic         folding;
  logic [31:0]  fold_records;
  logic [31:0]  fold_words;
  logic [63:0]  fold_last_ts;

  logic [31:0]  drop_records;
  logic [31:0]  drop_words;
  logic [63:0]  drop_first_ts;
  logic [63:0]  drop_last_ts;
  logic [15:0]  record_words;
  logic [16:0]  record_margin;
  logic         words_ok;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  // The header is looked at in IDLE and judged a cycle later. Ring space
  // lags the admitted words by up to four, which the margin covers.
  logic             head_valid;
  logic [32:0]      head;
  logic [15:0]      head_words;
  logic             start_drop;
  logic             start_record;
  logic             fits;
  logic             resume;

  assign head_valid   = ctrl_valid || core_valid;
  assign head         = ctrl_valid ? ctrl_data : core_data;
  assign head_words   = head[15:0];
  assign resume       = ring_space >= 16'(RESUME_WORDS);
  assign start_drop   = state == IDLE && !rst && dropping && resume;
  assign start_record = state == IDLE && !rst && !start_drop && head_valid;
  assign fits         = !dropping && words_ok && record_margin <= 17'(ring_space);

  // --------------------------------------------------------------------------
  // Word flow
  // --------------------------------------------------------------------------
  logic        source_valid;
  logic [32:0] source_data;
  logic        take;
  logic [31:0] drop_word;

  assign source_valid = from_ctrl ? ctrl_valid : core_valid;
  assign source_data  = from_ctrl ? ctrl_data  : core_data;

  // The drop record's words are picked by an indexed table, which maps to
  // a balanced mux, and the word goes out under a flag of its own. Data
  // outside PASS and DROP_RECORD is never taken.
  logic [31:0] drop_fields [8];
  logic        sending_drop;

  assign drop_fields[0] = {REC_RING_DROP, 8'h00, DROP_WORDS};
  assign drop_fields[1] = drop_first_ts[31:0];
  assign drop_fields[2] = drop_first_ts[63:32];
  assign drop_fields[3] = drop_records;
  assign drop_fields[4] = drop_words;
  assign drop_fields[5] = drop_last_ts[31:0];
  assign drop_fields[6] = drop_last_ts[63:32];
  assign drop_fields[7] = drop_last_ts[63:32];
  assign drop_word      = drop_fields[index];

  always_comb begin
    take      = 1'b0;
    out_valid = 1'b0;
    out_data  = sending_drop ? drop_word : source_data[31:0];
    if (state == PASS) begin
      out_valid = source_valid && keep;
      take      = source_valid && (out_ready || !keep);
    end else if (state == DROP_RECORD) begin
      out_valid = 1'b1;
    end
  end

  // Each ready takes only its own source's valid
  logic pass_open;

  assign pass_open  = state == PASS && (out_ready || !keep);
  assign ctrl_ready = pass_open && from_ctrl && ctrl_valid;
  assign core_ready = pass_open && !from_ctrl && core_valid;

  // --------------------------------------------------------------------------
  // Record state
  // --------------------------------------------------------------------------
  function automatic logic [31:0] saturate(logic [31:0] value, logic [31:0] step);
    logic [32:0] sum;
    sum = 33'(value) + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic record_end;
  logic dropped_q;
  logic folded_q;

  assign record_end = state == PASS && take && source_data[32];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      from_ctrl     <= 1'b0;
      keep          <= 1'b0;
      position      <= '0;
      index         <= '0;
      record_words  <= '0;
      record_margin <= '0;
      words_ok      <= 1'b0;
      folding       <= 1'b0;
      sending_drop  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          index    <= '0;
          position <= '0;
          if (start_drop) begin
            state        <= DROP_RECORD;
            sending_drop <= 1'b1;
          end else if (start_record) begin
            from_ctrl     <= ctrl_valid;
            record_words  <= head_words;
            record_margin <= 17'(head_words) + 17'd5;
            words_ok      <= head_words >= 16'd3;
            folding       <= head[31:24] == REC_RING_DROP;
            state         <= DECIDE;
          end
        end

        DECIDE: begin
          keep  <= fits;
          state <= PASS;
        end

        PASS: begin
          if (take && position != 3'd7) position <= position + 3'd1;
          if (record_end) state <= IDLE;
        end

        DROP_RECORD: begin
          if (out_ready) begin
            index <= index + 3'd1;
            if (index == 3'd6) begin
              state        <= IDLE;
              sending_drop <= 1'b0;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Drop accounting
  // --------------------------------------------------------------------------
  // A drop record from clk_core that meets a full ring is folded into the
  // ring's own count, so the records it stood for stay counted. Counting
  // runs a cycle after the record ends, once all its fields are captured.
  always_ff @(posedge clk) begin
    if (state == PASS && take) begin
      case (position)
        3'd1:    record_ts[31:0]     <= source_data[31:0];
        3'd2:    record_ts[63:32]    <= source_data[31:0];
        3'd3:    fold_records        <= source_data[31:0];
        3'd4:    fold_words          <= source_data[31:0];
        3'd5:    fold_last_ts[31:0]  <= source_data[31:0];
        3'd6:    fold_last_ts[63:32] <= source_data[31:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dropped_q     <= 1'b0;
      folded_q      <= 1'b0;
      dropping      <= 1'b0;
      drop_records  <= '0;
      drop_words    <= '0;
      drop_first_ts <= '0;
      drop_last_ts  <= '0;
      dropped_total <= '0;
    end else begin
      dropped_q <= record_end && !keep;
      folded_q  <= folding && position == 3'd6;

      if (dropped_q) begin
        dropping <= 1'b1;
        if (!dropping) drop_first_ts <= record_ts;
        if (folded_q) begin
          drop_last_ts  <= fold_last_ts;
          drop_records  <= saturate(drop_records, fold_records);
          drop_words    <= saturate(drop_words, fold_words);
          dropped_total <= saturate(dropped_total, fold_records);
        end else begin
          drop_last_ts  <= record_ts;
          drop_records  <= saturate(drop_records, 32'd1);
          drop_words    <= saturate(drop_words, 32'(record_words));
          dropped_total <= saturate(dropped_total, 32'd1);
        end
      end

      if (state == DROP_RECORD && out_ready && index == 3'd6) begin
        dropping     <= 1'b0;
        drop_records <= '0;
        drop_words   <= '0;
      end
    end
  end

  logic unused;
  assign unused = ^{head[32], head[23:16]};

endmodule
