// ------------------------------------------------------------------------------
// nce_order.sv : in-flight line table, coherent-write check and replay
// ------------------------------------------------------------------------------

module nce_order
  import nce_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   replay_limit,

  // Reads from the sequencer
  input  logic         read_valid,
  input  logic [39:0]  read_addr,
  input  route_t       read_route,
  input  logic [1:0]   read_close,
  output logic         read_ready,

  // Slice read requests
  output logic         issue,
  output logic [39:0]  issue_addr,
  input  logic         credit_ok,

  // Responses in the port register
  input  logic         rsp_valid,
  output logic         rsp_current,
  output route_t       rsp_route,
  input  logic         rsp_taken,

  // Coherent-write reports
  input  logic         cwr_valid,
  input  logic [39:0]  cwr_addr,

  // Released entries
  output logic         entry_valid,
  output logic [1:0]   entry_close,
  output logic         entry_fail,
  output logic [1:0]   entry_fail_lane,
  output logic [3:0]   entry_fail_slot,
  input  logic         entry_ready,

  output logic         idle
);

  localparam int N = ENTRIES;

  // ----------------------------------------------------------------------------
  // Entry table
  // ----------------------------------------------------------------------------

  logic [N-1:0]        busy;
  logic [N-1:0]        arrived;
  logic [N-1:0]        ripe;
  logic [N-1:0]        pend;
  logic [N-1:0]        failed;
  logic [N-1:0][4:0]   epoch;
  logic [N-1:0][7:0]   replays;
  logic [N-1:0][39:0]  addr;
  route_t [N-1:0]      route;
  logic [N-1:0][1:0]   close;
  logic [4:0]          alloc_ptr;
  logic [4:0]          release_ptr;
  logic [5:0]          used;

  // ----------------------------------------------------------------------------
  // Coherent-write check
  // ----------------------------------------------------------------------------

  // Report registered at the port, compared against every entry in the next
  // cycle, hit registered and acted on in the cycle after. An entry whose
  // re-read is not issued yet ignores the hit, because that read is ordered
  // after the report.
  logic         cwr_valid_q;
  logic [39:0]  cwr_addr_q;
  logic [N-1:0] hit_q;
  logic [N-1:0] hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cwr_valid_q <= 1'b0;
      hit_q       <= '0;
    end else begin
      cwr_valid_q <= cwr_valid;
      for (int i = 0; i < N; i++) begin
        hit_q[i] <= cwr_valid_q && busy[i] && (addr[i] == cwr_addr_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    cwr_addr_q <= cwr_addr;
  end

  assign hit = hit_q & busy & ~failed & ~pend;

  // A hit past the limit fails the entry, which then becomes ripe with the
  // data it holds, so only a replaying hit blocks the ripe mark.
  logic [N-1:0] at_limit;
  logic [N-1:0] replay_hit;

  for (genvar i = 0; i < N; i++) begin : g_limit
    assign at_limit[i] = replays[i] >= replay_limit;
  end

  assign replay_hit = hit & ~at_limit;

  // ----------------------------------------------------------------------------
  // Lane bus load
  // ----------------------------------------------------------------------------

  // Responses return in request order and may follow each other in every
  // cycle, so the halves left waiting on each lane bus are counted here in
  // request order. A read that would send two halves to a lane with a waiting
  // half is held back until every outstanding response has arrived.
  logic [3:0] waiting;
  logic [3:0] waiting_now;
  logic       fifo_empty;

  assign waiting_now = fifo_empty ? 4'd0 : waiting;

  function automatic logic fits(input logic [3:0] busy_lanes, input route_t r);
    logic [3:0][1:0] load;
    load = route_load(r);
    fits = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (busy_lanes[k] && load[k][1]) begin
        fits = 1'b0;
      end
    end
    return fits;
  endfunction

  function automatic logic [3:0] left_waiting(input logic [3:0] busy_lanes, input route_t r);
    logic [3:0][1:0] load;
    load = route_load(r);
    for (int k = 0; k < 4; k++) begin
      left_waiting[k] = (busy_lanes[k] && (load[k] != 2'd0)) || load[k][1];
    end
    return left_waiting;
  endfunction

  // ----------------------------------------------------------------------------
  // Deferred reference read
  // ----------------------------------------------------------------------------

  // A reference read of a two-source operation is issued after the next
  // source read, so that it never follows its own line's source read. Only
  // one source read passes it, and never one that closes lines, which keeps
  // the close counts in line order.
  logic        held_valid;
  logic        held_guard;
  logic        held_passed;
  logic [39:0] held_addr;
  route_t      held_route;
  logic [1:0]  held_close;
  logic        defer;
  logic        room;
  logic        take;
  logic        take_held;
  logic        take_new;
  logic        capture;
  logic        held_free;

  assign defer = read_route.opnd;
  assign room  = (pend == '0) && credit_ok && (used != 6'(N));

  // With nothing issued since its capture, the held read waits for another
  // request or for every outstanding response.
  assign held_free = room && (!held_guard || fifo_empty) && fits(waiting_now, held_route);

  always_comb begin
    if (defer) begin
      read_ready = !held_valid || held_free;
    end else begin
      read_ready = room && fits(waiting_now, read_route)
                && !(held_valid && ((read_close != 2'd0) || held_passed));
    end
  end

  assign take      = read_valid && read_ready;
  assign capture   = take && defer;
  assign take_new  = take && !defer;
  assign take_held = held_valid && held_free && (capture || !take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_guard  <= 1'b0;
      held_passed <= 1'b0;
    end else begin
      if (capture) begin
        held_valid <= 1'b1;
      end else if (take_held) begin
        held_valid <= 1'b0;
      end
      if (capture) begin
        held_guard <= !issue;
      end else if (issue) begin
        held_guard <= 1'b0;
      end
      if (capture) begin
        held_passed <= 1'b0;
      end else if (take_new) begin
        held_passed <= held_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_addr  <= read_addr;
      held_route <= read_route;
      held_close <= read_close;
    end
  end

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------

  logic [N-1:0] replay_pick;
  logic [4:0]   replay_index;
  logic         replay_go;
  logic         alloc_go;
  logic [39:0]  alloc_addr;
  route_t       alloc_route;
  logic [1:0]   alloc_close;
  logic [4:0]   request_entry;
  route_t       request_route;

  assign replay_pick = pend & (~pend + 1'b1);
  assign replay_go   = (pend != '0) && credit_ok && fits(waiting_now, route[replay_index]);
  assign alloc_go    = take_new || take_held;
  assign alloc_addr  = take_held ? held_addr : read_addr;
  assign alloc_route = take_held ? held_route : read_route;
  assign alloc_close = take_held ? held_close : read_close;

  always_comb begin
    replay_index = 5'd0;
    for (int i = 0; i < N; i++) begin
      if (replay_pick[i]) begin
        replay_index = 5'(i);
      end
    end
  end

  assign request_entry = replay_go ? replay_index : alloc_ptr;
  assign request_route = replay_go ? route[replay_index] : alloc_route;
  assign issue         = replay_go || alloc_go;
  assign issue_addr    = replay_go ? addr[replay_index] : alloc_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 4'd0;
    end else if (issue) begin
      waiting <= left_waiting(waiting_now, request_route);
    end else begin
      waiting <= waiting_now;
    end
  end

  // ----------------------------------------------------------------------------
  // Request order
  // ----------------------------------------------------------------------------

  // One record per outstanding read. The head and its route are read a cycle
  // ahead into registers, so the response's route leaves a register.
  typedef struct packed {
    logic [4:0] entry;
    logic [4:0] epoch;
  } request_t;

  request_t [31:0] fifo;
  logic [5:0]      fifo_wr;
  logic [5:0]      fifo_rd;
  logic [5:0]      fifo_next;
  request_t        head;
  request_t        head_next;
  route_t          head_route_q;
  logic [4:0]      rsp_entry;
  logic [4:0]      rsp_epoch;

  assign fifo_next  = fifo_rd + 6'(rsp_valid);
  assign fifo_empty = fifo_wr == fifo_rd;
  assign head_next  = fifo[fifo_next[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 6'd0;
      fifo_rd <= 6'd0;
    end else begin
      fifo_wr <= fifo_wr + 6'(issue);
      fifo_rd <= fifo_next;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_fifo
    nce_gated_reg #(.WIDTH($bits(request_t))) u_request (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (issue && (fifo_wr[4:0] == 5'(i))),
      .d       ({request_entry, epoch[request_entry]}),
      .q       (fifo[i])
    );
  end

  always_ff @(posedge clk) begin
    head         <= head_next;
    head_route_q <= route[head_next.entry];
  end

  assign rsp_entry   = head.entry;
  assign rsp_epoch   = head.epoch;
  assign rsp_route   = head_route_q;
  assign rsp_current = rsp_valid && busy[rsp_entry] && (epoch[rsp_entry] == rsp_epoch);

  // ----------------------------------------------------------------------------
  // Arrival delay
  // ----------------------------------------------------------------------------

  // Five stages after the response register, so the entry is ripe in the
  // sixth cycle after its data was at the pins.
  logic [4:0]      delay_valid;
  logic [4:0][4:0] delay_entry;
  logic [4:0][4:0] delay_epoch;
  logic [4:0]      ripe_entry;
  logic            ripe_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 5'd0;
    end else begin
      delay_valid <= {delay_valid[3:0], rsp_taken};
    end
  end

  always_ff @(posedge clk) begin
    delay_entry <= {delay_entry[3:0], rsp_entry};
    delay_epoch <= {delay_epoch[3:0], rsp_epoch};
  end

  assign ripe_entry = delay_entry[4];
  assign ripe_set   = delay_valid[4] && (epoch[ripe_entry] == delay_epoch[4]) && arrived[ripe_entry]
                   && !replay_hit[ripe_entry];

  // ----------------------------------------------------------------------------
  // Release
  // ----------------------------------------------------------------------------

  // A hit on the head blocks its release in the same cycle and turns it into
  // a re-read.
  logic   release_go;
  logic   head_ripe;
  /* verilator lint_off UNUSEDSIGNAL */
  route_t head_route;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_route = route[release_ptr];
  assign head_ripe  = ripe[release_ptr] || (ripe_set && (ripe_entry == release_ptr));
  assign release_go = busy[release_ptr] && head_ripe && !pend[release_ptr] && !hit[release_ptr] && entry_ready;

  assign entry_valid     = release_go;
  assign entry_close     = close[release_ptr];
  assign entry_fail      = failed[release_ptr];
  assign entry_fail_lane = head_route.lo_valid ? head_route.hi_lane - 2'd1 : head_route.hi_lane;
  assign entry_fail_slot = head_route.lo_valid ? head_route.lo_slot : head_route.hi_slot;

  // ----------------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= '0;
      arrived     <= '0;
      ripe        <= '0;
      pend        <= '0;
      failed      <= '0;
      epoch       <= '0;
      alloc_ptr   <= 5'd0;
      release_ptr <= 5'd0;
      used        <= 6'd0;
    end else begin
      alloc_ptr   <= alloc_ptr + 5'(alloc_go);
      release_ptr <= release_ptr + 5'(release_go);
      used        <= used + 6'(alloc_go) - 6'(release_go);

      if (alloc_go) begin
        busy[alloc_ptr]    <= 1'b1;
        arrived[alloc_ptr] <= 1'b0;
        ripe[alloc_ptr]    <= 1'b0;
        failed[alloc_ptr]  <= 1'b0;
      end
      if (replay_go) begin
        pend[replay_index] <= 1'b0;
      end
      if (rsp_taken) begin
        arrived[rsp_entry] <= 1'b1;
      end
      if (ripe_set) begin
        ripe[ripe_entry] <= 1'b1;
      end
      if (release_go) begin
        busy[release_ptr] <= 1'b0;
      end

      // A hit past the limit ends the descriptor instead of reading again.
      for (int i = 0; i < N; i++) begin
        if (hit[i] && at_limit[i]) begin
          failed[i] <= 1'b1;
        end
        if (replay_hit[i]) begin
          epoch[i]   <= epoch[i] + 5'd1;
          arrived[i] <= 1'b0;
          ripe[i]    <= 1'b0;
          pend[i]    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_go && (alloc_ptr == 5'(i))) begin
        replays[i] <= 8'd0;
      end else if (replay_hit[i]) begin
        replays[i] <= replays[i] + 8'd1;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    nce_gated_reg #(.WIDTH(40 + $bits(route_t) + 2)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (alloc_go && (alloc_ptr == 5'(i))),
      .d       ({alloc_addr, alloc_route, alloc_close}),
      .q       ({addr[i], route[i], close[i]})
    );
  end

  assign idle = (used == 6'd0) && !held_valid;

endmodule
