// ------------------------------------------------------------------------------
// nce_dq_regs.sv : register port and software-visible registers
// ------------------------------------------------------------------------------

module nce_dq_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,

  // Descriptor queue
  output logic         enqueue,
  output logic [127:0] enqueue_data,
  input  logic [7:0]   queue_count,

  // Status sources
  input  logic [6:0]   records_held,
  input  logic         engine_idle,
  input  logic         walk_busy,

  // Controls
  output logic         invalidate,
  input  logic         invalidate_done,
  output logic [7:0]   replay_limit
);

  localparam logic [12:0] ADDR_DESC_LO      = 13'h00;
  localparam logic [12:0] ADDR_DESC_HI      = 13'h01;
  localparam logic [12:0] ADDR_STATUS       = 13'h02;
  localparam logic [12:0] ADDR_CONTROL      = 13'h03;
  localparam logic [12:0] ADDR_REPLAY_LIMIT = 13'h04;

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    RELEASE
  } state_e;

  // ----------------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------------

  logic        req_q;
  logic        we_q;
  logic [12:0] word_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= reg_we;
    word_q  <= reg_addr[15:3];
    wdata_q <= reg_wdata;
  end

  // ----------------------------------------------------------------------------
  // Access
  // ----------------------------------------------------------------------------

  state_e      state;
  logic [63:0] desc_lo;
  logic [63:0] desc_hi;
  logic        start;
  logic        done;
  logic [63:0] read_value;

  assign start = (state == IDLE) && req_q;

  always_comb begin
    read_value = 64'd0;
    case (word_q)
      ADDR_DESC_LO:      read_value = desc_lo;
      ADDR_DESC_HI:      read_value = desc_hi;
      ADDR_STATUS:       read_value = {46'd0, walk_busy, engine_idle, 1'b0, records_held, queue_count};
      ADDR_REPLAY_LIMIT: read_value = {56'd0, replay_limit};
      default:           read_value = 64'd0;
    endcase
  end

  assign enqueue      = start && we_q && (word_q == ADDR_DESC_HI) && (queue_count != 8'd128);
  assign enqueue_data = {wdata_q, desc_lo};
  assign invalidate   = start && we_q && (word_q == ADDR_CONTROL) && wdata_q[0];

  always_comb begin
    done = 1'b0;
    if (start) begin
      done = !(we_q && (word_q == ADDR_DESC_HI) && (queue_count == 8'd128)) && !invalidate;
    end else if (state == FLUSH) begin
      done = invalidate_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      desc_lo      <= 64'd0;
      desc_hi      <= 64'd0;
      replay_limit <= 8'd8;
    end else begin
      case (state)
        IDLE: begin
          if (invalidate) begin
            state <= FLUSH;
          end else if (done) begin
            state <= RELEASE;
          end
        end
        FLUSH: begin
          if (invalidate_done) begin
            state <= RELEASE;
          end
        end
        default: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
      if (start && we_q) begin
        case (word_q)
          ADDR_DESC_LO:      desc_lo <= wdata_q;
          ADDR_DESC_HI:      if (enqueue) desc_hi <= wdata_q;
          ADDR_REPLAY_LIMIT: replay_limit <= wdata_q[7:0];
          default:           ;
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Acknowledge register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 64'd0;
    end else begin
      reg_rdata <= (done && !we_q) ? read_value : 64'd0;
    end
  end

endmodule
