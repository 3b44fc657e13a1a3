// ------------------------------------------------------------------------------
// macro_gate_check.sv : macro clock pins and output register of a wrapper
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module macro_gate_check #(
  parameter int    PORTS = 1,
  parameter int    WIDTH = 256,
  parameter string NAME  = ""
) (
  // A register file has its read port in bit 0 and its write port in bit 1.
  // A netlist's generated module names each checker, which in the RTL
  // takes its own path instead.
  input logic             clk,
  input logic [PORTS-1:0] enable,
  input logic [PORTS-1:0] macro_clock,
  input logic             read,
  input logic [WIDTH-1:0] macro_rdata,
  input logic [WIDTH-1:0] rdata
);

  // Violation kinds, each reported a few times and then only counted
  localparam int OPEN    = 0;
  localparam int SHUT    = 1;
  localparam int STRAY   = 2;
  localparam int MISSED  = 3;
  localparam int UNKNOWN = 4;
  localparam int KINDS   = 5;
  localparam int SHOWN   = 3;

  string            label;
  longint           edge_number;
  longint           edges;
  longint           accesses;
  longint           reads;
  longint           writes;
  longint           idle;
  longint           unknown;
  int               faults [KINDS];
  int               rises [PORTS];
  logic [PORTS-1:0] edge_enable;
  logic             edge_read;
  bit               sampled;
  bit               started;
  bit               last_known;
  logic             last_read;
  logic [WIDTH-1:0] last_word;
  logic [WIDTH-1:0] last_rdata;

  function automatic string pin(input int port);
    if (PORTS == 1) begin
      return "clk";
    end
    return port == 0 ? "rclk" : "wclk";
  endfunction

  task automatic violation(input int kind, input string text);
    faults[kind]++;
    if (faults[kind] <= SHOWN) begin
      $error("macro_gate_check %s: %s at edge %0d (%0.1f ns)", label, text, edge_number, $realtime);
    end
  endtask

  initial begin
    label       = NAME != "" ? NAME : $sformatf("%m");
    edge_number = 0;
    edges       = 0;
    accesses    = 0;
    reads       = 0;
    writes      = 0;
    idle        = 0;
    unknown     = 0;
    sampled     = 1'b0;
    started     = 1'b0;
    last_known  = 1'b0;
    foreach (faults[kind]) faults[kind] = 0;
    foreach (rises[port]) rises[port] = 0;
  end

  // Rises of each macro clock pin. A rise while clk is low has no edge of
  // its own and is counted in the next cycle's window as well.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always @(posedge macro_clock[port]) begin
      if (macro_clock[port] === 1'b1) begin
        rises[port]++;
        if (clk !== 1'b1) begin
          violation(OPEN, $sformatf("%s rises while clk is low", pin(port)));
        end
      end
    end
  end

  // Enables as the macro samples them
  always @(posedge clk) begin
    edge_number++;
    edge_enable = enable;
    edge_read   = read;
    sampled     = 1'b1;
  end

  // Each edge is judged at the falling edge after it, when the pins' rises
  // and the output register's load have settled. Edges ahead of the first
  // one with known enables are counted as unknown and not judged.
  always @(negedge clk) begin
    if (sampled) begin
      sampled = 1'b0;

      // Output register against the edge before
      if (last_known) begin
        if (last_read && rdata !== last_word) begin
          violation(MISSED, "rdata does not take the read word at the edge after a read");
        end
        if (!last_read && rdata !== last_rdata) begin
          violation(STRAY, "rdata loads at an edge that follows no read");
        end
      end

      if ($isunknown({edge_enable, edge_read})) begin
        unknown++;
        last_known = 1'b0;
        if (started) begin
          violation(UNKNOWN, "enables unknown");
        end
      end else begin
        started    = 1'b1;
        last_known = 1'b1;
        edges++;
        if (edge_enable != '0) begin
          accesses++;
        end else begin
          idle++;
        end
        if (edge_read) begin
          reads++;
        end
        if (PORTS == 2 ? edge_enable[PORTS-1] : (edge_enable[0] && !edge_read)) begin
          writes++;
        end

        // Clock pins against the enables
        for (int port = 0; port < PORTS; port++) begin
          if (edge_enable[port] && rises[port] == 0) begin
            violation(SHUT, $sformatf("%s does not rise at an edge that accesses it", pin(port)));
          end
          if (!edge_enable[port] && rises[port] != 0) begin
            violation(OPEN, $sformatf("%s rises at an edge that does not access it", pin(port)));
          end
          if (rises[port] > 1) begin
            violation(OPEN, $sformatf("%s rises %0d times in one cycle", pin(port), rises[port]));
          end
        end
      end
      last_read  = edge_read;
      last_word  = macro_rdata;
      last_rdata = rdata;
    end
    foreach (rises[port]) rises[port] = 0;
  end

  final begin
    $display("macro_gate_check %s: %0d edges, %0d accesses, %0d reads, %0d writes, %0d idle, %0d unknown, %0d open, %0d shut, %0d stray loads, %0d missed loads, %0d unknown after start",
             label, edges, accesses, reads, writes, idle, unknown,
             faults[OPEN], faults[SHUT], faults[STRAY], faults[MISSED], faults[UNKNOWN]);
  end

endmodule
