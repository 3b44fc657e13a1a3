// ------------------------------------------------------------------------------
// lane_port_bind.sv : port checker bound into every lane
// ------------------------------------------------------------------------------

bind nce_lane lane_port_check #(
  .LANE_WIDTH (LANE_WIDTH)
) u_port_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .lcmd_valid    (lcmd_valid),
  .lcmd_slot     (lcmd_slot),
  .lcmd_op       (lcmd_op),
  .lrel_valid    (lrel_valid),
  .lrel_slot     (lrel_slot),
  .lrel_discard  (lrel_discard),
  .lout_valid    (lout_valid),
  .lout_data     (lout_data),
  .lout_be       (lout_be),
  .lout_backlog  (lout_backlog),
  .lres_valid    (lres_valid),
  .lres_slot     (lres_slot),
  .lres_discard  (lres_discard),
  .lres_equal    (lres_equal),
  .lres_mismatch (lres_mismatch),
  .lres_crc      (lres_crc)
);
