// ------------------------------------------------------------------------------
// lane_feedthrough.sv : outer neighbour buses across the lane
// ------------------------------------------------------------------------------

module lane_feedthrough #(
  parameter int LANE_WIDTH = 256
) (
  // Inner edge toward the outer neighbour
  input  logic                      fti_lcmd_valid,
  input  logic [3:0]                fti_lcmd_slot,
  input  logic [2:0]                fti_lcmd_op,
  input  logic [5:0]                fti_lcmd_head,
  input  logic [5:0]                fti_lcmd_tail,
  input  logic [4:0]                fti_lcmd_src_rot,
  input  logic [4:0]                fti_lcmd_ref_rot,
  input  logic [31:0]               fti_lcmd_pattern,
  input  logic                      fti_lin_valid,
  input  logic                      fti_lin_opnd,
  input  logic [3:0]                fti_lin_slot,
  input  logic [1:0]                fti_lin_word,
  input  logic [LANE_WIDTH-1:0]     fti_lin_data,
  input  logic                      fti_lrel_valid,
  input  logic [3:0]                fti_lrel_slot,
  input  logic                      fti_lrel_discard,
  input  logic                      fti_lout_credit,
  output logic                      fto_lcmd_valid,
  output logic [3:0]                fto_lcmd_slot,
  output logic [2:0]                fto_lcmd_op,
  output logic [5:0]                fto_lcmd_head,
  output logic [5:0]                fto_lcmd_tail,
  output logic [4:0]                fto_lcmd_src_rot,
  output logic [4:0]                fto_lcmd_ref_rot,
  output logic [31:0]               fto_lcmd_pattern,
  output logic                      fto_lin_valid,
  output logic                      fto_lin_opnd,
  output logic [3:0]                fto_lin_slot,
  output logic [1:0]                fto_lin_word,
  output logic [LANE_WIDTH-1:0]     fto_lin_data,
  output logic                      fto_lrel_valid,
  output logic [3:0]                fto_lrel_slot,
  output logic                      fto_lrel_discard,
  output logic                      fto_lout_credit,

  // Outer neighbour results toward the inner edge
  input  logic                      fto_lout_valid,
  input  logic [LANE_WIDTH-1:0]     fto_lout_data,
  input  logic [LANE_WIDTH/8-1:0]   fto_lout_be,
  input  logic                      fto_lout_backlog,
  input  logic                      fto_lres_valid,
  input  logic [3:0]                fto_lres_slot,
  input  logic                      fto_lres_discard,
  input  logic                      fto_lres_equal,
  input  logic [5:0]                fto_lres_mismatch,
  input  logic [31:0]               fto_lres_crc,
  output logic                      fti_lout_valid,
  output logic [LANE_WIDTH-1:0]     fti_lout_data,
  output logic [LANE_WIDTH/8-1:0]   fti_lout_be,
  output logic                      fti_lout_backlog,
  output logic                      fti_lres_valid,
  output logic [3:0]                fti_lres_slot,
  output logic                      fti_lres_discard,
  output logic                      fti_lres_equal,
  output logic [5:0]                fti_lres_mismatch,
  output logic [31:0]               fti_lres_crc
);

  // Commands, beats and releases outward
  assign fto_lcmd_valid   = fti_lcmd_valid;
  assign fto_lcmd_slot    = fti_lcmd_slot;
  assign fto_lcmd_op      = fti_lcmd_op;
  assign fto_lcmd_head    = fti_lcmd_head;
  assign fto_lcmd_tail    = fti_lcmd_tail;
  assign fto_lcmd_src_rot = fti_lcmd_src_rot;
  assign fto_lcmd_ref_rot = fti_lcmd_ref_rot;
  assign fto_lcmd_pattern = fti_lcmd_pattern;
  assign fto_lin_valid    = fti_lin_valid;
  assign fto_lin_opnd     = fti_lin_opnd;
  assign fto_lin_slot     = fti_lin_slot;
  assign fto_lin_word     = fti_lin_word;
  assign fto_lin_data     = fti_lin_data;
  assign fto_lrel_valid   = fti_lrel_valid;
  assign fto_lrel_slot    = fti_lrel_slot;
  assign fto_lrel_discard = fti_lrel_discard;
  assign fto_lout_credit  = fti_lout_credit;

  // Results inward
  assign fti_lout_valid    = fto_lout_valid;
  assign fti_lout_data     = fto_lout_data;
  assign fti_lout_be       = fto_lout_be;
  assign fti_lout_backlog  = fto_lout_backlog;
  assign fti_lres_valid    = fto_lres_valid;
  assign fti_lres_slot     = fto_lres_slot;
  assign fti_lres_discard  = fto_lres_discard;
  assign fti_lres_equal    = fto_lres_equal;
  assign fti_lres_mismatch = fto_lres_mismatch;
  assign fti_lres_crc      = fto_lres_crc;

endmodule
