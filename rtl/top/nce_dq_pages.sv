// ------------------------------------------------------------------------------
// nce_dq_pages.sv : page translation prefetch for the line sequencer
// ------------------------------------------------------------------------------

module nce_dq_pages
  import nce_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Jobs, one per descriptor
  input  logic             job_push,
  input  pages_t           job,
  output logic             job_room,

  // Translation unit
  output logic             xlat_req_valid,
  output logic [35:0]      xlat_req_vpn,
  output logic             xlat_req_write,
  output logic             xlat_req_stream,
  input  logic             xlat_req_ready,
  input  logic             xlat_rsp_valid,
  input  logic             xlat_rsp_stream,
  input  xlat_t            xlat_rsp,

  // Translations per stream (0 leading, 1 second), two visible, up to two taken
  output logic [1:0]       page_ready0,
  output logic [1:0]       page_ready1,
  output xlat_t [1:0]      page0,
  output xlat_t [1:0]      page1,
  input  logic [1:0][1:0]  page_pop,

  // Cancel of an aborted descriptor's remaining pages
  input  logic             cancel,
  input  logic             cancel_tag,
  output logic             cancelled,
  output logic [1:0][2:0]  page_held,
  output logic             idle
);

  // ----------------------------------------------------------------------------
  // Jobs
  // ----------------------------------------------------------------------------

  logic        queued_valid;
  pages_t      queued;
  logic [1:0][35:0] vpn;
  logic [1:0][4:0]  left;
  logic        write_a;
  logic        current_done;
  logic        issue;
  logic        stream;

  logic        load;
  logic        current_tag;

  assign current_done = (left[0] == 5'd0) && (left[1] == 5'd0);
  assign job_room     = !queued_valid;
  assign load         = current_done && (queued_valid || job_push);
  assign cancelled    = cancel && !current_done && (current_tag == cancel_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      left         <= '0;
      current_tag  <= 1'b1;
    end else begin
      if (load) begin
        current_tag <= ~current_tag;
      end
      if (cancelled) begin
        left <= '0;
      end else if (load) begin
        vpn[0]  <= queued_valid ? queued.a_vpn   : job.a_vpn;
        vpn[1]  <= queued_valid ? queued.b_vpn   : job.b_vpn;
        left[0] <= queued_valid ? queued.a_pages : job.a_pages;
        left[1] <= queued_valid ? queued.b_pages : job.b_pages;
        write_a <= queued_valid ? queued.a_write : job.a_write;
      end else if (issue) begin
        vpn[stream]  <= vpn[stream] + 36'd1;
        left[stream] <= left[stream] - 5'd1;
      end
      if (job_push && !(current_done && !queued_valid)) begin
        queued_valid <= 1'b1;
        queued       <= job;
      end else if (current_done && queued_valid) begin
        queued_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------

  // The streams alternate so that the sequencer always finds the first
  // page of both streams. Each keeps up to four translations, so that both
  // pages of a descriptor that crosses a page are translated while the one
  // before it runs.
  logic [1:0][2:0] used;
  logic [1:0]      wants;
  logic            last_stream;

  for (genvar s = 0; s < 2; s++) begin : g_want
    assign wants[s] = (left[s] != 5'd0) && (used[s] != 3'd4);
  end

  always_comb begin
    stream = wants[1] && (!wants[0] || !last_stream);
  end

  assign xlat_req_valid  = |wants && !cancelled;
  assign xlat_req_vpn    = vpn[stream];
  assign xlat_req_write  = (stream == 1'b0) && write_a;
  assign xlat_req_stream = stream;
  assign issue           = xlat_req_valid && xlat_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stream <= 1'b1;
    end else if (issue) begin
      last_stream <= stream;
    end
  end

  // ----------------------------------------------------------------------------
  // Translation buffers
  // ----------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_buf
    xlat_t [3:0] entry;
    logic  [3:0] filled;
    logic  [1:0] rd;
    logic  [1:0] fill;
    logic        reserve;
    logic  [1:0] pop;

    assign reserve      = issue && (stream == 1'(s));
    assign pop          = page_pop[s];
    assign page_held[s] = used[s] + 3'(reserve) - 3'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[s] <= 3'd0;
        rd      <= 2'd0;
        fill    <= 2'd0;
        filled  <= 4'b0000;
      end else begin
        used[s] <= used[s] + 3'(reserve) - 3'(pop);
        rd      <= rd + pop;
        if (pop != 2'd0) begin
          filled[rd] <= 1'b0;
        end
        if (pop[1]) begin
          filled[rd + 2'd1] <= 1'b0;
        end
        if (xlat_rsp_valid && (xlat_rsp_stream == 1'(s))) begin
          fill         <= fill + 2'd1;
          filled[fill] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (xlat_rsp_valid && (xlat_rsp_stream == 1'(s))) begin
        entry[fill] <= xlat_rsp;
      end
    end

    assign page_ready0[s] = filled[rd];
    assign page_ready1[s] = filled[rd + 2'd1];
    assign page0[s]       = entry[rd];
    assign page1[s]       = entry[rd + 2'd1];
  end

  assign idle = current_done && !queued_valid && (used[0] == 3'd0) && (used[1] == 3'd0);

endmodule
