# ------------------------------------------------------------------------------
# gate_mutants.txt : hand mutants of the macro clock gates
# ------------------------------------------------------------------------------

# Each mutant replaces one text of a wrapper of the low-power revision, which
# must occur exactly once; \n stands for a line break. A mutant that neither
# the gate check nor the testbench can catch is named with the reason in a
# fifth field, and is still run and listed.

# name | file | text | mutated text | reason it survives
sram_enable_high        | nce_sram_64x256.sv | .enable    (enable), | .enable    (1'b1),
sram_enable_low         | nce_sram_64x256.sv | .enable    (enable), | .enable    (1'b0),
sram_enable_inverted    | nce_sram_64x256.sv | .enable    (enable), | .enable    (~enable),
sram_enable_reads       | nce_sram_64x256.sv | .enable    (enable), | .enable    (enable & ~write),
sram_enable_writes      | nce_sram_64x256.sv | .enable    (enable), | .enable    (enable & write),
sram_test_enable_high   | nce_sram_64x256.sv | .scan_en   (1'b0), | .scan_en   (1'b1),
sram_bypass             | nce_sram_64x256.sv | .clk     (macro_clk), | .clk     (clk),
sram_no_latch           | nce_sram_64x256.sv | .clk     (macro_clk), | .clk     (clk & enable),
sram_load_late          | nce_sram_64x256.sv | read_q <= enable & ~write; | logic read_late; read_q <= read_late; read_late <= enable & ~write;
sram_load_early         | nce_sram_64x256.sv | if (read_q) begin | if (enable & ~write) begin
sram_load_always        | nce_sram_64x256.sv | if (read_q) begin | if (1'b1) begin
sram_load_after_write   | nce_sram_64x256.sv | read_q <= enable & ~write; | read_q <= enable;
rf_read_enable_high     | nce_rf_128x64.sv   | .enable    (read), | .enable    (1'b1),
rf_read_enable_low      | nce_rf_128x64.sv   | .enable    (read), | .enable    (1'b0),
rf_read_enable_inverted | nce_rf_128x64.sv   | .enable    (read), | .enable    (~read),
rf_read_on_write        | nce_rf_128x64.sv   | .enable    (read), | .enable    (read || write),
rf_write_enable_high    | nce_rf_128x64.sv   | .enable    (write), | .enable    (1'b1),
rf_write_enable_low     | nce_rf_128x64.sv   | .enable    (write), | .enable    (1'b0),
rf_write_enable_inverted | nce_rf_128x64.sv  | .enable    (write), | .enable    (~write),
rf_enables_swapped      | nce_rf_128x64.sv   | .rclk      (macro_rclk),\n    .wclk      (macro_wclk), | .rclk      (macro_wclk),\n    .wclk      (macro_rclk),
rf_read_bypass          | nce_rf_128x64.sv   | .rclk      (macro_rclk), | .rclk      (clk),
rf_write_bypass         | nce_rf_128x64.sv   | .wclk      (macro_wclk), | .wclk      (clk),
rf_read_test_enable_high | nce_rf_128x64.sv  | .enable    (read),\n    .scan_en   (1'b0), | .enable    (read),\n    .scan_en   (1'b1),
rf_load_late            | nce_rf_128x64.sv   | read_q <= read; | logic read_late; read_q <= read_late; read_late <= read;
rf_load_early           | nce_rf_128x64.sv   | if (read_q) begin | if (read) begin
rf_load_always          | nce_rf_128x64.sv   | if (read_q) begin | if (1'b1) begin | the macro holds the word read last while its read clock is stopped, so a load at every edge never changes rdata and the wrapper's ports are those of the revision
records_read_enable_high | nce_rf_64x64.sv   | .enable    (read), | .enable    (1'b1),
records_write_enable_low | nce_rf_64x64.sv   | .enable    (write), | .enable    (1'b0),
records_enables_swapped | nce_rf_64x64.sv    | .rclk      (macro_rclk),\n    .wclk      (macro_wclk), | .rclk      (macro_wclk),\n    .wclk      (macro_rclk),
records_load_late       | nce_rf_64x64.sv    | read_q <= read; | logic read_late; read_q <= read_late; read_late <= read;
records_load_always     | nce_rf_64x64.sv    | if (read_q) begin | if (1'b1) begin | the macro holds the word read last while its read clock is stopped, so a load at every edge never changes rdata and the wrapper's ports are those of the revision
