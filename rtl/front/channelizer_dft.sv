// ============================================================================
// channelizer_dft.sv
// Channelizer 11-point DFTs and bin reordering
// ============================================================================

module channelizer_dft
  import hb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    frame_done,
  input  logic [2:0]              frame_index,
  input  logic [TS_W-1:0]         frame_ts,

  input  logic                    write,
  input  logic [1:0]              write_row,
  input  logic [3:0]              write_column,
  input  logic [2:0]              write_rotation,
  input  logic                    write_last,
  input  logic signed [16:0]      write_i,
  input  logic signed [16:0]      write_q,

  output bin_stream_t             out
);

  /* verilator lint_off UNUSEDPARAM */
  `include "channelizer_coeffs.svh"
  /* verilator lint_on UNUSEDPARAM */

  localparam int Y_W     = 17;
  localparam int PRE_W   = 18;
  localparam int CONST_W = 18;
  localparam int ACC_W   = 38;
  localparam int OUTPUT_SHIFT = 19;
  localparam logic signed [CONST_W-1:0] UNITY = 18'sd65536;

  // Bin m with m = m1 mod 4 and m = m2 mod 11
  function automatic logic [5:0] crt_index(logic [1:0] row, logic [3:0] column);
    logic [5:0] table_out;
    table_out = '0;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 11; c++)
        if (row == 2'(r) && column == 4'(c))
          table_out = 6'((33 * r + 12 * c) % BINS);
    return table_out;
  endfunction

  // ==========================================================================
  // Frame timestamps
  // ==========================================================================
  logic [TS_W-1:0] ts_table [8];

  always_ff @(posedge clk)
    if (frame_done)
      ts_table[frame_index] <= frame_ts;

  // ==========================================================================
  // Transpose buffer
  // ==========================================================================
  // Four-point outputs land by row and are read back a row at a time. Two
  // frames alternate between the halves.
  (* no_rw_check, ram_style = "block" *) logic [2*Y_W-1:0] transpose [128];
  logic [2*Y_W-1:0] transpose_data;

  logic       load_active;
  logic [1:0] load_row;
  logic [3:0] load_column;
  logic [2:0] load_rotation;

  always_ff @(posedge clk)
    if (write)
      transpose[{write_rotation[0], write_row, write_column}] <= {write_i, write_q};

  always_ff @(posedge clk)
    transpose_data <= transpose[{load_rotation[0], load_row, load_column}];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_row    <= '0;
      load_column <= '0;
    end else if (write_last) begin
      load_active <= 1'b1;
      load_row    <= '0;
      load_column <= '0;
    end else if (load_active) begin
      if (load_column == 4'd10) begin
        load_column <= '0;
        load_row    <= load_row + 2'd1;
        load_active <= load_row != 2'd3;
      end else begin
        load_column <= load_column + 4'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (write_last)
      load_rotation <= write_rotation;

  // ==========================================================================
  // Operand staging
  // ==========================================================================
  logic                   fetch_valid;
  logic [1:0]             fetch_row;
  logic [3:0]             fetch_column;
  logic [2:0]             fetch_rotation;
  logic signed [Y_W-1:0]  stage_i [11];
  logic signed [Y_W-1:0]  stage_q [11];
  logic                   stage_ready;
  logic [1:0]             stage_row;
  logic [2:0]             stage_rotation;

  always_ff @(posedge clk) begin
    fetch_valid    <= !rst && load_active;
    fetch_row      <= load_row;
    fetch_column   <= load_column;
    fetch_rotation <= load_rotation;

    if (fetch_valid) begin
      stage_i[fetch_column] <= transpose_data[2*Y_W-1:Y_W];
      stage_q[fetch_column] <= transpose_data[Y_W-1:0];
    end
    stage_ready    <= !rst && fetch_valid && fetch_column == 4'd10;
    stage_row      <= fetch_row;
    stage_rotation <= fetch_rotation;
  end

  // Pre-added pairs a[p] = x[p] + x[11-p], b[p] = x[p] - x[11-p]
  logic signed [Y_W-1:0]   x0_i;
  logic signed [Y_W-1:0]   x0_q;
  logic signed [PRE_W-1:0] sum_i  [5];
  logic signed [PRE_W-1:0] sum_q  [5];
  logic signed [PRE_W-1:0] diff_i [5];
  logic signed [PRE_W-1:0] diff_q [5];

  logic       engine_active;
  logic [3:0] engine_step;
  logic [1:0] engine_row;
  logic [2:0] engine_rotation;

  always_ff @(posedge clk)
    if (stage_ready) begin
      x0_i <= stage_i[0];
      x0_q <= stage_q[0];
      for (int p = 1; p <= 5; p++) begin
        sum_i[p-1]  <= PRE_W'(stage_i[p]) + PRE_W'(stage_i[11-p]);
        sum_q[p-1]  <= PRE_W'(stage_q[p]) + PRE_W'(stage_q[11-p]);
        diff_i[p-1] <= PRE_W'(stage_i[p]) - PRE_W'(stage_i[11-p]);
        diff_q[p-1] <= PRE_W'(stage_q[p]) - PRE_W'(stage_q[11-p]);
      end
      engine_row      <= stage_row;
      engine_rotation <= stage_rotation;
    end

  // ==========================================================================
  // Eleven-point engine
  // ==========================================================================
  // Steps 0..9 take pair m = step/2 + 1, even steps the real parts of
  // X[m] and X[11-m], odd steps the imaginary parts. Step 10 gives X[0].
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active <= 1'b0;
      engine_step   <= '0;
    end else if (stage_ready) begin
      engine_active <= 1'b1;
      engine_step   <= '0;
    end else if (engine_active) begin
      engine_active <= engine_step != 4'd10;
      engine_step   <= engine_step + 4'd1;
    end
  end

  // Operand and constant select
  logic signed [PRE_W-1:0]   operand_a  [5];
  logic signed [PRE_W-1:0]   operand_b  [5];
  logic signed [CONST_W-1:0] constant_a [5];
  logic signed [CONST_W-1:0] constant_b [5];
  logic signed [PRE_W-1:0]   base_first;
  logic signed [PRE_W-1:0]   base_second;
  logic                      zero_step;

  localparam int PIPE = 9;
  logic [PIPE-1:0] pipe_valid;
  logic [3:0]      pipe_step     [PIPE];
  logic [1:0]      pipe_row      [PIPE];
  logic [2:0]      pipe_rotation [PIPE];

  // Constants as a function of the four step bits alone: the table row and
  // the sign are resolved at elaboration, so each constant bit is one LUT4 of
  // engine_step and no adder or negation lies between the step and the
  // constant registers.
  function automatic logic signed [CONST_W-1:0] step_cos(logic [3:0] step, int j);
    logic signed [CONST_W-1:0] value;
    value = '0;
    for (int s = 0; s < 10; s++)
      if (step == 4'(s)) value = DFT_COS[(s / 2) * 5 + j];
    if (step == 4'd10) value = UNITY;
    return value;
  endfunction

  function automatic logic signed [CONST_W-1:0] step_sin(logic [3:0] step, int j);
    logic signed [CONST_W-1:0] value;
    value = '0;
    for (int s = 0; s < 10; s++)
      if (step == 4'(s)) value = (s % 2 == 1) ? -DFT_SIN[(s / 2) * 5 + j] : DFT_SIN[(s / 2) * 5 + j];
    if (step == 4'd10) value = UNITY;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    automatic logic imaginary = engine_step[0];
    zero_step <= engine_step == 4'd10;
    for (int j = 0; j < 5; j++) begin
      constant_a[j] <= step_cos(engine_step, j);
      constant_b[j] <= step_sin(engine_step, j);
      if (engine_step == 4'd10) begin
        operand_a[j]  <= sum_i[j];
        operand_b[j]  <= sum_q[j];
      end else begin
        operand_a[j]  <= imaginary ? sum_q[j] : sum_i[j];
        operand_b[j]  <= imaginary ? diff_i[j] : diff_q[j];
      end
    end

    // rounding half of 2^19 folded into the base
    base_first  <= PRE_W'(imaginary ? x0_q : x0_i) + PRE_W'(4);
    base_second <= PRE_W'((imaginary || engine_step == 4'd10) ? x0_q : x0_i) + PRE_W'(4);

    pipe_valid <= rst ? '0 : {pipe_valid[PIPE-2:0], engine_active};
    pipe_step[0]     <= engine_step;
    pipe_row[0]      <= engine_row;
    pipe_rotation[0] <= engine_rotation;
    for (int k = 1; k < PIPE; k++) begin
      pipe_step[k]     <= pipe_step[k-1];
      pipe_row[k]      <= pipe_row[k-1];
      pipe_rotation[k] <= pipe_rotation[k-1];
    end
  end

  // Products, two clocks
  logic signed [PRE_W+CONST_W-1:0] product_a [5];
  logic signed [PRE_W+CONST_W-1:0] product_b [5];
  logic signed [PRE_W-1:0]         base_first_0,  base_second_0;
  logic signed [PRE_W-1:0]         base_first_1,  base_second_1;
  logic                            zero_step_0, zero_step_1;

  for (genvar j = 0; j < 5; j++) begin : g_product
    channelizer_mult #(.A_W(PRE_W), .B_W(CONST_W)) multiply_a (
      .clk(clk), .a(operand_a[j]), .b(constant_a[j]), .product(product_a[j]));
    channelizer_mult #(.A_W(PRE_W), .B_W(CONST_W)) multiply_b (
      .clk(clk), .a(operand_b[j]), .b(constant_b[j]), .product(product_b[j]));
  end

  always_ff @(posedge clk) begin
    base_first_0  <= base_first;
    base_second_0 <= base_second;
    zero_step_0   <= zero_step;
    base_first_1  <= base_first_0;
    base_second_1 <= base_second_0;
    zero_step_1   <= zero_step_0;
  end

  // Adder tree
  logic signed [ACC_W-1:0] partial_a [3];
  logic signed [ACC_W-1:0] partial_b [3];
  logic signed [ACC_W-1:0] total_a, total_b, tail_a, tail_b;
  logic signed [ACC_W-1:0] sum_a, sum_b;
  logic signed [PRE_W-1:0] base_first_2,  base_second_2;
  logic signed [PRE_W-1:0] base_first_3,  base_second_3;
  logic signed [PRE_W-1:0] base_first_4,  base_second_4;
  logic                    zero_step_2, zero_step_3, zero_step_4;

  always_ff @(posedge clk) begin
    partial_a[0] <= ACC_W'(product_a[0]) + ACC_W'(product_a[1]);
    partial_a[1] <= ACC_W'(product_a[2]) + ACC_W'(product_a[3]);
    partial_a[2] <= ACC_W'(product_a[4]);
    partial_b[0] <= ACC_W'(product_b[0]) + ACC_W'(product_b[1]);
    partial_b[1] <= ACC_W'(product_b[2]) + ACC_W'(product_b[3]);
    partial_b[2] <= ACC_W'(product_b[4]);

    total_a <= partial_a[0] + partial_a[1];
    total_b <= partial_b[0] + partial_b[1];
    tail_a  <= partial_a[2];
    tail_b  <= partial_b[2];

    sum_a <= total_a + tail_a;
    sum_b <= total_b + tail_b;

    base_first_2  <= base_first_1;   base_second_2 <= base_second_1;
    base_first_3  <= base_first_2;   base_second_3 <= base_second_2;
    base_first_4  <= base_first_3;   base_second_4 <= base_second_3;
    zero_step_2 <= zero_step_1;
    zero_step_3 <= zero_step_2;
    zero_step_4 <= zero_step_3;
  end

  // Combine, out1 = base1 + sA - sB, out2 = base2 + sA + sB; step 10 keeps
  // only sA in out1 and only sB in out2
  logic signed [ACC_W-1:0] near_first, near_second, held_b;
  logic                    zero_step_5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_W-1:0] full_first, full_second;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    near_first  <= (ACC_W'(base_first_4) <<< 16) + sum_a;
    near_second <= (ACC_W'(base_second_4) <<< 16) + (zero_step_4 ? '0 : sum_a);
    held_b      <= sum_b;
    zero_step_5 <= zero_step_4;

    full_first  <= near_first - (zero_step_5 ? '0 : held_b);
    full_second <= near_second + held_b;
  end

  // Scale and saturate
  function automatic logic signed [BIN_SAMPLE_W-1:0] scale(logic signed [ACC_W-OUTPUT_SHIFT-1:0] shifted);
    if (shifted > (ACC_W-OUTPUT_SHIFT)'(32767))
      return 16'sh7FFF;
    if (shifted < -(ACC_W-OUTPUT_SHIFT)'(32768))
      return -16'sh8000;
    return shifted[BIN_SAMPLE_W-1:0];
  endfunction

  logic signed [BIN_SAMPLE_W-1:0] result_first, result_second;

  always_ff @(posedge clk) begin
    result_first  <= scale(full_first[ACC_W-1:OUTPUT_SHIFT]);
    result_second <= scale(full_second[ACC_W-1:OUTPUT_SHIFT]);
  end

  // ==========================================================================
  // Reorder buffer writes
  // ==========================================================================
  // Each imaginary step completes two bins but the buffer takes one write a
  // clock, so X[11-m] waits one clock in the pending register. The clock after
  // an imaginary step or step 10 is never an imaginary step, so the pending
  // word always goes out on the next clock.
  logic                           result_valid;
  logic [3:0]                     result_step;
  logic [1:0]                     result_row;
  logic [2:0]                     result_rotation;
  logic [3:0]                     result_pair;
  logic signed [BIN_SAMPLE_W-1:0] real_first, real_second;

  logic                           pending_valid;
  logic                           pending_last;
  logic [6:0]                     pending_address;
  logic [2*BIN_SAMPLE_W-1:0]      pending_data;
  logic [2:0]                     pending_rotation;

  logic                           bin_write;
  logic [6:0]                     bin_address;
  logic [2*BIN_SAMPLE_W-1:0]      bin_data;

  assign result_valid    = pipe_valid[PIPE-1];
  assign result_step     = pipe_step[PIPE-1];
  assign result_row      = pipe_row[PIPE-1];
  assign result_rotation = pipe_rotation[PIPE-1];
  assign result_pair     = 4'(result_step[3:1] + 3'd1);

  always_comb begin
    bin_write   = 1'b0;
    bin_address = pending_address;
    bin_data    = pending_data;
    if (result_valid && result_step != 4'd10 && result_step[0]) begin
      bin_write   = 1'b1;
      bin_address = {result_rotation[0], crt_index(result_row, result_pair)};
      bin_data    = {real_first, result_first};
    end else if (pending_valid) begin
      bin_write = 1'b1;
    end
  end

  logic output_start;

  always_ff @(posedge clk) begin
    if (result_valid && !result_step[0])
      {real_first, real_second} <= {result_first, result_second};

    output_start <= !rst && pending_valid && pending_last;

    if (rst) begin
      pending_valid <= 1'b0;
      pending_last  <= 1'b0;
    end else if (result_valid && result_step == 4'd10) begin
      pending_valid    <= 1'b1;
      pending_last     <= result_row == 2'd3;
      pending_address  <= {result_rotation[0], crt_index(result_row, 4'd0)};
      pending_data     <= {result_first, result_second};
      pending_rotation <= result_rotation;
    end else if (result_valid && result_step[0]) begin
      pending_valid    <= 1'b1;
      pending_last     <= 1'b0;
      pending_address  <= {result_rotation[0], crt_index(result_row, 4'(11 - int'(result_pair)))};
      pending_data     <= {real_second, result_second};
      pending_rotation <= result_rotation;
    end else begin
      pending_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Bin output
  // ==========================================================================
  (* no_rw_check, ram_style = "block" *) logic [2*BIN_SAMPLE_W-1:0] reorder [128];
  logic [2*BIN_SAMPLE_W-1:0] bin_read;

  logic       output_active;
  logic [5:0] output_bin;
  logic [5:0] output_index;
  logic [2:0] output_rotation;
  logic [2:0] pending_rotation_1;

  always_ff @(posedge clk)
    if (bin_write)
      reorder[bin_address] <= bin_data;

  always_ff @(posedge clk)
    bin_read <= reorder[{output_rotation[0], output_index}];

  always_ff @(posedge clk)
    pending_rotation_1 <= pending_rotation;

  // Bin k sits at DFT index (k + 22) mod 44
  always_ff @(posedge clk) begin
    if (rst) begin
      output_active <= 1'b0;
      output_bin    <= '0;
      output_index  <= 6'd22;
    end else if (output_start) begin
      output_active <= 1'b1;
      output_bin    <= '0;
      output_index  <= 6'd22;
    end else if (output_active) begin
      output_active <= output_bin != 6'(BINS - 1);
      output_bin    <= output_bin + 6'd1;
      output_index  <= (output_index == 6'(BINS - 1)) ? 6'd0 : output_index + 6'd1;
    end
  end

  always_ff @(posedge clk)
    if (output_start)
      output_rotation <= pending_rotation_1;

  logic            read_valid;
  logic [5:0]      read_bin;
  logic [2:0]      read_rotation;

  always_ff @(posedge clk) begin
    read_valid    <= !rst && output_active;
    read_bin      <= output_bin;
    read_rotation <= output_rotation;

    out.valid    <= !rst && read_valid;
    out.first    <= read_bin == 6'd0;
    out.bin      <= read_bin;
    out.i        <= bin_read[2*BIN_SAMPLE_W-1:BIN_SAMPLE_W];
    out.q        <= bin_read[BIN_SAMPLE_W-1:0];
    out.frame_ts <= ts_table[read_rotation];
  end

endmodule
