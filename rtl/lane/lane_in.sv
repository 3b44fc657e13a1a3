// ------------------------------------------------------------------------------
// lane_in.sv : half-line beat capture and staging write
// ------------------------------------------------------------------------------

module lane_in #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  lin_valid,
  input  logic                  lin_opnd,
  input  logic [3:0]            lin_slot,
  input  logic [1:0]            lin_word,
  input  logic [LANE_WIDTH-1:0] lin_data,

  input  logic [15:0]           slot_two_source,

  output logic                  src_write,
  output logic                  ref_write,
  output logic [5:0]            write_addr,
  output logic [LANE_WIDTH-1:0] write_data
);

  logic       beat_valid;
  logic       beat_opnd;
  logic [3:0] beat_slot;
  logic [1:0] beat_word;
  logic       to_ref;

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lin_valid;
    end
  end

  // The bus holds its data between beats, so the data register needs no gate
  always_ff @(posedge clk) begin
    beat_opnd  <= lin_opnd;
    beat_slot  <= lin_slot;
    beat_word  <= lin_word;
    write_data <= lin_data;
  end

  // Staging SRAM choice
  // Single-source lines alternate between the two SRAMs by slot parity.
  assign to_ref     = slot_two_source[beat_slot] ? beat_opnd : beat_slot[0];
  assign src_write  = beat_valid & ~to_ref;
  assign ref_write  = beat_valid & to_ref;
  assign write_addr = {beat_slot, beat_word};

endmodule
