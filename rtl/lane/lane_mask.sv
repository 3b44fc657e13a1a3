// ------------------------------------------------------------------------------
// lane_mask.sv : head and tail byte mask of one half
// ------------------------------------------------------------------------------

module lane_mask (
  input  logic [5:0]  head,
  input  logic [5:0]  tail,
  input  logic        half,
  output logic [31:0] mask
);

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      mask[q] = ({half, 5'(q)} >= head) && ({half, 5'(q)} <= tail);
    end
  end

endmodule
