// ============================================================================
// sdram_ctrl.sv
// SDR SDRAM command engine, close-page bursts
// ============================================================================

module sdram_ctrl #(
  parameter int ADDRESS_BITS    = 23,      // 32-bit words
  parameter int INIT_CYCLES     = 25_000,  // 200 us
  parameter int REFRESH_CYCLES  = 875,     // 7.0 us
  parameter int CAS_LATENCY     = 3,
  parameter int CAPTURE_EXTRA   = 0,
  parameter int T_RCD           = 3,
  parameter int T_RP            = 3,
  parameter int T_RAS           = 6,
  parameter int T_WR            = 2,
  parameter int T_RFC           = 9,
  parameter int T_MRD           = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  output logic                    ready,

  // burst request: at most 16 words, inside one 16-word block
  input  logic                    request_valid,
  output logic                    request_ready,
  input  logic                    request_write,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic [4:0]              request_words,

  input  logic [31:0]             write_data,
  output logic                    write_pull,
  output logic                    read_valid,
  output logic [31:0]             read_data,

  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [1:0]              sdram_ba,
  output logic [12:0]             sdram_a,
  output logic [1:0]              sdram_dqm,
  output logic [15:0]             dq_out,
  output logic                    dq_enable,
  input  logic [15:0]             dq_in
);

  // --------------------------------------------------------------------------
  // Commands {cs_n, ras_n, cas_n, we_n}
  // --------------------------------------------------------------------------
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 1, sequential, CAS latency, programmed write bursts
  localparam logic [12:0] MODE_WORD = {6'd0, 3'(CAS_LATENCY), 1'b0, 3'b000};

  typedef enum logic [3:0] {
    RESTART,
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    ACTIVATE,
    ACCESS,
    CLOSE,
    PRECHARGE_WAIT,
    REFRESH_WAIT
  } state_e;

  state_e       state;
  logic [3:0]   wait_count;
  logic [14:0]  power_count;
  logic         init_refresh_second;

  // The power-up pause is needed once after configuration. A later domain
  // reset reruns only the short sequence, because the device stays powered.
  /* verilator lint_off PROCASSINIT */
  logic         powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // --------------------------------------------------------------------------
  // Refresh timer
  // --------------------------------------------------------------------------
  logic [10:0]  refresh_count;
  logic         refresh_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_count <= 11'(REFRESH_CYCLES);
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_count == 11'd0) begin
        refresh_count <= 11'(REFRESH_CYCLES);
        refresh_due   <= 1'b1;
      end else begin
        refresh_count <= refresh_count - 11'd1;
      end
      if (state == IDLE && refresh_due) refresh_due <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Burst state
  // --------------------------------------------------------------------------
  logic                    burst_write;
  logic [1:0]              burst_bank;
  logic [8:0]              burst_column;
  logic [5:0]              halfwords_left;
  logic [3:0]              ras_count;

  // Halfword address = 2 x word address: column in the low 9 bits, then
  // bank, then row, so a 16-word block never crosses a row. The reset puts
  // the state in RESTART at once, so request_ready needs no reset term.
  assign request_ready = state == IDLE && !refresh_due;

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        drive;
  logic [15:0] drive_data;
  logic        issue_read;


  always_ff @(posedge clk) begin
    if (state == INIT_PRECHARGE) powered <= 1'b1;
  end

  // Wait counts are one short where the next state, not this one, issues the
  // following command.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state               <= RESTART;
      wait_count          <= '0;
      power_count         <= '0;
      init_refresh_second <= 1'b0;
      ready               <= 1'b0;
      burst_write         <= 1'b0;
      burst_bank          <= '0;
      burst_column        <= '0;
      halfwords_left      <= '0;
      ras_count           <= '0;
      command             <= CMD_INHIBIT;
      command_bank        <= '0;
      command_address     <= '0;
      drive               <= 1'b0;
      drive_data          <= '0;
      issue_read          <= 1'b0;
      write_pull          <= 1'b0;
    end else begin
      command    <= CMD_NOP;
      drive      <= 1'b0;
      issue_read <= 1'b0;
      write_pull <= 1'b0;
      if (wait_count  != 4'd0)  wait_count  <= wait_count - 4'd1;
      if (power_count != 15'd0) power_count <= power_count - 15'd1;
      if (ras_count   != 4'd0)  ras_count   <= ras_count - 4'd1;

      case (state)
        RESTART: begin
          command     <= CMD_INHIBIT;
          wait_count  <= 4'(T_RAS);
          power_count <= powered ? 15'd0 : 15'(INIT_CYCLES);
          state       <= powered ? INIT_PRECHARGE : POWER_UP;
        end

        POWER_UP: begin
          command <= CMD_INHIBIT;
          if (power_count == 15'd0) state <= INIT_PRECHARGE;
        end

        INIT_PRECHARGE: begin
          if (wait_count == 4'd0) begin
            command         <= CMD_PRECHARGE;
            command_address <= 13'h0400;
            wait_count      <= 4'(T_RP - 1);
            state           <= INIT_REFRESH;
          end
        end

        INIT_REFRESH: begin
          if (wait_count == 4'd0) begin
            command             <= CMD_REFRESH;
            wait_count          <= 4'(T_RFC - 1);
            init_refresh_second <= !init_refresh_second;
            if (init_refresh_second) state <= INIT_MODE;
          end
        end

        INIT_MODE: begin
          if (wait_count == 4'd0) begin
            command         <= CMD_MODE;
            command_bank    <= 2'b00;
            command_address <= MODE_WORD;
            wait_count      <= 4'(T_MRD - 2);
            state           <= PRECHARGE_WAIT;
          end
        end

        IDLE: begin
          ready <= 1'b1;
          if (refresh_due) begin
            command    <= CMD_REFRESH;
            wait_count <= 4'(T_RFC - 2);
            state      <= REFRESH_WAIT;
          end else if (request_valid) begin
            burst_write     <= request_write;
            burst_column    <= {request_address[7:0], 1'b0};
            burst_bank      <= request_address[9:8];
            halfwords_left  <= {request_words, 1'b0};
            command         <= CMD_ACTIVE;
            command_bank    <= request_address[9:8];
            command_address <= request_address[ADDRESS_BITS-1:10];
            wait_count      <= 4'(T_RCD - 2);
            ras_count       <= 4'(T_RAS - 1);
            state           <= ACTIVATE;
          end
        end

        ACTIVATE: begin
          if (wait_count == 4'd0) state <= ACCESS;
        end

        ACCESS: begin
          command         <= burst_write ? CMD_WRITE : CMD_READ;
          command_bank    <= burst_bank;
          command_address <= {4'b0000, burst_column};
          drive           <= burst_write;
          drive_data      <= burst_column[0] ? write_data[31:16] : write_data[15:0];
          issue_read      <= !burst_write;
          // the odd column that follows takes the high half and frees the word
          write_pull      <= burst_write && !burst_column[0];
          burst_column    <= burst_column + 9'd1;
          halfwords_left  <= halfwords_left - 6'd1;
          if (halfwords_left == 6'd1) begin
            wait_count <= burst_write ? 4'(T_WR - 1) : 4'd0;
            state      <= CLOSE;
          end
        end

        CLOSE: begin
          if (wait_count == 4'd0 && ras_count == 4'd0) begin
            command         <= CMD_PRECHARGE;
            command_bank    <= burst_bank;
            command_address <= 13'h0000;
            wait_count      <= 4'(T_RP - 2);
            state           <= PRECHARGE_WAIT;
          end
        end

        PRECHARGE_WAIT, REFRESH_WAIT: begin
          if (wait_count == 4'd0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  assign sdram_cke   = 1'b1;
  assign sdram_cs_n  = command[3];
  assign sdram_ras_n = command[2];
  assign sdram_cas_n = command[1];
  assign sdram_we_n  = command[0];
  assign sdram_ba    = command_bank;
  assign sdram_a     = command_address;
  assign sdram_dqm   = 2'b00;
  assign dq_out      = drive_data;
  assign dq_enable   = drive;

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // The command and data registers above feed a second register in the I/O
  // cell, so a READ registered at edge n reaches the pin at edge n + 1. Its
  // data is taken by the I/O cell's input register CL + 1 edges after that,
  // because the inverted device clock moves the data window half a cycle
  // later, and arrives here as dq_in.
  localparam int CAPTURE = CAS_LATENCY + 2 + CAPTURE_EXTRA;

  logic [CAPTURE:1] read_pipe;
  logic [15:0]      capture;
  logic [15:0]      low_half;
  logic             high_next;

  assign capture = dq_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pipe  <= '0;
      high_next  <= 1'b0;
      low_half   <= '0;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_pipe  <= {read_pipe[CAPTURE-1:1], issue_read};
      read_valid <= 1'b0;
      if (read_pipe[CAPTURE]) begin
        high_next <= !high_next;
        if (high_next) begin
          read_valid <= 1'b1;
          read_data  <= {capture, low_half};
        end else begin
          low_half <= capture;
        end
      end
    end
  end

endmodule
