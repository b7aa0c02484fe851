// ============================================================================
// aes128.sv
// AES-128 encryption, two interleaved blocks
// ============================================================================

module aes128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   tag,
  input  logic         same_key,
  input  logic [127:0] key,
  input  logic [127:0] block,
  output logic         ready,
  output logic         done,
  output logic [1:0]   done_tag,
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

  function automatic logic [31:0] rotated(logic [127:0] k);
    return {k[23:0], k[31:24]};
  endfunction

  // --------------------------------------------------------------------------
  // S-boxes: sixteen for the state, four for the key schedule
  // --------------------------------------------------------------------------
  // A lookup takes two clocks, the RAM's address register and a fabric
  // register after its 4.3 ns clock-to-output. Each clock therefore serves
  // the other of two independent blocks (lanes).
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

  // --------------------------------------------------------------------------
  // Launch register
  // --------------------------------------------------------------------------
  // start must be registered by the requester from ready of the clock before,
  // and is never asserted on two clocks in a row. same_key states that key is
  // the key of the client's block before.
  logic         launch_valid;
  logic [1:0]   launch_tag;
  logic         launch_same;
  logic [127:0] launch_key;
  logic [127:0] launch_first;

  // --------------------------------------------------------------------------
  // Lane contexts
  // --------------------------------------------------------------------------
  // The lane whose S-box outputs are in state_sub works in this clock (M),
  // the other one waits for its lookups (S). The contexts swap every clock.
  typedef struct packed {
    logic         valid;
    logic         prepare;
    logic [3:0]   round;
    logic [1:0]   tag;
    logic [127:0] key;
    logic [127:0] first;
  } lane_t;

  lane_t lane_m;
  lane_t lane_s;
  logic  phase;

  // First round key of the last new key, and the client (tag[1]) it belongs
  // to. Only the lane of the latest new key writes it, so a slower expansion
  // of an older key cannot overwrite it.
  logic [127:0] cache_key;
  logic         cache_valid;
  logic         cache_owner;
  logic         cache_writer;

  logic         launching;
  logic         hit;
  logic         finishing;
  logic [127:0] next_key;
  logic [127:0] next_state;

  assign ready      = !launch_valid || !lane_m.valid;
  assign launching  = launch_valid && !lane_m.valid;
  assign hit        = launch_same && cache_valid && cache_owner == launch_tag[1];
  assign finishing  = lane_m.valid && !lane_m.prepare && lane_m.round == 4'd10;
  assign next_key   = expand(lane_m.key, key_sub, lane_m.prepare ? 8'h01 : rcon_of(lane_m.round));
  assign next_state = mix_columns(shift_rows(state_sub)) ^ lane_m.key;

  always_comb begin
    state_addr = next_state;
    key_addr   = rotated(next_key);
    if (launching) begin
      state_addr = launch_first;
      key_addr   = rotated(hit ? cache_key : launch_key);
    end else if (lane_m.prepare) begin
      state_addr = lane_m.first;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      launch_valid <= 1'b1;
      launch_tag   <= tag;
      launch_same  <= same_key;
      launch_key   <= key;
      launch_first <= block ^ key;
    end else if (launching) begin
      launch_valid <= 1'b0;
    end

    done   <= 1'b0;
    phase  <= !phase;
    lane_m <= lane_s;
    lane_s <= lane_m;

    // New block
    if (launching) begin
      lane_s.valid   <= 1'b1;
      lane_s.prepare <= !hit;
      lane_s.round   <= 4'd1;
      lane_s.tag     <= launch_tag;
      lane_s.key     <= hit ? cache_key : launch_key;
      lane_s.first   <= launch_first;
      if (!hit) begin
        cache_valid  <= 1'b0;
        cache_owner  <= launch_tag[1];
        cache_writer <= phase;
      end

    // First round key of a new key
    end else if (lane_m.valid && lane_m.prepare) begin
      lane_s.prepare <= 1'b0;
      lane_s.key     <= next_key;
      if (cache_writer == phase) begin
        cache_key   <= next_key;
        cache_valid <= 1'b1;
      end

    // Rounds
    end else if (lane_m.valid) begin
      lane_s.key   <= next_key;
      lane_s.round <= lane_m.round + 1'b1;
      if (finishing) begin
        lane_s.valid <= 1'b0;
        done         <= 1'b1;
        done_tag     <= lane_m.tag;
        result       <= shift_rows(state_sub) ^ lane_m.key;
      end
    end

    if (rst) begin
      launch_valid   <= 1'b0;
      lane_m.valid   <= 1'b0;
      lane_m.prepare <= 1'b0;
      lane_s.valid   <= 1'b0;
      lane_s.prepare <= 1'b0;
      cache_valid    <= 1'b0;
      phase          <= 1'b0;
      done           <= 1'b0;
    end
  end

endmodule
