// ------------------------------------------------------------------------------
// nce_dq_decode.sv : descriptor validity check and line geometry
// ------------------------------------------------------------------------------

module nce_dq_decode
  import nce_top_pkg::*;
(
  input  logic [127:0] raw,
  output desc_t        desc,
  output pages_t       pages
);

  // ----------------------------------------------------------------------------
  // Fields
  // ----------------------------------------------------------------------------

  logic [47:0] addr_a;
  logic [47:0] addr_b;
  logic [15:0] length_m1;
  logic [2:0]  op;
  logic [3:0]  reserved;
  logic [31:0] word;
  logic [5:0]  a;

  assign addr_a    = raw[47:0];
  assign addr_b    = raw[95:48];
  assign length_m1 = raw[111:96];
  assign op        = raw[114:112];
  assign reserved  = raw[119:116];
  assign word      = raw[79:48];
  assign a         = addr_a[5:0];

  // ----------------------------------------------------------------------------
  // Class and validity
  // ----------------------------------------------------------------------------

  logic        is_fill;
  logic        is_crc;
  logic        is_delta;
  logic        invalid;
  logic [48:0] a_minus_b;
  logic [48:0] b_minus_a;
  logic        overlap;

  assign is_fill  = op == OP_FILL;
  assign is_crc   = op == OP_CRC;
  assign is_delta = (op == OP_DELTA_ENC) || (op == OP_DELTA_DEC);

  // Written and read ranges of equal length meet when |A - B| < length
  assign a_minus_b = {1'b0, addr_a} - {1'b0, addr_b};
  assign b_minus_a = {1'b0, addr_b} - {1'b0, addr_a};
  assign overlap   = (!a_minus_b[48] && (a_minus_b[47:16] == 32'd0) && (a_minus_b[15:0] <= length_m1))
                  || (!b_minus_a[48] && (b_minus_a[47:16] == 32'd0) && (b_minus_a[15:0] <= length_m1));

  assign invalid = (op > OP_DELTA_DEC)
                || (((op == OP_COPY) || is_delta) && overlap)
                || (reserved != 4'd0)
                || ((is_fill || is_crc) && (addr_b[47:32] != 16'd0))
                || (is_delta && ((addr_a[1:0] != 2'd0) || (length_m1[1:0] != 2'b11)));

  // ----------------------------------------------------------------------------
  // Geometry
  // ----------------------------------------------------------------------------

  // Window of the second stream starts at B - a, so its offset in the line
  // is b_rot and its first line holds no operand byte when B[5:0] < a.
  logic [16:0] last_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  b_rot;
  logic [16:0] b_last;
  logic [6:0]  b_spill;
  logic [16:0] a_page_end;
  logic [16:0] b_page_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        uses_b;

  assign last_byte  = 17'(a) + 17'(length_m1);
  assign b_rot      = addr_b[5:0] - a;
  assign b_last     = 17'(addr_b[5:0]) + 17'(length_m1);
  assign b_spill    = 7'(b_rot) + 7'(last_byte[5:0]);
  assign a_page_end = 17'(addr_a[11:0]) + 17'(length_m1);
  assign b_page_end = 17'(addr_b[11:0]) + 17'(length_m1);
  assign uses_b     = (op == OP_COPY) || (op == OP_COMPARE) || is_delta;

  always_comb begin
    desc.tag           = raw[127:120];
    desc.op            = op;
    desc.fence         = raw[115];
    desc.invalid       = invalid;
    desc.word          = is_fill ? ((word << (8 * a[1:0])) | (word >> (32 - 8 * a[1:0]))) :
                         is_crc  ? word : 32'd0;
    desc.head          = a;
    desc.tail          = last_byte[5:0];
    desc.lines         = last_byte[16:6] + 11'd1;
    desc.writes        = is_fill || (op == OP_COPY) || is_delta;
    desc.reads_a       = is_crc || (op == OP_COMPARE) || is_delta;
    desc.uses_b        = uses_b;
    desc.a_offset      = addr_a[11:6];
    desc.a_pages       = a_page_end[16:12] + 5'd1;
    desc.b_offset      = addr_b[11:6];
    desc.b_pages       = b_page_end[16:12] + 5'd1;
    desc.b_lines       = b_last[16:6] + 11'd1;
    desc.b_rot         = b_rot;
    desc.b_skip_first  = addr_b[5:0] < a;
    desc.b_extra       = b_spill[6];
    desc.b_first_upper = addr_b[5];
    desc.b_last_upper  = b_last[5];
  end

  always_comb begin
    pages.a_vpn   = addr_a[47:12];
    pages.a_pages = invalid ? 5'd0 : desc.a_pages;
    pages.a_write = desc.writes;
    pages.b_vpn   = addr_b[47:12];
    pages.b_pages = (invalid || !uses_b) ? 5'd0 : desc.b_pages;
  end

endmodule
