// ------------------------------------------------------------------------------
// nce_top.sv : near-cache transform engine top level
// ------------------------------------------------------------------------------

module nce_top
  import nce_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,

  // Slice read port
  output logic          srd_req_valid,
  output logic [39:0]   srd_req_addr,
  input  logic          srd_credit,
  input  logic          srd_rsp_valid,
  input  logic [511:0]  srd_rsp_data,

  // Slice write port
  output logic          swr_valid,
  output logic [39:0]   swr_addr,
  output logic [511:0]  swr_data,
  output logic [63:0]   swr_be,
  input  logic          swr_credit,

  // Coherent-write reports
  input  logic          cwr_valid,
  input  logic [39:0]   cwr_addr,

  // Register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [63:0]   reg_wdata,
  output logic          reg_ack,
  output logic [63:0]   reg_rdata,

  // Page walker port
  output logic          ptw_req_valid,
  input  logic          ptw_req_ready,
  output logic [35:0]   ptw_req_vpn,
  output logic          ptw_req_write,
  input  logic          ptw_rsp_valid,
  output logic          ptw_rsp_ready,
  input  logic [33:0]   ptw_rsp_ppn,
  input  logic          ptw_rsp_writable,
  input  logic          ptw_rsp_fault,

  // Completion port
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_record
);

  // ----------------------------------------------------------------------------
  // Reset pipeline
  // ----------------------------------------------------------------------------

  // The second stage is copied, one register for the top's own logic and one
  // per lane, so that each can be placed beside its lane's reset pin.
  logic       rst_meta_n;
  logic       rst_top_q;
  logic [3:0] rst_lane_q;
  logic       rst_lanes_q;
  logic       rst_port_n;
  logic       rst_results_n;

  always_ff @(posedge clk) begin
    rst_meta_n  <= rst_n;
    rst_top_q   <= rst_meta_n;
    rst_lane_q  <= {4{rst_meta_n}};
    rst_lanes_q <= rst_top_q;
  end

  // Port handshake registers clear from the first stage, so none is set in
  // the cycle in which the logic behind it enters reset, and stay clear until
  // that logic has left reset.
  assign rst_port_n = rst_meta_n && rst_top_q;

  // The lanes enter reset one cycle after the top, so after a one-cycle reset
  // their ports still carry a beat or a line result from before it in the
  // top's first cycle out of reset. State that counts them therefore stays in
  // reset until the lanes' own reset register (tracked by rst_lanes_q) is set.
  assign rst_results_n = rst_top_q && rst_lanes_q;

  // Scan chains
  // The top's own eight chains are stitched after synthesis, so their outputs
  // are tied low here; the lanes' chains pass straight to the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]      top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][7:0] lane_scan_out;

  assign scan_out    = {lane_scan_out, 8'd0};
  assign top_scan_in = scan_in[7:0];

  // ----------------------------------------------------------------------------
  // Lane buses, top side
  // ----------------------------------------------------------------------------

  logic [3:0]        lcmd_valid;
  logic [3:0]        lcmd_slot;
  logic [2:0]        lcmd_op;
  logic [5:0]        lcmd_head;
  logic [5:0]        lcmd_tail;
  logic [4:0]        lcmd_src_rot;
  logic [4:0]        lcmd_ref_rot;
  logic [31:0]       lcmd_pattern;
  logic [3:0]        lin_valid;
  logic [3:0]        lin_opnd;
  logic [3:0][3:0]   lin_slot;
  logic [3:0][1:0]   lin_word;
  logic [3:0][255:0] lin_data;
  logic [3:0]        lrel_valid;
  logic [3:0]        lrel_slot;
  logic              lrel_discard;
  logic [3:0]        lout_credit;
  logic [3:0]        lout_valid;
  logic [3:0][255:0] lout_data;
  logic [3:0][31:0]  lout_be;
  logic [3:0]        lout_backlog;
  logic [3:0]        lres_valid;
  logic [3:0][3:0]   lres_slot;
  logic [3:0]        lres_discard;
  logic [3:0]        lres_equal;
  logic [3:0][5:0]   lres_mismatch;
  logic [3:0][31:0]  lres_crc;
  logic [3:0]        lout_backlog_q;

  always_ff @(posedge clk) begin
    if (!rst_results_n) begin
      lout_backlog_q <= 4'd0;
    end else begin
      lout_backlog_q <= lout_backlog;
    end
  end

  // ----------------------------------------------------------------------------
  // Unit links
  // ----------------------------------------------------------------------------

  logic        xlat_req_valid;
  logic [35:0] xlat_req_vpn;
  logic        xlat_req_write;
  logic        xlat_req_stream;
  logic        xlat_req_ready;
  logic        xlat_rsp_valid;
  logic        xlat_rsp_stream;
  xlat_t       xlat_rsp;
  logic        invalidate;
  logic        invalidate_done;
  logic        walk_busy;
  logic [7:0]  replay_limit;

  logic        read_valid;
  logic [39:0] read_addr;
  route_t      read_route;
  logic [1:0]  read_close;
  logic        read_ready;
  logic        issue;
  logic [39:0] issue_addr;
  logic        read_credit_ok;
  logic        rsp_valid;
  logic        rsp_current;
  route_t      rsp_route;
  logic        rsp_taken;

  logic        entry_valid;
  logic [1:0]  entry_close;
  logic        entry_fail;
  logic [1:0]  entry_fail_lane;
  logic [3:0]  entry_fail_slot;
  logic        entry_ready;

  logic        line_push;
  line_t       line_record;
  logic        line_room;
  logic        run_push;
  logic [39:0] run_addr;
  logic        run_room;
  logic        dinfo_push;
  dinfo_t      dinfo;
  logic        dinfo_room;
  logic        all_retired;
  logic        record_room;
  logic [6:0]  records_held;

  logic        wtoken_valid;
  token_t      wtoken;
  logic        wtoken_pop;
  logic        ctoken_valid;
  token_t      ctoken;
  logic        ctoken_pop;
  logic [3:0]  lres_seen;
  logic [3:0]  lres_pop;
  logic [3:0]  line_taken;
  logic        wend_valid;
  logic [11:0] wend_count;
  logic        wend_pop;
  logic [11:0] ordered_count;

  logic        abort_valid;
  logic [3:0]  abort_number;
  logic        order_idle;
  logic        lines_idle;
  logic        pipeline_idle;

  assign pipeline_idle = order_idle && lines_idle && all_retired && (records_held == 7'd0);

  // ----------------------------------------------------------------------------
  // Descriptor queue and sequencer
  // ----------------------------------------------------------------------------

  nce_dq u_dq (
    .clk             (clk),
    .rst_n           (rst_top_q),
    .rst_port_n      (rst_port_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .records_held    (records_held),
    .pipeline_idle   (pipeline_idle),
    .walk_busy       (walk_busy),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done),
    .replay_limit    (replay_limit),
    .xlat_req_valid  (xlat_req_valid),
    .xlat_req_vpn    (xlat_req_vpn),
    .xlat_req_write  (xlat_req_write),
    .xlat_req_stream (xlat_req_stream),
    .xlat_req_ready  (xlat_req_ready),
    .xlat_rsp_valid  (xlat_rsp_valid),
    .xlat_rsp_stream (xlat_rsp_stream),
    .xlat_rsp        (xlat_rsp),
    .lcmd_valid      (lcmd_valid),
    .lcmd_slot       (lcmd_slot),
    .lcmd_op         (lcmd_op),
    .lcmd_head       (lcmd_head),
    .lcmd_tail       (lcmd_tail),
    .lcmd_src_rot    (lcmd_src_rot),
    .lcmd_ref_rot    (lcmd_ref_rot),
    .lcmd_pattern    (lcmd_pattern),
    .lres_seen       (lres_seen),
    .lout_backlog    (lout_backlog_q),
    .line_taken      (line_taken),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_route      (read_route),
    .read_close      (read_close),
    .read_ready      (read_ready),
    .line_push       (line_push),
    .line_record     (line_record),
    .line_room       (line_room),
    .run_push        (run_push),
    .run_addr        (run_addr),
    .run_room        (run_room),
    .dinfo_push      (dinfo_push),
    .dinfo           (dinfo),
    .dinfo_room      (dinfo_room),
    .all_retired     (all_retired),
    .record_room     (record_room),
    .abort_valid     (abort_valid),
    .abort_number    (abort_number)
  );

  // ----------------------------------------------------------------------------
  // Address translation
  // ----------------------------------------------------------------------------

  nce_xlat u_xlat (
    .clk              (clk),
    .rst_n            (rst_top_q),
    .rst_port_n       (rst_port_n),
    .req_valid        (xlat_req_valid),
    .req_vpn          (xlat_req_vpn),
    .req_write        (xlat_req_write),
    .req_stream       (xlat_req_stream),
    .req_ready        (xlat_req_ready),
    .rsp_valid        (xlat_rsp_valid),
    .rsp_stream       (xlat_rsp_stream),
    .rsp              (xlat_rsp),
    .invalidate       (invalidate),
    .invalidate_done  (invalidate_done),
    .walk_busy        (walk_busy),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_ready    (ptw_req_ready),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_req_write    (ptw_req_write),
    .ptw_rsp_valid    (ptw_rsp_valid),
    .ptw_rsp_ready    (ptw_rsp_ready),
    .ptw_rsp_ppn      (ptw_rsp_ppn),
    .ptw_rsp_writable (ptw_rsp_writable),
    .ptw_rsp_fault    (ptw_rsp_fault)
  );

  // ----------------------------------------------------------------------------
  // Ordering check and line release
  // ----------------------------------------------------------------------------

  nce_order u_order (
    .clk             (clk),
    .rst_n           (rst_top_q),
    .scan_en         (scan_en),
    .replay_limit    (replay_limit),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_route      (read_route),
    .read_close      (read_close),
    .read_ready      (read_ready),
    .issue           (issue),
    .issue_addr      (issue_addr),
    .credit_ok       (read_credit_ok),
    .rsp_valid       (rsp_valid),
    .rsp_current     (rsp_current),
    .rsp_route       (rsp_route),
    .rsp_taken       (rsp_taken),
    .cwr_valid       (cwr_valid),
    .cwr_addr        (cwr_addr),
    .entry_valid     (entry_valid),
    .entry_close     (entry_close),
    .entry_fail      (entry_fail),
    .entry_fail_lane (entry_fail_lane),
    .entry_fail_slot (entry_fail_slot),
    .entry_ready     (entry_ready),
    .idle            (order_idle)
  );

  nce_order_lines u_lines (
    .clk             (clk),
    .rst_n           (rst_top_q),
    .scan_en         (scan_en),
    .line_push       (line_push),
    .line_record     (line_record),
    .line_room       (line_room),
    .entry_valid     (entry_valid),
    .entry_close     (entry_close),
    .entry_fail      (entry_fail),
    .entry_fail_lane (entry_fail_lane),
    .entry_fail_slot (entry_fail_slot),
    .entry_ready     (entry_ready),
    .lrel_valid      (lrel_valid),
    .lrel_slot       (lrel_slot),
    .lrel_discard    (lrel_discard),
    .wtoken_valid    (wtoken_valid),
    .wtoken          (wtoken),
    .wtoken_pop      (wtoken_pop),
    .ctoken_valid    (ctoken_valid),
    .ctoken          (ctoken),
    .ctoken_pop      (ctoken_pop),
    .lres_pop        (lres_pop),
    .abort_valid     (abort_valid),
    .abort_number    (abort_number),
    .idle            (lines_idle)
  );

  // ----------------------------------------------------------------------------
  // Slice interface
  // ----------------------------------------------------------------------------

  nce_slice_if u_slice (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .rst_port_n     (rst_port_n),
    .rst_results_n  (rst_results_n),
    .check_en       (rst_n),
    .scan_en        (scan_en),
    .srd_req_valid  (srd_req_valid),
    .srd_req_addr   (srd_req_addr),
    .srd_credit     (srd_credit),
    .srd_rsp_valid  (srd_rsp_valid),
    .srd_rsp_data   (srd_rsp_data),
    .swr_valid      (swr_valid),
    .swr_addr       (swr_addr),
    .swr_data       (swr_data),
    .swr_be         (swr_be),
    .swr_credit     (swr_credit),
    .read_issue     (issue),
    .read_addr      (issue_addr),
    .read_credit_ok (read_credit_ok),
    .rsp_valid      (rsp_valid),
    .rsp_current    (rsp_current),
    .rsp_route      (rsp_route),
    .rsp_taken      (rsp_taken),
    .lin_valid      (lin_valid),
    .lin_opnd       (lin_opnd),
    .lin_slot       (lin_slot),
    .lin_word       (lin_word),
    .lin_data       (lin_data),
    .lout_valid     (lout_valid),
    .lout_data      (lout_data),
    .lout_be        (lout_be),
    .lout_credit    (lout_credit),
    .token_valid    (wtoken_valid),
    .token          (wtoken),
    .token_pop      (wtoken_pop),
    .run_push       (run_push),
    .run_push_addr  (run_addr),
    .run_room       (run_room),
    .line_taken     (line_taken),
    .wend_valid     (wend_valid),
    .wend_count     (wend_count),
    .wend_pop       (wend_pop),
    .ordered_count  (ordered_count)
  );

  // ----------------------------------------------------------------------------
  // Completion unit
  // ----------------------------------------------------------------------------

  nce_cpl u_cpl (
    .clk           (clk),
    .rst_n         (rst_top_q),
    .rst_port_n    (rst_port_n),
    .rst_results_n (rst_results_n),
    .scan_en       (scan_en),
    .lres_valid    (lres_valid),
    .lres_discard  (lres_discard),
    .lres_equal    (lres_equal),
    .lres_mismatch (lres_mismatch),
    .lres_crc      (lres_crc),
    .lres_seen     (lres_seen),
    .lres_pop      (lres_pop),
    .dinfo_push    (dinfo_push),
    .dinfo_in      (dinfo),
    .dinfo_room    (dinfo_room),
    .all_retired   (all_retired),
    .token_valid   (ctoken_valid),
    .token         (ctoken),
    .token_pop     (ctoken_pop),
    .wend_valid    (wend_valid),
    .wend_count    (wend_count),
    .wend_pop      (wend_pop),
    .ordered_count (ordered_count),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_record    (cpl_record),
    .records_held  (records_held),
    .record_room   (record_room)
  );

  // ----------------------------------------------------------------------------
  // Lanes, inner copies carry the outer copies' buses
  // ----------------------------------------------------------------------------

  // Links between inner and outer copies
  logic           west_lcmd_valid;
  logic [3:0]     west_lcmd_slot;
  logic [2:0]     west_lcmd_op;
  logic [5:0]     west_lcmd_head;
  logic [5:0]     west_lcmd_tail;
  logic [4:0]     west_lcmd_src_rot;
  logic [4:0]     west_lcmd_ref_rot;
  logic [31:0]    west_lcmd_pattern;
  logic           west_lin_valid;
  logic           west_lin_opnd;
  logic [3:0]     west_lin_slot;
  logic [1:0]     west_lin_word;
  logic [255:0]   west_lin_data;
  logic           west_lrel_valid;
  logic [3:0]     west_lrel_slot;
  logic           west_lrel_discard;
  logic           west_lout_credit;
  logic           west_lout_valid;
  logic [255:0]   west_lout_data;
  logic [31:0]    west_lout_be;
  logic           west_lout_backlog;
  logic           west_lres_valid;
  logic [3:0]     west_lres_slot;
  logic           west_lres_discard;
  logic           west_lres_equal;
  logic [5:0]     west_lres_mismatch;
  logic [31:0]    west_lres_crc;

  logic           east_lcmd_valid;
  logic [3:0]     east_lcmd_slot;
  logic [2:0]     east_lcmd_op;
  logic [5:0]     east_lcmd_head;
  logic [5:0]     east_lcmd_tail;
  logic [4:0]     east_lcmd_src_rot;
  logic [4:0]     east_lcmd_ref_rot;
  logic [31:0]    east_lcmd_pattern;
  logic           east_lin_valid;
  logic           east_lin_opnd;
  logic [3:0]     east_lin_slot;
  logic [1:0]     east_lin_word;
  logic [255:0]   east_lin_data;
  logic           east_lrel_valid;
  logic [3:0]     east_lrel_slot;
  logic           east_lrel_discard;
  logic           east_lout_credit;
  logic           east_lout_valid;
  logic [255:0]   east_lout_data;
  logic [31:0]    east_lout_be;
  logic           east_lout_backlog;
  logic           east_lres_valid;
  logic [3:0]     east_lres_slot;
  logic           east_lres_discard;
  logic           east_lres_equal;
  logic [5:0]     east_lres_mismatch;
  logic [31:0]    east_lres_crc;

  nce_lane u_lane1 (
    .clk               (clk),
    .rst_n             (rst_lane_q[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (lane_scan_out[1]),
    .lcmd_valid        (lcmd_valid[1]),
    .lcmd_slot         (lcmd_slot),
    .lcmd_op           (lcmd_op),
    .lcmd_head         (lcmd_head),
    .lcmd_tail         (lcmd_tail),
    .lcmd_src_rot      (lcmd_src_rot),
    .lcmd_ref_rot      (lcmd_ref_rot),
    .lcmd_pattern      (lcmd_pattern),
    .lin_valid         (lin_valid[1]),
    .lin_opnd          (lin_opnd[1]),
    .lin_slot          (lin_slot[1]),
    .lin_word          (lin_word[1]),
    .lin_data          (lin_data[1]),
    .lrel_valid        (lrel_valid[1]),
    .lrel_slot         (lrel_slot),
    .lrel_discard      (lrel_discard),
    .lout_credit       (lout_credit[1]),
    .lout_valid        (lout_valid[1]),
    .lout_data         (lout_data[1]),
    .lout_be           (lout_be[1]),
    .lout_backlog      (lout_backlog[1]),
    .lres_valid        (lres_valid[1]),
    .lres_slot         (lres_slot[1]),
    .lres_discard      (lres_discard[1]),
    .lres_equal        (lres_equal[1]),
    .lres_mismatch     (lres_mismatch[1]),
    .lres_crc          (lres_crc[1]),
    .fti_lcmd_valid    (lcmd_valid[0]),
    .fti_lcmd_slot     (lcmd_slot),
    .fti_lcmd_op       (lcmd_op),
    .fti_lcmd_head     (lcmd_head),
    .fti_lcmd_tail     (lcmd_tail),
    .fti_lcmd_src_rot  (lcmd_src_rot),
    .fti_lcmd_ref_rot  (lcmd_ref_rot),
    .fti_lcmd_pattern  (lcmd_pattern),
    .fti_lin_valid     (lin_valid[0]),
    .fti_lin_opnd      (lin_opnd[0]),
    .fti_lin_slot      (lin_slot[0]),
    .fti_lin_word      (lin_word[0]),
    .fti_lin_data      (lin_data[0]),
    .fti_lrel_valid    (lrel_valid[0]),
    .fti_lrel_slot     (lrel_slot),
    .fti_lrel_discard  (lrel_discard),
    .fti_lout_credit   (lout_credit[0]),
    .fto_lcmd_valid    (west_lcmd_valid),
    .fto_lcmd_slot     (west_lcmd_slot),
    .fto_lcmd_op       (west_lcmd_op),
    .fto_lcmd_head     (west_lcmd_head),
    .fto_lcmd_tail     (west_lcmd_tail),
    .fto_lcmd_src_rot  (west_lcmd_src_rot),
    .fto_lcmd_ref_rot  (west_lcmd_ref_rot),
    .fto_lcmd_pattern  (west_lcmd_pattern),
    .fto_lin_valid     (west_lin_valid),
    .fto_lin_opnd      (west_lin_opnd),
    .fto_lin_slot      (west_lin_slot),
    .fto_lin_word      (west_lin_word),
    .fto_lin_data      (west_lin_data),
    .fto_lrel_valid    (west_lrel_valid),
    .fto_lrel_slot     (west_lrel_slot),
    .fto_lrel_discard  (west_lrel_discard),
    .fto_lout_credit   (west_lout_credit),
    .fto_lout_valid    (west_lout_valid),
    .fto_lout_data     (west_lout_data),
    .fto_lout_be       (west_lout_be),
    .fto_lout_backlog  (west_lout_backlog),
    .fto_lres_valid    (west_lres_valid),
    .fto_lres_slot     (west_lres_slot),
    .fto_lres_discard  (west_lres_discard),
    .fto_lres_equal    (west_lres_equal),
    .fto_lres_mismatch (west_lres_mismatch),
    .fto_lres_crc      (west_lres_crc),
    .fti_lout_valid    (lout_valid[0]),
    .fti_lout_data     (lout_data[0]),
    .fti_lout_be       (lout_be[0]),
    .fti_lout_backlog  (lout_backlog[0]),
    .fti_lres_valid    (lres_valid[0]),
    .fti_lres_slot     (lres_slot[0]),
    .fti_lres_discard  (lres_discard[0]),
    .fti_lres_equal    (lres_equal[0]),
    .fti_lres_mismatch (lres_mismatch[0]),
    .fti_lres_crc      (lres_crc[0])
  );

  // Feedthrough outputs of the outer copies lead nowhere
  /* verilator lint_off PINCONNECTEMPTY */
  nce_lane u_lane0 (
    .clk               (clk),
    .rst_n             (rst_lane_q[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (lane_scan_out[0]),
    .lcmd_valid        (west_lcmd_valid),
    .lcmd_slot         (west_lcmd_slot),
    .lcmd_op           (west_lcmd_op),
    .lcmd_head         (west_lcmd_head),
    .lcmd_tail         (west_lcmd_tail),
    .lcmd_src_rot      (west_lcmd_src_rot),
    .lcmd_ref_rot      (west_lcmd_ref_rot),
    .lcmd_pattern      (west_lcmd_pattern),
    .lin_valid         (west_lin_valid),
    .lin_opnd          (west_lin_opnd),
    .lin_slot          (west_lin_slot),
    .lin_word          (west_lin_word),
    .lin_data          (west_lin_data),
    .lrel_valid        (west_lrel_valid),
    .lrel_slot         (west_lrel_slot),
    .lrel_discard      (west_lrel_discard),
    .lout_credit       (west_lout_credit),
    .lout_valid        (west_lout_valid),
    .lout_data         (west_lout_data),
    .lout_be           (west_lout_be),
    .lout_backlog      (west_lout_backlog),
    .lres_valid        (west_lres_valid),
    .lres_slot         (west_lres_slot),
    .lres_discard      (west_lres_discard),
    .lres_equal        (west_lres_equal),
    .lres_mismatch     (west_lres_mismatch),
    .lres_crc          (west_lres_crc),
    .fti_lcmd_valid    (1'b0),
    .fti_lcmd_slot     (4'd0),
    .fti_lcmd_op       (3'd0),
    .fti_lcmd_head     (6'd0),
    .fti_lcmd_tail     (6'd0),
    .fti_lcmd_src_rot  (5'd0),
    .fti_lcmd_ref_rot  (5'd0),
    .fti_lcmd_pattern  (32'd0),
    .fti_lin_valid     (1'b0),
    .fti_lin_opnd      (1'b0),
    .fti_lin_slot      (4'd0),
    .fti_lin_word      (2'd0),
    .fti_lin_data      (256'd0),
    .fti_lrel_valid    (1'b0),
    .fti_lrel_slot     (4'd0),
    .fti_lrel_discard  (1'b0),
    .fti_lout_credit   (1'b0),
    .fto_lcmd_valid    (),
    .fto_lcmd_slot     (),
    .fto_lcmd_op       (),
    .fto_lcmd_head     (),
    .fto_lcmd_tail     (),
    .fto_lcmd_src_rot  (),
    .fto_lcmd_ref_rot  (),
    .fto_lcmd_pattern  (),
    .fto_lin_valid     (),
    .fto_lin_opnd      (),
    .fto_lin_slot      (),
    .fto_lin_word      (),
    .fto_lin_data      (),
    .fto_lrel_valid    (),
    .fto_lrel_slot     (),
    .fto_lrel_discard  (),
    .fto_lout_credit   (),
    .fto_lout_valid    (1'b0),
    .fto_lout_data     (256'd0),
    .fto_lout_be       (32'd0),
    .fto_lout_backlog  (1'b0),
    .fto_lres_valid    (1'b0),
    .fto_lres_slot     (4'd0),
    .fto_lres_discard  (1'b0),
    .fto_lres_equal    (1'b0),
    .fto_lres_mismatch (6'd0),
    .fto_lres_crc      (32'd0),
    .fti_lout_valid    (),
    .fti_lout_data     (),
    .fti_lout_be       (),
    .fti_lout_backlog  (),
    .fti_lres_valid    (),
    .fti_lres_slot     (),
    .fti_lres_discard  (),
    .fti_lres_equal    (),
    .fti_lres_mismatch (),
    .fti_lres_crc      ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  nce_lane u_lane2 (
    .clk               (clk),
    .rst_n             (rst_lane_q[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (lane_scan_out[2]),
    .lcmd_valid        (lcmd_valid[2]),
    .lcmd_slot         (lcmd_slot),
    .lcmd_op           (lcmd_op),
    .lcmd_head         (lcmd_head),
    .lcmd_tail         (lcmd_tail),
    .lcmd_src_rot      (lcmd_src_rot),
    .lcmd_ref_rot      (lcmd_ref_rot),
    .lcmd_pattern      (lcmd_pattern),
    .lin_valid         (lin_valid[2]),
    .lin_opnd          (lin_opnd[2]),
    .lin_slot          (lin_slot[2]),
    .lin_word          (lin_word[2]),
    .lin_data          (lin_data[2]),
    .lrel_valid        (lrel_valid[2]),
    .lrel_slot         (lrel_slot),
    .lrel_discard      (lrel_discard),
    .lout_credit       (lout_credit[2]),
    .lout_valid        (lout_valid[2]),
    .lout_data         (lout_data[2]),
    .lout_be           (lout_be[2]),
    .lout_backlog      (lout_backlog[2]),
    .lres_valid        (lres_valid[2]),
    .lres_slot         (lres_slot[2]),
    .lres_discard      (lres_discard[2]),
    .lres_equal        (lres_equal[2]),
    .lres_mismatch     (lres_mismatch[2]),
    .lres_crc          (lres_crc[2]),
    .fti_lcmd_valid    (lcmd_valid[3]),
    .fti_lcmd_slot     (lcmd_slot),
    .fti_lcmd_op       (lcmd_op),
    .fti_lcmd_head     (lcmd_head),
    .fti_lcmd_tail     (lcmd_tail),
    .fti_lcmd_src_rot  (lcmd_src_rot),
    .fti_lcmd_ref_rot  (lcmd_ref_rot),
    .fti_lcmd_pattern  (lcmd_pattern),
    .fti_lin_valid     (lin_valid[3]),
    .fti_lin_opnd      (lin_opnd[3]),
    .fti_lin_slot      (lin_slot[3]),
    .fti_lin_word      (lin_word[3]),
    .fti_lin_data      (lin_data[3]),
    .fti_lrel_valid    (lrel_valid[3]),
    .fti_lrel_slot     (lrel_slot),
    .fti_lrel_discard  (lrel_discard),
    .fti_lout_credit   (lout_credit[3]),
    .fto_lcmd_valid    (east_lcmd_valid),
    .fto_lcmd_slot     (east_lcmd_slot),
    .fto_lcmd_op       (east_lcmd_op),
    .fto_lcmd_head     (east_lcmd_head),
    .fto_lcmd_tail     (east_lcmd_tail),
    .fto_lcmd_src_rot  (east_lcmd_src_rot),
    .fto_lcmd_ref_rot  (east_lcmd_ref_rot),
    .fto_lcmd_pattern  (east_lcmd_pattern),
    .fto_lin_valid     (east_lin_valid),
    .fto_lin_opnd      (east_lin_opnd),
    .fto_lin_slot      (east_lin_slot),
    .fto_lin_word      (east_lin_word),
    .fto_lin_data      (east_lin_data),
    .fto_lrel_valid    (east_lrel_valid),
    .fto_lrel_slot     (east_lrel_slot),
    .fto_lrel_discard  (east_lrel_discard),
    .fto_lout_credit   (east_lout_credit),
    .fto_lout_valid    (east_lout_valid),
    .fto_lout_data     (east_lout_data),
    .fto_lout_be       (east_lout_be),
    .fto_lout_backlog  (east_lout_backlog),
    .fto_lres_valid    (east_lres_valid),
    .fto_lres_slot     (east_lres_slot),
    .fto_lres_discard  (east_lres_discard),
    .fto_lres_equal    (east_lres_equal),
    .fto_lres_mismatch (east_lres_mismatch),
    .fto_lres_crc      (east_lres_crc),
    .fti_lout_valid    (lout_valid[3]),
    .fti_lout_data     (lout_data[3]),
    .fti_lout_be       (lout_be[3]),
    .fti_lout_backlog  (lout_backlog[3]),
    .fti_lres_valid    (lres_valid[3]),
    .fti_lres_slot     (lres_slot[3]),
    .fti_lres_discard  (lres_discard[3]),
    .fti_lres_equal    (lres_equal[3]),
    .fti_lres_mismatch (lres_mismatch[3]),
    .fti_lres_crc      (lres_crc[3])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  nce_lane u_lane3 (
    .clk               (clk),
    .rst_n             (rst_lane_q[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (lane_scan_out[3]),
    .lcmd_valid        (east_lcmd_valid),
    .lcmd_slot         (east_lcmd_slot),
    .lcmd_op           (east_lcmd_op),
    .lcmd_head         (east_lcmd_head),
    .lcmd_tail         (east_lcmd_tail),
    .lcmd_src_rot      (east_lcmd_src_rot),
    .lcmd_ref_rot      (east_lcmd_ref_rot),
    .lcmd_pattern      (east_lcmd_pattern),
    .lin_valid         (east_lin_valid),
    .lin_opnd          (east_lin_opnd),
    .lin_slot          (east_lin_slot),
    .lin_word          (east_lin_word),
    .lin_data          (east_lin_data),
    .lrel_valid        (east_lrel_valid),
    .lrel_slot         (east_lrel_slot),
    .lrel_discard      (east_lrel_discard),
    .lout_credit       (east_lout_credit),
    .lout_valid        (east_lout_valid),
    .lout_data         (east_lout_data),
    .lout_be           (east_lout_be),
    .lout_backlog      (east_lout_backlog),
    .lres_valid        (east_lres_valid),
    .lres_slot         (east_lres_slot),
    .lres_discard      (east_lres_discard),
    .lres_equal        (east_lres_equal),
    .lres_mismatch     (east_lres_mismatch),
    .lres_crc          (east_lres_crc),
    .fti_lcmd_valid    (1'b0),
    .fti_lcmd_slot     (4'd0),
    .fti_lcmd_op       (3'd0),
    .fti_lcmd_head     (6'd0),
    .fti_lcmd_tail     (6'd0),
    .fti_lcmd_src_rot  (5'd0),
    .fti_lcmd_ref_rot  (5'd0),
    .fti_lcmd_pattern  (32'd0),
    .fti_lin_valid     (1'b0),
    .fti_lin_opnd      (1'b0),
    .fti_lin_slot      (4'd0),
    .fti_lin_word      (2'd0),
    .fti_lin_data      (256'd0),
    .fti_lrel_valid    (1'b0),
    .fti_lrel_slot     (4'd0),
    .fti_lrel_discard  (1'b0),
    .fti_lout_credit   (1'b0),
    .fto_lcmd_valid    (),
    .fto_lcmd_slot     (),
    .fto_lcmd_op       (),
    .fto_lcmd_head     (),
    .fto_lcmd_tail     (),
    .fto_lcmd_src_rot  (),
    .fto_lcmd_ref_rot  (),
    .fto_lcmd_pattern  (),
    .fto_lin_valid     (),
    .fto_lin_opnd      (),
    .fto_lin_slot      (),
    .fto_lin_word      (),
    .fto_lin_data      (),
    .fto_lrel_valid    (),
    .fto_lrel_slot     (),
    .fto_lrel_discard  (),
    .fto_lout_credit   (),
    .fto_lout_valid    (1'b0),
    .fto_lout_data     (256'd0),
    .fto_lout_be       (32'd0),
    .fto_lout_backlog  (1'b0),
    .fto_lres_valid    (1'b0),
    .fto_lres_slot     (4'd0),
    .fto_lres_discard  (1'b0),
    .fto_lres_equal    (1'b0),
    .fto_lres_mismatch (6'd0),
    .fto_lres_crc      (32'd0),
    .fti_lout_valid    (),
    .fti_lout_data     (),
    .fti_lout_be       (),
    .fti_lout_backlog  (),
    .fti_lres_valid    (),
    .fti_lres_slot     (),
    .fti_lres_discard  (),
    .fti_lres_equal    (),
    .fti_lres_mismatch (),
    .fti_lres_crc      ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0] unused_lres_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_lres_slot = lres_slot;

endmodule
