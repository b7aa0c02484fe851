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

  output logic          aes_request,
  output logic          aes_same,
  output logic [127:0]  aes_key,
  output logic [127:0]  aes_block,
  input  logic          aes_started,
  input  logic          aes_done,
  input  logic [127:0]  aes_result
);

  typedef enum logic [2:0] {
    C_IDLE,
    C_MIC_KEYSTREAM,
    C_MAC_B0,
    C_MAC_B1,
    C_KEYSTREAM,
    C_MAC_DATA,
    C_CHECK
  } crypt_state_e;

  crypt_state_e state;
  logic         screen_only;
  logic [103:0] nonce;
  logic [7:0]   header_aad;
  logic [7:0]   plain_length;
  logic [4:0]   blocks;
  logic [4:0]   index;
  logic [AW-1:0] pdu_base;
  logic [127:0] mac;
  logic [31:0]  mic_keystream;

  // --------------------------------------------------------------------------
  // Word fetch, five cipher words a block or the two MIC words
  // --------------------------------------------------------------------------
  logic [2:0]    fetch_count;
  logic [2:0]    fetch_next;
  logic [2:0]    fetch_slot;
  logic          fetch_valid;
  logic          fetch_mic;
  logic [AW-1:0] fetch_addr;
  logic [31:0]   words [5];
  logic [63:0]   mic_words;
  logic          start_block_fetch;

  assign read_addr = fetch_addr;

  always_ff @(posedge clk) begin
    fetch_valid <= 1'b0;
    if (fetch_count != 0) begin
      fetch_addr  <= fetch_addr + 1'b1;
      fetch_count <= fetch_count - 1'b1;
      fetch_next  <= fetch_next + 1'b1;
      fetch_slot  <= fetch_next;
      fetch_valid <= 1'b1;
    end
    if (fetch_valid) begin
      if (fetch_mic) mic_words[32 * fetch_slot[0] +: 32] <= read_data;
      else           words[fetch_slot] <= read_data;
    end

    if (state == C_IDLE && start) begin
      fetch_next  <= '0;
      fetch_mic   <= !screen;
      fetch_count <= screen ? 3'd5 : 3'd2;
      fetch_addr  <= screen ? base : base + AW'(8'(length - 8'd2) >> 2);
    end else if (start_block_fetch) begin
      fetch_next  <= '0;
      fetch_mic   <= 1'b0;
      fetch_count <= 3'd5;
      fetch_addr  <= pdu_base + AW'({index, 2'b00});
    end
    if (rst) fetch_count <= '0;
  end

  // --------------------------------------------------------------------------
  // Blocks
  // --------------------------------------------------------------------------
  function automatic logic [127:0] counter_block(logic [103:0] n, logic [4:0] i);
    return {8'h01, n, 8'h00, 3'b000, i};
  endfunction

  // Bytes of the coming keystream block that carry plaintext
  logic [15:0]  byte_mask;
  logic [8:0]   mask_left;

  function automatic logic [15:0] mask_of(logic [8:0] left);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) mask[j] = 9'(j) < left;
    return mask;
  endfunction

  logic [127:0] keystream;
  logic [4:0]   remaining;
  logic [127:0] plain;
  logic [159:0] plain_words;
  logic [15:0]  carry;

  assign keystream = aes_result;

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
      end else if (b < 2 && index != 5'd1) begin
        out_byte = carry[8 * b +: 8];
      end
      plain_words[8 * b +: 8] = out_byte;
    end
  end

  assign remaining = blocks - index;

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
    if (state == C_KEYSTREAM && aes_done && !screen_only) begin
      write_words <= plain_words;
      write_slot  <= '0;
      write_count <= (remaining == 0) ? 3'd5 : 3'd4;
      write_addr  <= pdu_base + AW'({index - 1'b1, 2'b00});
    end
    if (rst) write_count <= '0;
  end

  // --------------------------------------------------------------------------
  // Received MIC
  // --------------------------------------------------------------------------
  logic [31:0] received_mic;

  always_comb begin
    logic [1:0] offset;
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

  always_comb begin
    start_block_fetch = 1'b0;
    if (state == C_MAC_B1 && aes_done && blocks != 0) start_block_fetch = 1'b1;
    if (state == C_MAC_DATA && aes_done && remaining != 0) start_block_fetch = 1'b1;
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (aes_started) begin
      aes_request <= 1'b0;
      aes_same    <= 1'b1;
    end

    case (state)
      C_IDLE: if (start) begin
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
        first_plain  <= '0;
        if (length < 8'd4 || (screen && length == 8'd4)) begin
          done <= 1'b1;
        end else if (screen) begin
          index       <= 5'd1;
          state       <= C_MIC_KEYSTREAM;
          aes_request <= 1'b1;
          aes_block   <= {8'h01, counter[7:0], counter[15:8], counter[23:16], counter[31:24],
                          central, counter[38:32],
                          iv[7:0], iv[15:8], iv[23:16], iv[31:24],
                          iv[39:32], iv[47:40], iv[55:48], iv[63:56], 16'h0001};
        end else begin
          index       <= 5'd0;
          state       <= C_MIC_KEYSTREAM;
          aes_request <= 1'b1;
          aes_block   <= {8'h01, counter[7:0], counter[15:8], counter[23:16], counter[31:24],
                          central, counter[38:32],
                          iv[7:0], iv[15:8], iv[23:16], iv[31:24],
                          iv[39:32], iv[47:40], iv[55:48], iv[63:56], 16'h0000};
        end
      end

      // S0 for the MIC, or S1 alone for a screen
      C_MIC_KEYSTREAM: if (aes_done) begin
        if (screen_only) begin
          first_plain <= plain;
          done        <= 1'b1;
          state       <= C_IDLE;
        end else begin
          mic_keystream <= aes_result[127:96];
          aes_block     <= {8'h49, nonce, 8'h00, plain_length};
          aes_request   <= 1'b1;
          state         <= C_MAC_B0;
        end
      end

      C_MAC_B0: if (aes_done) begin
        aes_block   <= aes_result ^ {8'h00, 8'h01, header_aad, 104'h0};
        aes_request <= 1'b1;
        state       <= C_MAC_B1;
      end

      C_MAC_B1: if (aes_done) begin
        mac <= aes_result;
        if (blocks == 0) begin
          state <= C_CHECK;
        end else begin
          index       <= 5'd1;
          aes_block   <= counter_block(nonce, 5'd1);
          aes_request <= 1'b1;
          byte_mask   <= mask_of(mask_left);
          state       <= C_KEYSTREAM;
        end
      end

      C_KEYSTREAM: if (aes_done) begin
          if (index == 5'd1) first_plain <= plain;
          carry       <= plain_words[128 +: 16];
          aes_block   <= mac ^ plain;
          aes_request <= 1'b1;
          state       <= C_MAC_DATA;
      end

      C_MAC_DATA: if (aes_done) begin
        mac <= aes_result;
        if (remaining == 0) begin
          state <= C_CHECK;
        end else begin
          index       <= index + 1'b1;
          aes_block   <= counter_block(nonce, index + 1'b1);
          aes_request <= 1'b1;
          byte_mask   <= mask_of(mask_left - 9'd16);
          mask_left   <= mask_left - 9'd16;
          state       <= C_KEYSTREAM;
        end
      end

      C_CHECK: if (write_count == 0) begin
        mic_ok <= (mac[127:96] ^ mic_keystream) == received_mic;
        done   <= 1'b1;
        state  <= C_IDLE;
      end

      default: state <= C_IDLE;
    endcase

    if (rst) begin
      state       <= C_IDLE;
      aes_request <= 1'b0;
    end
  end

endmodule
