// ------------------------------------------------------------------------------
// nce_xlat.sv : four-way TLB with one page walk outstanding
// ------------------------------------------------------------------------------

module nce_xlat
  import nce_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,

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

  // Way w clears the pointer bits on its own path
  function automatic logic [2:0] touch(input logic [2:1] bits, input logic [1:0] way);
    return way[1] ? {~way[0], bits[1], 1'b0} : {bits[2], ~way[0], 1'b1};
  endfunction

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  logic install;

  assign install     = (state == WALK) && rsp_valid_q && !rsp_fault_q && !stale;
  assign sram_enable = (state == READ) || install;
  assign sram_write  = install;

  // Ways are selected under constant offsets, because the synthesis front
  // end misread the variable-offset part selects of this word.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_wdata[64*w +: 64] = (victim == 2'(w)) ? {vpn[35:6], rsp_ppn_q} : ways[64*w +: 64];
    end
  end

  logic [33:0] hit_ppn;

  always_comb begin
    hit_ppn = ways[33:0];
    for (int w = 1; w < 4; w++) begin
      if (hit_index == 2'(w)) begin
        hit_ppn = ways[64*w +: 34];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      rsp_valid <= 1'b0;
      stale     <= 1'b0;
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
          end else begin
            state <= WALK;
            stale <= 1'b0;
          end
        end
        WALK: begin
          if (rsp_valid_q) begin
            state     <= ANSWER;
            rsp_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (invalidate && (state == WALK)) begin
        stale <= 1'b1;
      end
    end
  end

  // Walker handshakes
  logic walk_start;

  assign walk_start = (state == MATCH) && (hit_way == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      ptw_req_valid <= 1'b0;
      ptw_rsp_ready <= 1'b0;
    end else begin
      if (walk_start) begin
        ptw_req_valid <= 1'b1;
      end else if (ptw_req_ready) begin
        ptw_req_valid <= 1'b0;
      end
      if (walk_start) begin
        ptw_rsp_ready <= 1'b1;
      end else if ((state == WALK) && rsp_valid_q) begin
        ptw_rsp_ready <= 1'b0;
      end
    end
  end

  // Set state, one write per cycle
  logic       touch_go;
  logic [2:0] touch_bits;

  assign touch_go   = ((state == MATCH) && (hit_way != 4'd0)) || install;
  assign touch_bits = touch(lru[set][2:1], install ? victim : hit_index);

  // Every set is written under a constant index. Variable-index writes of
  // these packed arrays were read differently by the synthesis front end.
  for (genvar s = 0; s < 64; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 4'd0;
        lru[s]   <= 3'd0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (invalidate) begin
            valid[s][w] <= 1'b0;
          end else if (install && (set == 6'(s)) && (victim == 2'(w))) begin
            valid[s][w] <= 1'b1;
          end
        end
        if (touch_go && (set == 6'(s))) begin
          lru[s] <= touch_bits;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int w = 0; w < 4; w++) begin
        if (install && (set == 6'(s)) && (victim == 2'(w))) begin
          writable[s][w] <= rsp_writable_q;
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
      rsp.ppn      <= hit_ppn;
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
