// ------------------------------------------------------------------------------
// nce_dq.sv : descriptor queue, register port and line sequencer
// ------------------------------------------------------------------------------

module nce_dq
  import nce_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_port_n,

  // Register port
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [63:0]       reg_wdata,
  output logic              reg_ack,
  output logic [63:0]       reg_rdata,

  // Status and controls
  input  logic [6:0]        records_held,
  input  logic              pipeline_idle,
  input  logic              walk_busy,
  output logic              invalidate,
  input  logic              invalidate_done,
  output logic [7:0]        replay_limit,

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
  input  logic [3:0]        abort_number
);

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  logic         enqueue;
  logic [127:0] enqueue_data;
  logic [7:0]   queue_count;
  logic         engine_idle;
  logic         sequencer_idle;
  logic [1:0]   fetch_age;
  logic         desc_valid;

  assign engine_idle = (queue_count == 8'd0) && (fetch_age == 2'd0) && !desc_valid && pipeline_idle && sequencer_idle;

  nce_dq_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_port_n      (rst_port_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .enqueue         (enqueue),
    .enqueue_data    (enqueue_data),
    .queue_count     (queue_count),
    .records_held    (records_held),
    .engine_idle     (engine_idle),
    .walk_busy       (walk_busy),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done),
    .replay_limit    (replay_limit)
  );

  // ----------------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------------

  logic [7:0]   head;
  logic [7:0]   tail;
  logic         fetch;
  logic [127:0] fetched;

  assign queue_count = tail - head;

  nce_rf_128x64 u_desc_lo (
    .clk   (clk),
    .read  (fetch),
    .raddr (head[6:0]),
    .rdata (fetched[63:0]),
    .write (enqueue),
    .waddr (tail[6:0]),
    .wdata (enqueue_data[63:0]),
    .wmask ({64{1'b1}})
  );

  nce_rf_128x64 u_desc_hi (
    .clk   (clk),
    .read  (fetch),
    .raddr (head[6:0]),
    .rdata (fetched[127:64]),
    .write (enqueue),
    .waddr (tail[6:0]),
    .wdata (enqueue_data[127:64]),
    .wmask ({64{1'b1}})
  );

  // ----------------------------------------------------------------------------
  // Fetch and decode
  // ----------------------------------------------------------------------------

  logic   desc_ready;
  desc_t  desc;
  pages_t desc_pages;
  desc_t  decoded;
  pages_t decoded_pages;

  assign fetch = (queue_count != 8'd0) && (fetch_age == 2'd0) && !desc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= 8'd0;
      tail       <= 8'd0;
      fetch_age  <= 2'd0;
      desc_valid <= 1'b0;
    end else begin
      tail <= tail + 8'(enqueue);
      head <= head + 8'(fetch);
      if (fetch) begin
        fetch_age <= 2'd2;
      end else if (fetch_age != 2'd0) begin
        fetch_age <= fetch_age - 2'd1;
      end
      if (fetch_age == 2'd1) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  nce_dq_decode u_decode (
    .raw   (fetched),
    .desc  (decoded),
    .pages (decoded_pages)
  );

  always_ff @(posedge clk) begin
    if (fetch_age == 2'd1) begin
      desc       <= decoded;
      desc_pages <= decoded_pages;
    end
  end

  // ----------------------------------------------------------------------------
  // Line sequencer
  // ----------------------------------------------------------------------------

  nce_dq_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_pages      (desc_pages),
    .desc_ready      (desc_ready),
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
    .lout_backlog    (lout_backlog),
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
    .abort_number    (abort_number),
    .idle            (sequencer_idle)
  );

endmodule
