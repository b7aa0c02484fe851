// ============================================================================
// tb_ccm.sv
// ccm testbench driven by a stimulus file
// ============================================================================

module tb_ccm;
  import hb_pkg::*;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  pkt_desc_t     in_desc = '0;
  logic          in_desc_valid = 1'b0;
  logic          in_desc_ready;
  pay_word_t     in_pay = '0;
  logic          in_pay_valid = 1'b0;
  logic          in_pay_ready;
  pkt_desc_t     out_desc;
  logic          out_desc_valid;
  logic          out_desc_ready;
  pay_word_t     out_pay;
  logic          out_pay_valid;
  logic          out_pay_ready;
  ctrl_pdu_t     ctrl;
  logic          ctrl_valid;
  logic          ctrl_ready;
  slot_release_t slot_release = '0;
  reg_req_t      reg_req = '0;
  reg_rsp_t      reg_rsp;

  ccm #(.SLOTS(48)) dut (.*);

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Descriptor filler
  // --------------------------------------------------------------------------
  // Fields that ccm passes on unread get values from a hash of ts, so that
  // each output descriptor can be checked whole against its own timestamp
  function automatic pkt_desc_t with_filler(pkt_desc_t d);
    logic [63:0] h;
    h            = d.ts * 64'h9E37_79B9_7F4A_7C15;
    d.rx         = h[63];
    d.bin        = h[62:57];
    d.chan       = h[56:51];
    d.aa_adv     = h[50];
    d.table_hit  = h[49];
    d.table_slot = h[48:42];
    d.rssi       = h[41:34];
    d.rx_seen    = h[33:32];
    d.rssi_a     = h[31:24];
    d.rssi_b     = h[23:16];
    d.crc        = 24'(d.ts);
    d.aa         = 32'h5000_0000 | 32'(d.slot);
    return d;
  endfunction

  // --------------------------------------------------------------------------
  // Sinks: ready patterns and output log
  // --------------------------------------------------------------------------
  int          out_file;
  int          stall_mode = 0;     // 0 always ready, 1 random
  logic [15:0] lfsr = 16'hACE1;
  longint      cycle = 0;
  logic [15:0] last_addr;
  longint      cycle_limit = 20_000_000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr  <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (stall_mode == 0) begin
      out_desc_ready <= 1'b1;
      out_pay_ready  <= 1'b1;
      ctrl_ready     <= 1'b1;
    end else begin
      out_desc_ready <= lfsr[0] & lfsr[3];
      out_pay_ready  <= lfsr[5] | lfsr[7];
      ctrl_ready     <= lfsr[9];
    end

    if (in_desc_valid && in_desc_ready)
      $fwrite(out_file, "I %0d %h\n", cycle, in_desc.ts);
    if (out_desc_valid && out_desc_ready) begin
      $fwrite(out_file, "O %0d %0d %0d %h %h %h %0d %0d %h\n", cycle, out_desc.slot, out_desc.dir,
              out_desc.event_counter, out_desc.flags, out_desc.ts, out_desc.length, out_desc.crc_ok,
              out_desc.header);
      if (out_desc != with_filler(out_desc))
        $fwrite(out_file, "D %0d %h\n", cycle, out_desc.ts);
    end
    if (out_pay_valid && out_pay_ready)
      $fwrite(out_file, "Y %h %0d\n", out_pay.data, out_pay.last);
    if (ctrl_valid && ctrl_ready)
      $fwrite(out_file, "C %0d %0d %h %0d %h\n", ctrl.slot, ctrl.dir, ctrl.event_counter,
              ctrl.length, ctrl.bytes);
    if (reg_rsp.ack)
      $fwrite(out_file, "A %h %0d %h\n", last_addr, reg_rsp.err, reg_rsp.rdata);
    if (cycle == cycle_limit) begin
      $fwrite(out_file, "X %0d\n", cycle);
      $fclose(out_file);
      $finish;
    end
  end

  // Clocks in which the held buffer is written while a released PDU leaves,
  // and clocks in which a released ciphertext word waits for the buffer's
  // shared port
  longint held_overlap = 0;
  longint held_waits   = 0;

  always @(posedge clk) begin
    if (!rst && dut.hold_write && dut.out_from_search && dut.out_state != dut.O_IDLE)
      held_overlap <= held_overlap + 1;
    if (!rst && dut.out_state == dut.O_FETCH && dut.out_from_search && !dut.release_cipher_valid
        && !(dut.out_plain && dut.fetch_word < dut.out_plain_words))
      held_waits <= held_waits + 1;
  end

  // --------------------------------------------------------------------------
  // ccm decides its AES operand loads and the AES request a clock ahead; the
  // registered decisions must be high exactly in the last step of their state
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst && dut.misc_load_resolve != (dut.fg == dut.F_RESOLVE_READ && dut.step == 7'd7))
      $fwrite(out_file, "V %0d misc_load_resolve\n", cycle);
    if (!rst && dut.misc_load_key != (dut.fg == dut.F_LTK_KEY && dut.step == 7'd5))
      $fwrite(out_file, "V %0d misc_load_key\n", cycle);
    if (!rst && dut.hold_first != (dut.fg == dut.F_HOLD && dut.step == 7'd0))
      $fwrite(out_file, "V %0d hold_first\n", cycle);
  end

  // The input FIFO takes no word when full, and the registered descriptor
  // ready admits a descriptor only with room for a whole PDU behind it and
  // never while a packet is being written
  longint fifo_peak = 0;

  always @(posedge clk) begin
    if (!rst && dut.fifo_fill > fifo_peak) fifo_peak <= dut.fifo_fill;
    if (!rst && dut.fifo_write && dut.fifo_fill == (dut.FIFO_AW + 1)'(dut.FIFO_WORDS))
      $fwrite(out_file, "Q %0d fifo_overflow\n", cycle);
    if (!rst && in_desc_ready && (dut.writing_desc || dut.writing_pay))
      $fwrite(out_file, "Q %0d desc_ready_while_writing\n", cycle);
    if (!rst && in_desc_valid && in_desc_ready
        && dut.fifo_fill > (dut.FIFO_AW + 1)'(dut.FIFO_WORDS - dut.DESC_WORDS - PDU_MAX_WORDS))
      $fwrite(out_file, "Q %0d desc_without_room\n", cycle);
  end

  // Context writes land a clock after their step, from a shift register; the
  // word written must be the one that the step selects
  logic [31:0] context_expected;
  logic        context_expected_valid;

  always @(posedge clk) begin
    context_expected_valid <= 1'b0;
    case (dut.fg)
      dut.F_CREATE_WRITE: begin
        context_expected_valid <= 1'b1;
        case (dut.step[1:0])
          2'd0: context_expected <= dut.identity_central[31:0];
          2'd1: context_expected <= {15'd0, dut.identity_central[48:32]};
          2'd2: context_expected <= dut.identity_peripheral[31:0];
          2'd3: context_expected <= {15'd0, dut.identity_peripheral[48:32]};
        endcase
      end
      dut.F_REQUEST_WRITE: begin
        context_expected_valid <= 1'b1;
        case (dut.step[2:0])
          3'd0:    context_expected <= dut.request_rand[31:0];
          3'd1:    context_expected <= dut.request_rand[63:32];
          3'd2:    context_expected <= {16'd0, dut.request_ediv};
          3'd3:    context_expected <= dut.request_skd[31:0];
          3'd4:    context_expected <= dut.request_skd[63:32];
          default: context_expected <= dut.request_iv;
        endcase
      end
      dut.F_DERIVE_WRITE: begin
        context_expected_valid <= 1'b1;
        case (dut.step[2:0])
          3'd0:    context_expected <= dut.session_key[31:0];
          3'd1:    context_expected <= dut.session_key[63:32];
          3'd2:    context_expected <= dut.session_key[95:64];
          3'd3:    context_expected <= dut.session_key[127:96];
          3'd4:    context_expected <= dut.request_iv;
          default: context_expected <= dut.iv_peripheral;
        endcase
      end
      default: ;
    endcase
    if (!rst && (dut.context_write_q != context_expected_valid
                 || (dut.context_write_q && dut.context_words[0] != context_expected)))
      $fwrite(out_file, "V %0d context_write\n", cycle);
  end

  // --------------------------------------------------------------------------
  // Read and write of one word in one clock, for the no_rw_check RAMs
  // --------------------------------------------------------------------------
  // A hit flag is set when the word addressed in a clock is also written in
  // that clock. It is checked only against the registers that take the read
  // data a clock later, or two clocks later through read_q, because reads
  // whose data is dropped may collide freely.
  logic bank_foreground_hit = 1'b0;
  logic bank_fetched_hit    = 1'b0;
  logic bank_output_hit     = 1'b0;
  logic held_search_hit     = 1'b0;
  logic held_release_hit    = 1'b0;
  logic foreground_key_read;
  logic output_plain_word;
  logic foreground_crypt_take;
  logic search_crypt_take;

  assign foreground_key_read   = dut.fg == dut.F_RESOLVE_READ || dut.fg == dut.F_LTK_READ
                                 || dut.fg == dut.F_LTK_KEY;
  assign output_plain_word     = dut.out_plain && dut.fetch_word < dut.out_plain_words;
  assign foreground_crypt_take = dut.u_crypt.fetch_word_enable != 0 || dut.u_crypt.fetch_mic_enable != 0;
  assign search_crypt_take     = dut.u_search.u_crypt.fetch_word_enable != 0
                                 || dut.u_search.u_crypt.fetch_mic_enable != 0;

  always @(posedge clk) begin
    // Hits in the address clock
    bank_foreground_hit <= !rst && dut.fifo_valid && dut.bank_write_addr == dut.fg_read_addr;
    bank_fetched_hit    <= !rst && bank_foreground_hit && !foreground_key_read;
    bank_output_hit     <= !rst && dut.fifo_valid && dut.bank_write_addr == {dut.out_bank, dut.fetch_word};
    held_search_hit     <= !rst && dut.u_search.hold_write
                           && dut.u_search.held_addr == dut.u_search.crypt_read_addr;
    // Port A carries the copy's address while hold_write is high, so a read
    // taken in that clock is of the word being written
    held_release_hit    <= !rst && dut.u_search.hold_write;

    // bank_cipher, foreground
    if (!rst && bank_foreground_hit && dut.desc_load != 0)
      $fwrite(out_file, "M %0d bank_cipher desc\n", cycle);
    if (!rst && bank_foreground_hit && foreground_crypt_take)
      $fwrite(out_file, "M %0d bank_cipher u_crypt\n", cycle);
    if (!rst && bank_foreground_hit && dut.fg == dut.F_HOLD && !dut.hold_first)
      $fwrite(out_file, "M %0d bank_cipher hold_data\n", cycle);
    // Bank words pass into fetched in other states as well, but only those
    // loaded in F_CREATE_READ and F_PLAIN_READ are used before being replaced
    if (!rst && bank_fetched_hit && (dut.fg == dut.F_CREATE_READ || dut.fg == dut.F_PLAIN_READ)
        && dut.step >= 7'd2)
      $fwrite(out_file, "M %0d bank_cipher fetched\n", cycle);

    // bank_cipher, output
    if (!rst && bank_output_hit && dut.out_desc_load != 0)
      $fwrite(out_file, "M %0d bank_cipher out_desc\n", cycle);
    if (!rst && bank_output_hit && dut.out_state == dut.O_FETCH && !dut.out_from_search && !output_plain_word)
      $fwrite(out_file, "M %0d bank_cipher out_word_q\n", cycle);

    // held_mem
    if (!rst && held_search_hit && search_crypt_take)
      $fwrite(out_file, "M %0d held_mem u_search.u_crypt\n", cycle);
    if (!rst && held_release_hit && dut.out_state == dut.O_FETCH && dut.out_from_search
        && dut.release_cipher_valid && !output_plain_word)
      $fwrite(out_file, "M %0d held_mem out_word_q\n", cycle);
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, where the DUT's ready is stable
  task automatic send_packet(pkt_desc_t d, logic [31:0] words [], int count);
    @(negedge clk);
    in_desc       = d;
    in_desc_valid = 1'b1;
    while (!in_desc_ready) @(negedge clk);
    @(negedge clk);
    in_desc_valid = 1'b0;
    for (int k = 0; k < count; k++) begin
      in_pay       = '{data: words[k], last: k == count - 1};
      in_pay_valid = 1'b1;
      while (!in_pay_ready) @(negedge clk);
      @(negedge clk);
    end
    in_pay_valid = 1'b0;
  endtask

  initial begin
    int          in_file;
    string       in_name, out_name, kind;
    int          code, value, count;
    int          slot, dir, counter, flags, header, crc_ok;
    longint      ts, until_cycle;
    logic [31:0] data;
    logic [31:0] words [];
    pkt_desc_t   d;

    if (!$value$plusargs("stim=%s", in_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    void'($value$plusargs("limit=%d", cycle_limit));
    in_file  = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open files");

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    while (!$feof(in_file)) begin
      code = $fscanf(in_file, "%s", kind);
      if (code != 1) break;
      case (kind)
        "P": begin
          code = $fscanf(in_file, "%d %d %h %h %h %h %d %d", slot, dir, counter, flags, ts,
                         header, crc_ok, count);
          words = new[count];
          for (int k = 0; k < count; k++) code = $fscanf(in_file, "%h", words[k]);
          d               = '0;
          d.slot          = 7'(slot);
          d.dir           = direction_e'(dir);
          d.event_counter = 16'(counter);
          d.flags         = 8'(flags);
          d.ts            = ts;
          d.header        = 16'(header);
          d.length        = 8'(header >> 8);
          d.crc_ok        = crc_ok[0];
          send_packet(with_filler(d), words, count);
        end
        "T": begin
          code = $fscanf(in_file, "%d", until_cycle);
          while (cycle < until_cycle) @(negedge clk);
        end
        "N": begin
          code = $fscanf(in_file, "%d", value);
          repeat (value) @(negedge clk);
        end
        "L": begin
          code = $fscanf(in_file, "%d", value);
          @(negedge clk);
          slot_release = '{valid: 1'b1, slot: 7'(value)};
          @(negedge clk);
          slot_release = '0;
        end
        "S": begin
          code = $fscanf(in_file, "%d", value);
          stall_mode = value;
        end
        "W", "R": begin
          code = $fscanf(in_file, "%h", value);
          if (kind == "W") code = $fscanf(in_file, "%h", data);
          else data = '0;
          @(negedge clk);
          last_addr = 16'(value);
          reg_req   = '{strobe: 1'b1, write: kind == "W", addr: 16'(value), wdata: data};
          @(negedge clk);
          reg_req = '0;
          repeat (REG_ACK_CYCLES + 2) @(negedge clk);
        end
        default: $fatal(1, "bad stimulus line %s", kind);
      endcase
    end

    $fwrite(out_file, "K %0d %0d\n", held_overlap, held_waits);
    $fwrite(out_file, "F %0d\n", fifo_peak);
    $fwrite(out_file, "E %0d\n", cycle);
    $fclose(out_file);
    $finish;
  end

endmodule
