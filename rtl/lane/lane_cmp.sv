// ------------------------------------------------------------------------------
// lane_cmp.sv : masked byte compare and first mismatch
// ------------------------------------------------------------------------------

module lane_cmp #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                    clk,
  input  logic                    first_half,
  input  logic                    half,
  input  logic [LANE_WIDTH-1:0]   source,
  input  logic [LANE_WIDTH-1:0]   reference,
  input  logic [LANE_WIDTH/8-1:0] mask,
  output logic                    equal,
  output logic [5:0]              mismatch
);

  logic [LANE_WIDTH/8-1:0] differ;
  logic [4:0]              first;
  logic                    found_q;
  logic [4:0]              position_q;

  // Byte differences under the mask
  always_comb begin
    for (int b = 0; b < LANE_WIDTH / 8; b++) begin
      differ[b] = (source[8*b +: 8] != reference[8*b +: 8]) & mask[b];
    end
  end

  // Lowest differing byte
  always_comb begin
    first = '0;
    for (int b = LANE_WIDTH / 8 - 1; b >= 0; b--) begin
      if (differ[b]) begin
        first = 5'(b);
      end
    end
  end

  // First half result held for the second
  always_ff @(posedge clk) begin
    if (first_half) begin
      found_q    <= |differ;
      position_q <= first;
    end
  end

  // Line result
  always_comb begin
    equal    = ~found_q & ~(|differ);
    mismatch = '0;
    if (found_q) begin
      mismatch = {1'b0, position_q};
    end else if (|differ) begin
      mismatch = {half, first};
    end
  end

endmodule
