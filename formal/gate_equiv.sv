// ------------------------------------------------------------------------------
// gate_equiv.sv : gated macro wrappers against release 1.1, proof harness
// ------------------------------------------------------------------------------

// Each harness drives one wrapper of release 1.1, renamed release_*, and the
// same wrapper of the low-power revision from the same inputs. Both sides hold
// the full behavioural model of their macro, and the revision's clock gates
// are the cell model's latch and AND gate. A step is half a clock period: the
// clock starts low and toggles at every step, and the inputs may change at
// any step.
//
// The two sides start in one state, with equal read_q, macro read data, rdata
// and memory contents. The memories are compared at one word (watch), which is
// free at the start and then held, so the proof holds for every word while the
// solver keeps only two reads of each memory. rdata is asserted equal whenever
// it holds a word read from watch, or its start value, and since every read is
// of some word, rdata is equal at every step. PORT_ONLY leaves the lemmas out,
// so that a bounded run of a faulty wrapper can fail only at the port.

// ------------------------------------------------------------------------------
// SRAM, 64 x 256
// ------------------------------------------------------------------------------

module gate_equiv_sram (
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata
);

  // Clock and start
  (* gclk *) wire step;

  logic clk     = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk     <= !clk;
    started <= 1'b1;
  end

  // Release 1.1 and the revision
  logic [255:0] release_rdata;
  logic [255:0] revision_rdata;

  release_sram_64x256 u_release (
    .clk   (clk),
    .enable(enable),
    .write (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (release_rdata)
  );

  nce_sram_64x256 u_revision (
    .clk   (clk),
    .enable(enable),
    .write (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (revision_rdata)
  );

  // Watched word
  logic [5:0] watch;
  logic       watched_read_q = 1'b1;
  logic       watched_rdata  = 1'b1;
  logic       written_q      = 1'b0;
  logic       delivered_q    = 1'b0;

  always_ff @(posedge step) begin
    watch <= watch;
  end

  always_ff @(posedge clk) begin
    watched_read_q <= enable && !write && (addr == watch);
    if (enable && write && (addr == watch)) begin
      written_q <= 1'b1;
    end
    if (u_release.read_q) begin
      watched_rdata <= watched_read_q;
      delivered_q   <= watched_read_q && written_q;
    end
  end

  // Properties
  always_comb begin
    if (!started) begin
      start: assume (u_release.u_macro.mem[watch] == u_revision.u_macro.mem[watch]
                     && u_release.read_q == u_revision.read_q
                     && u_release.macro_rdata == u_revision.macro_rdata
                     && release_rdata == revision_rdata);
    end
`ifndef PORT_ONLY
    word_equal: assert (u_release.u_macro.mem[watch] == u_revision.u_macro.mem[watch]);
    read_equal: assert (u_release.read_q == u_revision.read_q);
    macro_equal: assert (!(u_release.read_q && watched_read_q) || u_release.macro_rdata == u_revision.macro_rdata);
`endif
    rdata_equal: assert (!watched_rdata || release_rdata == revision_rdata);
  end

  // A written word reaches rdata, and the macro outputs then differ
  always_comb begin
    held: cover (delivered_q && u_release.macro_rdata != u_revision.macro_rdata);
  end

endmodule

// ------------------------------------------------------------------------------
// Register file, 128 x 64
// ------------------------------------------------------------------------------

module gate_equiv_rf_128x64 (
  input  logic        read,
  input  logic [6:0]  raddr,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Clock and start
  (* gclk *) wire step;

  logic clk     = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk     <= !clk;
    started <= 1'b1;
  end

  // Release 1.1 and the revision
  logic [63:0] release_rdata;
  logic [63:0] revision_rdata;

  release_rf_128x64 u_release (
    .clk   (clk),
    .read  (read),
    .raddr (raddr),
    .rdata (release_rdata),
    .write (write),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  nce_rf_128x64 u_revision (
    .clk   (clk),
    .read  (read),
    .raddr (raddr),
    .rdata (revision_rdata),
    .write (write),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  // Watched word
  logic [6:0] watch;
  logic       watched_read_q = 1'b1;
  logic       watched_rdata  = 1'b1;
  logic       written_q      = 1'b0;
  logic       delivered_q    = 1'b0;

  always_ff @(posedge step) begin
    watch <= watch;
  end

  always_ff @(posedge clk) begin
    watched_read_q <= read && (raddr == watch);
    if (write && (waddr == watch) && (wmask != '0)) begin
      written_q <= 1'b1;
    end
    if (u_release.read_q) begin
      watched_rdata <= watched_read_q;
      delivered_q   <= watched_read_q && written_q;
    end
  end

  // Properties
  always_comb begin
    if (!started) begin
      start: assume (u_release.u_macro.mem[watch] == u_revision.u_macro.mem[watch]
                     && u_release.read_q == u_revision.read_q
                     && u_release.macro_rdata == u_revision.macro_rdata
                     && release_rdata == revision_rdata);
    end
`ifndef PORT_ONLY
    word_equal: assert (u_release.u_macro.mem[watch] == u_revision.u_macro.mem[watch]);
    read_equal: assert (u_release.read_q == u_revision.read_q);
    macro_equal: assert (!(u_release.read_q && watched_read_q) || u_release.macro_rdata == u_revision.macro_rdata);
`endif
    rdata_equal: assert (!watched_rdata || release_rdata == revision_rdata);
  end

  // A written word reaches rdata, and the macro outputs then differ
  always_comb begin
    held: cover (delivered_q && u_release.macro_rdata != u_revision.macro_rdata);
  end

endmodule

// ------------------------------------------------------------------------------
// Register file, 64 x 64
// ------------------------------------------------------------------------------

module gate_equiv_rf_64x64 (
  input  logic        read,
  input  logic [5:0]  raddr,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Clock and start
  (* gclk *) wire step;

  logic clk     = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk     <= !clk;
    started <= 1'b1;
  end

  // Release 1.1 and the revision
  logic [63:0] release_rdata;
  logic [63:0] revision_rdata;

  release_rf_64x64 u_release (
    .clk   (clk),
    .read  (read),
    .raddr (raddr),
    .rdata (release_rdata),
    .write (write),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  nce_rf_64x64 u_revision (
    .clk   (clk),
    .read  (read),
    .raddr (raddr),
    .rdata (revision_rdata),
    .write (write),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  // Watched word
  logic [5:0] watch;
  logic       watched_read_q = 1'b1;
  logic       watched_rdata  = 1'b1;
  logic       written_q      = 1'b0;
  logic       delivered_q    = 1'b0;

  always_ff @(posedge step) begin
    watch <= watch;
  end

  always_ff @(posedge clk) begin
    watched_read_q <= read && (raddr == watch);
    if (write && (waddr == watch) && (wmask != '0)) begin
      written_q <= 1'b1;
    end
    if (u_release.read_q) begin
      watched_rdata <= watched_read_q;
      delivered_q   <= watched_read_q && written_q;
    end
  end

  // Properties
  always_comb begin
    if (!started) begin
      start: assume (u_release.u_macro.mem[watch] == u_revision.u_macro.mem[watch]
                     && u_release.read_q == u_revision.read_q
                     && u_release.macro_rdata == u_revision.macro_rdata
                     && release_rdata == revision_rdata);
    end
`ifndef PORT_ONLY
    word_equal: assert (u_release.u_macro.mem[watch] == u_revision.u_macro.mem[watch]);
    read_equal: assert (u_release.read_q == u_revision.read_q);
    macro_equal: assert (!(u_release.read_q && watched_read_q) || u_release.macro_rdata == u_revision.macro_rdata);
`endif
    rdata_equal: assert (!watched_rdata || release_rdata == revision_rdata);
  end

  // A written word reaches rdata, and the macro outputs then differ
  always_comb begin
    held: cover (delivered_q && u_release.macro_rdata != u_revision.macro_rdata);
  end

endmodule
