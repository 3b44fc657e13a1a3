// ------------------------------------------------------------------------------
// scan_spare.v : one scan chain beside spare flops, which no chain holds
// ------------------------------------------------------------------------------

// Every functional flop on the chain: passes with the spare flops exempted
module scan_spare_kept (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire a_0_out;
  wire a_1_out;
  wire low;
  wire spare_low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a_0_out));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(a_0_out), .SE(scan_en), .SI(a_0_out), .QN(a_1_out));
  BUFx2_ASAP7_75t_R a_buffer (.A(a_1_out), .Y(scan_out[0]));

  // Spare cluster: inputs tied, outputs open
  TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_low));
  SDFHx1_ASAP7_75t_R spare_0_flop0 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
  SDFHx1_ASAP7_75t_R spare_0_flop1 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
endmodule

// A functional flop left off the chain beside the same spare flops: fails
module scan_spare_lost (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire a_0_out;
  wire a_1_out;
  wire lost_out;
  wire low;
  wire spare_low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a_0_out));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(a_0_out), .SE(scan_en), .SI(a_0_out), .QN(a_1_out));
  BUFx2_ASAP7_75t_R a_buffer (.A(a_1_out), .Y(scan_out[0]));
  // Functional, but its scan input is tied as a spare's would be
  SDFHx1_ASAP7_75t_R spare_lost (.CLK(clk), .D(a_1_out), .SE(low), .SI(low), .QN(lost_out));

  TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_low));
  SDFHx1_ASAP7_75t_R spare_0_flop0 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
  SDFHx1_ASAP7_75t_R spare_0_flop1 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
endmodule
