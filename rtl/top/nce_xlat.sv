// ------------------------------------------------------------------------------
// nce_xlat.sv : four-way TLB with one page walk outstanding
// ------------------------------------------------------------------------------

module nce_xlat
  import nce_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Lookups
  input  logic         req_valid,
  input  logic [35:0]  req_vpn,
  input  logic         req_write,
  input  logic         req_stream,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic         rsp_stream,
  output xlat_t        rsp,

  // Invalidate all
  input  logic         invalidate,
  output logic         invalidate_done,
  output logic         walk_busy,

  // Page walker port
  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [35:0]  ptw_req_vpn,
  output logic         ptw_req_write,
  input  logic         ptw_rsp_valid,
  output logic         ptw_rsp_ready,
  input  logic [33:0]  ptw_rsp_ppn,
  input  logic         ptw_rsp_writable,
  input  logic         ptw_rsp_fault
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    MATCH,
    WALK,
    ANSWER
  } state_e;

  // ----------------------------------------------------------------------------
  // Walker port registers
  // ----------------------------------------------------------------------------

  logic        rsp_valid_q;
  logic [33:0] rsp_ppn_q;
  logic        rsp_writable_q;
  logic        rsp_fault_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= ptw_rsp_valid && ptw_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    rsp_ppn_q      <= ptw_rsp_ppn;
    rsp_writable_q <= ptw_rsp_writable;
    rsp_fault_q    <= ptw_rsp_fault;
  end

  // ----------------------------------------------------------------------------
  // Lookup state
  // ----------------------------------------------------------------------------

  state_e          state;
  logic [35:0]     vpn;
  logic            write;
  logic            stream;
  logic [5:0]      set;
  logic [255:0]    ways;
  logic [63:0][3:0] valid;
  logic [63:0][3:0] writable;
  logic [63:0][2:0] lru;
  logic [3:0]      hit_way;
  logic [1:0]      hit_index;
  logic [1:0]      victim;
  logic            stale;
  logic            sram_enable;
  logic            sram_write;
  logic [255:0]    sram_wdata;

  assign set       = vpn[5:0];
  assign req_ready = state == IDLE;
  assign walk_busy = state == WALK;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = valid[set][w] && (ways[64*w+34 +: 30] == vpn[35:6]);
    end
  end

  always_comb begin
    hit_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_way[w]) begin
        hit_index = 2'(w);
      end
    end
  end

  // Tree pseudo-LRU: bit 0 picks the half, bits 1 and 2 the way in it
  always_comb begin
    if (!valid[set][0]) begin
      victim = 2'd0;
    end else if (!valid[set][1]) begin
      victim = 2'd1;
    end else if (!valid[set][2]) begin
      victim = 2'd2;
    end else if (!valid[set][3]) begin
      victim = 2'd3;
    end else if (!lru[set][0]) begin
      victim = {1'b0, lru[set][1]};
    end else begin
      victim = {1'b1, lru[set][2]};
    end
  end

  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    touch = bits;
    touch[0] = ~way[1];
    if (way[1]) begin
      touch[2] = ~way[0];
    end else begin
      touch[1] = ~way[0];
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  logic install;

  assign install     = (state == WALK) && rsp_valid_q && !rsp_fault_q && !stale;
  assign sram_enable = (state == READ) || install;
  assign sram_write  = install;

  always_comb begin
    sram_wdata = ways;
    sram_wdata[64*victim +: 64] = {vpn[35:6], rsp_ppn_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      rsp_valid     <= 1'b0;
      ptw_req_valid <= 1'b0;
      ptw_rsp_ready <= 1'b0;
      valid         <= '0;
      lru           <= '0;
      stale         <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= READ;
          end
        end
        READ: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= MATCH;
        end
        MATCH: begin
          if (hit_way != 4'd0) begin
            state     <= IDLE;
            rsp_valid <= 1'b1;
            lru[set]  <= touch(lru[set], hit_index);
          end else begin
            state         <= WALK;
            ptw_req_valid <= 1'b1;
            ptw_rsp_ready <= 1'b1;
            stale         <= 1'b0;
          end
        end
        WALK: begin
          if (ptw_req_valid && ptw_req_ready) begin
            ptw_req_valid <= 1'b0;
          end
          if (rsp_valid_q) begin
            state         <= ANSWER;
            ptw_rsp_ready <= 1'b0;
            rsp_valid     <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (install) begin
        valid[set][victim]    <= 1'b1;
        writable[set][victim] <= rsp_writable_q;
        lru[set]              <= touch(lru[set], victim);
      end
      if (invalidate) begin
        valid <= '0;
        if (state == WALK) begin
          stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_done <= 1'b0;
    end else begin
      invalidate_done <= invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid) begin
      vpn    <= req_vpn;
      write  <= req_write;
      stream <= req_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      ptw_req_vpn   <= vpn;
      ptw_req_write <= write;
    end
  end

  // ----------------------------------------------------------------------------
  // Answer
  // ----------------------------------------------------------------------------

  assign rsp_stream = stream;

  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      rsp.ppn      <= ways[64*hit_index +: 34];
      rsp.writable <= writable[set][hit_index];
      rsp.fault    <= 1'b0;
    end else if (state == WALK && rsp_valid_q) begin
      rsp.ppn      <= rsp_ppn_q;
      rsp.writable <= rsp_writable_q;
      rsp.fault    <= rsp_fault_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Entry memory
  // ----------------------------------------------------------------------------

  nce_sram_64x256 u_tlb (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (set),
    .wdata  (sram_wdata),
    .rdata  (ways)
  );

endmodule
