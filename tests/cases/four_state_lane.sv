// ------------------------------------------------------------------------------
// four_state_lane.sv : quiet lane stand-in of the unreset engine case
// ------------------------------------------------------------------------------

module nce_lane;

  logic lout_valid       = 1'b0;
  logic lres_valid       = 1'b0;
  logic lout_backlog     = 1'b0;
  logic fti_lout_valid   = 1'b0;
  logic fti_lres_valid   = 1'b0;
  logic fti_lout_backlog = 1'b0;

endmodule
