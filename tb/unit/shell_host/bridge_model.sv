// ============================================================================
// bridge_model.sv
// Synchronous 245 FIFO bridge chip model with host stalls
// ============================================================================

`timescale 1ns/1ps

module bridge_model #(
  parameter int  BUFFER_WORDS = 64,
  parameter real T_CO         = 1.0
) (
  input  logic        clk,
  inout  wire  [31:0] data,
  inout  wire  [3:0]  be,
  output logic        txe_n,
  output logic        rxf_n,
  input  logic        wr_n,
  input  logic        rd_n,
  input  logic        oe_n,
  input  logic        reset_n,
  input  logic        fpga_drives
);

  // --------------------------------------------------------------------------
  // Controls and results
  // --------------------------------------------------------------------------
  bit          stall       = 0;     // host stops reading upstream
  int          glitch_rate = 0;     // per mille of cycles with TXE_N pulsed high
  bit          refuse_once = 0;     // TXE_N high at the edge after next, then cleared
  bit          accept_once = 0;     // no glitch at the edge after next, then cleared
  logic [31:0] received [$];        // upstream words in arrival order
  logic [31:0] downstream [$];      // host command words waiting
  longint      words_up    = 0;
  longint      words_down  = 0;

  int    errors = 0;
  int    checks = 0;
  string first_error = "";

  task automatic fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("[%0t] bridge_model: %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  int          buffered = 0;
  logic [31:0] drive_value  = '0;
  bit          drive_enable = 0;
  bit          oe_seen      = 0;

  assign data = drive_enable ? drive_value : 'z;
  assign be   = drive_enable ? 4'hF : 'z;

  initial begin
    txe_n = 1;
    rxf_n = 1;
  end

  always @(posedge clk) begin
    bit refused;

    // upstream word taken when WR_N and TXE_N are both low at the edge
    if (!wr_n && !txe_n) begin
      checks++;
      if (be !== 4'hF) fail($sformatf("byte enables %b on an upstream word", be));
      checks++;
      if (!fpga_drives) fail("WR_N low with the bus not driven");
      received.push_back(data);
      buffered++;
      words_up++;
    end

    // downstream word taken when OE_N, RD_N and RXF_N are all low
    checks++;
    if (!rd_n && !oe_seen) fail("RD_N low without OE_N asserted the cycle before");
    if (!rd_n && !oe_n && !rxf_n && downstream.size() > 0) begin
      void'(downstream.pop_front());
      words_down++;
    end
    oe_seen = !oe_n;

    // host side drains the chip's buffer
    if (!stall && buffered > 0) buffered--;

    refused = stall || buffered >= BUFFER_WORDS - 2 || !reset_n || refuse_once ||
              ($urandom_range(999) < glitch_rate && !accept_once);
    refuse_once = 0;
    accept_once = 0;

    fork
      begin
        #(T_CO);
        txe_n = refused;
        rxf_n = !reset_n || downstream.size() == 0;
        if (!oe_n) begin
          drive_enable = 1;
          drive_value  = downstream.size() > 0 ? downstream[0] : 32'hDEAD_BEEF;
        end else begin
          drive_enable = 0;
        end
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // Bus contention
  // --------------------------------------------------------------------------
  always @(drive_enable or fpga_drives) begin
    checks++;
    if (drive_enable && fpga_drives === 1'b1) fail("data bus driven by both sides");
  end

endmodule
