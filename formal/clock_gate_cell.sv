// ------------------------------------------------------------------------------
// clock_gate_cell.sv : proof model of the integrated clock gate cell
// ------------------------------------------------------------------------------

// The kit's cell: a latch that is open while CLK is low takes ENA or SE, and
// GCLK is CLK gated by the latch. Its timing is left to sign-off.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
