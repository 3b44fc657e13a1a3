// ------------------------------------------------------------------------------
// lane_fill.sv : fill pattern replication over one half
// ------------------------------------------------------------------------------

module lane_fill #(
  parameter int LANE_WIDTH = 256
) (
  input  logic [31:0]           pattern,
  output logic [LANE_WIDTH-1:0] data
);

  assign data = {(LANE_WIDTH / 32){pattern}};

endmodule
