// ============================================================================
// tb_combiner.sv
// Combiner testbench driven by a stimulus file
// ============================================================================

module tb_combiner;
  import hb_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        b_present = 1'b1;
  pkt_desc_t   desc_a = '0, desc_b = '0;
  logic        desc_a_valid = 1'b0, desc_b_valid = 1'b0;
  logic [12:0] pay_addr_a, pay_addr_b;
  logic [31:0] pay_data_a, pay_data_b;
  pkt_desc_t   pkt_desc;
  logic        pkt_desc_valid;
  logic        pkt_desc_ready;
  pay_word_t   pay_word;
  logic        pay_valid;
  logic        pay_ready;
  reg_req_t    reg_req = '0;
  reg_rsp_t    reg_rsp;

  combiner #(.STAGES(2)) dut (.*);

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Demodulator payload buffers
  // --------------------------------------------------------------------------
  logic [31:0] buffer [2][64][128];
  logic [31:0] read_a, read_b;

  always @(posedge clk) begin
    read_a     <= buffer[0][pay_addr_a[12:7]][pay_addr_a[6:0]];
    read_b     <= buffer[1][pay_addr_b[12:7]][pay_addr_b[6:0]];
    pay_data_a <= read_a;
    pay_data_b <= read_b;
  end

  // --------------------------------------------------------------------------
  // Follower: ready pattern and output log
  // --------------------------------------------------------------------------
  int          out_file;
  int          stall_mode = 0;     // 0 always ready, 1 random, 2 never
  logic [15:0] lfsr = 16'hACE1;
  longint      cycle = 0;
  logic [15:0] last_addr;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr  <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (stall_mode)
      0: begin pkt_desc_ready <= 1'b1; pay_ready <= 1'b1; end
      1: begin pkt_desc_ready <= lfsr[0] & lfsr[3]; pay_ready <= lfsr[5] | lfsr[7]; end
      default: begin pkt_desc_ready <= 1'b0; pay_ready <= 1'b0; end
    endcase

    if (desc_a_valid)
      $fwrite(out_file, "I 0 %0d %h %0d\n", desc_a.bin, desc_a.ts, cycle);
    if (desc_b_valid)
      $fwrite(out_file, "I 1 %0d %h %0d\n", desc_b.bin, desc_b.ts, cycle);
    if (pkt_desc_valid && pkt_desc_ready)
      $fwrite(out_file, "O %0d %0d %0d %h %0d %0d %0d %h %h %0d %h %0d %0d %0d %0d %0d %0d\n",
              pkt_desc.rx, pkt_desc.bin, pkt_desc.chan, pkt_desc.aa, pkt_desc.aa_adv,
              pkt_desc.table_hit, pkt_desc.table_slot, pkt_desc.ts, pkt_desc.header,
              pkt_desc.length, pkt_desc.crc, pkt_desc.crc_ok, pkt_desc.rssi,
              pkt_desc.rx_seen, pkt_desc.rssi_a, pkt_desc.rssi_b, cycle);
    if (pay_valid && pay_ready)
      $fwrite(out_file, "Y %h %0d\n", pay_word.data, pay_word.last);
    if (reg_rsp.ack)
      $fwrite(out_file, "R %h %0d %h\n", last_addr, reg_rsp.err, reg_rsp.rdata);
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    int          in_file;
    string       in_name, out_name, kind;
    int          code, count, side, bin_index, word, value;
    pkt_desc_t   d;
    logic [31:0] aa, data;
    logic [63:0] ts;
    int          adv, hit, slot, header, crc, crc_ok, rssi;

    if (!$value$plusargs("stim=%s", in_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    in_file  = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open files");

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    $fwrite(out_file, "C %0d\n", cycle);

    while (!$feof(in_file)) begin
      code = $fscanf(in_file, "%s", kind);
      if (code != 1) break;
      case (kind)
        "W": begin
          code = $fscanf(in_file, "%d %d %d %h", side, bin_index, word, data);
          buffer[side][bin_index][word] = data;
        end
        "D": begin
          code = $fscanf(in_file, "%d %d %h %d %d %d %h %h %h %d %d", side, bin_index, aa,
                         adv, hit, slot, ts, header, crc, crc_ok, rssi);
          d            = '0;
          d.rx         = side[0];
          d.bin        = 6'(bin_index);
          d.chan       = bin_to_channel(6'(bin_index));
          d.aa         = aa;
          d.aa_adv     = adv[0];
          d.table_hit  = hit[0];
          d.table_slot = 7'(slot);
          d.ts         = ts;
          d.header     = 16'(header);
          d.length     = header[15:8];
          d.crc        = 24'(crc);
          d.crc_ok     = crc_ok[0];
          d.rssi       = 8'(rssi);
          d.slot       = SLOT_NONE;
          if (side == 0) begin desc_a <= d; desc_a_valid <= 1'b1; end
          else           begin desc_b <= d; desc_b_valid <= 1'b1; end
        end
        "N": begin
          code = $fscanf(in_file, "%d", count);
          @(posedge clk);
          desc_a_valid <= 1'b0;
          desc_b_valid <= 1'b0;
          repeat (count - 1) @(posedge clk);
        end
        "P": begin
          code = $fscanf(in_file, "%d", value);
          b_present <= value[0];
        end
        "S": begin
          code = $fscanf(in_file, "%d", value);
          stall_mode = value;
        end
        "G": begin
          code = $fscanf(in_file, "%h %h", value, data);
          last_addr <= 16'(value);
          reg_req   <= '{strobe: 1'b1, write: 1'b1, addr: 16'(value), wdata: data};
          @(posedge clk);
          reg_req <= '0;
          repeat (REG_ACK_CYCLES + 2) @(posedge clk);
        end
        "R": begin
          code = $fscanf(in_file, "%h", value);
          last_addr <= 16'(value);
          reg_req   <= '{strobe: 1'b1, write: 1'b0, addr: 16'(value), wdata: '0};
          @(posedge clk);
          reg_req <= '0;
          repeat (REG_ACK_CYCLES + 2) @(posedge clk);
        end
        default: $fatal(1, "bad stimulus line %s", kind);
      endcase
    end

    $fwrite(out_file, "E\n");
    $fclose(out_file);
    $finish;
  end

endmodule
