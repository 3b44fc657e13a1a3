// ------------------------------------------------------------------------------
// clock_case_lane.v : two-flop lane stand-in for the clock and timing cases
// ------------------------------------------------------------------------------

module nce_lane (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_buffered;
  wire stage;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_buffered), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_buffered), .D(stage), .QN(q));
endmodule
