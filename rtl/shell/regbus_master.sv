// ============================================================================
// regbus_master.sv
// Host command execution and system registers
// ============================================================================

module regbus_master
  import hb_pkg::*;
  import hb_regs_pkg::*;
#(
  parameter int BRIDGE_TIMEOUT = 64,
  parameter int RESET_CYCLES   = 32
) (
  input  logic        clk,
  input  logic        rst,

  // host commands {write, tag, address, data}
  input  logic        command_valid,
  input  logic [56:0] command_data,
  output logic        command_ready,

  // REG_RESPONSE records
  output logic        response_valid,
  output logic [32:0] response_data,
  input  logic [4:0]  response_free,

  // clk_ctrl bus
  output reg_req_t    ctrl_reg_req,
  input  reg_rsp_t    ctrl_reg_rsp,

  // bridges into clk_core and clk_sdram
  output logic        core_valid,
  input  logic        core_ready,
  output logic        core_cancel,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  output logic        sdram_valid,
  input  logic        sdram_ready,
  output logic        sdram_cancel,
  input  logic        sdram_done,
  input  logic        sdram_error,
  input  logic [31:0] sdram_rdata,
  output logic        far_write,
  output logic [15:0] far_address,
  output logic [31:0] far_wdata,

  // system block
  input  logic [7:0]  build_code,
  input  logic        core_alive,
  input  logic        sdram_alive,
  input  logic [7:0]  status_bits,
  input  logic [31:0] ctrl_ticks,
  output logic [3:0]  domain_reset_request,
  output logic        ctrl_reset_start
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CTRL,
    WAIT_CORE,
    WAIT_SDRAM,
    RESPOND
  } state_e;

  state_e      state;
  logic        command_write;
  logic [7:0]  command_tag;
  logic [15:0] command_address;
  logic [31:0] command_wdata;
  logic        result_error;
  logic [31:0] result_data;
  logic [6:0]  timer;
  logic [2:0]  index;

  assign command_write   = command_data[56];
  assign command_tag     = command_data[55:48];
  assign command_address = command_data[47:32];
  assign command_wdata   = command_data[31:0];

  // A command starts only when its whole response fits, so a response is
  // never left half written. None starts once a clk_ctrl reset is pending.
  logic       start;
  logic [4:0] reset_active;

  assign start         = state == IDLE && !rst && !reset_active[4] && !ctrl_reset_start
                         && command_valid && response_free >= 5'd5;
  assign command_ready = start;

  // --------------------------------------------------------------------------
  // System registers
  // --------------------------------------------------------------------------
  logic [31:0] scratch;
  logic [5:0]  reset_timer;
  logic        system_hit;
  logic [31:0] system_rdata;
  logic        system_error;
  logic        aligned;

  assign system_hit = command_address[15:6] == BASE_SYSTEM[15:6];
  assign aligned    = command_address[1:0] == 2'b00;

  always_comb begin
    system_error = 1'b0;
    system_rdata = '0;
    case ({command_address[5:2], 2'b00})
      REG_ID[5:0]:      system_rdata = ID_VALUE;
      REG_BUILD[5:0]:   system_rdata = {24'd0, build_code};
      REG_SCRATCH[5:0]: system_rdata = scratch;
      REG_RESET[5:0]:   system_rdata = {27'd0, reset_active};
      REG_STATUS[5:0]:  system_rdata = {22'd0, status_bits, sdram_alive, core_alive};
      6'h14:            system_rdata = ctrl_ticks;
      default:          system_error = 1'b1;
    endcase
    if (command_write && command_address[5:2] != REG_SCRATCH[5:2] &&
        command_address[5:2] != REG_RESET[5:2])
      system_error = 1'b1;
    if (!aligned)
      system_error = 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scratch          <= '0;
      reset_active     <= '0;
      reset_timer      <= '0;
      ctrl_reset_start <= 1'b0;
    end else begin
      ctrl_reset_start <= 1'b0;
      if (start && system_hit && aligned && command_write && command_address[5:2] == REG_SCRATCH[5:2])
        scratch <= command_wdata;
      if (start && system_hit && aligned && command_write && command_address[5:2] == REG_RESET[5:2]) begin
        reset_active <= reset_active | command_wdata[4:0];
        reset_timer  <= 6'(RESET_CYCLES - 1);
      end else if (reset_timer != '0) begin
        reset_timer <= reset_timer - 6'd1;
      end else begin
        // The clk_ctrl reset starts after the response has left and the
        // other requests have ended, because it clears this register
        ctrl_reset_start <= reset_active[4];
        reset_active     <= '0;
      end
    end
  end

  assign domain_reset_request = reset_active[3:0];

  // --------------------------------------------------------------------------
  // Command execution
  // --------------------------------------------------------------------------
  logic [3:0] domain;

  assign domain      = command_address[15:12];
  assign core_valid  = start && domain == REG_DOMAIN_CORE  && core_alive  && core_ready;
  assign sdram_valid = start && domain == REG_DOMAIN_SDRAM && sdram_alive && sdram_ready;
  assign far_write   = command_write;
  assign far_address = command_address;
  assign far_wdata   = command_wdata;

  logic [7:0]  saved_tag;
  logic [15:0] saved_address;
  logic        saved_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      timer         <= '0;
      index         <= '0;
      result_error  <= 1'b0;
      result_data   <= '0;
      saved_tag     <= '0;
      saved_address <= '0;
      saved_write   <= 1'b0;
      ctrl_reg_req  <= '0;
      core_cancel   <= 1'b0;
      sdram_cancel  <= 1'b0;
    end else begin
      ctrl_reg_req.strobe <= 1'b0;
      core_cancel         <= 1'b0;
      sdram_cancel        <= 1'b0;

      case (state)
        IDLE: begin
          index <= '0;
          if (start) begin
            saved_tag     <= command_tag;
            saved_address <= command_address;
            saved_write   <= command_write;
            result_error  <= 1'b1;
            result_data   <= '0;
            timer         <= 7'(BRIDGE_TIMEOUT);
            state         <= RESPOND;
            if (domain == REG_DOMAIN_CTRL && system_hit) begin
              result_error <= system_error;
              result_data  <= system_rdata;
            end else if (domain == REG_DOMAIN_CTRL) begin
              ctrl_reg_req.strobe <= 1'b1;
              ctrl_reg_req.write  <= command_write;
              ctrl_reg_req.addr   <= command_address;
              ctrl_reg_req.wdata  <= command_wdata;
              timer               <= 7'(2 * REG_ACK_CYCLES);
              state               <= WAIT_CTRL;
            end else if (core_valid) begin
              state <= WAIT_CORE;
            end else if (sdram_valid) begin
              state <= WAIT_SDRAM;
            end
          end
        end

        WAIT_CTRL: begin
          timer <= timer - 7'd1;
          if (ctrl_reg_rsp.ack) begin
            result_error <= ctrl_reg_rsp.err;
            result_data  <= ctrl_reg_rsp.rdata;
            state        <= RESPOND;
          end else if (timer == '0) begin
            state <= RESPOND;
          end
        end

        WAIT_CORE: begin
          timer <= timer - 7'd1;
          if (core_done) begin
            result_error <= core_error;
            result_data  <= core_rdata;
            state        <= RESPOND;
          end else if (timer == '0 || !core_alive) begin
            core_cancel <= 1'b1;
            state       <= RESPOND;
          end
        end

        WAIT_SDRAM: begin
          timer <= timer - 7'd1;
          if (sdram_done) begin
            result_error <= sdram_error;
            result_data  <= sdram_rdata;
            state        <= RESPOND;
          end else if (timer == '0 || !sdram_alive) begin
            sdram_cancel <= 1'b1;
            state        <= RESPOND;
          end
        end

        RESPOND: begin
          index <= index + 3'd1;
          if (index == 3'd4) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // REG_RESPONSE record
  // --------------------------------------------------------------------------
  assign response_valid = state == RESPOND;

  always_comb begin
    case (index)
      3'd0:    response_data = {1'b0, REC_REG_RESPONSE, 7'd0, result_error, 16'd5};
      3'd1:    response_data = {1'b0, 32'd0};
      3'd2:    response_data = {1'b0, 32'd0};
      3'd3:    response_data = {1'b0, 8'd0, saved_tag, saved_address};
      default: response_data = {1'b1, (saved_write || result_error) ? 32'd0 : result_data};
    endcase
  end

endmodule
