// ------------------------------------------------------------------------------
// lane_crc.sv : CRC32C contribution of one line
// ------------------------------------------------------------------------------

module lane_crc #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                    clk,
  input  logic                    first_half,
  input  logic                    second_half,
  input  logic [LANE_WIDTH-1:0]   data,
  input  logic [LANE_WIDTH/8-1:0] mask,
  output logic [31:0]             crc
);

  localparam logic [31:0] POLY = 32'h82F63B78;

  typedef logic [31:0][LANE_WIDTH-1:0] matrix_t;

  // Zero-state CRC of each single input bit, taken in message order
  function automatic matrix_t crc_rows();
    matrix_t    rows;
    logic [31:0] state;
    logic        feedback;
    rows = '0;
    for (int i = 0; i < LANE_WIDTH; i++) begin
      state = '0;
      for (int k = i; k < LANE_WIDTH; k++) begin
        feedback = state[0] ^ (k == i);
        state    = (state >> 1) ^ (feedback ? POLY : 32'h0);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = state[j];
      end
    end
    return rows;
  endfunction

  localparam matrix_t ROWS = crc_rows();

  logic [31:0]           state_q;
  logic [LANE_WIDTH-1:0] message;

  // Masked bytes with the first half's state folded in
  // The second half starts from the first half's CRC, which for a reflected CRC
  // equals a zero start with that CRC added onto the half's first four bytes.
  always_comb begin
    for (int b = 0; b < LANE_WIDTH / 8; b++) begin
      message[8*b +: 8] = data[8*b +: 8] & {8{mask[b]}};
    end
    if (second_half) begin
      message[31:0] = message[31:0] ^ state_q;
    end
  end

  // Parity tree per CRC bit
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(message & ROWS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      state_q <= crc;
    end
  end

endmodule
