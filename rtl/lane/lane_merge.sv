// ------------------------------------------------------------------------------
// lane_merge.sv : masked result half and byte enables
// ------------------------------------------------------------------------------

module lane_merge #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    event_valid,
  input  logic [2:0]              event_op,
  input  logic                    event_discard,
  input  logic                    event_half,
  input  logic [5:0]              event_head,
  input  logic [5:0]              event_tail,
  input  logic [LANE_WIDTH/8-1:0] event_mask,
  input  logic                    event_fill,
  input  logic                    event_copy,
  input  logic [LANE_WIDTH-1:0]   fill_data,
  input  logic [LANE_WIDTH-1:0]   copy_data,
  input  logic [LANE_WIDTH-1:0]   delta_data,

  output logic                    result_load,
  output logic                    result_valid,
  output logic [LANE_WIDTH-1:0]   result_data,
  output logic [LANE_WIDTH/8-1:0] result_be,
  output logic                    result_half,
  output logic [5:0]              result_head,
  output logic [5:0]              result_tail
);

  localparam logic [2:0] OP_FILL      = 3'd0;
  localparam logic [2:0] OP_COPY      = 3'd1;
  localparam logic [2:0] OP_DELTA_ENC = 3'd4;
  localparam logic [2:0] OP_DELTA_DEC = 3'd5;

  logic [LANE_WIDTH-1:0] value;
  logic [LANE_WIDTH-1:0] masked;
  logic                  result_clk;

  assign result_load = event_valid & ~event_discard
                     & ((event_op == OP_FILL) | (event_op == OP_COPY)
                      | (event_op == OP_DELTA_ENC) | (event_op == OP_DELTA_DEC));

  // Data by operation, disabled bytes cleared
  always_comb begin
    if (event_fill) begin
      value = fill_data;
    end else if (event_copy) begin
      value = copy_data;
    end else begin
      value = delta_data;
    end
    for (int b = 0; b < LANE_WIDTH / 8; b++) begin
      masked[8*b +: 8] = value[8*b +: 8] & {8{event_mask[b]}};
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  nce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= masked;
    result_be   <= event_mask;
    result_half <= event_half;
    result_head <= event_head;
    result_tail <= event_tail;
  end

endmodule
