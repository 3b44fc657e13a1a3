// ------------------------------------------------------------------------------
// scan_en_spare_lane.v : lane stand-in with a spare and a tied flop
// ------------------------------------------------------------------------------

module nce_lane (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;

  wire clk_buffered;
  wire gated_clk;
  wire tied;
  wire first_q;
  wire gated_q;
  wire spare_q;
  wire held_q;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  TIELOx1_ASAP7_75t_R tie (.L(tied));
  SDFHx1_ASAP7_75t_R first (.CLK(clk_buffered), .D(gated_q), .SE(scan_en), .SI(scan_in), .QN(first_q));
  ICGx2_ASAP7_75t_L gate (.CLK(clk_buffered), .ENA(first_q), .SE(tied), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R second (.CLK(gated_clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(gated_q));

  // A spare flop is exempt by its name; a functional flop with the same tied
  // enable is not
  SDFHx1_ASAP7_75t_R spare_0_flop0 (.CLK(clk_buffered), .D(tied), .SE(tied), .SI(tied), .QN(spare_q));
  SDFHx1_ASAP7_75t_R held (.CLK(clk_buffered), .D(first_q), .SE(tied), .SI(tied), .QN(held_q));
  assign scan_out = gated_q;
endmodule
