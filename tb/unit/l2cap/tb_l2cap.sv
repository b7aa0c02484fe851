// ============================================================================
// tb_l2cap.sv
// L2CAP reassembly testbench driven by a stimulus file
// ============================================================================

module tb_l2cap;
  import hb_pkg::*;

  parameter int BUILD_CODE = 0;
  parameter int SLOTS      = 48;

  localparam build_e BUILD = build_e'(BUILD_CODE);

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
  slot_release_t slot_release = '0;
  logic [63:0]   ts_now = '0;
  rec_word_t     rec;
  logic          rec_valid;
  logic          rec_ready;

  l2cap #(.BUILD(BUILD), .SLOTS(SLOTS)) dut (.*);

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Downstream: ready pattern and output log
  // --------------------------------------------------------------------------
  int          out_file;
  int          stall_mode = 0;     // 0 always ready, 1 random
  logic [15:0] lfsr = 16'hACE1;
  longint      cycle = 0;
  int          descs_out = 0;
  logic        record_logged = 1'b0;
  int          cycle_limit = 2000000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ts_now <= ts_now + 64'd1;
    lfsr  <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (stall_mode == 0) begin
      out_desc_ready <= 1'b1;
      out_pay_ready  <= 1'b1;
      rec_ready      <= 1'b1;
    end else begin
      out_desc_ready <= lfsr[0] & lfsr[3];
      out_pay_ready  <= lfsr[5] | lfsr[7];
      rec_ready      <= lfsr[2] | lfsr[9];
    end

    if (cycle == longint'(cycle_limit)) begin
      $fwrite(out_file, "X cycle limit\n");
      $fclose(out_file);
      $finish;
    end

    if (rst && (in_desc_ready || in_pay_ready))
      $fwrite(out_file, "X ready in reset\n");

    if (in_desc_valid && in_desc_ready)
      $fwrite(out_file, "I %0d\n", cycle);
    if (out_desc_valid && out_desc_ready) begin
      $fwrite(out_file, "O %h\n", out_desc);
      descs_out <= descs_out + 1;
    end
    if (out_pay_valid && out_pay_ready)
      $fwrite(out_file, "Y %h %0d\n", out_pay.data, out_pay.last);

    // Descriptors accepted when a record is first offered
    if (rec_valid && !record_logged) begin
      $fwrite(out_file, "Q %0d\n", descs_out);
      record_logged <= 1'b1;
    end
    if (rec_valid && rec_ready) begin
      $fwrite(out_file, "R %h %0d\n", rec.data, rec.last);
      if (rec.last) record_logged <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int gap_mode = 0;

  task automatic input_gap();
    if (gap_mode != 0)
      while (lfsr[4] & lfsr[11]) @(negedge clk);
  endtask

  initial begin
    int          in_file;
    string       in_name, out_name, kind;
    int          code, count, value;
    pkt_desc_t   d;
    logic [31:0] data;

    if (!$value$plusargs("stim=%s", in_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    void'($value$plusargs("cycles=%d", cycle_limit));
    in_file  = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open files");

    repeat (3) @(posedge clk);
    rst <= 1'b0;

    while (!$feof(in_file)) begin
      code = $fscanf(in_file, "%s", kind);
      if (code != 1) break;
      case (kind)
        // Packet: descriptor, then its payload words
        "P": begin
          code = $fscanf(in_file, "%h %d", d, count);
          @(negedge clk);
          input_gap();
          in_desc       <= d;
          in_desc_valid <= 1'b1;
          do @(posedge clk); while (!in_desc_ready);
          @(negedge clk);
          in_desc_valid <= 1'b0;
          for (int k = 0; k < count; k++) begin
            code = $fscanf(in_file, "%h", data);
            if (gap_mode != 0 && (lfsr[4] & lfsr[11])) begin
              in_pay_valid <= 1'b0;
              input_gap();
            end
            in_pay       <= '{data: data, last: k == count - 1};
            in_pay_valid <= 1'b1;
            do @(posedge clk); while (!in_pay_ready);
            @(negedge clk);
          end
          in_pay_valid <= 1'b0;
        end

        "L": begin
          code = $fscanf(in_file, "%d", value);
          @(negedge clk);
          slot_release <= '{valid: 1'b1, slot: SLOT_W'(value)};
          @(negedge clk);
          slot_release <= '0;
        end

        "N": begin
          code = $fscanf(in_file, "%d", count);
          repeat (count) @(posedge clk);
        end

        "S": begin
          code = $fscanf(in_file, "%d", value);
          stall_mode = value;
        end

        "G": begin
          code = $fscanf(in_file, "%d", value);
          gap_mode = value;
        end

        // Wait until the unit is idle, then log its free pages
        "F": begin
          do @(negedge clk); while (!in_desc_ready);
          $fwrite(out_file, "F %0d\n", dut.free_count);
        end

        // Reset, with the first descriptor offered as it ends
        "Z": begin
          @(negedge clk);
          rst <= 1'b1;
          repeat (4) @(negedge clk);
          rst <= 1'b0;
        end

        default: $fatal(1, "unknown stimulus %s", kind);
      endcase
    end

    do @(negedge clk); while (!in_desc_ready);
    repeat (20) @(posedge clk);
    $fwrite(out_file, "E %0d\n", cycle);
    $fclose(out_file);
    $finish;
  end

endmodule
