// ============================================================================
// aes128.sv
// AES-128 encryption, a round every other clock
// ============================================================================

module aes128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         same_key,
  input  logic [127:0] key,
  input  logic [127:0] block,
  output logic         busy,
  output logic         done,
  output logic [127:0] result
);

  // --------------------------------------------------------------------------
  // Round functions, byte 0 in bits 127:120, column-major state
  // --------------------------------------------------------------------------
  function automatic logic [7:0] xtime(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [127:0] shift_rows(logic [127:0] s);
    logic [127:0] shifted;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        shifted[127 - 8 * (4 * c + r) -: 8] = s[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
    return shifted;
  endfunction

  function automatic logic [127:0] mix_columns(logic [127:0] s);
    logic [7:0]   a0, a1, a2, a3;
    logic [127:0] mixed;
    for (int c = 0; c < 4; c++) begin
      a0 = s[127 - 32 * c -: 8];
      a1 = s[119 - 32 * c -: 8];
      a2 = s[111 - 32 * c -: 8];
      a3 = s[103 - 32 * c -: 8];
      mixed[127 - 32 * c -: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
      mixed[119 - 32 * c -: 8] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
      mixed[111 - 32 * c -: 8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
      mixed[103 - 32 * c -: 8] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
    end
    return mixed;
  endfunction

  // Next round key from the key and the S-boxes of its rotated last word
  function automatic logic [127:0] expand(logic [127:0] k, logic [31:0] substituted, logic [7:0] rcon);
    logic [31:0] t, w0, w1, w2, w3;
    t  = substituted ^ {rcon, 24'd0};
    w0 = k[127:96] ^ t;
    w1 = k[95:64] ^ w0;
    w2 = k[63:32] ^ w1;
    w3 = k[31:0] ^ w2;
    return {w0, w1, w2, w3};
  endfunction

  function automatic logic [7:0] rcon_of(logic [3:0] round);
    case (round)
      4'd1:    return 8'h02;
      4'd2:    return 8'h04;
      4'd3:    return 8'h08;
      4'd4:    return 8'h10;
      4'd5:    return 8'h20;
      4'd6:    return 8'h40;
      4'd7:    return 8'h80;
      4'd8:    return 8'h1B;
      4'd9:    return 8'h36;
      default: return 8'h00;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // S-boxes: sixteen for the state, four for the key schedule
  // --------------------------------------------------------------------------
  // The S-boxes are block RAMs whose address registers hold the state between
  // rounds. A round in one clock was tried and missed 117 MHz by the RAMs'
  // 4.3 ns clock-to-output, so their output registers are used as well.
  logic [127:0] state_addr;
  logic [127:0] state_sub;
  logic [31:0]  key_addr;
  logic [31:0]  key_sub;

  for (genvar g = 0; g < 8; g++) begin : g_state_sbox
    aes_sbox u_sbox (
      .clk,
      .addr_a (state_addr[16 * g +: 8]),
      .addr_b (state_addr[16 * g + 8 +: 8]),
      .data_a (state_sub[16 * g +: 8]),
      .data_b (state_sub[16 * g + 8 +: 8])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_key_sbox
    aes_sbox u_sbox (
      .clk,
      .addr_a (key_addr[16 * g +: 8]),
      .addr_b (key_addr[16 * g + 8 +: 8]),
      .data_a (key_sub[16 * g +: 8]),
      .data_b (key_sub[16 * g + 8 +: 8])
    );
  end

  function automatic logic [31:0] rotated(logic [127:0] k);
    return {k[23:0], k[31:24]};
  endfunction

  // --------------------------------------------------------------------------
  // Iteration, a round every other clock
  // --------------------------------------------------------------------------
  // An S-box lookup takes two clocks, the address and the output register.
  // The addresses are taken on the clocks where phase is set, and the
  // addresses taken in between are ignored. A block under the key of the
  // block before (same_key) starts from the cached first round key, and a
  // new key takes one round time more to expand it.
  logic [127:0] round_key;
  logic [127:0] cached_first;
  logic         cached;
  logic [127:0] first_state;
  logic [3:0]   round;
  logic         prepare;
  logic         phase;
  logic         hit;
  logic [127:0] next_key;
  logic [127:0] next_state;

  assign hit        = cached && same_key;
  assign next_key   = expand(round_key, key_sub, prepare ? 8'h01 : rcon_of(round));
  assign next_state = mix_columns(shift_rows(state_sub)) ^ round_key;

  always_comb begin
    state_addr = next_state;
    key_addr   = rotated(next_key);
    if (start && !busy) begin
      state_addr = block ^ key;
      key_addr   = rotated(hit ? cached_first : key);
    end else if (prepare) begin
      state_addr = first_state;
    end
  end

  always_ff @(posedge clk) begin
    done  <= 1'b0;
    phase <= !phase;
    if (start && !busy) begin
      busy        <= 1'b1;
      phase       <= 1'b0;
      first_state <= block ^ key;
      cached      <= 1'b1;
      prepare     <= !hit;
      round_key   <= hit ? cached_first : key;
      round       <= 4'd1;
    end else if (busy && phase) begin
      if (prepare) begin
        prepare      <= 1'b0;
        round_key    <= next_key;
        cached_first <= next_key;
      end else begin
        round_key <= next_key;
        round     <= round + 1'b1;
        if (round == 4'd10) begin
          busy   <= 1'b0;
          done   <= 1'b1;
          result <= shift_rows(state_sub) ^ round_key;
        end
      end
    end
    if (rst) begin
      busy    <= 1'b0;
      prepare <= 1'b0;
      cached  <= 1'b0;
      phase   <= 1'b0;
    end
  end

endmodule
