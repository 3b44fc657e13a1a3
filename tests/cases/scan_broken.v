// ------------------------------------------------------------------------------
// scan_broken.v : two scan chains, the second cut after one flop
// ------------------------------------------------------------------------------

module scan_case (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a_0_out;
  wire a_1_out;
  wire a_2_out;
  wire b_0_out;
  wire b_1_out;
  wire b_2_out;
  wire gated_clk;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 0, its last flop behind a clock gate held open by scan_en
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a_0_out));
  SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(a_0_out), .QN(a_1_out));
  SDFHx2_ASAP7_75t_SL a_2 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(a_1_out), .QN(a_2_out));
  BUFx2_ASAP7_75t_R a_buffer (.A(a_2_out), .Y(scan_out[0]));

  // Chain 1, cut: the second flop shifts in scan_en instead of the first
  SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b_0_out));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(clk), .D(b_0_out), .SE(scan_en), .SI(scan_en), .QN(b_1_out));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(b_1_out), .QN(b_2_out));
  BUFx2_ASAP7_75t_R b_buffer (.A(b_2_out), .Y(scan_out[1]));
endmodule
