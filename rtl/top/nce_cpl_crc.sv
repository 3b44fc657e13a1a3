// ------------------------------------------------------------------------------
// nce_cpl_crc.sv : CRC32C state advance over zero bytes
// ------------------------------------------------------------------------------

module nce_cpl_crc (
  input  logic [31:0] state,
  output logic [31:0] by64,
  output logic [31:0] by8,
  output logic [31:0] by1
);

  localparam logic [31:0] POLY = 32'h82F63B78;

  // ----------------------------------------------------------------------------
  // Advance matrices, one column per state bit
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] advance(input logic [31:0] value, input int bits);
    logic [31:0] s;
    s = value;
    for (int b = 0; b < bits; b++) begin
      s = s[0] ? ((s >> 1) ^ POLY) : (s >> 1);
    end
    return s;
  endfunction

  function automatic logic [31:0][31:0] matrix(input int bits);
    logic [31:0][31:0] m;
    for (int i = 0; i < 32; i++) begin
      m[i] = advance(32'd1 << i, bits);
    end
    return m;
  endfunction

  localparam logic [31:0][31:0] M64 = matrix(512);
  localparam logic [31:0][31:0] M8  = matrix(64);
  localparam logic [31:0][31:0] M1  = matrix(8);

  // ----------------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------------

  always_comb begin
    by64 = 32'd0;
    by8  = 32'd0;
    by1  = 32'd0;
    for (int i = 0; i < 32; i++) begin
      if (state[i]) begin
        by64 = by64 ^ M64[i];
        by8  = by8 ^ M8[i];
        by1  = by1 ^ M1[i];
      end
    end
  end

endmodule
