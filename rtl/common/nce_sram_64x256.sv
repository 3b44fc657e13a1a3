// ------------------------------------------------------------------------------
// nce_sram_64x256.sv : single-port 64x256 SRAM with registered read data
// ------------------------------------------------------------------------------

module nce_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         read_q;
  logic [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_q <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
