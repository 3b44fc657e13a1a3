// ------------------------------------------------------------------------------
// lane_out.sv : result port, credits and destination backlog
// ------------------------------------------------------------------------------

module lane_out #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Merge register loads in this cycle
  input  logic                    incoming_valid,
  input  logic                    incoming_half,

  // Result halves
  input  logic                    result_valid,
  input  logic [LANE_WIDTH-1:0]   result_data,
  input  logic [LANE_WIDTH/8-1:0] result_be,
  input  logic                    result_half,
  input  logic [5:0]              result_head,
  input  logic [5:0]              result_tail,

  // Line results
  input  logic                    line_done,
  input  logic [3:0]              line_slot,
  input  logic                    line_discard,
  input  logic                    line_compare,
  input  logic                    line_crc,
  input  logic                    line_equal,
  input  logic [5:0]              line_mismatch,
  input  logic [31:0]             line_crc_value,

  // Destination SRAM
  output logic                    dst_enable,
  output logic                    dst_we,
  output logic [5:0]              dst_addr,
  output logic [LANE_WIDTH-1:0]   dst_wdata,
  input  logic [LANE_WIDTH-1:0]   dst_rdata,

  // Ports
  input  logic                    lout_credit,
  output logic                    lout_valid,
  output logic [LANE_WIDTH-1:0]   lout_data,
  output logic [LANE_WIDTH/8-1:0] lout_be,
  output logic                    lout_backlog,
  output logic                    lres_valid,
  output logic [3:0]              lres_slot,
  output logic                    lres_discard,
  output logic                    lres_equal,
  output logic [5:0]              lres_mismatch,
  output logic [31:0]             lres_crc
);

  logic                    credit_in;
  logic [4:0]              credits;
  logic [4:0]              available;
  logic                    pair_credits;
  logic                    ready;
  logic                    waiting;
  logic                    backlog_empty;
  logic                    direct_start;
  logic                    store_start;
  logic                    drain_start;
  logic                    second;
  logic                    second_direct;
  logic                    store_second;
  logic                    drain_second;
  logic                    hold_load;
  logic                    hold_clk;
  logic [LANE_WIDTH-1:0]   hold_data;
  logic [LANE_WIDTH/8-1:0] hold_be;
  logic [4:0]              store_line;
  logic [4:0]              drain_line;
  logic [5:0]              stored_lines;
  logic [11:0]             line_bounds [32];
  logic [1:0]              drain_valid;
  logic                    drain_half [2];
  logic [11:0]             drain_bounds [2];
  logic [LANE_WIDTH/8-1:0] drain_be;
  logic                    out_load;
  logic                    out_clk;
  logic                    lres_clk;

  // ============================================================================
  // Credits
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= lout_credit;
    end
  end

  // A credit is spendable in the cycle after the port register captures it
  assign available    = credits + 5'(credit_in);
  assign pair_credits = available >= 5'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
    end else if (direct_start | drain_start) begin
      credits <= available - 5'd2;
    end else begin
      credits <= available;
    end
  end

  // ============================================================================
  // Line hand-off
  // ============================================================================

  // Half 0 waits in the hold register for half 1, which stays in the merge
  // register. Both halves then leave in consecutive cycles through the hold
  // register, to the port with two credits in hand and an empty backlog, else to
  // the destination SRAM. A line may wait for credits or for the last drained
  // beats until the merge register is about to be reloaded.
  assign ready         = (result_valid & result_half) | waiting;
  assign backlog_empty = (stored_lines == '0) & ~drain_second & (drain_valid == '0);
  assign direct_start  = ready & backlog_empty & pair_credits;
  assign store_start   = ready & ~direct_start & ((stored_lines != '0) | incoming_valid);
  assign store_second  = second & ~second_direct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting       <= 1'b0;
      second        <= 1'b0;
      second_direct <= 1'b0;
    end else begin
      waiting       <= ready & ~direct_start & ~store_start;
      second        <= direct_start | store_start;
      second_direct <= direct_start;
    end
  end

  assign hold_load = (result_valid & ~result_half) | direct_start | store_start;

  nce_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= result_data;
    hold_be   <= result_be;
  end

  // ============================================================================
  // Destination backlog
  // ============================================================================

  // Both reads of a drained line must follow back to back, so a drain starts
  // only when neither this cycle nor the next can bring a store.
  assign drain_start = (stored_lines != '0) & pair_credits & ~drain_second
                     & ~store_start & ~store_second & ~(incoming_valid & incoming_half);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_line   <= '0;
      drain_line   <= '0;
      stored_lines <= '0;
      drain_second <= 1'b0;
    end else begin
      store_line   <= store_line + 5'(store_second);
      drain_line   <= drain_line + 5'(drain_second);
      stored_lines <= stored_lines + 6'(store_second) - 6'(drain_start);
      drain_second <= drain_start;
    end
  end

  // Backlog words stay in line pairs at {line, half}
  always_ff @(posedge clk) begin
    if (store_start) begin
      line_bounds[store_line] <= {result_head, result_tail};
    end
  end

  always_comb begin
    dst_enable = store_start | store_second | drain_start | drain_second;
    dst_we     = store_start | store_second;
    dst_wdata  = hold_data;
    if (store_start | store_second) begin
      dst_addr = {store_line, store_second};
    end else begin
      dst_addr = {drain_line, drain_second};
    end
  end

  // Drained word tags, two cycles to the SRAM data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= {drain_valid[0], drain_start | drain_second};
    end
  end

  always_ff @(posedge clk) begin
    drain_half[0]   <= drain_second;
    drain_half[1]   <= drain_half[0];
    drain_bounds[0] <= line_bounds[drain_line];
    drain_bounds[1] <= drain_bounds[0];
  end

  lane_mask u_drain_mask (
    .head (drain_bounds[1][11:6]),
    .tail (drain_bounds[1][5:0]),
    .half (drain_half[1]),
    .mask (drain_be)
  );

  // ============================================================================
  // Port registers
  // ============================================================================

  // These registers drive nothing but their ports, because the flow places them
  // at the pins. The state above keeps its own copies.
  assign out_load = direct_start | (second & second_direct) | drain_valid[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lout_valid   <= 1'b0;
      lout_backlog <= 1'b0;
      lres_valid   <= 1'b0;
    end else begin
      lout_valid   <= out_load;
      lout_backlog <= ~backlog_empty;
      lres_valid   <= line_done;
    end
  end

  nce_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // A drained beat never meets a direct one, because direct lines need an empty backlog
  always_ff @(posedge out_clk) begin
    if (drain_valid[1]) begin
      lout_data <= dst_rdata;
      lout_be   <= drain_be;
    end else begin
      lout_data <= hold_data;
      lout_be   <= hold_be;
    end
  end

  // The result registers are gated rather than fed back through a hold mux, so
  // that their outputs load the port alone.
  nce_clock_gate u_lres_gate (
    .clk       (clk),
    .enable    (line_done),
    .scan_en   (scan_en),
    .gated_clk (lres_clk)
  );

  always_ff @(posedge lres_clk) begin
    lres_slot     <= line_slot;
    lres_discard  <= line_discard;
    lres_equal    <= line_compare & line_equal;
    lres_mismatch <= line_compare ? line_mismatch : 6'd0;
    lres_crc      <= line_crc ? line_crc_value : 32'd0;
  end

endmodule
