// ------------------------------------------------------------------------------
// nce_slice_collect.sv : write collection from the lanes in line order
// ------------------------------------------------------------------------------

module nce_slice_collect
  import nce_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_port_n,
  input  logic              rst_results_n,
  input  logic              scan_en,

  // Lane result beats
  input  logic [3:0]        lout_valid,
  input  logic [3:0][255:0] lout_data,
  input  logic [3:0][31:0]  lout_be,
  output logic [3:0]        lout_credit,

  // Released lines in order
  input  logic              token_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_t            token,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              token_pop,

  // Destination runs
  input  logic              run_valid,
  input  logic [39:0]       run_addr,
  output logic              run_pop,

  // Write port
  input  logic              write_credit_ok,
  output logic              write_issue,
  output logic [39:0]       write_addr,
  output logic [511:0]      write_data,
  output logic [63:0]       write_be,
  output logic              write_go,

  // Lines taken, for the destination reservation
  output logic [3:0]        line_taken,

  // End of each descriptor's writes
  output logic              end_valid,
  output logic [11:0]       end_count,
  input  logic              end_ready
);

  // ----------------------------------------------------------------------------
  // Beat buffers, two lines per lane
  // ----------------------------------------------------------------------------

  // The capture enable depends only on the buffer state, because the lane's
  // beats arrive late through the inner lane's feedthrough.
  logic [3:0][1:0][1:0][255:0] buf_data;
  logic [3:0][1:0][1:0][31:0]  buf_be;
  logic [3:0][1:0]             write_ptr;
  logic [3:0]                  read_line;
  logic [3:0][2:0]             held;
  logic [3:0]                  line_ready;
  logic [3:0]                  take;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [2:0] returns;

    for (genvar b = 0; b < 4; b++) begin : g_beat
      nce_gated_reg #(.WIDTH(256 + 32)) u_beat (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  ((held[k] != 3'd4) && (write_ptr[k] == 2'(b))),
        .d       ({lout_data[k], lout_be[k]}),
        .q       ({buf_data[k][b / 2][b % 2], buf_be[k][b / 2][b % 2]})
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_results_n) begin
        write_ptr[k] <= 2'd0;
        read_line[k] <= 1'b0;
        held[k]      <= 3'd0;
      end else begin
        if (lout_valid[k]) begin
          write_ptr[k] <= write_ptr[k] + 2'd1;
        end
        if (take[k]) begin
          read_line[k] <= ~read_line[k];
        end
        held[k] <= held[k] + 3'(lout_valid[k]) - (take[k] ? 3'd2 : 3'd0);
      end
    end

    assign line_ready[k] = held[k] >= 3'd2;

    // Credit return, four after reset and one per freed beat, the first in
    // the cycle after the line is taken
    logic [2:0] owed;

    assign owed = returns + (take[k] ? 3'd2 : 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returns        <= 3'(LOUT_CREDITS);
        lout_credit[k] <= 1'b0;
      end else begin
        returns        <= owed - 3'(owed != 3'd0);
        lout_credit[k] <= owed != 3'd0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line order
  // ----------------------------------------------------------------------------

  logic [11:0] write_count;
  logic        wants_beats;
  logic        go;
  logic        skip;
  logic        ends;
  logic [39:0] next_addr;
  logic [39:0] line_addr;
  logic [1:0]  lane;

  assign lane        = token.lane;
  assign wants_beats = token.line & token.write & ~token.discard;
  assign ends        = token.last | ~token.line;
  assign next_addr   = token.new_run ? run_addr : line_addr + 40'd1;

  always_comb begin
    go   = 1'b0;
    skip = 1'b0;
    if (token_valid && (!ends || end_ready) && (!token.new_run || run_valid)) begin
      if (wants_beats) begin
        go = line_ready[lane] & write_credit_ok;
      end else begin
        skip = 1'b1;
      end
    end
  end

  assign token_pop = go | skip;
  assign write_go  = go;
  assign run_pop   = token_pop & token.line & token.write & token.new_run;
  assign end_valid = token_pop & ends;
  assign end_count = write_count + 12'(go);

  always_comb begin
    take       = '0;
    line_taken = '0;
    take[lane] = go;
    if (token_pop && token.line && token.write) begin
      line_taken[lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 12'd0;
      line_addr   <= 40'd0;
    end else if (token_pop && token.line && token.write) begin
      write_count <= write_count + 12'(go);
      line_addr   <= next_addr;
    end
  end

  // ----------------------------------------------------------------------------
  // Write port register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      write_issue <= 1'b0;
    end else begin
      write_issue <= go;
    end
  end

  nce_gated_reg #(.WIDTH(40 + 512 + 64)) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (go),
    .d       ({next_addr, buf_data[lane][read_line[lane]][1], buf_data[lane][read_line[lane]][0],
               buf_be[lane][read_line[lane]][1], buf_be[lane][read_line[lane]][0]}),
    .q       ({write_addr, write_data, write_be})
  );

endmodule
