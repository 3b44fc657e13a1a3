// ------------------------------------------------------------------------------
// macro_gate_bind.sv : macro gate checker bound into the wrappers
// ------------------------------------------------------------------------------

// The pins are taken at the macro instance, so that a wrapper which clocks
// the macro from another net than its own gate is still seen.
bind nce_sram_64x256 macro_gate_check #(
  .PORTS (1),
  .WIDTH (256)
) u_gate_check (
  .clk         (clk),
  .enable      (u_macro.ce_in),
  .macro_clock (u_macro.clk),
  .read        (u_macro.ce_in & ~u_macro.we_in),
  .macro_rdata (u_macro.rd_out),
  .rdata       (rdata)
);

bind nce_rf_128x64 macro_gate_check #(
  .PORTS (2),
  .WIDTH (64)
) u_gate_check (
  .clk         (clk),
  .enable      ({u_macro.wen_in, u_macro.ren_in}),
  .macro_clock ({u_macro.wclk, u_macro.rclk}),
  .read        (u_macro.ren_in),
  .macro_rdata (u_macro.rdata_out),
  .rdata       (rdata)
);

bind nce_rf_64x64 macro_gate_check #(
  .PORTS (2),
  .WIDTH (64)
) u_gate_check (
  .clk         (clk),
  .enable      ({u_macro.wen_in, u_macro.ren_in}),
  .macro_clock ({u_macro.wclk, u_macro.rclk}),
  .read        (u_macro.ren_in),
  .macro_rdata (u_macro.rdata_out),
  .rdata       (rdata)
);
