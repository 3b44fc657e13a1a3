// ------------------------------------------------------------------------------
// nce_rf_64x64.sv : two-port 64x64 register file with registered read
// ------------------------------------------------------------------------------

module nce_rf_64x64 (
  input  logic          clk,
  input  logic          read,
  input  logic [5:0] raddr,
  output logic [63:0]   rdata,
  input  logic          write,
  input  logic [5:0] waddr,
  input  logic [63:0]   wdata,
  input  logic [63:0]   wmask
);

  logic        read_q;
  logic [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_q <= read;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
