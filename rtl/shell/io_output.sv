// ============================================================================
// io_output.sv
// Output pins registered in their I/O cells
// ============================================================================

module io_output #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    if (RESET_VALUE[k]) begin : g_set
      OFS1P3BX u_register (
        .D (d[k]), .SP (1'b1), .SCLK (clk), .PD (rst), .Q (pad[k])
      );
    end else begin : g_clear
      OFS1P3DX u_register (
        .D (d[k]), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (pad[k])
      );
    end
  end

endmodule
