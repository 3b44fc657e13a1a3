// ------------------------------------------------------------------------------
// nce_slice_if.sv : slice read and write ports with lane buses
// ------------------------------------------------------------------------------

module nce_slice_if
  import nce_top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_port_n,
  input  logic               rst_results_n,
  input  logic               check_en,
  input  logic               scan_en,

  // Slice read port
  output logic               srd_req_valid,
  output logic [39:0]        srd_req_addr,
  input  logic               srd_credit,
  input  logic               srd_rsp_valid,
  input  logic [511:0]       srd_rsp_data,

  // Slice write port
  output logic               swr_valid,
  output logic [39:0]        swr_addr,
  output logic [511:0]       swr_data,
  output logic [63:0]        swr_be,
  input  logic               swr_credit,

  // Read requests from the ordering check
  input  logic               read_issue,
  input  logic [39:0]        read_addr,
  output logic               read_credit_ok,

  // Response to the ordering check
  output logic               rsp_valid,
  input  logic               rsp_current,
  input  route_t             rsp_route,
  output logic               rsp_taken,

  // Lane buses
  output logic [3:0]         lin_valid,
  output logic [3:0]         lin_opnd,
  output logic [3:0][3:0]    lin_slot,
  output logic [3:0][1:0]    lin_word,
  output logic [3:0][255:0]  lin_data,
  input  logic [3:0]         lout_valid,
  input  logic [3:0][255:0]  lout_data,
  input  logic [3:0][31:0]   lout_be,
  output logic [3:0]         lout_credit,

  // Released lines and destination runs
  input  logic               token_valid,
  input  token_t             token,
  output logic               token_pop,
  input  logic               run_push,
  input  logic [39:0]        run_push_addr,
  output logic               run_room,
  output logic [3:0]         line_taken,

  // Write ordering, per descriptor
  output logic               wend_valid,
  output logic [11:0]        wend_count,
  input  logic               wend_pop,
  output logic [11:0]        ordered_count
);

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic         srd_credit_q;
  logic         swr_credit_q;
  logic [511:0] rsp_data_q;

  // The slice returns no credit before the engine leaves reset, so the
  // credit registers take the normal reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid    <= 1'b0;
      srd_credit_q <= 1'b0;
      swr_credit_q <= 1'b0;
    end else begin
      rsp_valid    <= srd_rsp_valid;
      srd_credit_q <= srd_credit;
      swr_credit_q <= swr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      srd_req_valid <= 1'b0;
    end else begin
      srd_req_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= srd_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      srd_req_addr <= read_addr;
    end
  end

  // ----------------------------------------------------------------------------
  // Credit counters
  // ----------------------------------------------------------------------------

  logic [5:0]  read_credits;
  logic [4:0]  write_credits;
  logic [4:0]  grant_seen;
  logic        write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits  <= 6'd0;
      write_credits <= 5'd0;
      grant_seen    <= 5'd0;
      ordered_count <= 12'd0;
    end else begin
      read_credits  <= read_credits + 6'(srd_credit_q) - 6'(read_issue);
      write_credits <= write_credits + 5'(swr_credit_q) - 5'(write_go);
      if (swr_credit_q) begin
        if (grant_seen != 5'(SWR_CREDITS)) begin
          grant_seen <= grant_seen + 5'd1;
        end else begin
          ordered_count <= ordered_count + 12'd1;
        end
      end
    end
  end

  assign read_credit_ok = read_credits != 6'd0;

  // ----------------------------------------------------------------------------
  // Distribution and collection
  // ----------------------------------------------------------------------------

  nce_slice_dist u_dist (
    .clk         (clk),
    .rst_n       (rst_n),
    .check_en    (check_en),
    .scan_en     (scan_en),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data_q),
    .rsp_current (rsp_current),
    .rsp_route   (rsp_route),
    .rsp_taken   (rsp_taken),
    .lin_valid   (lin_valid),
    .lin_opnd    (lin_opnd),
    .lin_slot    (lin_slot),
    .lin_word    (lin_word),
    .lin_data    (lin_data)
  );

  logic        end_valid;
  logic [11:0] end_count;
  logic        end_ready;

  // ----------------------------------------------------------------------------
  // Destination runs
  // ----------------------------------------------------------------------------

  logic [7:0][39:0] runs;
  logic [3:0]       run_wr;
  logic [3:0]       run_rd;
  logic             run_valid;
  logic             run_pop;
  logic [39:0]      run_addr;

  assign run_room  = (run_wr - run_rd) != 4'd8;
  assign run_valid = run_wr != run_rd;
  assign run_addr  = runs[run_rd[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_wr <= 4'd0;
      run_rd <= 4'd0;
    end else begin
      run_wr <= run_wr + 4'(run_push);
      run_rd <= run_rd + 4'(run_pop);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_run
    nce_gated_reg #(.WIDTH(40)) u_run (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (run_push && (run_wr[2:0] == 3'(i))),
      .d       (run_push_addr),
      .q       (runs[i])
    );
  end

  nce_slice_collect u_collect (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_port_n      (rst_port_n),
    .rst_results_n   (rst_results_n),
    .scan_en         (scan_en),
    .lout_valid      (lout_valid),
    .lout_data       (lout_data),
    .lout_be         (lout_be),
    .lout_credit     (lout_credit),
    .token_valid     (token_valid),
    .token           (token),
    .token_pop       (token_pop),
    .run_valid       (run_valid),
    .run_addr        (run_addr),
    .run_pop         (run_pop),
    .write_credit_ok (write_credits != 5'd0),
    .write_issue     (swr_valid),
    .write_addr      (swr_addr),
    .write_data      (swr_data),
    .write_be        (swr_be),
    .write_go        (write_go),
    .line_taken      (line_taken),
    .end_valid       (end_valid),
    .end_count       (end_count),
    .end_ready       (end_ready)
  );

  // ----------------------------------------------------------------------------
  // Write count at the end of each descriptor
  // ----------------------------------------------------------------------------

  logic [3:0][11:0] end_fifo;
  logic [2:0]       end_wr;
  logic [2:0]       end_rd;

  assign end_ready  = (end_wr - end_rd) != 3'd4;
  assign wend_valid = end_wr != end_rd;
  assign wend_count = end_fifo[end_rd[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_wr <= 3'd0;
      end_rd <= 3'd0;
    end else begin
      end_wr <= end_wr + 3'(end_valid);
      end_rd <= end_rd + 3'(wend_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_fifo[end_wr[1:0]] <= end_count;
    end
  end

endmodule
