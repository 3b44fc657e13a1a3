// ------------------------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ------------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  WIDTH       = 40;
  localparam int  CYCLES      = 131072;
  localparam real HALF_PERIOD = 5.0;
  // Length of the random head of the pattern that scan_shift.py writes
  localparam int  SETTLED     = 256;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;

  // Bit WIDTH of a word marks a cycle to run
  logic [WIDTH:0]   stimulus [0:CYCLES-1];
  int               trace;
  int               cycle;
  int               known;

  scan_dut dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Inputs change and outputs are read at the falling edge. The first
  // capture takes X, so an output is first known after as many shifts as
  // its chain has flops. The run ends once every output has shown the whole
  // random head of its pattern.
  initial begin
    $readmemh("scan_in.hex", stimulus);
    trace   = $fopen("scan_out.txt", "w");
    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    cycle   = 0;
    known   = 0;
    while (cycle < CYCLES && stimulus[cycle][WIDTH] === 1'b1 && known <= SETTLED) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      known   = $isunknown(scan_out) ? 0 : known + 1;
      scan_in = stimulus[cycle][WIDTH-1:0];
      cycle++;
    end
    @(negedge clk);
    $fdisplay(trace, "%b", scan_out);
    $fclose(trace);
    $display("scan_shift_tb: %0d shift cycles", cycle);
    $finish;
  end

endmodule
