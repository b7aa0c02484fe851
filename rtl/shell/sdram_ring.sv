// ============================================================================
// sdram_ring.sv
// Record ring buffer in SDRAM
// ============================================================================

module sdram_ring
  import hb_pkg::*;
  import hb_regs_pkg::*;
#(
  parameter int RING_LOG2      = 23,
  parameter int HOST_LOG2      = 9,
  parameter int INIT_CYCLES    = 25_000,
  parameter int REFRESH_CYCLES = 875,
  parameter int CAS_LATENCY    = 3,
  parameter int CAPTURE_EXTRA  = 0,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 6,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 9
) (
  input  logic                  clk,
  input  logic                  rst,

  // admitted record words
  input  logic                  in_valid,
  input  logic [31:0]           in_data,
  output logic                  in_ready,
  output logic [15:0]           ring_space,

  // toward the host crossing
  output logic                  out_valid,
  output logic [32:0]           out_data,
  input  logic [HOST_LOG2:0]    out_free,

  input  logic                  dropping,
  input  logic [31:0]           dropped_total,
  output logic                  initialized,

  input  reg_req_t              reg_req,
  output reg_rsp_t              reg_rsp,

  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [1:0]            sdram_dqm,
  output logic [15:0]           dq_out,
  output logic                  dq_enable,
  input  logic [15:0]           dq_in
);

  localparam int                 P         = RING_LOG2 + 1;
  localparam logic [P-1:0]       RING_SIZE = P'(1) << RING_LOG2;
  localparam int                 STAGE_LOG2 = 9;
  localparam int                 FLUSH_CYCLES = 63;

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------
  // Incoming words pass a register first. Room is registered with three
  // words of margin for the words it has not seen yet. Words waiting in the
  // RAM are counted next to the pointers, so the fetch decision starts from
  // a register, and the RAM output is registered again in the fabric ahead
  // of the SDRAM data register.
  logic [31:0]          stage_memory [1 << STAGE_LOG2];
  logic [STAGE_LOG2:0]  stage_write;
  logic [STAGE_LOG2:0]  stage_read;
  logic [STAGE_LOG2:0]  stage_count;
  logic                 stage_room;
  logic [STAGE_LOG2:0]  stage_waiting;
  logic [STAGE_LOG2:0]  stage_waiting_next;
  logic                 stage_any;
  logic                 stage_fetch;
  logic                 stage_move;
  logic                 stage_ram_valid;
  logic [31:0]          stage_ram;
  logic                 stage_head_valid;
  logic [31:0]          stage_head;
  logic                 write_pull;
  logic                 push;

  logic                 in_valid_q;
  logic [31:0]          in_data_q;

  assign stage_count        = stage_write - stage_read;
  assign in_ready           = stage_room && !rst;
  assign push               = in_valid_q;
  assign stage_move         = stage_ram_valid && (!stage_head_valid || write_pull);
  assign stage_fetch        = stage_any && (!stage_ram_valid || stage_move);
  assign stage_waiting_next = stage_waiting + (STAGE_LOG2+1)'(push) - (STAGE_LOG2+1)'(stage_fetch);

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    if (push)        stage_memory[stage_write[STAGE_LOG2-1:0]] <= in_data_q;
    if (stage_fetch) stage_ram  <= stage_memory[stage_read[STAGE_LOG2-1:0]];
    if (stage_move)  stage_head <= stage_ram;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_write      <= '0;
      stage_read       <= '0;
      in_valid_q       <= 1'b0;
      stage_room       <= 1'b0;
      stage_waiting    <= '0;
      stage_any        <= 1'b0;
      stage_ram_valid  <= 1'b0;
      stage_head_valid <= 1'b0;
    end else begin
      in_valid_q       <= in_valid && in_ready;
      stage_room       <= stage_count < (STAGE_LOG2+1)'((1 << STAGE_LOG2) - 3);
      stage_waiting    <= stage_waiting_next;
      stage_any        <= push || (stage_waiting[STAGE_LOG2:1] != '0) ||
                          (stage_waiting[0] && !stage_fetch);
      if (push)        stage_write <= stage_write + 1'b1;
      if (stage_fetch) stage_read  <= stage_read + 1'b1;
      stage_ram_valid  <= stage_fetch || (stage_ram_valid && !stage_move);
      stage_head_valid <= stage_move || (stage_head_valid && !write_pull);
    end
  end

  // --------------------------------------------------------------------------
  // Ring pointers (words)
  // --------------------------------------------------------------------------
  // reserved: admitted into staging, written: handed to the SDRAM,
  // read: fetched toward the host
  logic [P-1:0] reserved;
  logic [P-1:0] written;
  logic [P-1:0] read;
  logic [P-1:0] staged;
  logic [P-1:0] available;
  logic [4:0]   staged_q;
  logic [4:0]   available_q;
  logic [P-1:0] fill_q;
  logic [P-1:0] ring_free;
  logic [HOST_LOG2+1:0] inflight;
  logic         host_room_q;
  logic [6:0]   flush_count;

  logic                 request_valid;
  logic                 request_ready;
  logic                 request_write;
  logic [RING_LOG2-1:0] request_address;
  logic [4:0]           request_words;
  logic                 accept;
  logic                 read_valid;
  logic [31:0]          read_data;
  logic                 controller_ready;

  logic [4:0] write_block_left;
  logic [4:0] read_block_left;
  logic       write_full;
  logic       write_flush;
  logic       read_wanted;

  // A full block is 32 column commands in 39 cycles with close-page timing,
  // 82 % of the 2 Gb/s peak, and refresh costs another 1 %. Writes plus
  // reads at the required 100 Mb/s each use an eighth of that. A full block
  // of writes goes first, then reads, then a partial block that has waited
  // FLUSH_CYCLES.
  assign write_full  = staged_q >= write_block_left;
  assign write_flush = staged_q != '0 && flush_count == 7'(FLUSH_CYCLES);
  assign read_wanted = available_q != '0 && host_room_q;

  // The request is registered from registered pointers. It is a cycle
  // stale, which is harmless because the controller leaves IDLE for many
  // cycles after taking one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_words   <= '0;
    end else begin
      request_valid   <= (write_full || read_wanted || write_flush) && !accept;
      request_write   <= write_full || !read_wanted;
      request_address <= (write_full || !read_wanted) ? written[RING_LOG2-1:0] : read[RING_LOG2-1:0];
      if (write_full)
        request_words <= write_block_left;
      else if (read_wanted)
        request_words <= (available_q < read_block_left) ? available_q : read_block_left;
      else
        request_words <= staged_q;
    end
  end

  assign accept    = request_valid && request_ready;

  // The sums start from registers, so accept only selects among them
  logic [HOST_LOG2+1:0] inflight_read;

  assign inflight_read = inflight + (HOST_LOG2+2)'(request_words);
  assign staged    = reserved - written;
  assign available = written - read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reserved    <= '0;
      written     <= '0;
      read        <= '0;
      staged_q    <= '0;
      available_q <= '0;
      write_block_left <= 5'd16;
      read_block_left  <= 5'd16;
      fill_q      <= '0;
      ring_free   <= '0;
      ring_space  <= '0;
      inflight    <= '0;
      host_room_q <= 1'b0;
      flush_count <= '0;
    end else begin
      if (push) reserved <= reserved + 1'b1;
      if (accept && request_write)  written <= written + P'(request_words);
      if (accept && !request_write) read    <= read + P'(request_words);

      case ({accept && !request_write, read_valid})
        2'b00:   inflight <= inflight;
        2'b01:   inflight <= inflight - 1'b1;
        2'b10:   inflight <= inflight_read;
        default: inflight <= inflight_read - 1'b1;
      endcase

      write_block_left <= 5'd16 - 5'(written[3:0]);
      read_block_left  <= 5'd16 - 5'(read[3:0]);
      staged_q    <= (staged    >= P'(16)) ? 5'd16 : 5'(staged);
      available_q <= (available >= P'(16)) ? 5'd16 : 5'(available);
      fill_q      <= reserved - read;
      ring_free   <= RING_SIZE - fill_q;
      ring_space  <= (ring_free > P'(16'hFFFF)) ? 16'hFFFF : 16'(ring_free);
      host_room_q <= (HOST_LOG2+2)'(out_free) >= inflight + (HOST_LOG2+2)'(36);

      if (staged_q == '0 || write_full || accept) flush_count <= '0;
      else if (flush_count != 7'(FLUSH_CYCLES))   flush_count <= flush_count + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  sdram_ctrl #(
    .ADDRESS_BITS   (RING_LOG2),
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .CAS_LATENCY    (CAS_LATENCY),
    .CAPTURE_EXTRA  (CAPTURE_EXTRA),
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_WR           (T_WR),
    .T_RFC          (T_RFC)
  ) controller (
    .clk             (clk),
    .rst             (rst),
    .ready           (controller_ready),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_words   (request_words),
    .write_data      (stage_head),
    .write_pull      (write_pull),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .dq_out          (dq_out),
    .dq_enable       (dq_enable),
    .dq_in           (dq_in)
  );

  assign initialized = controller_ready;

  // --------------------------------------------------------------------------
  // Record framing toward the host
  // --------------------------------------------------------------------------
  // The ring holds bare words, so record ends are found again from the
  // header counts. The host crossing commits a record only on its last word.
  logic [15:0] remaining;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= read_valid;
      if (read_valid) begin
        if (remaining == 16'd0) begin
          remaining <= read_data[15:0] - 16'd1;
          out_data  <= {read_data[15:0] <= 16'd1, read_data};
        end else begin
          remaining <= remaining - 16'd1;
          out_data  <= {remaining == 16'd1, read_data};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring block registers
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_RING_FILL    = BASE_RING + 16'h00;
  localparam logic [15:0] REG_RING_DROPPED = BASE_RING + 16'h04;
  localparam logic [15:0] REG_RING_WRITE   = BASE_RING + 16'h08;
  localparam logic [15:0] REG_RING_READ    = BASE_RING + 16'h0C;
  localparam logic [15:0] REG_RING_STATUS  = BASE_RING + 16'h10;
  localparam logic [15:0] REG_RING_SIZE    = BASE_RING + 16'h14;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= REG_RSP_IDLE;
    end else begin
      reg_rsp <= REG_RSP_IDLE;
      if (reg_req.strobe && reg_req.addr[15:6] == BASE_RING[15:6]) begin
        reg_rsp.ack <= 1'b1;
        case ({reg_req.addr[5:2], 2'b00})
          REG_RING_FILL[5:0]:    reg_rsp.rdata <= 32'(fill_q);
          REG_RING_DROPPED[5:0]: reg_rsp.rdata <= dropped_total;
          REG_RING_WRITE[5:0]:   reg_rsp.rdata <= 32'(reserved[RING_LOG2-1:0]);
          REG_RING_READ[5:0]:    reg_rsp.rdata <= 32'(read[RING_LOG2-1:0]);
          REG_RING_STATUS[5:0]:  reg_rsp.rdata <= {30'd0, dropping, controller_ready};
          REG_RING_SIZE[5:0]:    reg_rsp.rdata <= 32'(RING_SIZE);
          default:               reg_rsp.err   <= 1'b1;
        endcase
        if (reg_req.write) reg_rsp.err <= 1'b1;
      end
    end
  end

  logic unused;
  assign unused = ^reg_req.wdata;

endmodule
