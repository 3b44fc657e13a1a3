// ------------------------------------------------------------------------------
// lane_align.sv : byte rotation of staged words into line order
// ------------------------------------------------------------------------------

module lane_align #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Reads as issued
  input  logic                  src_read_valid,
  input  logic                  src_read_produce,
  input  logic [4:0]            src_read_rot,
  input  logic                  ref_read_valid,
  input  logic                  ref_read_produce,
  input  logic                  ref_read_primary,
  input  logic                  ref_read_invert,
  input  logic [4:0]            ref_read_rot,

  // Staging read data, two cycles after the read
  input  logic [LANE_WIDTH-1:0] src_rdata,
  input  logic [LANE_WIDTH-1:0] ref_rdata,

  // Rotated halves
  output logic [LANE_WIDTH-1:0] primary,
  output logic [LANE_WIDTH-1:0] reference
);

  // Output half = bytes rot..rot+31 of {newer word, older word}
  function automatic logic [LANE_WIDTH-1:0] rotate(input logic [LANE_WIDTH-1:0] newer,
                                                   input logic [LANE_WIDTH-1:0] older,
                                                   input logic [4:0]            rot);
    return LANE_WIDTH'({newer, older} >> {rot, 3'b000});
  endfunction

  logic [1:0]            src_valid;
  logic [1:0]            src_produce;
  logic [4:0]            src_rot [2];
  logic [1:0]            ref_valid;
  logic [1:0]            ref_produce;
  logic [1:0]            ref_primary;
  logic [1:0]            ref_invert;
  logic [4:0]            ref_rot [2];
  logic [LANE_WIDTH-1:0] src_older;
  logic [LANE_WIDTH-1:0] ref_older;
  logic                  src_older_clk;
  logic                  ref_older_clk;
  logic                  primary_clk;
  logic                  reference_clk;
  logic                  src_to_primary;
  logic                  ref_to_primary;
  logic                  ref_to_reference;

  // Read tags follow the SRAM latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      src_valid <= '0;
      ref_valid <= '0;
    end else begin
      src_valid <= {src_valid[0], src_read_valid};
      ref_valid <= {ref_valid[0], ref_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    src_produce <= {src_produce[0], src_read_produce};
    src_rot[0]  <= src_read_rot;
    src_rot[1]  <= src_rot[0];
    ref_produce <= {ref_produce[0], ref_read_produce};
    ref_primary <= {ref_primary[0], ref_read_primary};
    ref_invert  <= {ref_invert[0], ref_read_invert};
    ref_rot[0]  <= ref_read_rot;
    ref_rot[1]  <= ref_rot[0];
  end

  // Previous word of each SRAM
  nce_clock_gate u_src_older_gate (
    .clk       (clk),
    .enable    (src_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (src_older_clk)
  );

  nce_clock_gate u_ref_older_gate (
    .clk       (clk),
    .enable    (ref_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (ref_older_clk)
  );

  always_ff @(posedge src_older_clk) begin
    src_older <= src_rdata;
  end

  always_ff @(posedge ref_older_clk) begin
    ref_older <= ref_rdata;
  end

  // Half registers
  assign src_to_primary   = src_valid[1] & src_produce[1];
  assign ref_to_primary   = ref_valid[1] & ref_produce[1] & ref_primary[1];
  assign ref_to_reference = ref_valid[1] & ref_produce[1] & ~ref_primary[1];

  nce_clock_gate u_primary_gate (
    .clk       (clk),
    .enable    (src_to_primary | ref_to_primary),
    .scan_en   (scan_en),
    .gated_clk (primary_clk)
  );

  nce_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (ref_to_reference),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge primary_clk) begin
    if (ref_to_primary) begin
      primary <= rotate(ref_rdata, ref_older, ref_rot[1]);
    end else begin
      primary <= rotate(src_rdata, src_older, src_rot[1]);
    end
  end

  // A subtracted reference is stored complemented, which keeps the inversion
  // out of the delta adders
  always_ff @(posedge reference_clk) begin
    reference <= rotate(ref_rdata, ref_older, ref_rot[1]) ^ {LANE_WIDTH{ref_invert[1]}};
  end

endmodule
