// ============================================================================
// ccm_crypt.sv
// CCM decryption and MIC check of one PDU
// ============================================================================

module ccm_crypt #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  input  logic          screen,
  input  logic [127:0]  key,
  input  logic [63:0]   iv,
  input  logic [38:0]   counter,
  input  logic          central,
  input  logic [7:0]    header,
  input  logic [7:0]    length,
  input  logic [AW-1:0] base,
  output logic          done,
  output logic          mic_ok,
  output logic [127:0]  first_plain,

  output logic [AW-1:0] read_addr,
  input  logic [31:0]   read_data,
  output logic          write,
  output logic [AW-1:0] write_addr,
  output logic [31:0]   write_data,

  output logic [1:0]    aes_request,
  output logic          aes_same,
  output logic [127:0]  aes_key,
  output logic [127:0]  aes_mac_block,
  output logic [127:0]  aes_stream_block,
  input  logic [1:0]    aes_started,
  input  logic [1:0]    aes_done,
  input  logic [127:0]  aes_result
);

  localparam int MAC    = 0;
  localparam int STREAM = 1;

  typedef enum logic [2:0] {
    M_IDLE,
    M_B0,
    M_B1,
    M_WAIT_PLAIN,
    M_DATA,
    M_CHECK
  } mac_state_e;

  mac_state_e   mac_state;
  logic         busy;
  logic         screen_only;
  logic [103:0] nonce;
  logic [7:0]   header_aad;
  logic [7:0]   plain_length;
  logic [4:0]   blocks;
  logic [AW-1:0] pdu_base;
  logic [127:0] mac;
  logic [4:0]   mac_index;
  logic [31:0]  mic_keystream;
  logic         mic_ready;

  function automatic logic [127:0] counter_block(logic [103:0] n, logic [4:0] i);
    return {8'h01, n, 8'h00, 3'b000, i};
  endfunction

  function automatic logic [15:0] mask_of(logic [8:0] left);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) mask[j] = 9'(j) < left;
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Keystream blocks, S0 whenever the next block would have to wait
  // --------------------------------------------------------------------------
  logic [4:0]   stream_index;
  logic [4:0]   stream_following;
  logic [4:0]   stream_left;
  logic [4:0]   stream_block_index;
  logic         stream_flight;
  logic         stream_mic;
  logic         mic_issued;
  logic [127:0] keystream;
  logic [4:0]   keystream_index;
  logic         keystream_valid;

  // --------------------------------------------------------------------------
  // Word fetch, five cipher words a block or the two MIC words
  // --------------------------------------------------------------------------
  logic [2:0]    fetch_count;
  logic [2:0]    fetch_next;
  logic [2:0]    fetch_slot;
  logic          fetch_valid;
  logic          fetch_mic;
  logic [AW-1:0] fetch_addr;
  logic [4:0]    fetch_index;
  logic [31:0]   words [5];
  logic          words_ready;
  logic          words_loading;
  logic [63:0]   mic_words;
  logic          plain_take;

  assign read_addr = fetch_addr;

  // Destination enables, decoded with the address a clock before the data,
  // because the data comes straight from a block RAM's output
  logic [4:0] fetch_word_enable;
  logic [1:0] fetch_mic_enable;

  always_ff @(posedge clk) begin
    fetch_valid       <= 1'b0;
    fetch_word_enable <= '0;
    fetch_mic_enable  <= '0;
    if (fetch_count != 0) begin
      fetch_addr  <= fetch_addr + 1'b1;
      fetch_count <= fetch_count - 1'b1;
      fetch_next  <= fetch_next + 1'b1;
      fetch_slot  <= fetch_next;
      fetch_valid <= 1'b1;
      if (fetch_mic) fetch_mic_enable[fetch_next[0]] <= 1'b1;
      else           fetch_word_enable[fetch_next]   <= 1'b1;
    end
    for (int k = 0; k < 2; k++)
      if (fetch_mic_enable[k]) mic_words[32 * k +: 32] <= read_data;
    for (int k = 0; k < 5; k++)
      if (fetch_word_enable[k]) words[k] <= read_data;
    if (fetch_valid) begin
      if (!fetch_mic) begin
        if (fetch_slot == 3'd4) begin
          words_ready   <= 1'b1;
          words_loading <= 1'b0;
        end
      end
    end
    if (plain_take) words_ready <= 1'b0;

    if (!busy && start) begin
      fetch_next    <= '0;
      fetch_mic     <= !screen;
      fetch_count   <= screen ? 3'd5 : 3'd2;
      fetch_addr    <= screen ? base : base + AW'(8'(length - 8'd2) >> 2);
      fetch_index   <= 5'd1;
      words_ready   <= 1'b0;
      words_loading <= screen;
    end else if (busy && fetch_count == 0 && !words_ready && !words_loading && !screen_only
                 && fetch_index <= blocks) begin
      fetch_next    <= '0;
      fetch_mic     <= 1'b0;
      fetch_count   <= 3'd5;
      fetch_addr    <= pdu_base + AW'({fetch_index - 1'b1, 2'b00});
      fetch_index   <= fetch_index + 1'b1;
      words_loading <= 1'b1;
    end
    if (rst) begin
      fetch_count   <= '0;
      words_ready   <= 1'b0;
      words_loading <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Plaintext of a keystream block
  // --------------------------------------------------------------------------
  logic [15:0]  byte_mask;
  logic [8:0]   mask_left;
  logic [127:0] plain;
  logic [159:0] plain_words;
  logic [15:0]  carry;
  logic [127:0] plain_block;
  logic         plain_valid;

  always_comb begin
    logic [7:0] cipher_byte;
    logic [7:0] out_byte;
    plain       = '0;
    plain_words = '0;
    for (int b = 0; b < 20; b++) begin
      cipher_byte = words[b / 4][8 * (b % 4) +: 8];
      out_byte    = cipher_byte;
      if (b >= 2 && b < 18) begin
        if (byte_mask[b - 2]) begin
          out_byte = cipher_byte ^ keystream[127 - 8 * (b - 2) -: 8];
          plain[127 - 8 * (b - 2) -: 8] = out_byte;
        end
      end else if (b < 2 && keystream_index != 5'd1) begin
        out_byte = carry[8 * b +: 8];
      end
      plain_words[8 * b +: 8] = out_byte;
    end
  end

  // A keystream block becomes plaintext once its words are in and the MAC
  // chain has taken the block before.
  assign plain_take = busy && keystream_valid && words_ready
                      && (screen_only || !plain_valid);

  // The next keystream block is requested in the clock of a done when the
  // block just done will become plaintext in the clock after.
  logic       stream_idle;
  logic       stream_data_done;
  logic [4:0] stream_next;
  logic       stream_more;
  logic       keystream_free;

  assign stream_data_done = aes_done[STREAM] && !stream_mic;
  assign stream_idle      = !aes_request[STREAM] && (!stream_flight || aes_done[STREAM]);
  assign stream_next      = stream_data_done ? stream_following : stream_index;
  assign stream_more      = stream_data_done ? stream_left[4:1] != 0 : stream_left != 0;
  assign keystream_free   = stream_data_done ? !plain_valid && words_ready && !screen_only
                                             : !keystream_valid || plain_take;

  // Only the counter of a keystream block changes during a PDU
  assign aes_stream_block = counter_block(nonce, stream_block_index);

  // --------------------------------------------------------------------------
  // Plaintext write, four words a block and the fifth after the last block
  // --------------------------------------------------------------------------
  logic [159:0] write_words;
  logic [2:0]   write_count;
  logic [2:0]   write_slot;

  always_ff @(posedge clk) begin
    write <= 1'b0;
    if (write_count != 0) begin
      write       <= 1'b1;
      write_data  <= write_words[32 * write_slot +: 32];
      write_slot  <= write_slot + 1'b1;
      write_count <= write_count - 1'b1;
      if (write_slot != 0) write_addr <= write_addr + 1'b1;
    end
    if (plain_take && !screen_only) begin
      write_words <= plain_words;
      write_slot  <= '0;
      write_count <= (keystream_index == blocks) ? 3'd5 : 3'd4;
      write_addr  <= pdu_base + AW'({keystream_index - 1'b1, 2'b00});
    end
    if (rst) write_count <= '0;
  end

  // --------------------------------------------------------------------------
  // Received MIC
  // --------------------------------------------------------------------------
  logic [31:0] received_mic;

  always_comb begin
    logic [1:0]  offset;
    logic [63:0] shifted;
    offset       = 2'(plain_length + 8'd2);
    shifted      = mic_words >> (8 * offset);
    received_mic = {shifted[7:0], shifted[15:8], shifted[23:16], shifted[31:24]};
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [127:0] key_held;

  assign aes_key = key_held;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (aes_started != 0) aes_same <= 1'b1;
    for (int k = 0; k < 2; k++)
      if (aes_started[k]) aes_request[k] <= 1'b0;

    // Start
    if (!busy && start) begin
      key_held     <= key;
      aes_same     <= 1'b0;
      nonce        <= {counter[7:0], counter[15:8], counter[23:16], counter[31:24],
                       central, counter[38:32],
                       iv[7:0], iv[15:8], iv[23:16], iv[31:24],
                       iv[39:32], iv[47:40], iv[55:48], iv[63:56]};
      header_aad   <= header & 8'hE3;
      plain_length <= length - 8'd4;
      mask_left    <= 9'(length) - 9'd4;
      byte_mask    <= mask_of(9'(length) - 9'd4);
      blocks       <= 5'((9'(length) + 9'd11) >> 4);
      pdu_base     <= base;
      screen_only  <= screen;
      carry        <= '0;
      mic_ok       <= 1'b0;
      mic_ready    <= 1'b0;
      first_plain  <= '0;
      plain_valid  <= 1'b0;
      keystream_valid <= 1'b0;
      stream_flight   <= 1'b0;
      mic_issued      <= screen;
      if (length < 8'd4 || (screen && length == 8'd4)) begin
        done <= 1'b1;
      end else begin
        busy         <= 1'b1;
        mac_state    <= screen ? M_IDLE : M_B0;
        stream_index     <= 5'd1;
        stream_following <= 5'd2;
        stream_left      <= screen ? 5'd1 : 5'((9'(length) + 9'd11) >> 4);
      end
    end

    // Keystream results and requests
    if (aes_done[STREAM]) begin
      stream_flight <= 1'b0;
      if (stream_mic) begin
        mic_keystream <= aes_result[127:96];
        mic_ready     <= 1'b1;
      end else begin
        keystream        <= aes_result;
        keystream_index  <= stream_index;
        keystream_valid  <= 1'b1;
        stream_index     <= stream_following;
        stream_following <= stream_following + 1'b1;
        stream_left      <= stream_left - 1'b1;
      end
    end

    if (busy && stream_idle) begin
      if (keystream_free && stream_more) begin
        stream_block_index  <= stream_next;
        aes_request[STREAM] <= 1'b1;
        stream_flight       <= 1'b1;
        stream_mic          <= 1'b0;
      end else if (!mic_issued) begin
        stream_block_index  <= 5'd0;
        aes_request[STREAM] <= 1'b1;
        stream_flight       <= 1'b1;
        stream_mic          <= 1'b1;
        mic_issued          <= 1'b1;
      end
    end

    if (plain_take) begin
      keystream_valid <= 1'b0;
      carry           <= plain_words[128 +: 16];
      byte_mask       <= mask_of(mask_left - 9'd16);
      mask_left       <= mask_left - 9'd16;
      if (keystream_index == 5'd1) first_plain <= plain;
      if (screen_only) begin
        first_plain <= plain;
        done        <= 1'b1;
        busy        <= 1'b0;
      end else begin
        plain_block <= plain;
        plain_valid <= 1'b1;
      end
    end

    // CBC-MAC chain
    case (mac_state)
      M_B0: begin
        aes_mac_block    <= {8'h49, nonce, 8'h00, plain_length};
        aes_request[MAC] <= 1'b1;
        mac_index        <= '0;
        mac_state        <= M_B1;
      end

      M_B1: if (aes_done[MAC]) begin
        aes_mac_block    <= aes_result ^ {8'h00, 8'h01, header_aad, 104'h0};
        aes_request[MAC] <= 1'b1;
        mac_state        <= M_DATA;
      end

      // The next block is loaded on every result, so its 128 enables come from
      // the result alone. No MAC request is in flight here, and the load is
      // unused when the chain ends or waits for plaintext.
      M_DATA: if (aes_done[MAC]) begin
        mac           <= aes_result;
        aes_mac_block <= aes_result ^ plain_block;
        if (mac_index == blocks) begin
          mac_state <= M_CHECK;
        end else if (plain_valid) begin
          aes_request[MAC] <= 1'b1;
          plain_valid      <= 1'b0;
          mac_index        <= mac_index + 1'b1;
        end else begin
          mac_state <= M_WAIT_PLAIN;
        end
      end

      M_WAIT_PLAIN: if (plain_valid) begin
        aes_mac_block    <= mac ^ plain_block;
        aes_request[MAC] <= 1'b1;
        plain_valid      <= 1'b0;
        mac_index        <= mac_index + 1'b1;
        mac_state        <= M_DATA;
      end

      M_CHECK: if (mic_ready && write_count == 0 && !write) begin
        mic_ok    <= (mac[127:96] ^ mic_keystream) == received_mic;
        done      <= 1'b1;
        busy      <= 1'b0;
        mac_state <= M_IDLE;
      end

      default: ;
    endcase

    if (rst) begin
      busy        <= 1'b0;
      mac_state   <= M_IDLE;
      aes_request <= '0;
    end
  end

endmodule
