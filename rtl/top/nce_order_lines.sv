// ------------------------------------------------------------------------------
// nce_order_lines.sv : in-order release of staged leading lines
// ------------------------------------------------------------------------------

module nce_order_lines
  import nce_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Issued lines
  input  logic              line_push,
  input  line_t             line_record,
  output logic              line_room,

  // Released in-flight entries
  input  logic              entry_valid,
  input  logic [1:0]        entry_close,
  input  logic              entry_fail,
  input  logic [1:0]        entry_fail_lane,
  input  logic [3:0]        entry_fail_slot,
  output logic              entry_ready,

  // Lane releases
  output logic [3:0]        lrel_valid,
  output logic [3:0]        lrel_slot,
  output logic              lrel_discard,

  // Released lines to the write collector
  output logic              wtoken_valid,
  output token_t            wtoken,
  input  logic              wtoken_pop,

  // Released lines to the completion unit
  output logic              ctoken_valid,
  output token_t            ctoken,
  input  logic              ctoken_pop,
  input  logic [3:0]        lres_pop,

  // First discarded line of a descriptor
  output logic              abort_valid,
  output logic [3:0]        abort_number,

  output logic              idle
);

  // ----------------------------------------------------------------------------
  // Issued line queue
  // ----------------------------------------------------------------------------

  line_t [31:0] lines;
  logic  [5:0]  line_wr;
  logic  [5:0]  line_rd;
  logic         line_any;
  line_t        rec;
  logic         release_go;

  assign line_room = (line_wr - line_rd) != 6'd32;
  assign line_any  = line_wr != line_rd;
  assign rec       = lines[line_rd[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_wr <= 6'd0;
      line_rd <= 6'd0;
    end else begin
      line_wr <= line_wr + 6'(line_push);
      line_rd <= line_rd + 6'(release_go);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_line
    nce_gated_reg #(.WIDTH($bits(line_t))) u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (line_push && (line_wr[4:0] == 5'(i))),
      .d       (line_record),
      .q       (lines[i])
    );
  end

  // ----------------------------------------------------------------------------
  // Token queues
  // ----------------------------------------------------------------------------

  // The write collector and the completion unit read one token queue, each
  // with its own pointer.
  token_t [31:0] tokens;
  logic   [5:0]  tok_wr;
  logic   [5:0]  wtok_rd;
  logic   [5:0]  ctok_rd;
  token_t        token;
  logic          rooms;

  assign rooms        = ((tok_wr - wtok_rd) != 6'd32) && ((tok_wr - ctok_rd) != 6'd32);
  assign wtoken_valid = tok_wr != wtok_rd;
  assign wtoken       = tokens[wtok_rd[4:0]];
  assign ctoken_valid = tok_wr != ctok_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_wr  <= 6'd0;
      wtok_rd <= 6'd0;
      ctok_rd <= 6'd0;
    end else begin
      tok_wr  <= tok_wr + 6'(release_go);
      wtok_rd <= wtok_rd + 6'(wtoken_pop);
      ctok_rd <= ctok_rd + 6'(ctoken_pop);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_token
    nce_gated_reg #(.WIDTH($bits(token_t))) u_token (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (release_go && (tok_wr[4:0] == 5'(i))),
      .d       (token),
      .q       (tokens[i])
    );
  end

  // Completion-side head, registered
  // The completion unit's fold and mismatch count start from the token, and
  // the 32-entry select from the read pointer cost 95 ps at the slow corner.
  // ctoken follows tokens[ctok_rd] one edge ahead, with a bypass for a token
  // that is written in the same cycle as it becomes the head.
  logic [4:0] ctok_step;
  token_t     ctoken_stay;
  token_t     ctoken_step;

  assign ctok_step   = ctok_rd[4:0] + 5'd1;
  assign ctoken_stay = (release_go && (tok_wr[4:0] == ctok_rd[4:0])) ? token : ctoken;
  assign ctoken_step = (release_go && (tok_wr[4:0] == ctok_step)) ? token : tokens[ctok_step];

  always_ff @(posedge clk) begin
    ctoken <= ctoken_pop ? ctoken_step : ctoken_stay;
  end

  // ----------------------------------------------------------------------------
  // Closed lines and replay failures
  // ----------------------------------------------------------------------------

  // A failed entry names the first leading line that holds its data by lane
  // and slot, which is unique among lines not yet released.
  logic [6:0]       closable;
  logic [3:0]       fail_valid;
  logic [3:0][1:0]  fail_lane;
  logic [3:0][3:0]  fail_slot;
  logic [3:0]       fail_match;
  logic [3:0][3:0]  rslot;
  logic [3:0][2:0]  outstanding;
  logic             desc_failed;
  logic             matched;
  logic             discard;
  logic [1:0]       lane;

  assign lane        = rec.lane;
  assign entry_ready = fail_valid != 4'hf;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      fail_match[f] = fail_valid[f] && (fail_lane[f] == lane) && (fail_slot[f] == rslot[lane]);
    end
  end

  assign matched = !rec.marker && (fail_match != 4'd0);
  assign discard      = desc_failed || matched;
  assign abort_valid  = release_go && matched && !desc_failed && !rec.marker && !rec.last;
  assign abort_number = rec.number;

  assign release_go = line_any && rooms
                   && (rec.marker || ((!rec.reads || (closable != 7'd0)) && (outstanding[lane] != 3'd4)));

  always_comb begin
    token.line    = !rec.marker;
    token.write   = rec.write;
    token.discard = discard && !rec.marker;
    token.first   = rec.first;
    token.last    = rec.last;
    token.new_run = rec.new_run;
    token.lane    = rec.lane;
    token.status  = discard ? ST_REPLAY_LIMIT : rec.marker ? rec.status : ST_OK;
  end

  logic [3:0] fail_insert;

  always_comb begin
    fail_insert = 4'd0;
    if (entry_valid && entry_fail) begin
      for (int f = 3; f >= 0; f--) begin
        if (!fail_valid[f]) begin
          fail_insert = 4'd1 << f;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closable    <= 7'd0;
      fail_valid  <= 4'd0;
      desc_failed <= 1'b0;
    end else begin
      closable <= closable + 7'(entry_valid ? entry_close : 2'd0)
                           - 7'(release_go && !rec.marker && rec.reads);
      fail_valid <= (fail_valid & ~(release_go ? fail_match : 4'd0)) | fail_insert;
      if (release_go) begin
        desc_failed <= discard && !rec.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (fail_insert[f]) begin
        fail_lane[f] <= entry_fail_lane;
        fail_slot[f] <= entry_fail_slot;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane release registers
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic sent;

    assign sent = release_go && !rec.marker && (lane == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rslot[k]       <= 4'd0;
        outstanding[k] <= 3'd0;
        lrel_valid[k]  <= 1'b0;
      end else begin
        rslot[k]       <= rslot[k] + 4'(sent);
        outstanding[k] <= outstanding[k] + 3'(sent) - 3'(lres_pop[k]);
        lrel_valid[k]  <= sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_go && !rec.marker) begin
      lrel_slot    <= rslot[lane];
      lrel_discard <= discard;
    end
  end

  assign idle = !line_any && !wtoken_valid && !ctoken_valid;

endmodule
