// ============================================================================
// combiner_fifo.sv
// Show-ahead FIFO on a synchronous-read memory
// ============================================================================

module combiner_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 2048
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             empty,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int AW = $clog2(DEPTH);

  // A read of the address being written is never used, because a read is
  // issued only from a stored word
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
  logic [AW-1:0]    write_ptr, read_ptr;
  logic [AW:0]      stored;
  logic [AW+1:0]    held, held_next;
  logic             issue, landing;
  logic [WIDTH-1:0] read_data;

  // Output queue of two words
  logic [WIDTH-1:0] head, spare;
  logic             head_valid, spare_valid;
  logic             pop;
  logic [2:0]       queued;

  assign pop       = head_valid && out_ready;
  assign out_valid = head_valid;
  assign out_data  = head;
  assign queued    = 3'(head_valid) + 3'(spare_valid) + 3'(landing) - 3'(pop);
  assign full      = stored == (AW+1)'(DEPTH);
  assign held_next = held + (AW+2)'(write) - (AW+2)'(pop);

  // a read is issued only when its word will have a place to land
  assign issue = stored != 0 && queued < 3'd2;

  always_ff @(posedge clk) begin
    if (write) memory[write_ptr] <= write_data;
    read_data <= memory[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (write) write_ptr <= write_ptr + 1'b1;
    if (issue) read_ptr  <= read_ptr + 1'b1;
    stored  <= stored + (AW+1)'(write) - (AW+1)'(issue);
    landing <= issue;
    held    <= held_next;
    empty   <= held_next == 0;

    // queue shifts on pop, then the landing word fills the first empty place
    if (pop) begin
      head       <= spare;
      head_valid <= spare_valid;
      spare_valid <= 1'b0;
      if (landing) begin
        if (spare_valid) begin
          spare       <= read_data;
          spare_valid <= 1'b1;
        end else begin
          head       <= read_data;
          head_valid <= 1'b1;
        end
      end
    end else if (landing) begin
      if (head_valid) begin
        spare       <= read_data;
        spare_valid <= 1'b1;
      end else begin
        head       <= read_data;
        head_valid <= 1'b1;
      end
    end

    if (rst) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      held        <= '0;
      empty       <= 1'b1;
      landing     <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

endmodule
