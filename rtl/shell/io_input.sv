// ============================================================================
// io_input.sv
// Input pins registered in their I/O cells
// ============================================================================

module io_input #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    IFS1P3DX u_register (
      .D (pad[k]), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (q[k])
    );
  end

endmodule
