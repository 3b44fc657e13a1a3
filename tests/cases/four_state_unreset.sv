// ------------------------------------------------------------------------------
// four_state_unreset.sv : engine stand-in whose completion valid lacks reset
// ------------------------------------------------------------------------------

module nce_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,
  output logic          srd_req_valid,
  output logic [39:0]   srd_req_addr,
  input  logic          srd_credit,
  input  logic          srd_rsp_valid,
  input  logic [511:0]  srd_rsp_data,
  output logic          swr_valid,
  output logic [39:0]   swr_addr,
  output logic [511:0]  swr_data,
  output logic [63:0]   swr_be,
  input  logic          swr_credit,
  input  logic          cwr_valid,
  input  logic [39:0]   cwr_addr,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [63:0]   reg_wdata,
  output logic          reg_ack,
  output logic [63:0]   reg_rdata,
  output logic          ptw_req_valid,
  input  logic          ptw_req_ready,
  output logic [35:0]   ptw_req_vpn,
  output logic          ptw_req_write,
  input  logic          ptw_rsp_valid,
  output logic          ptw_rsp_ready,
  input  logic [33:0]   ptw_rsp_ppn,
  input  logic          ptw_rsp_writable,
  input  logic          ptw_rsp_fault,
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_record
);

  // Register port
  always_ff @(posedge clk) begin
    reg_ack <= rst_n && reg_req && !reg_ack;
  end

  // The fault: this register has no reset, so it holds X for ever
  logic held_valid;
  always_ff @(posedge clk) begin
    held_valid <= held_valid && cpl_ready;
  end
  assign cpl_valid = held_valid;

  // Quiet outputs
  assign scan_out      = '0;
  assign srd_req_valid = 1'b0;
  assign srd_req_addr  = '0;
  assign swr_valid     = 1'b0;
  assign swr_addr      = '0;
  assign swr_data      = '0;
  assign swr_be        = '0;
  assign reg_rdata     = '0;
  assign ptw_req_valid = 1'b0;
  assign ptw_req_vpn   = '0;
  assign ptw_req_write = 1'b0;
  assign ptw_rsp_ready = 1'b0;
  assign cpl_record    = '0;

  // Lane outputs the testbench reads by name
  nce_lane u_lane0 ();
  nce_lane u_lane1 ();
  nce_lane u_lane2 ();
  nce_lane u_lane3 ();

endmodule
