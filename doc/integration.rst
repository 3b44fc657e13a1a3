==============================
Ascona-NCE integration notes
==============================

Ascona-NCE is delivered as one hard macro, ``nce_top``, that contains four placements of the hardened lane
``nce_lane``. It sits between the slice's data arrays (north) and its tag pipeline and mesh stop (south). Its
outline is 767.45 x 127.98 um (98,218 um2, 6.0 to 1), fixed at RTL freeze (specification, sections 8.1 and
15). It routes on M1 to M7 with its power mesh on M7 to M9, and offers its supplies as M9 straps of 1.6 um at
a 6 um pitch. Port functions and timing are given in the interface specification. These notes list
what the chip must provide.

1 Clock
=======

The engine takes one clock, ``clk``, at the centre of its south edge. It runs at 1.125 GHz (0.889 ns) in
functional mode and at 100 MHz for scan shift on the same pin. Insertion delay from the ``clk`` pin to every
flip-flop and SRAM clock pin is at most 595 ps, with 100 ps of skew at most across both levels. The measured
figures are given in the specification, section 9. The chip tree should drive ``clk``
with the same arrival as the slice's port registers, because every port is budgeted from the mean clock
arrival at the port registers on both sides.

2 Reset
=======

``rst_n`` is synchronous and active low, and the engine registers it twice before use. Counting the first
cycle with ``rst_n`` high as cycle 0, the engine is out of reset in cycle 2, and the slice and walker send
nothing to it before then. Counting the first cycle with ``rst_n`` low as cycle 0, the valid, ready and
acknowledge outputs may still be 1 up to cycle 2 and are 0 from cycle 3 until the engine is out of reset, and
both credit counters are 0 from cycle 3 (interface specification, section 10).

A reset of the engine alone must be applied by the slice's reset controller, which in the same cycles resets
the engine-facing ends of ``srd_``, ``swr_`` and ``cwr_`` in the slice and of ``ptw_`` in the page walker.
The following must then hold at those ends:

- Outstanding reads are dropped and no data is returned for them.
- Accepted writes complete. Their buffers return as part of the 16 write credits.
- An outstanding walk is dropped and no response is returned.
- Credits on their way are dropped. After the reset release the slice returns its read credits and exactly 16
  write credits, as its buffers become free.
- Coherent-write reports are not sent while the engine is in reset. A write whose report is dropped must be
  held by every read that the engine requests after the release.
- A register request that is high in the first cycle after ``rst_n`` rises is held until it is acknowledged.

3 Slice and walker contract
===========================

The slice ports rely on the rules in the following table. The testbench's slice and walker models keep to
them, and a slice that breaks one can pass a stale line or overflow the engine's request FIFO.

================================ ===============================================================
Item                             Rule
================================ ===============================================================
Read credits                     Up to 32 in total, 0 after reset
Write credits                    Exactly 16, 0 after reset; each credit beyond 16 orders the
                                 oldest outstanding write, in write order
Read latency                     2 to 20 cycles from request to data, in request order
Read credit return               No earlier than the data of a read that it frees
Coherent-write report            No later than 4 cycles after the data of a read that misses it
                                 (interface rules C1 to C3)
Walks                            One outstanding, valid/ready in both directions
================================ ===============================================================

Whether the slice reports the engine's own writes on ``cwr_`` is left to the slice. A report of an engine
write to a line that the engine has in flight causes a re-read, which costs time but does not change a
result.

4 Pins and budgets
==================

The pins are placed as the following table gives. The environment's input and output delays are those of
the specification, section 11.

============================ ============================================== ==========
Group                        Edge                                           Delay
============================ ============================================== ==========
``srd_``, ``swr_``           North, over the centre, M5 and M7              0.360 ns
``cwr_``                     South, centre                                  0.400 ns
``reg_``, ``ptw_``, ``cpl_`` South, centre                                  0.480 ns
``clk``                      South, centre
``rst_n``, ``scan_en``       South, centre                                  0.480 ns
Lane scan chains             South, under each lane (within 20 um of its    0.480 ns
                             middle), 16 ports a lane
Top scan chains              South, centre                                  0.480 ns
============================ ============================================== ==========

Inputs are driven through the equivalent of BUFx4_ASAP7_75t_L. Outputs see 5 fF on ``srd_``, ``swr_`` and
``cwr_`` and 10 fF elsewhere. The 40 scan chains are stitched after synthesis and run at 100 MHz.

5 Lane abstract
===============

The lane ``nce_lane`` is a block of 142.074 x 119.340 um (16,955 um2). It is handed over as LEF, Liberty, GDS, netlist and
SPEF with its own sign-off configuration and port budgets (specification, section 11). It is placed four
times: ``u_lane0`` and ``u_lane1`` west of the centre in R0, ``u_lane2`` and ``u_lane3`` east of it mirrored
(MY), so that each inner edge faces the centre. Its pins are on three edges:

- The inner edge carries the lane's own buses and the ``fti_`` feedthrough ports on M4 and M6.
- The outer edge carries the ``fto_`` feedthrough ports at the heights of the matching inner pins.
- The south edge carries ``clk``, ``rst_n``, ``scan_en`` and the 8 scan chains.

The lane routes on M1 to M6 and has its supply pins on M6, which the top's M7 straps reach. Its clock tree is
balanced to one latency from its clock pin, which all four placements meet. That latency is L = 199.8 ps at
SS in the lane's sign-off, and the top balances against it.

The lane's views are built in ``build/lane`` (``make final-lane``), as the following table lists.

============================== ======================================
File                           View
============================== ======================================
``nce_lane.lef``               Abstract for the top's floorplan
``nce_lane_{ss,tt,ff}.lib``    Timing at the SS, TT and FF corners
``6_final.gds``                Layout
``6_final.v``                  Netlist
``6_final.spef``               Parasitics
============================== ======================================

6 What the top needs
====================

The engine's outline is 767.45 x 127.98 um, fixed at RTL freeze. Its views are built in ``build/top``
(``make abstract-top``, ``make handoff``): ``nce_top.lef``, ``nce_top_{ss,tt,ff}.lib``, the assembled
``6_final.gds``, ``6_final.v`` and ``6_final.spef``. For the engine to close, the chip must provide the
following:

- A clock at the south centre pin with an arrival that matches the slice's port registers.
- M8 and M9 power straps that connect to the engine's mesh, with no chip routing over the engine below M8.
- Drivers and loads on the ports within the figures above, and port registers in the slice, the mesh stop
  and the walker, because the budgets assume registers on both sides.
- The reset sequencing of section 2 in the slice and the walker.
