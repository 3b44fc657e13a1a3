// ------------------------------------------------------------------------------
// record_fields.sv : record fields loaded every cycle, proof harness
// ------------------------------------------------------------------------------

module record_fields
  import nce_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Decoded descriptors
  input  logic              desc_valid,
  input  desc_t             desc,
  input  pages_t            desc_pages,

  // Translator
  input  logic              xlat_req_ready,
  input  logic              xlat_rsp_valid,
  input  logic              xlat_rsp_stream,
  input  xlat_t             xlat_rsp,

  // Lanes, slice and ordering check
  input  logic [3:0]        lout_backlog,
  input  logic [3:0]        line_taken,
  input  logic              read_ready,
  input  logic              run_room,
  input  logic              entry_valid,
  input  logic [1:0]        entry_close,
  input  logic              entry_fail,
  input  logic [1:0]        entry_fail_lane,
  input  logic [3:0]        entry_fail_slot,
  input  logic              wtoken_pop,
  input  logic [3:0]        lres_valid,
  input  logic [3:0]        lres_discard,
  input  logic [3:0]        lres_equal,
  input  logic [3:0][5:0]   lres_mismatch,
  input  logic [3:0][31:0]  lres_crc,
  input  logic              wend_valid,
  input  logic [11:0]       wend_count,
  input  logic [11:0]       ordered_count,
  input  logic              cpl_ready
);

  // ----------------------------------------------------------------------------
  // Reset stages of the top
  // ----------------------------------------------------------------------------

  logic rst_meta_n;
  logic rst_top_q;
  logic rst_lanes_q;
  logic rst_port_n;
  logic rst_results_n;

  always_ff @(posedge clk) begin
    rst_meta_n  <= rst_n;
    rst_top_q   <= rst_meta_n;
    rst_lanes_q <= rst_top_q;
  end

  assign rst_port_n    = rst_meta_n && rst_top_q;
  assign rst_results_n = rst_top_q && rst_lanes_q;

  // ----------------------------------------------------------------------------
  // Sequencer, line release and completion unit, wired as in the top
  // ----------------------------------------------------------------------------

  logic             desc_ready;
  logic             xlat_req_valid;
  logic [35:0]      xlat_req_vpn;
  logic             xlat_req_write;
  logic             xlat_req_stream;
  logic [3:0]       lcmd_valid;
  logic [3:0]       lcmd_slot;
  logic [2:0]       lcmd_op;
  logic [5:0]       lcmd_head;
  logic [5:0]       lcmd_tail;
  logic [4:0]       lcmd_src_rot;
  logic [4:0]       lcmd_ref_rot;
  logic [31:0]      lcmd_pattern;
  logic [3:0]       lres_seen;
  logic             read_valid;
  logic [39:0]      read_addr;
  route_t           read_route;
  logic [1:0]       read_close;
  logic             line_push;
  line_t            line_record;
  logic             line_room;
  logic             run_push;
  logic [39:0]      run_addr;
  logic             dinfo_push;
  dinfo_t           dinfo;
  logic             dinfo_room;
  logic             all_retired;
  logic             record_room;
  logic             abort_valid;
  logic [3:0]       abort_number;
  logic             sequencer_idle;
  logic             entry_ready;
  logic [3:0]       lrel_valid;
  logic [3:0]       lrel_slot;
  logic             lrel_discard;
  logic             wtoken_valid;
  token_t           wtoken;
  logic             ctoken_valid;
  token_t           ctoken;
  logic             ctoken_pop;
  logic [3:0]       lres_pop;
  logic             lines_idle;
  logic             wend_pop;
  logic             cpl_valid;
  logic [63:0]      cpl_record;
  logic [6:0]       records_held;

  // Ports meet the signals of their own names, as in the top
  nce_dq_seq u_seq (
    .rst_n (rst_top_q),
    .idle  (sequencer_idle),
    .*
  );

  nce_order_lines u_lines (
    .rst_n   (rst_top_q),
    .scan_en (1'b0),
    .idle    (lines_idle),
    .*
  );

  nce_cpl u_cpl (
    .rst_n       (rst_top_q),
    .scan_en     (1'b0),
    .dinfo_in    (dinfo),
    .token_valid (ctoken_valid),
    .token       (ctoken),
    .token_pop   (ctoken_pop),
    .*
  );

  // ----------------------------------------------------------------------------
  // Record fields of the mutant
  // ----------------------------------------------------------------------------

  // The mutant loads fin_tag, fin_status and fin_op at every edge. They reach
  // nothing but the record that is written when retire is 1, so the mutant
  // is equivalent if the three agree with the design's in every such cycle.
`ifdef LOAD_NEVER
  localparam logic LOAD = 1'b0;
`else
  localparam logic LOAD = 1'b1;
`endif

  logic [7:0] mutant_tag;
  logic [2:0] mutant_status;
  logic [2:0] mutant_op;

  always_ff @(posedge clk) begin
    if (LOAD) begin
      mutant_tag    <= u_cpl.desc.tag;
      mutant_status <= u_cpl.token.status;
      mutant_op     <= u_cpl.desc.op;
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor numbers
  // ----------------------------------------------------------------------------

  // Sequencer modes and the completion unit's advance state
  localparam logic [1:0] CLOSE   = 2'd1;
  localparam logic [1:0] MARK    = 2'd2;
  localparam logic [1:0] DRAIN   = 2'd3;
  localparam logic       ADVANCE = 1'b1;

  // Each line and token gets the number of its descriptor, counted in pushes
  // of descriptor facts since reset. pushed and closed count the pushes and
  // the closing lines that the completion unit has taken. A descriptor is open
  // from the line that pushes its facts to the line that closes it.
  logic             open;
  logic [7:0]       pushed;
  logic [7:0]       closed;
  logic [31:0][7:0] line_number;
  logic [31:0][7:0] token_number;
  logic [5:0]       line_count;
  logic [5:0]       token_count;
  logic [4:0]       line_head;
  logic [4:0]       line_tail;
  logic [4:0]       token_head;
  logic [4:0]       token_tail;
  logic [7:0]       next_number;

  assign open = u_seq.act_valid && (u_seq.mode != DRAIN)
             && (!u_seq.first || u_seq.in_step) && !(u_seq.in_step && u_seq.last_step);

  assign line_count  = u_lines.line_wr - u_lines.line_rd;
  assign token_count = u_lines.tok_wr - u_lines.ctok_rd;
  assign line_head   = u_lines.line_rd[4:0];
  assign line_tail   = u_lines.line_wr[4:0] - 5'd1;
  assign token_head  = u_lines.ctok_rd[4:0];
  assign token_tail  = u_lines.tok_wr[4:0] - 5'd1;
  assign next_number = pushed - 8'(open);

  line_t  [31:0] lines;
  token_t [31:0] tokens;

  assign lines  = u_lines.lines;
  assign tokens = u_lines.tokens;

  always_ff @(posedge clk) begin
    if (!rst_top_q) begin
      pushed <= 8'd0;
      closed <= 8'd0;
    end else begin
      pushed <= pushed + 8'(dinfo_push);
      closed <= closed + 8'(u_cpl.closing);
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_number[u_lines.line_wr[4:0]] <= dinfo_push ? pushed : pushed - 8'd1;
    end
    if (u_lines.release_go) begin
      token_number[u_lines.tok_wr[4:0]] <= line_number[line_head];
    end
  end

  // Markers close their descriptor, and the next entry takes the next number
  // after a closing line.
  logic [31:0] line_chain;
  logic [31:0] token_chain;

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic [4:0] line_offset;
    logic [4:0] token_offset;
    logic       line_in;
    logic       line_next;
    logic       token_in;
    logic       token_next;
    line_t      line;
    token_t     token;

    assign line         = lines[i];
    assign token        = tokens[i];
    assign line_offset  = 5'(i) - line_head;
    assign token_offset = 5'(i) - token_head;
    assign line_in      = {1'b0, line_offset} < line_count;
    assign line_next    = ({1'b0, line_offset} + 6'd1) < line_count;
    assign token_in     = {1'b0, token_offset} < token_count;
    assign token_next   = ({1'b0, token_offset} + 6'd1) < token_count;

    assign line_chain[i] = !line_in
                        || ((!line.marker || line.last)
                            && (!line_next || (line_number[(i + 1) % 32] == line_number[i] + 8'(line.last))));
    assign token_chain[i] = !token_in
                         || ((token.line || token.last)
                             && (!token_next || (token_number[(i + 1) % 32] == token_number[i] + 8'(token.last))));
  end

  // Seen from the last entry of its queue, each entry lies behind by at least
  // its own closing line and by at most one descriptor an entry.
  logic [31:0] line_behind;
  logic [31:0] token_behind;
  logic [7:0]  line_end;
  logic [7:0]  token_end;

  assign line_end  = line_number[line_tail] + 8'(lines[line_tail].last);
  assign token_end = token_number[token_tail] + 8'(tokens[token_tail].last);

  for (genvar i = 0; i < 32; i++) begin : g_behind
    logic [4:0] line_offset;
    logic [4:0] token_offset;
    logic [7:0] line_gap;
    logic [7:0] token_gap;

    assign line_offset  = 5'(i) - line_head;
    assign token_offset = 5'(i) - token_head;
    assign line_gap     = line_end - line_number[i];
    assign token_gap    = token_end - token_number[i];

    assign line_behind[i] = !({1'b0, line_offset} < line_count)
                         || ((line_gap >= 8'(lines[i].last)) && (line_gap <= 8'(line_count) - 8'(line_offset)));
    assign token_behind[i] = !({1'b0, token_offset} < token_count)
                          || ((token_gap >= 8'(tokens[i].last)) && (token_gap <= 8'(token_count) - 8'(token_offset)));
  end

  // ----------------------------------------------------------------------------
  // Record counts
  // ----------------------------------------------------------------------------

  logic [3:0] facts;
  logic [6:0] claimed;
  logic [6:0] held;
  logic [8:0] in_port;

  assign facts   = u_cpl.dinfo_wr - u_cpl.dinfo_rd;
  assign claimed = u_cpl.records_claimed;
  assign held    = u_cpl.records_held;
  assign in_port = 9'(u_cpl.unordered) + 9'(u_cpl.rec_count) + 9'(u_cpl.rec_pipe[0]) + 9'(u_cpl.rec_pipe[1])
                 + 9'(u_cpl.cpl_valid) + 9'(u_cpl.accepted_q);

  // ----------------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------------

  localparam int LEMMAS = 21;

  logic [LEMMAS-1:0] holds;
  logic              head_number;
  logic              tail_number;

  always_comb begin
    if (token_count != 6'd0) begin
      head_number = token_number[token_head] == closed;
    end else if (line_count != 6'd0) begin
      head_number = line_number[line_head] == closed;
    end else begin
      head_number = next_number == closed;
    end
    if (line_count != 6'd0) begin
      tail_number = line_number[line_tail] + 8'(lines[line_tail].last) == next_number;
    end else if (token_count != 6'd0) begin
      tail_number = token_number[token_tail] + 8'(tokens[token_tail].last) == next_number;
    end else begin
      tail_number = 1'b1;
    end
  end

  // The mutant's fields equal the design's whenever a record is written
  assign holds[0]  = !u_cpl.retire || ((mutant_tag == u_cpl.fin_tag) && (mutant_status == u_cpl.fin_status)
                                       && (mutant_op == u_cpl.fin_op));

  // Completion unit
  assign holds[1]  = !u_cpl.fin_valid || !u_cpl.records_full;
  assign holds[2]  = claimed <= 7'd64;
  assign holds[3]  = 9'(held) + 9'(facts) + 9'(u_cpl.fin_valid) == 9'(claimed);
  assign holds[4]  = 9'(held) >= in_port;
  assign holds[5]  = (u_cpl.state != ADVANCE) || ctoken_valid;
  assign holds[6]  = facts == 4'(pushed - closed);
  assign holds[7]  = 8'(pushed - closed) <= 8'd8;

  // Sequencer modes
  assign holds[8]  = !((u_seq.mode == CLOSE) || (u_seq.mode == MARK)) || !u_seq.in_step;
  assign holds[9]  = (u_seq.mode != CLOSE) || !u_seq.first;

  // Lines and tokens in order of descriptor number
  assign holds[10] = line_count <= 6'd32;
  assign holds[11] = token_count <= 6'd32;
  assign holds[12] = !ctoken_valid || (ctoken == tokens[token_head]);
  assign holds[13] = &line_chain;
  assign holds[14] = &token_chain;
  assign holds[15] = (token_count == 6'd0) || (line_count == 6'd0)
                  || (line_number[line_head] == token_number[token_tail] + 8'(tokens[token_tail].last));
  assign holds[16] = head_number;
  assign holds[17] = tail_number;
  assign holds[18] = &line_behind;
  assign holds[19] = &token_behind;
  assign holds[20] = !u_cpl.closing || (pushed != closed);

  // ----------------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------------

  // Every register of the three units has been reset once
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_top_q;
  end

  // One invariant is proved at a time, which keeps each induction query small.
  logic [LEMMAS-1:0] held_before = '1;

  always_ff @(posedge clk) begin
    held_before <= reset_seen ? holds : '1;
  end

  // BEFORE lists the invariants taken from the cycle before. NOW lists those
  // taken from the same cycle, for the two invariants that follow from others
  // at once; these others are proved from the cycle before alone. The queue
  // invariants are left out where they are not needed, because they slow the
  // solver.
  localparam logic [LEMMAS-1:0] ONE    = LEMMAS'(1);
  localparam logic [LEMMAS-1:0] QUEUES = (ONE << 18) | (ONE << 19);
  localparam logic [LEMMAS-1:0] BEFORE =
      ((`LEMMA == 1) || (`LEMMA == 20)) ? '0
    : (`LEMMA == 18) ? (ONE << 8) | (ONE << 9) | (ONE << 10) | (ONE << 17) | (ONE << 18)
    : (`LEMMA == 19) ? (ONE << 5) | (ONE << 10) | (ONE << 11) | (ONE << 15) | (ONE << 19)
    : ~QUEUES;
  localparam logic [LEMMAS-1:0] NOW =
      (`LEMMA == 1) ? (ONE << 2) | (ONE << 3) | (ONE << 6) | (ONE << 7)
    : (`LEMMA == 20) ? (ONE << 5) | (ONE << 10) | (ONE << 11) | (ONE << 12) | (ONE << 13) | (ONE << 14)
                     | (ONE << 15) | (ONE << 16) | (ONE << 17) | QUEUES
    : '0;

  // The queue invariants are proved one entry at a time
  logic checked;

`ifdef ENTRY
  assign checked = (`LEMMA == 18) ? line_behind[`ENTRY] : token_behind[`ENTRY];
`else
  assign checked = holds[`LEMMA];
`endif

  always_comb begin
    assume (&(held_before | ~BEFORE));
    if (reset_seen) begin
      assume (&(holds | ~NOW));
      assert (checked);
    end
  end

  // The assumptions still let records be written
`ifdef REACH
  always_comb begin
    if (reset_seen) begin
      cover (u_cpl.retire);
    end
  end
`endif

endmodule
