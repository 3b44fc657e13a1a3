// ------------------------------------------------------------------------------
// nce_cpl.sv : in-order retirement and completion records
// ------------------------------------------------------------------------------

module nce_cpl
  import nce_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_port_n,
  input  logic              rst_results_n,
  input  logic              scan_en,

  // Lane results
  input  logic [3:0]        lres_valid,
  input  logic [3:0]        lres_discard,
  input  logic [3:0]        lres_equal,
  input  logic [3:0][5:0]   lres_mismatch,
  input  logic [3:0][31:0]  lres_crc,
  output logic [3:0]        lres_seen,
  output logic [3:0]        lres_pop,

  // Descriptor facts
  input  logic              dinfo_push,
  input  dinfo_t            dinfo_in,
  output logic              dinfo_room,
  output logic              all_retired,

  // Released lines
  input  logic              token_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_t            token,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              token_pop,

  // Write ordering
  input  logic              wend_valid,
  input  logic [11:0]       wend_count,
  output logic              wend_pop,
  input  logic [11:0]       ordered_count,

  // Completion port
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [63:0]       cpl_record,

  output logic [6:0]        records_held,
  output logic              record_room
);

  typedef struct packed {
    logic        discard;
    logic        equal;
    logic [5:0]  mismatch;
    logic [31:0] crc;
  } result_t;

  typedef enum logic {
    LINE,
    ADVANCE
  } state_e;

  // ----------------------------------------------------------------------------
  // Lane result queues
  // ----------------------------------------------------------------------------

  // At most four results per lane are outstanding, so a queue never
  // overflows and its capture enable needs only the registered fill level.
  result_t [3:0][3:0] results;
  logic [3:0][2:0]    res_wr;
  logic [3:0][2:0]    res_rd;
  logic [3:0]         res_any;
  result_t [3:0]      res_head;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic full;

    assign full        = (res_wr[k] - res_rd[k]) == 3'd4;
    assign res_any[k]  = res_wr[k] != res_rd[k];
    assign res_head[k] = results[k][res_rd[k][1:0]];

    for (genvar i = 0; i < 4; i++) begin : g_result
      nce_gated_reg #(.WIDTH($bits(result_t))) u_result (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (!full && (res_wr[k][1:0] == 2'(i))),
        .d       ({lres_discard[k], lres_equal[k], lres_mismatch[k], lres_crc[k]}),
        .q       (results[k][i])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_results_n) begin
        res_wr[k]    <= 3'd0;
        res_rd[k]    <= 3'd0;
        lres_seen[k] <= 1'b0;
      end else begin
        res_wr[k]    <= res_wr[k] + 3'(lres_valid[k]);
        res_rd[k]    <= res_rd[k] + 3'(lres_pop[k]);
        lres_seen[k] <= lres_valid[k];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor facts
  // ----------------------------------------------------------------------------

  dinfo_t [7:0] dinfos;
  logic [3:0]   dinfo_wr;
  logic [3:0]   dinfo_rd;
  dinfo_t       desc;
  logic         retire;
  logic         closing;

  assign dinfo_room  = (dinfo_wr - dinfo_rd) != 4'd8;
  assign all_retired = (dinfo_wr == dinfo_rd) && !fin_valid && (unordered == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dinfo_wr <= 4'd0;
      dinfo_rd <= 4'd0;
    end else begin
      dinfo_wr <= dinfo_wr + 4'(dinfo_push);
      dinfo_rd <= dinfo_rd + 4'(closing);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_dinfo
    nce_gated_reg #(.WIDTH($bits(dinfo_t))) u_dinfo (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (dinfo_push && (dinfo_wr[2:0] == 3'(i))),
      .d       (dinfo_in),
      .q       (dinfos[i])
    );
  end

  // Head entry, registered
  // The CRC fold reads the seed every cycle, and the entry select from the
  // read pointer cost 77 ps at the slow corner. desc follows
  // dinfos[dinfo_rd] one edge ahead, with a bypass for an entry that is
  // written in the same cycle as it becomes the head.
  logic [2:0] rd_step;
  dinfo_t     desc_stay;
  dinfo_t     desc_step;

  assign rd_step   = dinfo_rd[2:0] + 3'd1;
  assign desc_stay = (dinfo_push && (dinfo_wr[2:0] == dinfo_rd[2:0])) ? dinfo_in : desc;
  assign desc_step = (dinfo_push && (dinfo_wr[2:0] == rd_step)) ? dinfo_in : dinfos[rd_step];

  always_ff @(posedge clk) begin
    desc <= closing ? desc_step : desc_stay;
  end

  // ----------------------------------------------------------------------------
  // Folding
  // ----------------------------------------------------------------------------

  state_e      state;
  logic        fresh;
  logic [31:0] crc_state;
  logic [15:0] offset;
  logic        equal;
  logic        found;
  logic [15:0] mismatch;
  logic [6:0]  remaining;
  logic        fin_valid;
  logic [7:0]  fin_tag;
  logic [2:0]  fin_status;
  logic [2:0]  fin_op;

  /* verilator lint_off UNUSEDSIGNAL */
  result_t     res;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  head;
  logic [5:0]  tail;
  logic [6:0]  count;
  logic [31:0] start_state;
  logic [31:0] fold_in;
  logic [31:0] by64;
  logic [31:0] by8;
  logic [31:0] by1;
  logic        is_crc;
  logic        have_line;
  logic        line_step;
  logic        advance_end;

  assign res         = res_head[token.lane];
  assign head        = token.first ? desc.head : 6'd0;
  assign tail        = token.last ? desc.tail : 6'd63;
  assign count       = 7'(tail) - 7'(head) + 7'd1;
  assign is_crc      = desc.op == OP_CRC;
  assign start_state = fresh ? ~desc.seed : crc_state;
  assign fold_in     = (state == ADVANCE) ? crc_state : start_state;
  assign have_line   = token_valid && token.line && res_any[token.lane];

  nce_cpl_crc u_crc (
    .state (fold_in),
    .by64  (by64),
    .by8   (by8),
    .by1   (by1)
  );

  // A full line folds in one cycle, a head or tail line advances the state
  // by eight bytes or one byte per cycle before its contribution is added.
  // The last line of a descriptor hands the record to the finish register,
  // so the next descriptor folds in the following cycle.
  logic hold;
  logic line_done;
  logic marker;

  assign hold        = fin_valid && records_full;
  assign line_step   = (state == LINE) && have_line && !hold && (!is_crc || (count == 7'd64));
  assign advance_end = (state == ADVANCE) && !hold && ((remaining == 7'd8) || (remaining == 7'd1));
  assign marker      = (state == LINE) && token_valid && !token.line && !hold;
  assign line_done   = line_step || advance_end;
  assign closing     = marker || (line_done && token.last);
  assign retire      = fin_valid && !records_full;
  assign token_pop   = line_done || marker;

  always_comb begin
    lres_pop = 4'd0;
    lres_pop[token.lane] = line_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= LINE;
      fresh     <= 1'b1;
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= closing || (fin_valid && records_full);
      if (closing) begin
        state <= LINE;
        fresh <= 1'b1;
      end else if (line_step) begin
        fresh <= 1'b0;
      end else if ((state == LINE) && have_line && !hold) begin
        fresh <= 1'b0;
        state <= ADVANCE;
      end else if (advance_end) begin
        state <= LINE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      fin_tag    <= desc.tag;
      fin_status <= token.status;
      fin_op     <= desc.op;
    end
  end

  always_ff @(posedge clk) begin
    if (marker && fresh) begin
      crc_state <= ~desc.seed;
      offset    <= 16'd0;
      equal     <= 1'b1;
      found     <= 1'b0;
      mismatch  <= 16'd0;
    end else if ((state == LINE) && have_line && !hold) begin
      if (line_step) begin
        crc_state <= by64 ^ res.crc;
      end else begin
        crc_state <= start_state;
        remaining <= count;
      end
      offset <= (fresh ? 16'd0 : offset) + 16'(count);
      equal  <= (fresh || equal) && res.equal;
      if (!res.equal && (fresh || !found)) begin
        found    <= 1'b1;
        mismatch <= (fresh ? 16'd0 : offset) + 16'(res.mismatch) - 16'(head);
      end else if (fresh) begin
        found    <= 1'b0;
        mismatch <= 16'd0;
      end
    end else if ((state == ADVANCE) && !hold) begin
      if (remaining >= 7'd8) begin
        crc_state <= (remaining == 7'd8) ? (by8 ^ res.crc) : by8;
        remaining <= remaining - 7'd8;
      end else begin
        crc_state <= (remaining == 7'd1) ? (by1 ^ res.crc) : by1;
        remaining <= remaining - 7'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record memory
  // ----------------------------------------------------------------------------

  logic [63:0] record;
  logic [5:0]  rec_wr;
  logic [5:0]  rec_rd;
  logic [6:0]  rec_count;
  logic [6:0]  unordered;
  logic        rec_read;
  logic [1:0]  rec_pipe;
  logic [63:0] rec_rdata;
  logic        accepted_q;
  logic        status_ok;
  logic        ordered;
  logic        records_full;
  logic [6:0]  records_claimed;

  assign status_ok = fin_status == ST_OK;

  // Write ordering of the oldest unordered record
  logic signed [11:0] order_margin;

  assign order_margin = $signed(ordered_count - wend_count);
  assign ordered      = wend_valid && (unordered != 7'd0) && (order_margin >= 0);
  assign wend_pop     = ordered;

  always_comb begin
    record        = 64'd0;
    record[7:0]   = fin_tag;
    record[10:8]  = fin_status;
    if (status_ok && fin_op == OP_COMPARE) begin
      record[11]    = equal;
      record[31:16] = found ? mismatch : 16'd0;
    end
    if (status_ok && fin_op == OP_CRC) begin
      record[63:32] = ~crc_state;
    end
  end

  nce_rf_64x64 u_records (
    .clk   (clk),
    .read  (rec_read),
    .raddr (rec_rd),
    .rdata (rec_rdata),
    .write (retire),
    .waddr (rec_wr),
    .wdata (record),
    .wmask ({64{1'b1}})
  );

  assign rec_read     = !cpl_valid && (rec_pipe == 2'd0) && (rec_count != 7'd0);
  assign records_full = records_held == 7'd64;

  // A record slot is claimed with a descriptor's first line or marker and
  // freed when the record leaves, so a started descriptor always finds one.
  assign record_room = records_claimed != 7'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wr          <= 6'd0;
      rec_rd          <= 6'd0;
      rec_count       <= 7'd0;
      unordered       <= 7'd0;
      rec_pipe        <= 2'd0;
      records_held    <= 7'd0;
      records_claimed <= 7'd0;
      accepted_q      <= 1'b0;
    end else begin
      rec_wr          <= rec_wr + 6'(retire);
      rec_rd          <= rec_rd + 6'(rec_read);
      rec_count       <= rec_count + 7'(ordered) - 7'(rec_read);
      unordered       <= unordered + 7'(retire) - 7'(ordered);
      rec_pipe        <= {rec_pipe[0], rec_read};
      records_held    <= records_held + 7'(retire) - 7'(accepted_q);
      records_claimed <= records_claimed + 7'(dinfo_push) - 7'(accepted_q);
      accepted_q      <= cpl_valid && cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= rec_pipe[1] || (cpl_valid && !cpl_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pipe[1]) begin
      cpl_record <= rec_rdata;
    end
  end

endmodule
