// ------------------------------------------------------------------------------
// nce_dq_seq.sv : line sequencer, one leading line per step
// ------------------------------------------------------------------------------

module nce_dq_seq
  import nce_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Decoded descriptors
  input  logic              desc_valid,
  input  desc_t             desc,
  input  pages_t            desc_pages,
  output logic              desc_ready,

  // Translation
  output logic              xlat_req_valid,
  output logic [35:0]       xlat_req_vpn,
  output logic              xlat_req_write,
  output logic              xlat_req_stream,
  input  logic              xlat_req_ready,
  input  logic              xlat_rsp_valid,
  input  logic              xlat_rsp_stream,
  input  xlat_t             xlat_rsp,

  // Lane commands
  output logic [3:0]        lcmd_valid,
  output logic [3:0]        lcmd_slot,
  output logic [2:0]        lcmd_op,
  output logic [5:0]        lcmd_head,
  output logic [5:0]        lcmd_tail,
  output logic [4:0]        lcmd_src_rot,
  output logic [4:0]        lcmd_ref_rot,
  output logic [31:0]       lcmd_pattern,

  // Lane state
  input  logic [3:0]        lres_seen,
  input  logic [3:0]        lout_backlog,
  input  logic [3:0]        line_taken,

  // Reads
  output logic              read_valid,
  output logic [39:0]       read_addr,
  output route_t            read_route,
  output logic [1:0]        read_close,
  input  logic              read_ready,

  // Issued lines, runs and descriptors
  output logic              line_push,
  output line_t             line_record,
  input  logic              line_room,
  output logic              run_push,
  output logic [39:0]       run_addr,
  input  logic              run_room,
  output logic              dinfo_push,
  output dinfo_t            dinfo,
  input  logic              dinfo_room,
  input  logic              all_retired,
  input  logic              record_room,
  input  logic              abort_valid,
  input  logic [3:0]        abort_number,
  output logic              idle
);

  typedef enum logic [1:0] {
    RUN,
    CLOSE,
    MARK,
    DRAIN
  } mode_e;

  // ----------------------------------------------------------------------------
  // Descriptor stages
  // ----------------------------------------------------------------------------

  logic   next_valid;
  desc_t  next;
  logic   act_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t  act;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   act_free;
  logic   take_next;
  logic   job_room;
  logic   pages_idle;

  assign take_next  = act_free && next_valid;
  assign desc_ready = (!next_valid || take_next) && job_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (desc_valid && desc_ready) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      next <= desc;
    end
  end

  // ----------------------------------------------------------------------------
  // Page translations
  // ----------------------------------------------------------------------------

  // The leading stream never looks ahead a page
  logic [1:0]  page_ready0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  page_ready1;
  xlat_t [1:0] page1;
  /* verilator lint_on UNUSEDSIGNAL */
  xlat_t [1:0] page0;
  logic [1:0][1:0] page_pop;
  logic        cancel;
  logic        cancelled;
  logic [1:0][2:0] page_held;
  logic        act_tag;

  nce_dq_pages u_pages (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_push        (desc_valid && desc_ready),
    .job             (desc_pages),
    .job_room        (job_room),
    .xlat_req_valid  (xlat_req_valid),
    .xlat_req_vpn    (xlat_req_vpn),
    .xlat_req_write  (xlat_req_write),
    .xlat_req_stream (xlat_req_stream),
    .xlat_req_ready  (xlat_req_ready),
    .xlat_rsp_valid  (xlat_rsp_valid),
    .xlat_rsp_stream (xlat_rsp_stream),
    .xlat_rsp        (xlat_rsp),
    .page_ready0     (page_ready0),
    .page_ready1     (page_ready1),
    .page0           (page0),
    .page1           (page1),
    .page_pop        (page_pop),
    .cancel          (cancel),
    .cancel_tag      (act_tag),
    .cancelled       (cancelled),
    .page_held       (page_held),
    .idle            (pages_idle)
  );

  // ----------------------------------------------------------------------------
  // Walker state
  // ----------------------------------------------------------------------------

  mode_e       mode;
  logic [2:0]  status;
  logic [3:0]  number;
  logic        stop;
  logic        first;
  logic [10:0] lines_left;
  logic [1:0]  lane;
  logic [3:0]  prev_slot;
  logic [3:0]  cur_slot;
  logic        in_step;
  logic [2:0]  done;
  logic [5:0]  off_a;
  logic [4:0]  pages_a;
  logic [5:0]  off_b;
  logic [10:0] lines_b;
  logic        fresh_b;
  logic [4:0]  pages_b;

  logic [3:0][3:0] alloc;
  logic [3:0][4:0] slots_used;
  logic [3:0][5:0] writes_out;

  // ----------------------------------------------------------------------------
  // Step needs
  // ----------------------------------------------------------------------------

  logic       last_step;
  logic       b_rotated;
  logic       need_a;
  logic       need_b;
  logic       need_x;
  logic       park_x;
  logic [2:0] pending;
  logic [2:0] pick;
  logic       more_after;
  logic       look_ahead;
  logic       pages_ok;
  logic       fault;
  logic       write_fault;
  logic       new_run;
  logic       resources_ok;
  logic       fence_ok;
  logic [3:0] slot_now;

  assign last_step  = lines_left == 11'd1;
  assign b_rotated  = act.b_rot != 6'd0;
  assign need_a     = act.reads_a;
  assign need_b     = act.uses_b && !(first && act.b_skip_first);
  assign need_x     = act.uses_b && act.b_extra && last_step;
  assign park_x     = need_x && need_b && !need_a;
  assign pending    = {need_x && !park_x, need_b, need_a} & ~done;
  assign pick       = pending & ~(pending - 3'd1);
  assign more_after = (pending & ~pick) != 3'd0;
  assign slot_now   = in_step ? cur_slot : alloc[lane];

  // Line j needs the second stream's next line when its window spills over.
  assign look_ahead = need_b && b_rotated && (lines_b != 11'd1);

  assign pages_ok = page_ready0[0]
                 && (!act.uses_b || (page_ready0[1] && (!look_ahead || (off_b != 6'd63) || page_ready1[1])));

  assign fault = page0[0].fault
              || (act.uses_b && (page0[1].fault || (look_ahead && (off_b == 6'd63) && page1[1].fault)));

  assign write_fault = act.writes && !page0[0].writable;
  assign new_run     = act.writes && (first || (off_a == 6'd0));
  assign fence_ok    = !first || !act.fence || all_retired;

  assign resources_ok = (slots_used[lane] != 5'd16)
                     && (!act.writes || (writes_out[lane] != 6'd32))
                     && !lout_backlog[lane]
                     && line_room
                     && (!new_run || run_room)
                     && (!first || (dinfo_room && record_room))
                     && fence_ok;

  // ----------------------------------------------------------------------------
  // Issue decision
  // ----------------------------------------------------------------------------

  logic step_start;
  logic step_read;
  logic own_ready;
  logic parked_valid;
  logic step_done;
  logic abort;
  logic close_read;
  logic mark;
  logic end_desc;
  logic [1:0] drain_pop;

  // The parked extra read of the previous descriptor goes out before any
  // read of this one, which keeps the close counts in line order.
  assign own_ready  = read_ready && !parked_valid;
  assign step_start = act_valid && (mode == RUN) && !in_step && pages_ok && !fault && !write_fault && !stop
                   && resources_ok && ((pick == 3'd0) || own_ready);
  assign step_read  = act_valid && (mode == RUN) && in_step && own_ready;
  assign step_done  = (step_start || step_read) && !more_after;
  assign abort      = act_valid && (mode == RUN) && !in_step && pages_ok && (fault || write_fault || stop);
  assign cancel     = abort;
  assign close_read = act_valid && (mode == CLOSE) && own_ready;
  assign mark       = act_valid && (mode == MARK) && line_room && (!first || (dinfo_room && record_room && fence_ok));

  // ----------------------------------------------------------------------------
  // Read request
  // ----------------------------------------------------------------------------

  logic        lead_valid;
  logic        other_valid;
  logic [1:0]  b_halves;
  logic [1:0]  a_halves;
  logic        read_is_a;
  logic        read_is_x;
  logic        own_read;
  logic [1:0]  x_halves;
  logic        x_lead;
  logic        x_other;
  route_t      x_route;
  logic [39:0] x_addr;
  logic        park;
  logic [39:0] parked_addr;
  route_t      parked_route;

  assign a_halves    = {!(last_step && !act.tail[5]), !(first && act.head[5])};
  assign b_halves    = {!((lines_b == 11'd1) && !act.b_last_upper), !(fresh_b && act.b_first_upper)};
  assign lead_valid  = act.b_rot[5] ? b_halves[1] : b_halves[0];
  assign other_valid = act.b_rot[5] ? b_halves[0] : b_halves[1];
  assign read_is_a   = (mode == RUN) && pick[0];
  assign read_is_x   = (mode == RUN) && pick[2];

  assign own_read   = step_start && (pick != 3'd0) || step_read || close_read;
  assign read_valid = parked_valid || own_read;

  // Extra read, the last of the second stream
  assign x_halves = {act.b_last_upper, !(fresh_b && !need_b && act.b_first_upper)};
  assign x_lead   = act.b_rot[5] ? x_halves[1] : x_halves[0];
  assign x_other  = act.b_rot[5] ? x_halves[0] : x_halves[1];

  always_comb begin
    x_route            = '0;
    x_route.opnd       = act.op != OP_COPY;
    x_route.hpar       = act.b_rot[5];
    x_route.rot        = act.b_rot[4:0] != 5'd0;
    x_route.half_valid = x_halves;
    x_route.lo_valid   = (act.b_rot[5] && x_other) || ((act.b_rot[4:0] != 5'd0) && x_lead);
    x_route.hi_lane    = lane + 2'd1;
    x_route.hi_slot    = slot_now;
    x_route.lo_slot    = slot_now;
  end

  always_comb begin
    read_route            = '0;
    read_close            = 2'd0;
    read_route.hi_lane    = lane;
    read_route.hi_slot    = slot_now;
    read_route.lo_slot    = prev_slot;
    read_addr             = {page0[1].ppn, off_b};
    if (parked_valid) begin
      read_addr  = parked_addr;
      read_route = parked_route;
      read_close = 2'd1;
    end else if (read_is_a) begin
      read_addr             = {page0[0].ppn, off_a};
      read_route.half_valid = a_halves;
      read_route.hi_valid   = 1'b1;
      read_close            = act.uses_b ? 2'd0 : 2'd1;
    end else if (read_is_x) begin
      read_route = x_route;
      read_close = 2'd1;
    end else begin
      read_route.opnd       = act.op != OP_COPY;
      read_route.hpar       = act.b_rot[5];
      read_route.rot        = act.b_rot[4:0] != 5'd0;
      read_route.half_valid = b_halves;
      read_route.lo_valid   = b_rotated && ((act.b_rot[5] && other_valid) || ((act.b_rot[4:0] != 5'd0) && lead_valid));
      if (mode == CLOSE) begin
        read_close = 2'd1;
      end else begin
        read_route.hi_valid = lead_valid || (!act.b_rot[5] && other_valid);
        read_route.lo_valid = read_route.lo_valid && !first;
        if (!b_rotated) begin
          read_close = 2'd1;
        end else begin
          read_close = 2'(!first) + 2'(last_step && !act.b_extra);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Parked extra read
  // ----------------------------------------------------------------------------

  // The extra read of a copy's last step is parked here, so that the next
  // descriptor starts in the following cycle. It may lie on the next page
  // of the second stream when the step's own read ends a page.
  assign park   = step_start && park_x;
  assign x_addr = (off_b == 6'd63) ? {page1[1].ppn, 6'd0} : {page0[1].ppn, off_b + 6'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_valid <= 1'b0;
    end else if (park) begin
      parked_valid <= 1'b1;
    end else if (read_ready) begin
      parked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      parked_addr  <= x_addr;
      parked_route <= x_route;
    end
  end

  // ----------------------------------------------------------------------------
  // Lines, runs and descriptor facts
  // ----------------------------------------------------------------------------

  assign line_push = step_start || mark;

  always_comb begin
    line_record = '0;
    if (mark) begin
      line_record.number = number;
      line_record.marker = 1'b1;
      line_record.status = status;
      line_record.first  = first;
      line_record.last   = 1'b1;
    end else begin
      line_record.number  = number;
      line_record.write   = act.writes;
      line_record.reads   = act.reads_a || act.uses_b;
      line_record.first   = first;
      line_record.last    = last_step;
      line_record.new_run = new_run;
      line_record.lane    = lane;
    end
  end

  assign run_push   = step_start && new_run;
  assign run_addr   = {page0[0].ppn, off_a};
  assign dinfo_push = first && (step_start || mark);

  always_comb begin
    dinfo.tag  = act.tag;
    dinfo.op   = act.op;
    dinfo.seed = act.word;
    dinfo.head = act.head;
    dinfo.tail = act.tail;
  end

  // ----------------------------------------------------------------------------
  // Page pops
  // ----------------------------------------------------------------------------

  logic b_read;
  logic pop_a;
  logic pop_b;
  logic [4:0] pages_a_after;
  logic [4:0] pages_b_after;

  assign b_read = own_read && !read_is_a;
  assign pop_a  = step_done && ((off_a == 6'd63) || last_step);
  assign pop_b  = b_read && ((off_b == 6'd63) || (lines_b == 11'd1));

  assign drain_pop[0] = act_valid && (mode == DRAIN) && (pages_a != 5'd0) && page_ready0[0];
  assign drain_pop[1] = act_valid && (mode == DRAIN) && (pages_b != 5'd0) && page_ready0[1];

  // A parked extra read takes its page with the step's own read
  assign page_pop[0]  = 2'(pop_a || drain_pop[0]);
  assign page_pop[1]  = 2'(pop_b || drain_pop[1]) + 2'(park);

  assign pages_a_after = pages_a - 5'(page_pop[0]);
  assign pages_b_after = pages_b - 5'(page_pop[1]);

  always_comb begin
    end_desc = 1'b0;
    if (step_done && last_step) begin
      end_desc = 1'b1;
    end else if (mark) begin
      end_desc = 1'b1;
    end else if (mode == DRAIN) begin
      end_desc = 1'b1;
    end
  end

  assign act_free = !act_valid || (end_desc && (pages_a_after == 5'd0) && (pages_b_after == 5'd0));

  // ----------------------------------------------------------------------------
  // Walker update
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_tag   <= 1'b1;
      mode      <= RUN;
      in_step   <= 1'b0;
      done      <= 3'd0;
    end else begin
      if (take_next) begin
        act_valid <= 1'b1;
        act_tag   <= ~act_tag;
        mode      <= next.invalid ? MARK : RUN;
        in_step   <= 1'b0;
        done      <= 3'd0;
      end else if (act_free) begin
        act_valid <= 1'b0;
      end else if (end_desc) begin
        mode <= DRAIN;
      end else if (abort) begin
        mode <= (act.uses_b && b_rotated && !first) ? CLOSE : MARK;
      end else if (close_read) begin
        mode <= MARK;
      end else if (step_done) begin
        in_step <= 1'b0;
        done    <= 3'd0;
      end else if (step_start || step_read) begin
        in_step <= 1'b1;
        done    <= done | pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      status     <= ST_INVALID;
      first      <= 1'b1;
      lines_left <= next.lines;
      off_a      <= next.a_offset;
      pages_a    <= next.invalid ? 5'd0 : next.a_pages;
      off_b      <= next.b_offset;
      lines_b    <= next.b_lines;
      fresh_b    <= 1'b1;
      pages_b    <= (next.invalid || !next.uses_b) ? 5'd0 : next.b_pages;
      act        <= next;
    end else begin
      pages_a <= cancelled ? 5'(page_held[0]) : pages_a_after;
      pages_b <= cancelled ? 5'(page_held[1]) : pages_b_after;
      if (abort) begin
        status <= fault ? ST_XLAT_FAULT : write_fault ? ST_WRITE_FAULT : ST_REPLAY_LIMIT;
      end
      if (step_start) begin
        cur_slot <= alloc[lane];
      end
      if (step_done) begin
        first      <= 1'b0;
        lines_left <= lines_left - 11'd1;
        prev_slot  <= slot_now;
        off_a      <= off_a + 6'd1;
      end
      if (b_read) begin
        off_b   <= off_b + 6'd1;
        lines_b <= lines_b - 11'd1;
        fresh_b <= 1'b0;
      end
    end
  end

  // Lines continue the lane rotation across descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 2'd0;
    end else if (step_done) begin
      lane <= lane + 2'd1;
    end
  end

  // A descriptor whose line passed the replay limit issues no further lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number <= 4'd0;
      stop   <= 1'b0;
    end else if (take_next) begin
      number <= number + 4'd1;
      stop   <= 1'b0;
    end else if (abort_valid && (abort_number == number)) begin
      stop <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane slots and destination reservation
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic issued;

    assign issued = step_start && (lane == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alloc[k]      <= 4'd0;
        slots_used[k] <= 5'd0;
        writes_out[k] <= 6'd0;
      end else begin
        alloc[k]      <= alloc[k] + 4'(issued);
        slots_used[k] <= slots_used[k] + 5'(issued) - 5'(lres_seen[k]);
        writes_out[k] <= writes_out[k] + 6'(issued && act.writes) - 6'(line_taken[k]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane command register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcmd_valid <= 4'd0;
    end else begin
      lcmd_valid <= step_start ? (4'd1 << lane) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      lcmd_slot    <= alloc[lane];
      lcmd_op      <= act.op;
      lcmd_head    <= first ? act.head : 6'd0;
      lcmd_tail    <= last_step ? act.tail : 6'd63;
      lcmd_src_rot <= (act.op == OP_COPY) ? act.b_rot[4:0] : 5'd0;
      lcmd_ref_rot <= ((act.op != OP_COPY) && act.uses_b) ? act.b_rot[4:0] : 5'd0;
      lcmd_pattern <= (act.op == OP_FILL) ? act.word : 32'd0;
    end
  end

  assign idle = !act_valid && !next_valid && !parked_valid && pages_idle;

endmodule
