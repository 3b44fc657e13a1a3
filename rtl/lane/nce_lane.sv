// ------------------------------------------------------------------------------
// nce_lane.sv : lane partition, line datapath with staging SRAMs
// ------------------------------------------------------------------------------

module nce_lane #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                scan_out,

  // Line commands
  input  logic                      lcmd_valid,
  input  logic [3:0]                lcmd_slot,
  input  logic [2:0]                lcmd_op,
  input  logic [5:0]                lcmd_head,
  input  logic [5:0]                lcmd_tail,
  input  logic [4:0]                lcmd_src_rot,
  input  logic [4:0]                lcmd_ref_rot,
  input  logic [31:0]               lcmd_pattern,

  // Half-line beats
  input  logic                      lin_valid,
  input  logic                      lin_opnd,
  input  logic [3:0]                lin_slot,
  input  logic [1:0]                lin_word,
  input  logic [LANE_WIDTH-1:0]     lin_data,

  // Releases
  input  logic                      lrel_valid,
  input  logic [3:0]                lrel_slot,
  input  logic                      lrel_discard,

  // Result beats
  output logic                      lout_valid,
  output logic [LANE_WIDTH-1:0]     lout_data,
  output logic [LANE_WIDTH/8-1:0]   lout_be,
  input  logic                      lout_credit,
  output logic                      lout_backlog,

  // Line results
  output logic                      lres_valid,
  output logic [3:0]                lres_slot,
  output logic                      lres_discard,
  output logic                      lres_equal,
  output logic [5:0]                lres_mismatch,
  output logic [31:0]               lres_crc,

  // Feedthrough, inner edge to outer edge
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

  // Feedthrough, outer edge to inner edge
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

  localparam logic [2:0] OP_CRC       = 3'd2;
  localparam logic [2:0] OP_COMPARE   = 3'd3;

  logic                    reset_n;
  logic [15:0]             slot_two_source;
  logic                    src_write;
  logic                    ref_write;
  logic [5:0]              write_addr;
  logic [LANE_WIDTH-1:0]   write_data;
  logic                    src_enable;
  logic                    src_we;
  logic [5:0]              src_addr;
  logic [LANE_WIDTH-1:0]   src_rdata;
  logic                    ref_enable;
  logic                    ref_we;
  logic [5:0]              ref_addr;
  logic [LANE_WIDTH-1:0]   ref_rdata;
  logic                    dst_enable;
  logic                    dst_we;
  logic [5:0]              dst_addr;
  logic [LANE_WIDTH-1:0]   dst_wdata;
  logic [LANE_WIDTH-1:0]   dst_rdata;
  logic                    src_read_valid;
  logic                    src_read_produce;
  logic [4:0]              src_read_rot;
  logic                    ref_read_valid;
  logic                    ref_read_produce;
  logic                    ref_read_primary;
  logic                    ref_read_invert;
  logic [4:0]              ref_read_rot;
  logic [LANE_WIDTH-1:0]   primary;
  logic [LANE_WIDTH-1:0]   reference;
  logic                    event_valid;
  logic [3:0]              event_slot;
  logic [2:0]              event_op;
  logic                    event_half;
  logic                    event_last;
  logic                    event_discard;
  logic [5:0]              event_head;
  logic [5:0]              event_tail;
  logic [31:0]             event_pattern;
  logic [LANE_WIDTH/8-1:0] event_mask;
  logic                    event_fill;
  logic                    event_copy;
  logic                    event_subtract;
  logic                    event_crc;
  logic                    event_compare;
  logic [LANE_WIDTH-1:0]   fill_data;
  logic [LANE_WIDTH-1:0]   delta_data;
  logic [31:0]             crc_value;
  logic                    compare_equal;
  logic [5:0]              compare_mismatch;
  logic                    result_load;
  logic                    result_valid;
  logic [LANE_WIDTH-1:0]   result_data;
  logic [LANE_WIDTH/8-1:0] result_be;
  logic                    result_half;
  logic [5:0]              result_head;
  logic [5:0]              result_tail;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ============================================================================
  // Input and sequencing
  // ============================================================================

  lane_in #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_in (
    .clk             (clk),
    .reset_n         (reset_n),
    .lin_valid       (lin_valid),
    .lin_opnd        (lin_opnd),
    .lin_slot        (lin_slot),
    .lin_word        (lin_word),
    .lin_data        (lin_data),
    .slot_two_source (slot_two_source),
    .src_write       (src_write),
    .ref_write       (ref_write),
    .write_addr      (write_addr),
    .write_data      (write_data)
  );

  lane_seq u_seq (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lcmd_valid       (lcmd_valid),
    .lcmd_slot        (lcmd_slot),
    .lcmd_op          (lcmd_op),
    .lcmd_head        (lcmd_head),
    .lcmd_tail        (lcmd_tail),
    .lcmd_src_rot     (lcmd_src_rot),
    .lcmd_ref_rot     (lcmd_ref_rot),
    .lcmd_pattern     (lcmd_pattern),
    .lrel_valid       (lrel_valid),
    .lrel_slot        (lrel_slot),
    .lrel_discard     (lrel_discard),
    .slot_two_source  (slot_two_source),
    .src_write        (src_write),
    .ref_write        (ref_write),
    .write_addr       (write_addr),
    .src_enable       (src_enable),
    .src_we           (src_we),
    .src_addr         (src_addr),
    .ref_enable       (ref_enable),
    .ref_we           (ref_we),
    .ref_addr         (ref_addr),
    .src_read_valid   (src_read_valid),
    .src_read_produce (src_read_produce),
    .src_read_rot     (src_read_rot),
    .ref_read_valid   (ref_read_valid),
    .ref_read_produce (ref_read_produce),
    .ref_read_primary (ref_read_primary),
    .ref_read_invert  (ref_read_invert),
    .ref_read_rot     (ref_read_rot),
    .event_valid      (event_valid),
    .event_slot       (event_slot),
    .event_op         (event_op),
    .event_half       (event_half),
    .event_last       (event_last),
    .event_discard    (event_discard),
    .event_head       (event_head),
    .event_tail       (event_tail),
    .event_pattern    (event_pattern),
    .event_mask       (event_mask),
    .event_fill       (event_fill),
    .event_copy       (event_copy),
    .event_subtract   (event_subtract)
  );

  // ============================================================================
  // Staging SRAMs
  // ============================================================================

  nce_sram_64x256 u_src_sram (
    .clk    (clk),
    .enable (src_enable),
    .write  (src_we),
    .addr   (src_addr),
    .wdata  (write_data),
    .rdata  (src_rdata)
  );

  nce_sram_64x256 u_ref_sram (
    .clk    (clk),
    .enable (ref_enable),
    .write  (ref_we),
    .addr   (ref_addr),
    .wdata  (write_data),
    .rdata  (ref_rdata)
  );

  nce_sram_64x256 u_dst_sram (
    .clk    (clk),
    .enable (dst_enable),
    .write  (dst_we),
    .addr   (dst_addr),
    .wdata  (dst_wdata),
    .rdata  (dst_rdata)
  );

  // ============================================================================
  // Alignment and operations
  // ============================================================================

  lane_align #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_align (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .src_read_valid   (src_read_valid),
    .src_read_produce (src_read_produce),
    .src_read_rot     (src_read_rot),
    .ref_read_valid   (ref_read_valid),
    .ref_read_produce (ref_read_produce),
    .ref_read_primary (ref_read_primary),
    .ref_read_invert  (ref_read_invert),
    .ref_read_rot     (ref_read_rot),
    .src_rdata        (src_rdata),
    .ref_rdata        (ref_rdata),
    .primary          (primary),
    .reference        (reference)
  );

  assign event_crc     = event_valid & ~event_discard & (event_op == OP_CRC);
  assign event_compare = event_valid & ~event_discard & (event_op == OP_COMPARE);

  lane_fill #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_fill (
    .pattern (event_pattern),
    .data    (fill_data)
  );

  lane_crc #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_crc (
    .clk         (clk),
    .first_half  (event_crc & ~event_half),
    .second_half (event_half),
    .data        (primary),
    .mask        (event_mask),
    .crc         (crc_value)
  );

  lane_cmp #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_cmp (
    .clk        (clk),
    .first_half (event_compare & ~event_half),
    .half       (event_half),
    .source     (primary),
    .reference  (reference),
    .mask       (event_mask),
    .equal      (compare_equal),
    .mismatch   (compare_mismatch)
  );

  lane_delta #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_delta (
    .subtract  (event_subtract),
    .buffer    (primary),
    .reference (reference),
    .result    (delta_data)
  );

  lane_merge #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_merge (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .event_valid   (event_valid),
    .event_op      (event_op),
    .event_discard (event_discard),
    .event_half    (event_half),
    .event_head    (event_head),
    .event_tail    (event_tail),
    .event_mask    (event_mask),
    .event_fill    (event_fill),
    .event_copy    (event_copy),
    .fill_data     (fill_data),
    .copy_data     (primary),
    .delta_data    (delta_data),
    .result_load   (result_load),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_be     (result_be),
    .result_half   (result_half),
    .result_head   (result_head),
    .result_tail   (result_tail)
  );

  // ============================================================================
  // Output
  // ============================================================================

  lane_out #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_out (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .incoming_valid (result_load),
    .incoming_half  (event_half),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_be      (result_be),
    .result_half    (result_half),
    .result_head    (result_head),
    .result_tail    (result_tail),
    .line_done      (event_valid & event_last),
    .line_slot      (event_slot),
    .line_discard   (event_discard),
    .line_compare   (event_compare),
    .line_crc       (event_crc),
    .line_equal     (compare_equal),
    .line_mismatch  (compare_mismatch),
    .line_crc_value (crc_value),
    .dst_enable     (dst_enable),
    .dst_we         (dst_we),
    .dst_addr       (dst_addr),
    .dst_wdata      (dst_wdata),
    .dst_rdata      (dst_rdata),
    .lout_credit    (lout_credit),
    .lout_valid     (lout_valid),
    .lout_data      (lout_data),
    .lout_be        (lout_be),
    .lout_backlog   (lout_backlog),
    .lres_valid     (lres_valid),
    .lres_slot      (lres_slot),
    .lres_discard   (lres_discard),
    .lres_equal     (lres_equal),
    .lres_mismatch  (lres_mismatch),
    .lres_crc       (lres_crc)
  );

  // ============================================================================
  // Feedthrough
  // ============================================================================

  lane_feedthrough #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_feedthrough (
    .fti_lcmd_valid    (fti_lcmd_valid),
    .fti_lcmd_slot     (fti_lcmd_slot),
    .fti_lcmd_op       (fti_lcmd_op),
    .fti_lcmd_head     (fti_lcmd_head),
    .fti_lcmd_tail     (fti_lcmd_tail),
    .fti_lcmd_src_rot  (fti_lcmd_src_rot),
    .fti_lcmd_ref_rot  (fti_lcmd_ref_rot),
    .fti_lcmd_pattern  (fti_lcmd_pattern),
    .fti_lin_valid     (fti_lin_valid),
    .fti_lin_opnd      (fti_lin_opnd),
    .fti_lin_slot      (fti_lin_slot),
    .fti_lin_word      (fti_lin_word),
    .fti_lin_data      (fti_lin_data),
    .fti_lrel_valid    (fti_lrel_valid),
    .fti_lrel_slot     (fti_lrel_slot),
    .fti_lrel_discard  (fti_lrel_discard),
    .fti_lout_credit   (fti_lout_credit),
    .fto_lcmd_valid    (fto_lcmd_valid),
    .fto_lcmd_slot     (fto_lcmd_slot),
    .fto_lcmd_op       (fto_lcmd_op),
    .fto_lcmd_head     (fto_lcmd_head),
    .fto_lcmd_tail     (fto_lcmd_tail),
    .fto_lcmd_src_rot  (fto_lcmd_src_rot),
    .fto_lcmd_ref_rot  (fto_lcmd_ref_rot),
    .fto_lcmd_pattern  (fto_lcmd_pattern),
    .fto_lin_valid     (fto_lin_valid),
    .fto_lin_opnd      (fto_lin_opnd),
    .fto_lin_slot      (fto_lin_slot),
    .fto_lin_word      (fto_lin_word),
    .fto_lin_data      (fto_lin_data),
    .fto_lrel_valid    (fto_lrel_valid),
    .fto_lrel_slot     (fto_lrel_slot),
    .fto_lrel_discard  (fto_lrel_discard),
    .fto_lout_credit   (fto_lout_credit),
    .fto_lout_valid    (fto_lout_valid),
    .fto_lout_data     (fto_lout_data),
    .fto_lout_be       (fto_lout_be),
    .fto_lout_backlog  (fto_lout_backlog),
    .fto_lres_valid    (fto_lres_valid),
    .fto_lres_slot     (fto_lres_slot),
    .fto_lres_discard  (fto_lres_discard),
    .fto_lres_equal    (fto_lres_equal),
    .fto_lres_mismatch (fto_lres_mismatch),
    .fto_lres_crc      (fto_lres_crc),
    .fti_lout_valid    (fti_lout_valid),
    .fti_lout_data     (fti_lout_data),
    .fti_lout_be       (fti_lout_be),
    .fti_lout_backlog  (fti_lout_backlog),
    .fti_lres_valid    (fti_lres_valid),
    .fti_lres_slot     (fti_lres_slot),
    .fti_lres_discard  (fti_lres_discard),
    .fti_lres_equal    (fti_lres_equal),
    .fti_lres_mismatch (fti_lres_mismatch),
    .fti_lres_crc      (fti_lres_crc)
  );

endmodule
