// ------------------------------------------------------------------------------
// lane_delta.sv : 32-bit word add or subtract
// ------------------------------------------------------------------------------

module lane_delta #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                  subtract,
  input  logic [LANE_WIDTH-1:0] buffer,
  input  logic [LANE_WIDTH-1:0] reference,
  output logic [LANE_WIDTH-1:0] result
);

  // One adder per word
  // For a subtraction the reference arrives complemented, so only the carry in
  // is added here.
  always_comb begin
    for (int w = 0; w < LANE_WIDTH / 32; w++) begin
      result[32*w +: 32] = buffer[32*w +: 32] + reference[32*w +: 32] + 32'(subtract);
    end
  end

endmodule
