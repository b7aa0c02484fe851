// ============================================================================
// io_bidir.sv
// Bidirectional pins with I/O-cell data, tristate and capture
// ============================================================================

module io_bidir #(
  parameter int WIDTH   = 1,
  parameter bit CAPTURE = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] out_data,
  input  logic [WIDTH-1:0] out_enable,
  output logic [WIDTH-1:0] in_data,
  inout  wire  [WIDTH-1:0] pad
);

  // Each pin's tristate register holds the released state (1 = high
  // impedance) and drives the buffer's T directly, because nextpnr packs it
  // into the I/O cell only when no inverter sits between the two
  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    logic data_q;
    logic released;
    logic pad_in;

    OFS1P3DX u_data (
      .D (out_data[k]), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (data_q)
    );

    OFS1P3BX u_tristate (
      .D (!out_enable[k]), .SP (1'b1), .SCLK (clk), .PD (rst), .Q (released)
    );

    BB u_buffer (
      .I (data_q), .T (released), .O (pad_in), .B (pad[k])
    );

    if (CAPTURE) begin : g_capture
      IFS1P3DX u_capture (
        .D (pad_in), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (in_data[k])
      );
    end else begin : g_no_capture
      logic unused_input;
      assign unused_input = pad_in;
      assign in_data[k]   = 1'b0;
    end
  end

endmodule
