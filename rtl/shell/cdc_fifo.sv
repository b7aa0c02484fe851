// ============================================================================
// cdc_fifo.sv
// Asynchronous FIFO with gray-coded pointers
// ============================================================================

module cdc_fifo #(
  parameter int WIDTH              = 32,
  parameter int DEPTH_LOG2         = 4,
  parameter bit COMMIT             = 1'b0,
  parameter bit KEEP_ON_READ_RESET = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_commit,
  output logic [DEPTH_LOG2:0]   wr_fill,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic                  rd_waiting,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_fill,
  input  logic                  rd_taken,
  input  logic                  rd_taken_last
);

  // Power-up values stand in for a reset where resetting one side alone
  // would break the crossing
  /* verilator lint_off PROCASSINIT */

  localparam int A     = DEPTH_LOG2;
  localparam int DEPTH = 1 << A;

  function automatic logic [A:0] to_gray(logic [A:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, which maps to a shallow tree rather
  // than a ripple through every bit
  function automatic logic [A:0] from_gray(logic [A:0] value);
    logic [A:0] result;
    for (int i = 0; i <= A; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Pointers are never reset, only realigned: a reset of one side alone
  // drops that side's own state and leaves the crossing consistent. They
  // start from their power-up value of zero. With KEEP_ON_READ_RESET a
  // read-side reset goes back to the first record not yet taken whole.
  logic [WIDTH-1:0] memory [DEPTH];

  logic [A:0] write_pointer  = '0;
  logic [A:0] commit_pointer = '0;
  logic [A:0] write_step     = (A+1)'(1);
  logic [A:0] commit_step    = (A+1)'(1);
  logic [A:0] read_seen      = '0;
  logic [A:0] read_gray_sync;

  logic [A:0] read_pointer   = '0;
  logic [A:0] consumed       = '0;
  logic [A:0] record_start   = '0;
  logic [A:0] read_released  = '0;
  logic [A:0] read_gray      = '0;
  logic [A:0] commit_seen    = '0;
  logic [A:0] commit_next;

  logic [A:0] restart;
  logic [A:0] released;
  logic       take;
  logic       write;
  logic       fetch;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign write = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (write) memory[write_pointer[A-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_pointer <= commit_pointer;
      write_step    <= commit_step;
    end else if (write) begin
      write_pointer <= write_step;
      write_step    <= write_step + 1'b1;
      if (!COMMIT || wr_commit) begin
        commit_pointer <= write_step;
        commit_step    <= write_step + 1'b1;
      end
    end
    read_seen <= from_gray(read_gray_sync);
  end

  cdc_sync #(.WIDTH(A + 1)) sync_read_pointer (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Fill counts uncommitted words and lags reads by a few cycles. Both
  // outcomes of a write are prepared ahead as one carry chain each, so the
  // write strobe only selects between them. The pointers keep their
  // successors in registers for this. Free space is read_seen + DEPTH -
  // base, and x + ~base is x - base - 1.
  logic [A:0] base;
  logic [A:0] base_step;
  logic [A:0] read_limit;
  logic [A:0] fill_q = '0;
  logic [A:0] free_q = (A+1)'(DEPTH);

  assign base       = wr_rst ? commit_pointer : write_pointer;
  assign base_step  = wr_rst ? commit_step : write_step;
  assign read_limit = {!read_seen[A], read_seen[A-1:0]};

  always_ff @(posedge wr_clk) begin
    fill_q <= write ? base_step - read_seen : base - read_seen;
    free_q <= write ? read_limit + ~base : read_limit - base;
  end

  assign wr_fill  = fill_q;
  assign wr_free  = free_q;
  assign wr_ready = !fill_q[A] && !wr_rst;

  // --------------------------------------------------------------------------
  // Write pointer crossing
  // --------------------------------------------------------------------------
  generate
    if (COMMIT) begin : g_commit
      // A commit moves the pointer by a whole record, which gray code cannot
      // carry, so the value crosses in a held handshake instead. The reader
      // therefore only ever sees record boundaries, even if the write clock
      // stops halfway through a record.
      logic [A:0] commit_sent = '0;
      logic       send_ready;
      logic       arrived;
      logic [A:0] arrived_pointer;
      logic       sent;

      always_ff @(posedge wr_clk) begin
        if (send_ready && commit_sent != commit_pointer) commit_sent <= commit_pointer;
      end

      cdc_handshake #(.WIDTH(A + 1)) cross_commit (
        .src_clk    (wr_clk),
        .src_rst    (1'b0),
        .src_valid  (commit_sent != commit_pointer),
        .src_ready  (send_ready),
        .src_data   (commit_pointer),
        .src_cancel (1'b0),
        .src_done   (sent),
        .dst_clk    (rd_clk),
        .dst_rst    (1'b0),
        .dst_valid  (arrived),
        .dst_data   (arrived_pointer)
      );

      assign commit_next = arrived ? arrived_pointer : commit_seen;

      logic unused;
      assign unused = sent;
    end else begin : g_gray
      logic [A:0] write_gray = '0;
      logic [A:0] write_gray_sync;

      always_ff @(posedge wr_clk) write_gray <= to_gray(write_pointer);

      cdc_sync #(.WIDTH(A + 1)) sync_write_pointer (
        .clk (rd_clk),
        .rst (1'b0),
        .d   (write_gray),
        .q   (write_gray_sync)
      );

      assign commit_next = from_gray(write_gray_sync);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // The RAM output is registered once more in the fabric, because the block
  // RAM's own clock-to-output leaves too little of a 6 ns cycle.
  logic             stage_valid  = 1'b0;
  logic [WIDTH-1:0] stage_data;
  logic             output_valid = 1'b0;
  logic [WIDTH-1:0] output_data;
  logic             move;

  // With KEEP_ON_READ_RESET a word counts as taken when the reader's final
  // consumer takes it, not when it leaves the output register, because the
  // words in between are lost in the reader's reset. Slots are then released
  // a whole record at a time.
  assign take     = KEEP_ON_READ_RESET ? rd_taken : output_valid && rd_ready;
  assign restart  = KEEP_ON_READ_RESET ? record_start : commit_seen;
  assign released = KEEP_ON_READ_RESET ? record_start : consumed;

  // Whether a word waits behind the read pointer is compared a clock ahead
  // for each way the pointer can move, and the registered fetch and reset
  // pick the answer. The comparators then stay off the ready path. A fetch
  // in reset only loads stage_data, which the reset marks empty, so fetch
  // leaves the reset out.
  logic       waiting;
  logic       waiting_stay  = 1'b0;
  logic       waiting_step  = 1'b0;
  logic       waiting_reset = 1'b0;
  logic       fetched       = 1'b0;
  logic       resetting     = 1'b0;
  logic [A:0] read_step;

  assign read_step = read_pointer + 1'b1;
  assign waiting   = resetting ? waiting_reset : fetched ? waiting_step : waiting_stay;
  assign move      = stage_valid && (!output_valid || rd_ready);
  assign fetch     = waiting && (!stage_valid || move);

  always_ff @(posedge rd_clk) begin
    commit_seen   <= commit_next;
    waiting_stay  <= commit_next != read_pointer;
    waiting_step  <= commit_next != read_step;
    waiting_reset <= commit_next != restart;
    fetched       <= fetch;
    resetting     <= rd_rst;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_pointer <= restart;
      consumed     <= restart;
      stage_valid  <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (fetch)                  read_pointer <= read_step;
      if (take)                   consumed     <= consumed + 1'b1;
      if (take && rd_taken_last)  record_start <= consumed + 1'b1;
      stage_valid  <= fetch || (stage_valid && !move);
      output_valid <= move || (output_valid && !rd_ready);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) stage_data <= memory[read_pointer[A-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (move) output_data <= stage_data;
  end

  // A flush or a whole record moves the released count by many words, so
  // the released pointer follows it one step a cycle to keep its gray code
  // single-bit.
  always_ff @(posedge rd_clk) begin
    if (read_released != released) read_released <= read_released + 1'b1;
    read_gray <= to_gray(read_released);
  end

  // rd_waiting leaves out the reset, for a reader whose registers are all
  // held by rd_rst and which therefore takes nothing in reset anyway
  assign rd_valid   = output_valid && !rd_rst;
  assign rd_waiting = output_valid;
  assign rd_data  = output_data;
  assign rd_fill  = commit_seen - consumed;

endmodule
