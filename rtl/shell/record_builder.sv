// ============================================================================
// record_builder.sv
// Packet and status records into the crossing buffer
// ============================================================================

module record_builder
  import hb_pkg::*;
  import hb_regs_pkg::*;
#(
  parameter int BUFFER_LOG2 = 9
) (
  input  logic                 clk,
  input  logic                 rst,

  input  pkt_desc_t            pkt_desc,
  input  logic                 pkt_desc_valid,
  output logic                 pkt_desc_ready,
  input  pay_word_t            pay_word,
  input  logic                 pay_valid,
  output logic                 pay_ready,
  input  rec_word_t            core_rec,
  input  logic                 core_rec_valid,
  output logic                 core_rec_ready,
  input  rec_word_t            shell_rec,
  input  logic                 shell_rec_valid,
  output logic                 shell_rec_ready,

  // crossing buffer write side
  output logic                 buffer_valid,
  output logic [32:0]          buffer_data,
  input  logic                 buffer_ready,
  input  logic [BUFFER_LOG2:0] buffer_free,
  input  logic [BUFFER_LOG2:0] buffer_fill,

  // records block registers
  input  reg_req_t             reg_req,
  output reg_rsp_t             reg_rsp,
  output logic                 drop_seen
);

  localparam logic [15:0] DROP_WORDS = 16'd7;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    HEADER,
    BODY,
    DROP_RECORD
  } state_e;

  typedef enum logic [1:0] {
    SOURCE_PACKET,
    SOURCE_CORE,
    SOURCE_SHELL
  } source_e;

  state_e       state;
  source_e      source;
  logic         keep;
  logic [2:0]   index;
  logic [15:0]  record_words;
  logic [15:0]  remaining;
  logic         remaining_zero;
  logic         remaining_one;
  logic         ended;
  logic [31:0]  header_word [6];
  logic [63:0]  record_ts;
  logic [15:0]  position;

  logic         drop_pending;
  logic [31:0]  drop_records;
  logic [31:0]  drop_words;
  logic [63:0]  drop_first_ts;
  logic [63:0]  drop_last_ts;
  logic [31:0]  total_records;
  logic [31:0]  total_dropped;

  // --------------------------------------------------------------------------
  // Source selection at a record boundary
  // --------------------------------------------------------------------------
  // The first item of a record is taken before the room check, which runs
  // a cycle later on registered values.
  logic start_drop;
  logic drop_room;
  logic start_shell;
  logic start_core;
  logic start_packet;

  always_comb begin
    start_drop   = 1'b0;
    start_shell  = 1'b0;
    start_core   = 1'b0;
    start_packet = 1'b0;
    if (state == IDLE && !rst) begin
      if (drop_pending && drop_room)                                  start_drop   = 1'b1;
      else if (shell_rec_valid)                                       start_shell  = 1'b1;
      else if (core_rec_valid)                                        start_core   = 1'b1;
      else if (pkt_desc_valid)                                        start_packet = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) drop_room <= 1'b0;
    else     drop_room <= buffer_free >= (BUFFER_LOG2+1)'(DROP_WORDS + 16'd1);
  end

  // --------------------------------------------------------------------------
  // Body words
  // --------------------------------------------------------------------------
  // Body words are forced to the header's count: extra words are discarded
  // and a short body is padded with zeros, so the count always frames the
  // stream.
  logic        input_valid;
  logic        input_last;
  logic [31:0] input_data;
  logic        body_take;
  logic        body_step;
  logic        ended_next;
  logic [15:0] remaining_next;
  logic        record_done;

  always_comb begin
    case (source)
      SOURCE_SHELL: begin
        input_valid = shell_rec_valid;
        input_last  = shell_rec.last;
        input_data  = shell_rec.data;
      end
      SOURCE_CORE: begin
        input_valid = core_rec_valid;
        input_last  = core_rec.last;
        input_data  = core_rec.data;
      end
      default: begin
        input_valid = pay_valid;
        input_last  = pay_word.last;
        input_data  = pay_word.data;
      end
    endcase
  end

  assign body_take      = state == BODY && !ended && input_valid &&
                          (remaining_zero || !keep || buffer_ready);
  assign body_step      = state == BODY &&
                          (ended ? (!remaining_zero && (!keep || buffer_ready)) : body_take);
  assign ended_next     = ended || (body_take && input_last);
  assign remaining_next = remaining - 16'((body_step && !remaining_zero) ? 1 : 0);
  assign record_done    = state == BODY && ended_next &&
                          (remaining_zero || (remaining_one && body_step) || !keep);

  assign pkt_desc_ready  = start_packet;
  assign shell_rec_ready = start_shell || (source == SOURCE_SHELL && body_take);
  assign core_rec_ready  = start_core  || (source == SOURCE_CORE  && body_take);
  assign pay_ready       = source == SOURCE_PACKET && body_take;

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------
  logic [31:0] drop_word;

  always_comb begin
    case (index)
      3'd0:    drop_word = {REC_RING_DROP, 8'h01, DROP_WORDS};
      3'd1:    drop_word = drop_first_ts[31:0];
      3'd2:    drop_word = drop_first_ts[63:32];
      3'd3:    drop_word = drop_records;
      3'd4:    drop_word = drop_words;
      3'd5:    drop_word = drop_last_ts[31:0];
      default: drop_word = drop_last_ts[63:32];
    endcase
  end

  always_comb begin
    buffer_valid = 1'b0;
    buffer_data  = '0;
    case (state)
      HEADER: begin
        buffer_valid = keep;
        buffer_data  = {1'b0, header_word[index]};
      end
      BODY: begin
        buffer_valid = keep && !remaining_zero && (ended || input_valid);
        buffer_data  = {remaining_one, ended ? 32'd0 : input_data};
      end
      DROP_RECORD: begin
        buffer_valid = 1'b1;
        buffer_data  = {index == 3'd6, drop_word};
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Record state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      source       <= SOURCE_PACKET;
      keep         <= 1'b0;
      index        <= '0;
      record_words <= '0;
      remaining    <= '0;
      ended        <= 1'b0;
      position     <= '0;
      record_ts    <= '0;
    end else begin
      case (state)
        IDLE: begin
          index    <= '0;
          ended    <= 1'b0;
          position <= 16'd1;
          if (start_drop) begin
            state <= DROP_RECORD;
          end else if (start_shell || start_core) begin
            source       <= start_shell ? SOURCE_SHELL : SOURCE_CORE;
            record_words <= start_shell ? shell_rec.data[15:0] : core_rec.data[15:0];
            ended        <= start_shell ? shell_rec.last : core_rec.last;
            record_ts    <= '0;
            state        <= DECIDE;
          end else if (start_packet) begin
            source       <= SOURCE_PACKET;
            record_words <= 16'(6 + pdu_words(pkt_desc.length));
            record_ts    <= pkt_desc.ts;
            state        <= DECIDE;
          end
        end

        // A pending drop record must precede any record kept after the loss
        DECIDE: begin
          keep      <= !drop_pending && record_words >= 16'd3 &&
                       17'(record_words) <= 17'(buffer_free);
          index     <= (source == SOURCE_PACKET) ? 3'd0 : 3'd5;
          remaining <= record_words - ((source == SOURCE_PACKET) ? 16'd6 : 16'd1);
          state     <= HEADER;
        end

        HEADER: begin
          if (!keep || buffer_ready) begin
            index <= index + 3'd1;
            if (index == 3'd5) state <= BODY;
          end
        end

        BODY: begin
          remaining <= remaining_next;
          ended     <= ended_next;
          if (body_take) begin
            position <= position + 16'd1;
            if (source != SOURCE_PACKET && !keep) begin
              if (position == 16'd1) record_ts[31:0]  <= input_data;
              if (position == 16'd2) record_ts[63:32] <= input_data;
            end
          end
          if (record_done) state <= IDLE;
        end

        DROP_RECORD: begin
          if (buffer_ready) begin
            index <= index + 3'd1;
            if (index == 3'd6) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Flags of the body count, kept next to it to shorten the word path
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining_zero <= 1'b1;
      remaining_one  <= 1'b0;
    end else if (state == DECIDE) begin
      remaining_zero <= record_words == ((source == SOURCE_PACKET) ? 16'd6 : 16'd1);
      remaining_one  <= record_words == ((source == SOURCE_PACKET) ? 16'd7 : 16'd2);
    end else if (state == BODY) begin
      remaining_zero <= remaining_next == 16'd0;
      remaining_one  <= remaining_next == 16'd1;
    end
  end

  // A pre-built record's first word goes out through the last header slot
  always_ff @(posedge clk) begin
    if (start_packet) begin
      header_word[0] <= {REC_PACKET, 6'd0, pkt_desc.aa_adv, pkt_desc.crc_ok,
                         16'(6 + pdu_words(pkt_desc.length))};
      header_word[1] <= pkt_desc.ts[31:0];
      header_word[2] <= pkt_desc.ts[63:32];
      header_word[3] <= {pkt_desc.flags, 6'd0, pkt_desc.dir, pkt_desc.rx, pkt_desc.slot,
                         pkt_desc.rx_seen[1], pkt_desc.rx_seen[0], pkt_desc.chan};
      header_word[4] <= {pkt_desc.rx_seen[1] ? pkt_desc.rssi_b : 8'd0,
                         pkt_desc.rx_seen[0] ? pkt_desc.rssi_a : 8'd0,
                         pkt_desc.event_counter};
      header_word[5] <= pkt_desc.aa;
    end else if (start_shell) begin
      header_word[5] <= shell_rec.data;
    end else if (start_core) begin
      header_word[5] <= core_rec.data;
    end
  end

  // --------------------------------------------------------------------------
  // Drop accounting
  // --------------------------------------------------------------------------
  function automatic logic [31:0] saturate(logic [31:0] value, logic [31:0] step);
    logic [32:0] sum;
    sum = 33'(value) + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Counted a cycle after the record ends, while record_ts and
  // record_words still hold it
  logic done_q;
  logic dropped_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      done_q        <= 1'b0;
      dropped_q     <= 1'b0;
      drop_pending  <= 1'b0;
      drop_records  <= '0;
      drop_words    <= '0;
      drop_first_ts <= '0;
      drop_last_ts  <= '0;
      total_records <= '0;
      total_dropped <= '0;
      drop_seen     <= 1'b0;
    end else begin
      done_q    <= record_done;
      dropped_q <= record_done && !keep;
      if (dropped_q) begin
        if (!drop_pending) drop_first_ts <= record_ts;
        drop_last_ts  <= record_ts;
        drop_pending  <= 1'b1;
        drop_records  <= saturate(drop_records, 32'd1);
        drop_words    <= saturate(drop_words, 32'(record_words));
        total_dropped <= saturate(total_dropped, 32'd1);
        drop_seen     <= 1'b1;
      end else if (done_q) begin
        total_records <= total_records + 32'd1;
      end
      if (state == DROP_RECORD && index == 3'd6 && buffer_ready) begin
        drop_pending <= 1'b0;
        drop_records <= '0;
        drop_words   <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records block registers
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_RECORDS_KEPT    = BASE_RECORDS + 16'h00;
  localparam logic [15:0] REG_RECORDS_DROPPED = BASE_RECORDS + 16'h04;
  localparam logic [15:0] REG_RECORDS_FILL    = BASE_RECORDS + 16'h08;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= REG_RSP_IDLE;
    end else begin
      reg_rsp <= REG_RSP_IDLE;
      if (reg_req.strobe && reg_req.addr[15:6] == BASE_RECORDS[15:6]) begin
        reg_rsp.ack <= 1'b1;
        case ({reg_req.addr[5:2], 2'b00})
          REG_RECORDS_KEPT[5:0]:    reg_rsp.rdata <= total_records;
          REG_RECORDS_DROPPED[5:0]: reg_rsp.rdata <= total_dropped;
          REG_RECORDS_FILL[5:0]:    reg_rsp.rdata <= 32'(buffer_fill);
          default:                  reg_rsp.err   <= 1'b1;
        endcase
        if (reg_req.write) reg_rsp.err <= 1'b1;
      end
    end
  end

  logic unused;
  assign unused = ^{pkt_desc, reg_req.wdata};

endmodule
