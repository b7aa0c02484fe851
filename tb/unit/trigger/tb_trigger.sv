// ============================================================================
// tb_trigger.sv
// Trigger and record builder driven by a stimulus file
// ============================================================================

module tb_trigger;
  import hb_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] ts_now = 64'h0000_0100_0000_0000;

  pkt_desc_t   in_desc = '0;
  logic        in_desc_valid = 1'b0;
  logic        in_desc_ready;
  pay_word_t   in_pay = '0;
  logic        in_pay_valid = 1'b0;
  logic        in_pay_ready;
  rec_word_t   in_rec = '0;
  logic        in_rec_valid = 1'b0;
  logic        in_rec_ready;

  pkt_desc_t   out_desc;
  logic        out_desc_valid;
  logic        out_desc_ready;
  pay_word_t   out_pay;
  logic        out_pay_valid;
  logic        out_pay_ready;
  rec_word_t   out_rec;
  logic        out_rec_valid;
  logic        out_rec_ready;

  rec_word_t   shell_rec = '0;
  logic        shell_rec_valid = 1'b0;
  logic        shell_rec_ready;

  reg_req_t    reg_req = '0;
  reg_rsp_t    reg_rsp;
  reg_rsp_t    builder_rsp;
  logic        buffer_valid;
  logic [32:0] buffer_data;
  logic        buffer_ready = 1'b1;
  logic        drop_seen;

  trigger dut (.*);

  record_builder u_builder (
    .clk, .rst,
    .pkt_desc        (out_desc),
    .pkt_desc_valid  (out_desc_valid),
    .pkt_desc_ready  (out_desc_ready),
    .pay_word        (out_pay),
    .pay_valid       (out_pay_valid),
    .pay_ready       (out_pay_ready),
    .core_rec        (out_rec),
    .core_rec_valid  (out_rec_valid),
    .core_rec_ready  (out_rec_ready),
    .shell_rec,
    .shell_rec_valid,
    .shell_rec_ready,
    .buffer_valid,
    .buffer_data,
    .buffer_ready,
    .buffer_free     (10'd512),
    .buffer_fill     (10'd0),
    .reg_req         ('0),
    .reg_rsp         (builder_rsp),
    .drop_seen
  );

  always #5 clk = !clk;

  int          out_file;
  longint      cycle = 0;
  logic [15:0] lfsr = 16'hACE1;
  int          stall_mode = 0;     // builder side: 0 ready, 1 random, 2 stalled
  int          gap_mode = 0;       // upstream: 0 back to back, 1 random gaps

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    ts_now <= ts_now + 64'd1;
    lfsr   <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (stall_mode)
      0:       buffer_ready <= 1'b1;
      1:       buffer_ready <= lfsr[2] | lfsr[9];
      default: buffer_ready <= 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Upstream queues
  // --------------------------------------------------------------------------
  pkt_desc_t   packet_desc  [$];
  int          packet_count [$];
  logic [31:0] packet_words [$];
  int          record_count [$];
  logic [31:0] record_words [$];
  int          shell_count  [$];
  logic [31:0] shell_words  [$];

  int packet_left = 0;
  int record_left = 0;
  int shell_left  = 0;
  logic packet_in_desc = 1'b0;

  function automatic logic gap();
    return gap_mode != 0 && lfsr[4] && lfsr[11];
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      in_desc_valid   <= 1'b0;
      in_pay_valid    <= 1'b0;
      in_rec_valid    <= 1'b0;
      shell_rec_valid <= 1'b0;
      packet_left      = 0;
      record_left      = 0;
      shell_left       = 0;
      packet_in_desc   = 1'b0;
    end else begin
      // packets
      if (in_desc_valid && in_desc_ready) begin
        in_desc_valid <= 1'b0;
        packet_left    = packet_count.pop_front();
        packet_in_desc = 1'b0;
      end
      if (in_pay_valid && in_pay_ready) begin
        in_pay_valid <= 1'b0;
        packet_left   = packet_left - 1;
      end
      if (!packet_in_desc && packet_left == 0 && !(in_pay_valid && !in_pay_ready)
          && packet_desc.size() != 0 && !gap()) begin
        in_desc        <= packet_desc.pop_front();
        in_desc_valid  <= 1'b1;
        packet_in_desc = 1'b1;
      end else if (packet_left != 0 && !(in_pay_valid && !in_pay_ready) && !gap()) begin
        in_pay.data  <= packet_words.pop_front();
        in_pay.last  <= packet_left == 1;
        in_pay_valid <= 1'b1;
      end

      // core records
      if (in_rec_valid && in_rec_ready) begin
        in_rec_valid <= 1'b0;
        record_left   = record_left - 1;
      end
      if (record_left == 0 && !(in_rec_valid && !in_rec_ready) && record_count.size() != 0)
        record_left = record_count.pop_front();
      if (record_left != 0 && !(in_rec_valid && !in_rec_ready) && !gap()) begin
        in_rec.data  <= record_words.pop_front();
        in_rec.last  <= record_left == 1;
        in_rec_valid <= 1'b1;
      end

      // shell records, straight to the builder
      if (shell_rec_valid && shell_rec_ready) begin
        shell_rec_valid <= 1'b0;
        shell_left       = shell_left - 1;
      end
      if (shell_left == 0 && !(shell_rec_valid && !shell_rec_ready) && shell_count.size() != 0)
        shell_left = shell_count.pop_front();
      if (shell_left != 0 && !(shell_rec_valid && !shell_rec_ready)) begin
        shell_rec.data  <= shell_words.pop_front();
        shell_rec.last  <= shell_left == 1;
        shell_rec_valid <= 1'b1;
      end
    end
  end

  function automatic logic upstream_empty();
    return packet_desc.size() == 0 && packet_left == 0 && !in_desc_valid && !in_pay_valid
        && record_count.size() == 0 && record_left == 0 && !in_rec_valid;
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  logic [63:0] entering_ts;
  int          entering_index = 0;
  logic        out_packet_open = 1'b0;
  pkt_desc_t   last_desc;
  logic        last_desc_valid = 1'b0;

  always @(posedge clk) begin
    // completions at the trigger input, with ts_now of the last word
    if (in_desc_valid && in_desc_ready) entering_ts <= in_desc.ts;
    if (in_pay_valid && in_pay_ready && in_pay.last)
      $fwrite(out_file, "C %h %h\n", entering_ts, ts_now);
    if (in_rec_valid && in_rec_ready) begin
      if (entering_index == 1) entering_ts[31:0]  <= in_rec.data;
      if (entering_index == 2) entering_ts[63:32] <= in_rec.data;
      entering_index <= in_rec.last ? 0 : entering_index + 1;
    end
    if (rst) entering_index <= 0;
    if (in_rec_valid && in_rec_ready) begin
      if (in_rec.last)
        $fwrite(out_file, "C %h %h\n",
                entering_index == 2 ? {in_rec.data, entering_ts[31:0]} : entering_ts, ts_now);
    end

    // one item at a time on the output
    if (!rst) begin
      if (out_desc_valid && out_rec_valid)
        $fwrite(out_file, "V descriptor and record valid together at %0d\n", cycle);
      if (out_packet_open && (out_rec_valid || out_desc_valid))
        $fwrite(out_file, "V second item inside a packet at %0d\n", cycle);
      if (!out_packet_open && out_pay_valid)
        $fwrite(out_file, "V payload outside a packet at %0d\n", cycle);
      if (last_desc_valid && !(out_desc_valid && out_desc == last_desc))
        $fwrite(out_file, "V descriptor changed before it was taken at %0d\n", cycle);
    end
    last_desc       <= out_desc;
    last_desc_valid <= out_desc_valid && !out_desc_ready;
    if (out_desc_valid && out_desc_ready) begin
      out_packet_open <= 1'b1;
      $fwrite(out_file, "D %h %h %h %h %h %h %h\n", out_desc.ts, out_desc.header, out_desc.bin,
              out_desc.table_hit, out_desc.crc, out_desc.table_slot, out_desc.rssi);
    end
    if (out_pay_valid && out_pay_ready && out_pay.last) out_packet_open <= 1'b0;

    // no input transfer while in reset
    if (rst && (in_desc_ready || in_pay_ready || in_rec_ready))
      $fwrite(out_file, "V input ready during reset at %0d\n", cycle);

    if (buffer_valid && buffer_ready)
      $fwrite(out_file, "B %h %0d\n", buffer_data[31:0], buffer_data[32]);
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  longint   request_cycle = 0;
  int       ack_count = 0;
  int       ack_waited = 0;
  reg_rsp_t ack_response = '0;

  always @(posedge clk) begin
    if (reg_req.strobe) request_cycle <= cycle;
    if (reg_rsp.ack) begin
      ack_count    <= ack_count + 1;
      ack_waited   <= int'(cycle - request_cycle);
      ack_response <= reg_rsp;
    end
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int acks;
    reg_req <= '{strobe: 1'b1, write: write, addr: address, wdata: data};
    if (write) $fwrite(out_file, "W %h %h %h\n", address, data, ts_now);
    acks = ack_count;
    @(posedge clk);
    reg_req <= '0;
    repeat (REG_ACK_CYCLES + 4) @(posedge clk);
    $fwrite(out_file, "K %h %0d %0d %0d %0d %h %h\n", address, write, ack_count - acks,
            ack_waited, ack_response.err, ack_response.rdata, ts_now);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    int          in_file;
    string       in_name, out_name, kind;
    int          code, count, value;
    logic [31:0] word, address;
    logic [63:0] ts, step;
    pkt_desc_t   d;
    logic [31:0] field [20];

    if (!$value$plusargs("stim=%s", in_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    in_file  = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open files");

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    while (!$feof(in_file)) begin
      code = $fscanf(in_file, "%s", kind);
      if (code != 1) break;
      case (kind)
        "P": begin
          code = $fscanf(in_file, "%h", ts);
          for (int k = 0; k < 20; k++) code = $fscanf(in_file, "%h", field[k]);
          d               = '0;
          d.ts            = ts;
          d.aa            = field[0];
          d.chan          = 6'(field[1]);
          d.dir           = direction_e'(field[2][1:0]);
          d.crc_ok        = field[3][0];
          d.aa_adv        = field[4][0];
          d.slot          = 7'(field[5]);
          d.event_counter = 16'(field[6]);
          d.flags         = 8'(field[7]);
          d.rx            = field[8][0];
          d.rx_seen       = 2'(field[9]);
          d.rssi_a        = 8'(field[10]);
          d.rssi_b        = 8'(field[11]);
          d.bin           = 6'(field[12]);
          d.table_hit     = field[13][0];
          d.header        = 16'(field[14]);
          d.length        = 8'(field[15]);
          d.crc           = 24'(field[16]);
          d.table_slot    = 7'(field[17]);
          d.rssi          = 8'(field[18]);
          count           = int'(field[19]);
          packet_desc.push_back(d);
          packet_count.push_back(count);
          for (int k = 0; k < count; k++) begin
            code = $fscanf(in_file, "%h", word);
            packet_words.push_back(word);
          end
        end
        "R", "H": begin
          code = $fscanf(in_file, "%d", count);
          if (kind == "R") record_count.push_back(count);
          else             shell_count.push_back(count);
          for (int k = 0; k < count; k++) begin
            code = $fscanf(in_file, "%h", word);
            if (kind == "R") record_words.push_back(word);
            else             shell_words.push_back(word);
          end
        end
        "N": begin
          code = $fscanf(in_file, "%d", count);
          repeat (count) @(posedge clk);
        end
        "I": begin
          while (!upstream_empty()) @(posedge clk);
          repeat (40) @(posedge clk);
        end
        "Z": begin
          count = 0;
          for (int k = 0; k < 400_000 && count < 400; k++) begin
            @(posedge clk);
            count = (buffer_valid || !upstream_empty()) ? 0 : count + 1;
          end
        end
        "S": begin
          code = $fscanf(in_file, "%d", value);
          stall_mode = value;
        end
        "U": begin
          code = $fscanf(in_file, "%d", value);
          gap_mode = value;
        end
        "T": begin
          code = $fscanf(in_file, "%h", step);
          ts_now <= ts_now + step;
          @(posedge clk);
          $fwrite(out_file, "J %h\n", step);
        end
        "G": begin
          code = $fscanf(in_file, "%h %h", address, word);
          access(1'b1, 16'(address), word);
        end
        "A": begin
          code = $fscanf(in_file, "%h", address);
          access(1'b0, 16'(address), '0);
        end
        "X": begin
          code = $fscanf(in_file, "%d", count);
          packet_desc.delete();
          packet_count.delete();
          packet_words.delete();
          record_count.delete();
          record_words.delete();
          shell_count.delete();
          shell_words.delete();
          rst <= 1'b1;
          repeat (count) @(posedge clk);
          $fwrite(out_file, "X\n");
          rst <= 1'b0;
        end
        default: $fatal(1, "bad stimulus line %s", kind);
      endcase
    end

    $fwrite(out_file, "E\n");
    $fclose(out_file);
    $finish;
  end

endmodule
