// ============================================================================
// adc_serial.sv
// ADC 3-wire serial port master and reset pin
// ============================================================================

module adc_serial
  import hb_pkg::*;
#(
  parameter logic [15:0] BASE = hb_regs_pkg::BASE_ADC_A
) (
  input  logic     clk,
  input  logic     rst,

  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp,

  output logic     sclk,
  output logic     csb,
  output logic     sdio_out,
  output logic     sdio_enable,
  input  logic     sdio_in,
  output logic     adc_reset
);

  localparam logic [5:0] REG_CONTROL = 6'h00;
  localparam logic [5:0] REG_COMMAND = 6'h04;
  localparam logic [5:0] REG_STATUS  = 6'h08;

  // Instruction is R/W, two length bits (one byte), 13 address bits, then data
  localparam int FRAME_BITS       = 24;
  localparam int INSTRUCTION_BITS = 16;

  logic        busy;
  logic [7:0]  half_period;
  logic [23:0] command;
  logic [7:0]  read_data;
  logic        start;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic       block_hit;
  logic [5:0] offset;

  assign block_hit = reg_req.strobe && reg_req.addr[15:6] == BASE[15:6];
  assign offset    = reg_req.addr[5:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp     <= REG_RSP_IDLE;
      adc_reset   <= 1'b0;
      half_period <= 8'd1;
      command     <= '0;
      start       <= 1'b0;
    end else begin
      reg_rsp <= REG_RSP_IDLE;
      start   <= 1'b0;
      if (block_hit) begin
        reg_rsp.ack <= 1'b1;
        case (offset)
          REG_CONTROL: begin
            if (reg_req.write) begin
              adc_reset   <= reg_req.wdata[0];
              half_period <= reg_req.wdata[15:8];
            end
            reg_rsp.rdata <= {16'd0, half_period, 7'd0, adc_reset};
          end
          REG_COMMAND: begin
            if (reg_req.write && busy) begin
              reg_rsp.err <= 1'b1;
            end else if (reg_req.write) begin
              command <= {reg_req.wdata[23:15], 2'b00, reg_req.wdata[12:0]};
              start   <= 1'b1;
            end
            reg_rsp.rdata <= {8'd0, command};
          end
          REG_STATUS:  reg_rsp.rdata <= {16'd0, read_data, 7'd0, busy || start};
          default:     reg_rsp.err   <= 1'b1;
        endcase
      end
    end
  end

  // ==========================================================================
  // Serial engine
  //   SDIO changes while SCLK is low and is sampled on the SCLK rise. On a
  //   read the line is released after the instruction and the ADC drives the
  //   data bits from the following falling edges.
  // ==========================================================================
  logic [7:0]  divider;
  logic        half_tick;
  logic [22:0] shift;
  logic [4:0]  bit_index;
  logic        reading;
  logic        closing;
  logic        sdio_sampled;
  logic        capture;

  assign half_tick = divider == half_period;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      divider      <= '0;
      busy         <= 1'b0;
      sclk         <= 1'b0;
      csb          <= 1'b1;
      sdio_out     <= 1'b0;
      sdio_enable  <= 1'b0;
      shift        <= '0;
      bit_index    <= '0;
      reading      <= 1'b0;
      closing      <= 1'b0;
      read_data    <= '0;
      sdio_sampled <= 1'b0;
      capture      <= 1'b0;
    end else begin
      sdio_sampled <= sdio_in;
      divider      <= (half_tick || !busy) ? 8'd0 : divider + 8'd1;

      // A data bit is shifted in from the pin as sampled at the edge that
      // raises SCLK. The sample of one cycle earlier would be taken at the
      // falling edge itself when the half period is one cycle.
      capture <= 1'b0;
      if (capture) read_data <= {read_data[6:0], sdio_sampled};

      if (!busy) begin
        if (start) begin
          busy        <= 1'b1;
          csb         <= 1'b0;
          sclk        <= 1'b0;
          reading     <= command[15];
          closing     <= 1'b0;
          shift       <= {2'b00, command[12:0], command[23:16]};
          sdio_out    <= command[15];
          sdio_enable <= 1'b1;
          bit_index   <= '0;
        end
      end else if (half_tick) begin
        if (closing) begin
          csb     <= 1'b1;
          busy    <= 1'b0;
          closing <= 1'b0;
        end else if (!sclk) begin
          sclk    <= 1'b1;
          capture <= reading && bit_index >= 5'(INSTRUCTION_BITS);
        end else begin
          sclk <= 1'b0;
          if (bit_index == 5'(FRAME_BITS - 1)) begin
            closing     <= 1'b1;
            sdio_enable <= 1'b0;
          end else begin
            bit_index <= bit_index + 5'd1;
            shift     <= {shift[21:0], 1'b0};
            sdio_out  <= shift[22];
            if (reading && bit_index == 5'(INSTRUCTION_BITS - 1)) sdio_enable <= 1'b0;
          end
        end
      end
    end
  end

endmodule
