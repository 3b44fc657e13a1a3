==============================
Ascona-NCE integration notes
==============================

Ascona-NCE is delivered as one hard macro, ``nce_top``, that contains four placements of the hardened lane
``nce_lane``. It sits between the slice's data arrays (north) and its tag pipeline and mesh stop (south). Its
outline is 767.448 x 127.98 um (98,218 um2, 6.0 to 1), fixed at RTL freeze (specification, sections 8.1 and 15).
Port functions and handshakes are given in the interface specification. These notes give what the chip must
provide and what it may rely on. Sections 1 to 9 give the figures of release run r19, of release 1.1's top
without the failed-line marks, where they name no other run; section 10 gives what the marks change, and
sections 11 to 14 name the run of each figure (``runs/``).
Every figure that includes the SRAMs rests on their abstract, typical-only models and is an estimate.

1 Views
=======

``make handoff`` writes the views of both levels into ``build/handoff``, with a manifest that names the commit
and the sign-off run of every file. The views of the engine are listed in the following table.

================================= ==========================================================================
File                              Content
================================= ==========================================================================
``nce_top.lef``                   Abstract: pins, supply straps on M9, M1 to M9 obstructed over the outline
``nce_top.gds``                   Layout with the four lanes merged
``nce_top.v``                     Netlist, the lanes as instances of ``nce_lane``
``nce_top.spef``                  Parasitics of the top, from sign-off's extraction
``u_lane0.spef`` to ``u_lane3``   Parasitics of each lane copy, by instance
``nce_top_{ss,tt,ff}.lib``        Timing views at the SS, TT and FF corners
``nce_top.sdc``                   Constraints of both modes as the project uses them
``nce_top.{ss,ff}.sdc``           Stand-alone constraints per corner, clock arrivals resolved (section 6)
``nce_top_budgets.csv``           Port budgets by port group and mode
``clock/``                        Insertion delay and skew per lane copy, top registers and interfaces
================================= ==========================================================================

The timing views are written one corner per session. Sign-off's extraction has one set of RC rules, so the
same parasitics serve every corner.

2 Clock
=======

The engine takes one clock, ``clk``, on M5 at the centre of its south edge (x = 361.7 um). It runs at
1.125 GHz (0.889 ns) in functional mode and at 100 MHz for scan shift on the same pin. The engine's own tree
delivers every flip-flop and SRAM clock pin within 595 ps of the pin with at most 100 ps of skew, and each
lane copy meets one lane latency. The flat figures are given in the following table.

=================================== ==================== ====================
Figure                              SS                   FF
=================================== ==================== ====================
Insertion delay, earliest to latest 375.6 to 420.5 ps    220.9 to 249.3 ps
Skew, flat                          45.0 ps              28.4 ps
Top registers and SRAM clock pins   379.0 to 420.5 ps    220.9 to 249.3 ps
Arrival at the lane clock pins      205.5 to 208.3 ps    123.1 to 132.3 ps
Lane latency met by every copy      189.6 ps             109.4 ps
=================================== ==================== ====================

Every port is budgeted from the mean clock arrival at the engine's port registers of its interface, and the
chip's tree must give the registers on the other side (slice, mesh stop and walker) the same arrival. The
arrivals from ``clk`` to the engine's port registers are given in the following table, by interface, as
registers, range and mean.

================ ================================= ========= ====================== ======================
Interface        Ports                             Registers SS, ps (mean)          FF, ps (mean)
================ ================================= ========= ====================== ======================
Slice inputs     srd_rsp_*, srd_credit, swr_credit 515       385.6 to 416.0 (407.8) 231.6 to 244.8 (241.4)
Slice outputs    srd_req_*, swr_*                  658       395.0 to 417.7 (398.8) 234.6 to 245.3 (238.4)
Coherence inputs cwr_*                             41        386.0 to 407.1 (402.6) 230.1 to 239.9 (236.9)
Mesh inputs      reg_*, ptw_*, cpl_ready           119       387.4 to 400.8 (392.9) 231.6 to 237.9 (235.0)
Mesh outputs     reg_*, ptw_*, cpl_*               169       379.9 to 400.5 (390.7) 228.4 to 237.9 (234.2)
Spine inputs     rst_n, scan_en, scan_in           41        382.5 to 399.5 (389.3) 225.2 to 239.0 (232.3)
Spine outputs    scan_out                          40        382.3 to 408.0 (389.0) 227.3 to 243.1 (232.2)
================ ================================= ========= ====================== ======================

The stand-alone constraints resolve these to the arrival at one reference register per corner, which the
sign-off's helper picks nearest the mean: 369.8 ps early and 426.8 ps late at SS (mean of all registers
398.3 ps), 222.1 ps early and 253.1 ps late at FF (mean 237.6 ps), as section 6 describes.

3 Supply
========

The engine offers VDD and VSS as straps on M9, 1.6 um wide, which run north to south over the whole height
of the outline. They alternate at a 6 um pitch per net, as the abstract gives them in the following table
(x from the west edge).

===== ====== ======================================= ===============
Net   Straps Strap k (um)                            Last strap (um)
===== ====== ======================================= ===============
VDD   128    x = 3.2 + 6k to 4.8 + 6k, k = 0 to 127  765.2 to 766.8
VSS   127    x = 5.8 + 6k to 7.4 + 6k, k = 0 to 126  761.8 to 763.4
===== ====== ======================================= ===============

VSS has one strap fewer because a 128th would start at 767.8 um, beyond the 767.448 um outline. Every strap
spans y = -0.009 to 127.989 um, so its pin shape reaches 9 nm past the north and south edges. The chip
connects the straps from above (V9 to its own supply layer), or continues them at the north and south edges.
Under them lie M8 straps of the same width and pitch, M7 straps at a 10 um pitch and the lower grids of the
lanes and the centre.

The power at the workload run is given in the following table (estimate, SRAMs on their typical-only
models). The current is drawn in full through VDD and returned through VSS.

============================= ========== ================
Figure                        Value      Current at 0.7 V
============================= ========== ================
Engine, workload              187.5 mW   268 mA
One lane                      30.5 mW    44 mA
Static IR drop, top, VDD      0.93%
Static IR drop, top, VSS      1.02%
Static IR drop, lane          0.34%
============================= ========== ================

The IR-drop limit of 3% is shared as 2.0% in the top and 1.0% in a lane, so the chip's grid must keep its
own drop to the M9 straps within the remaining budget of the chip's plan.

4 Routing over the engine
=========================

The abstract obstructs M1 to M9 over the whole outline, so the chip routes no signal across the engine. The
engine's own wires use M1 to M7 and its mesh uses M7 to M9. Signals between the slice's arrays and the tag
pipeline pass around the ends of the strip.

5 Pins
======

The pins are placed on the north and south edges as the following table gives (x from the west edge). Every
signal pin keeps clear of the M5 and M7 supply straps, and none lies on the east or west edge.

========================== ==== ===== ====== ==============
Interface                  Pins Edge  Layers x (um)
========================== ==== ===== ====== ==============
``srd_``                   555  North M5, M7 317.3 to 389.7
``swr_``                   618  North M5, M7 320.0 to 457.3
``cwr_``                   41   South M5, M7 314.5 to 348.4
``reg_``                   147  South M5, M7 310.1 to 406.5
``ptw_``                   77   South M5, M7 311.5 to 344.5
``cpl_``                   66   South M5, M7 410.4 to 444.6
``clk``                    1    South M5     361.7
``rst_n``                  1    South M7     360.4
``scan_en``                1    South M5     396.7
Top scan chains [7:0]      16   South M5, M7 310.3 to 457.3
Lane 0 scan chains [15:8]  16   South M5, M7 77.8 to 81.0
Lane 1 scan chains [23:16] 16   South M5, M7 228.4 to 231.6
Lane 2 scan chains [31:24] 16   South M5     535.6 to 538.9
Lane 3 scan chains [39:32] 16   South M5, M7 685.8 to 689.6
========================== ==== ===== ====== ==============

Inputs are driven through the equivalent of BUFx4_ASAP7_75t_L. Outputs see 5 fF on ``srd_`` and ``swr_``
and 10 fF elsewhere. The 40 scan chains are stitched after synthesis and run at 100 MHz.

6 Port budgets and constraints
==============================

The environment's input and output delays are those of the specification, section 11, counted from the mean
clock arrival at the port registers. They are summarised in the following table and given by port in
``nce_top_budgets.csv``.

============================ ======== ===========================================
Ports                        Delay    Registers on the chip side
============================ ======== ===========================================
``srd_``, ``swr_``           0.360 ns Slice read and write port registers
``cwr_``                     0.400 ns Tag pipeline report register
``reg_``, ``ptw_``, ``cpl_`` 0.480 ns Mesh stop and walker registers
``rst_n``, scan ports        0.480 ns Reset controller and test controller
All ports, shift mode        3.0 ns
All ports, hold              0
============================ ======== ===========================================

The project's constraints take the mean arrival from a helper of the sign-off installation. The stand-alone
files ``nce_top.ss.sdc`` and ``nce_top.ff.sdc`` carry it as numbers: each input delay is raised and each
output delay lowered by the arrival at the reference register that sign-off's helper picks, the late
arrival for the maximum and the early one for the minimum. Read back in a fresh timing session with the
hand-off netlist and parasitics, they give the top's slacks in the following table, next to sign-off's.

========== ================ ================ ================ ================
Corner     Setup, read-back Setup, sign-off  Hold, read-back  Hold, sign-off
========== ================ ================ ================ ================
SS         +25.2 ps         +25.2 ps         +25.3 ps         +25.3 ps
FF         +220.2 ps        +218.6 ps        +8.0 ps          +7.1 ps
========== ================ ================ ================ ================

The lane's read-back equals its sign-off to 0.1 ps at both corners, and the flat read-back of the whole engine
gives +25.2 ps setup at SS and +7.9 ps hold at FF. A session with the project's own constraints on the same views
also gives +220.2 ps setup and +8.0 ps hold at FF, and so does one with sign-off's extraction, so the 1.6 and
0.9 ps lie between sign-off's timing session and a plain one, not in the stand-alone constraints or the
parasitics. Sign-off's figures are the lower ones.

``scan_en`` switches at the 100 MHz shift rate, on entry to shift and before each capture. With the test
clock, a change of ``scan_en`` after one ``clk`` edge must be settled at every scan flip-flop and clock gate
before the next capture edge, 10 ns later. The test controller must change it no earlier than the mean
clock arrival at the engine's port registers (the hold budget of 0) and no later than 3.0 ns after it (the
shift-mode budget above). Sign-off holds ``scan_en`` constant in both modes (0 in func, 1 in shift), so it
never times the switch. The rule is checked by the project's flat timing check (``make check-flat``), whose
shift sessions also time every path from the ``scan_en`` pin at the 10 ns period with the case analysis
lifted. Every SE pin of the 34,900 scan flip-flops and the 278 clock gates is reached in both releases.

The margins beyond these budgets are given in the following table. They were measured by that check on the
routed layouts that release run r21 built, release 1.1 in ``build/eco/top`` with the lane in ``build/lane``
and release 1.2 in ``build/1250``.

=================== ============ ========= ============ ========
Release             Setup, SS    Hold, SS  Setup, FF    Hold, FF
=================== ============ ========= ============ ========
1.1, 1.125 GHz      +6,001.3 ps  +38.3 ps  +6,421.7 ps  +23.4 ps
1.2, 1.25 GHz grade +5,515.1 ps  +106.9 ps +6,201.8 ps  +46.9 ps
=================== ============ ========= ============ ========

On the worst setup path at SS the enable takes 0.83 ns (release 1.1) and 1.29 ns (release 1.2) from the
pin to the SE pin, through its buffer tree.

7 Reset
=======

``rst_n`` is synchronous and active low, and the engine registers it twice before use. Counting the first
cycle with ``rst_n`` high as cycle 0, the engine is out of reset in cycle 2, and the slice and walker send
nothing to it before then. Counting the first cycle with ``rst_n`` low as cycle 0, the valid, ready and
acknowledge outputs may still be 1 in cycles 0 and 1 and are 0 from cycle 2 until the engine is out of reset,
and both credit counters are 0 from cycle 3 (interface specification, section 10).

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

8 Slice and walker contract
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
write to a line that the engine has in flight is treated as any coherent write (interface specification,
section 9): it can cause a re-read, which costs time and counts in REPLAY_COUNT, and a line that already has
REPLAY_LIMIT re-reads fails and ends its descriptor with REPLAY_LIMIT.

9 Lane
======

The lane ``nce_lane`` is a block of 142.074 x 119.340 um (16,955 um2) with three 64x256 SRAMs, signed off on
its own. It is handed over as LEF, GDS, netlist, parasitics, Liberty at SS, TT and FF, its constraints of
both modes, stand-alone constraints per corner and its port budgets (``nce_lane_budgets.csv``, specification,
section 11). It is placed four times: ``u_lane0`` and ``u_lane1`` west of the centre in R0, ``u_lane2`` and
``u_lane3`` east of it mirrored (MY), so that each inner edge faces the centre. Its pins are on three edges:

- The inner edge carries the lane's own buses and the ``fti_`` feedthrough ports on M4 and M6.
- The outer edge carries the ``fto_`` feedthrough ports at the heights of the matching inner pins.
- The south edge carries ``clk``, ``rst_n``, ``scan_en`` and the 8 scan chains on M5.

The lane routes on M1 to M6 and has its supply pins on M6, which a parent's M7 straps must reach. Its tree
is balanced to one latency from its clock pin. In the lane's own sign-off that latency is 199.8 ps at
SS and 117.6 ps at FF (mean arrival at its registers). A parent balances its own registers against the
lane's latency: in this engine every copy meets 189.6 ps at SS and 109.4 ps at FF, timed flat.

10 Release 1.1: the REPLAY_COUNT ECO
=====================================

Release 1.1 adds the register REPLAY_COUNT at offset 0x28 (interface specification, sections 5 and 9;
specification, section 16). It was made as a functional ECO on the routed top of release 1.0, and the views
of the engine that ``make handoff`` writes are those of the ECO'd top (``build/eco/top``), which the
manifest names. The lane's views are those of release 1.0. The same ECO carries the failed-line marks of the line release
(specification, sections 6.3 and 16) into release 1.1, as one netlist patch with REPLAY_COUNT, and the
figures below are those of that top (run r28), with run r19's, without the marks, beside them where they
differ.

What the chip sees is unchanged but for the new register: the outline, the pins and their order, the ports,
the placement of every cell of release 1.0, the clock tree and the M8 and M9 supply mesh are those of release
1.0, as sign-off's frozen item holds them against the routed 1.0 top. The port budgets, the constraints and
the lane's placements are the same. The insertion delay, skew, lane latency and arrivals at the port
registers of section 2 are those of the ECO'd top: with the marks, each interface's mean port-register
arrival lies within 0.9 ps of run r19's at SS and 0.5 ps at FF (run r28). The timing views and the netlist
are new, and a chip that integrated release 1.0 takes them in place of the old ones.

The ECO copied the fan-in cones of the changed registers from the synthesis of the patched RTL into the routed
database, placed only the new cells, between the descriptor register files next to the register logic and
the ordering check, and routed the changed nets incrementally. Its size, planned before the layout and
measured by sign-off in run r28, is given in the following table.

============================== ======== ========================================================== ==========
Figure                         Plan     Result, run r28                                            Run r19
============================== ======== ========================================================== ==========
Cells added                    947      1,142: 97 scan flip-flops, 850 gates and inverters,        227
                                        8 clock-buffer copies and the placed and routed repairs
Cells removed                  381      381: the old read-data multiplexer and the failure table   54
                                        of the line release, 28 of them registers
Cells of release 1.0 moved     0        0                                                          0
Nets rerouted                  1,424    3,108, with the router's moves of neighbouring wires       506
============================== ======== ========================================================== ==========

The 97 new flip-flops (``u_dq.u_regs.replay_count[31:0]``, the strobe ``u_order.reread`` and the 64 marks
``u_lines.fail_mark``) are ungated scan flip-flops. They take the clock through eight copies of the nearest
leaf drivers, each driven from the input of the driver that it copies, so that no leaf of release 1.0 gains
a clock pin. They are stitched into top chain 4 after ``u_slice.u_collect.write_count[1]``, which, with the
failure table's 28 flip-flops taken out, grew from 1,994 to 2,063 flip-flops, and the scan ports and chain
count are unchanged. A tester's pattern set for release 1.0 must be regenerated for chain 4 (for chain 3
only, without the marks). After
scan shift REPLAY_COUNT, like every register, is undefined until the engine is reset.

The worst setup path of the ECO'd top runs in the ordering check, from ``u_order.delay_entry[20]`` to
``u_lines.closable[6]``: +29.4 ps in sign-off at SS (+25.2 ps without the marks, on REPLAY_COUNT's
increment), against +35.1 ps for release 1.0's worst path, and +20.4 ps flat with the flow's extraction.
Hold at FF is +8.1 ps in sign-off. The static drop (1.02%) and the power (187.8 mW) are within 0.3 mW of
release 1.0's (estimates). The clock is inserted at 375.6 to 420.6 ps at SS and 220.9 to 249.3 ps at FF,
with a skew of 45.0 and 28.4 ps and a lane latency of 189.6 and 109.4 ps (run r28).

11 Release 1.2: the 1.25 GHz grade
===================================

Release 1.2 adds a speed grade of the engine for the faster server processor, whose cache slices run at
1.25 GHz (0.800 ns). Its function is that of release 1.1, cycle for cycle at the ports, and it drops into
the same place in the slice: the outline, the pins, their order and the ports are those of release 1.1, as
its sign-off's frozen item holds them against the routed 1.0 top. Both levels were synthesized again at
0.800 ns and laid out afresh, and ``make handoff-1250`` writes the grade's views into ``build/1250/handoff``
with the file names of section 1. Scan shift stays at 100 MHz.

The port budgets are those of section 6 in ps, because the neighbours are those of the 1.125 GHz engine, so
the engine's own share of each port path is 89 ps shorter. The lane is one block of the same outline as in
release 1.1, and its pins did not move: its LEF has the pins of release 1.1. Its own budgets were derived
again for 0.800 ns (specification, section 11, with 0.773 ns left after uncertainty). The budgets that
differ from release 1.1's are given in the following table; the others are unchanged.

========================================== =============== ========== ========== ===========================
Lane ports                                 Constraint      1.125 GHz  1.25 GHz   Derivation at 0.800 ns
========================================== =============== ========== ========== ===========================
``lout_``, ``lres_``                       output max      0.610 ns   0.523 ns   0.773 - 0.25
``fto_`` bus outputs (outer edge)          output max      0.470 ns   0.383 ns   0.773 - 0.15 - 0.24
``fti_lout_``, ``fti_lres_`` (inner edge)  output max      0.350 ns   0.263 ns   0.773 - 0.27 - 0.24
``scan_out`` (func)                        output max      0.640 ns   0.560 ns   0.773 - 0.213
========================================== =============== ========== ========== ===========================

The lane delivers ``scan_out`` 0.213 ns after its clock. No flat skew is held back on it, because the top's
scan ports count from the lanes' chain-end registers themselves, and flat timing covers the whole path.

The chip clocks the slice, mesh stop and walker by the engine's mean port-register arrival of each
interface. The grade keeps these within 10 ps of release 1.1's at SS and FF, as the following table of run
r28 gives for the top with the failed-line marks, so the chip's tree of release 1.1 serves both grades.

================ ========= ====================== ============= ====================== =============
Interface        Registers SS, ps (mean)          SS, from 1.1  FF, ps (mean)          FF, from 1.1
================ ========= ====================== ============= ====================== =============
Slice inputs     515       404.6 to 421.8 (415.7) +7.9          234.4 to 242.1 (239.3) -2.1
Slice outputs    658       392.6 to 421.5 (397.8) -1.0          234.8 to 242.2 (240.6) +2.2
Coherence inputs 41        396.5 to 421.0 (405.2) +2.6          233.6 to 241.6 (236.8) -0.1
Mesh inputs      119       391.3 to 403.5 (397.1) +4.2          231.7 to 240.2 (236.4) +1.4
Mesh outputs     169       390.6 to 408.8 (397.3) +6.6          231.0 to 243.9 (236.6) +2.4
Spine inputs     41        382.7 to 417.9 (392.1) +2.8          230.2 to 246.7 (236.2) +3.9
Spine outputs    40        381.1 to 400.7 (390.9) +1.9          229.0 to 245.9 (236.2) +4.0
================ ========= ====================== ============= ====================== =============

The grade's flat clock figures are an insertion delay of 375.8 to 424.0 ps at SS and 223.5 to 250.1 ps at
FF, a skew of 48.2 ps and 26.6 ps, and one lane latency of 178.2 ps at SS and 107.5 ps at FF met by all four
copies (run r28). The lane's tree has an SLVT root buffer. On the routed top a BUFx4 stands ahead of the
root buffer, which keeps the builder's LVT, and the coherence registers' leaf buffers are RVT, which set
these arrivals. Without the marks (run r21) the root was made RVT, and the means lay -9.9 to +5.2 ps from
release 1.1's at SS; with the marks that root put them 10.5 to 19.4 ps late (run r27).

The grade draws 207.2 mW at the workload at 1.25 GHz, against 187.8 mW for release 1.1, and its static drop
is 1.14% (estimates, run r28; 207.5 mW and 1.03% on VDD and 1.14% on VSS at the completion register file in
run r21, without the marks). Its worst setup slack in sign-off is +2.4 ps at SS and its worst hold slack
+7.2 ps at FF, and the stand-alone constraints of its hand-off read back within 1.5 ps of these (run r28). A chip that takes the grade takes its timing views, netlist,
parasitics and GDS in place of release 1.1's; the LEF, the supply straps and the scan chains' ports are
those of release 1.1.

12 Release 1.3: the low-power revision
======================================

Release 1.3 is a low-power revision of the 1.25 GHz grade. Each SRAM and register file is clocked through a
clock gate that only its own enable opens (specification, section 4), which changes no port, register or
cycle of the engine. A chip sees no change at the boundary: the outline, pins, pin order and ports are those
of release 1.1, as the revision's frozen item holds them against the routed 1.0 top, the port budgets and
the constraints are those of section 11, and ``make handoff-1250lp`` writes its views into
``build/1250lp/handoff`` with the file names of section 1. The gates' test enables are tied off, so scan
shift clocks a macro only where its enable is asserted, and the macros stay outside the chains.

The chip's tree of release 1.1 serves the revision too. Each interface's mean port-register arrival stays
within 10 ps of release 1.1's at SS and FF, as the following table of run r28 gives for the top with the
failed-line marks. The slice registers' leaf buffers keep the LVT that the tree builder gives them, and those
of the coherence and mesh registers are SLVT, which sets these arrivals (RVT slice and coherence leaves set
those of run r22, without the marks).

================ ========= ====================== ============= ====================== =============
Interface        Registers SS, ps (mean)          SS, from 1.1  FF, ps (mean)          FF, from 1.1
================ ========= ====================== ============= ====================== =============
Slice inputs     515       398.3 to 413.3 (407.9) +0.1          233.4 to 242.5 (240.0) -1.4
Slice outputs    658       393.9 to 410.9 (399.2) +0.4          231.2 to 241.9 (235.5) -2.9
Coherence inputs 41        397.6 to 408.4 (402.1) -0.5          237.0 to 244.0 (239.9) +3.0
Mesh inputs      119       395.8 to 404.0 (400.8) +7.9          237.4 to 242.7 (239.1) +4.1
Mesh outputs     169       395.1 to 403.7 (399.5) +8.8          236.9 to 242.2 (239.2) +5.0
Spine inputs     41        372.9 to 414.5 (386.6) -2.7          225.9 to 243.7 (235.1) +2.8
Spine outputs    40        377.8 to 406.1 (387.6) -1.4          229.6 to 241.3 (235.3) +3.1
================ ========= ====================== ============= ====================== =============

The revision draws 158.0 mW at the workload at 1.25 GHz, against 207.2 mW for release 1.2 and 187.8 mW for
release 1.1, and its static drop is 0.92% (estimates, run r28; 158.8 mW and 0.81% on VDD in run r22, without
the marks). Its worst setup slack in sign-off is +4.9 ps at SS and its worst hold slack +7.2 ps at FF. Its
flat clock figures are an insertion delay of 368.6 to 429.2 ps at SS and 214.1 to 251.8 ps at FF, a skew of
60.5 ps at SS and 37.7 ps at FF, and one lane latency of 182.6 ps at SS and 107.6 ps at FF (run r28). A chip that takes the revision takes its timing views, netlist,
parasitics and GDS in place of the grade's; the LEF, the supply straps and the scan chains' ports are
unchanged, and the top's LEF is identical to release 1.1's. The release run r23 rebuilt the revision to the
same layouts, and the stand-alone constraints of its hand-off read back within 1.7 ps of sign-off; those of
the top with the marks read back within 1.5 ps (run r28).

13 Release 1.4: the 3 to 1 derivative
=====================================

Release 1.4 is the engine for a part of the processor family whose cache slice holds its data arrays in two
rows. The strip that the slice leaves between the data arrays (north) and the tag pipeline and mesh stop
(south) is 543.024 x 180.900 um, 10,056 sites of 0.054 um by 670 rows of 0.27 um (98,233 um2, 3.0 to 1).
The derivative runs at 1.25 GHz (0.800 ns) and at 100 MHz for scan shift. It takes the RTL of release 1.3
unchanged in function and cycle for cycle at every port, with the constraints, port budgets, drivers and
loads of sections 6 and 11. Both levels were floorplanned afresh. The outline, pins and clock arrivals are
the derivative's own, and no frozen item ties them to an earlier release. ``make GRADE=3to1`` builds both
levels into ``build/3to1``, and ``make handoff-3to1`` writes their views, still named ``nce_top`` and
``nce_lane``, into ``build/3to1/handoff`` with the file names of section 1. Figures of run r25 come
from a development run, those of run r26 from the release run without the failed-line marks, and those of
runs r27 and r28 from the top with the marks.

The top's core is its die. The south spine is 8.64 um high, and the lanes fill the height above it. The lane
is 97.254 x 172.26 um, with a core of 92.934 x 167.94 um inside a 2.16 um margin and its three 64x256 SRAMs
in a column on its outer edge. It is hardened once and placed four times in one row at y = 8.64 um, as the
following table gives (x from the west edge).

======= =========== ==================
Block   Orientation x (um)
======= =========== ==================
u_lane0 R0          8.640 to 105.894
u_lane1 R0          114.576 to 211.830
Centre              220.470 to 322.530
u_lane2 MY          331.170 to 428.424
u_lane3 MY          437.106 to 534.360
======= =========== ==================

The channels between the two lanes of a side are 8.682 um wide, those beside the centre 8.640 um, and the
end margins 8.640 um (west) and 8.664 um (east). The centre holds the top's four SRAMs in two rows from the
south, in R0 with an 18 um pin channel on the west edge of each, as the following table gives.

================== ================== ====================================== =================
SRAM               Macro              x (um)                                 y (um)
================== ================== ====================================== =================
TLB                fakeram7_64x256    238.842 to 272.092                     8.640 to 55.440
Completion records fakeregfile_64x64  290.250 to 298.610                     8.640 to 36.640
Descriptor words   fakeregfile_128x64 238.842 to 247.202, 265.626 to 273.986 66.960 to 100.560
================== ================== ====================================== =================

The lanes route on M1 to M6 and the top on M1 to M7, which crosses the lanes north to south. M8 and M9 carry
only the supply mesh. The top's abstract obstructs M1 to M9 over the whole outline, and the chip places and
routes nothing over the engine.

The pins lie on the north and south edges only, in the regions of the following table (x from the west edge).
Within a region they stand at least one track apart (0.048 um on M5, 0.064 um on M7) and keep clear of the M5
and M7 straps. The pin placer chooses the tracks from the placed design, and only the hand-off abstract
(``nce_top.lef``) gives the exact positions.

========================== ==== ===== ====== ==================
Interface                  Pins Edge  Layers x (um)
========================== ==== ===== ====== ==================
``srd_``                   555  North M5, M7 220.470 to 322.530
``swr_``                   618  North M5, M7 220.470 to 322.530
``cwr_``                   41   South M5, M7 220.470 to 322.530
``reg_``                   147  South M5, M7 220.470 to 322.530
``ptw_``                   77   South M5, M7 220.470 to 322.530
``cpl_``                   66   South M5, M7 220.470 to 322.530
``rst_n``, ``scan_en``     2    South M5, M7 220.470 to 322.530
Top scan chains [7:0]      16   South M5, M7 220.470 to 322.530
``clk``                    1    South M5     271.500
Lane 0 scan chains [15:8]  16   South M5, M7 37.267 to 77.267
Lane 1 scan chains [23:16] 16   South M5, M7 143.203 to 183.203
Lane 2 scan chains [31:24] 16   South M5, M7 359.797 to 399.797
Lane 3 scan chains [39:32] 16   South M5, M7 465.733 to 505.733
========================== ==== ===== ====== ==================

``clk`` stands on the M5 track nearest the middle of the south edge that is clear of the straps. The top's
tree starts there and balances the top's registers against the lanes' insertion delay, as in the clock plan
of the specification, section 9. After routing, a skew ECO delays the register clock gates of each array
whose registers end a path with less than 4 ps of setup slack. It puts LVT BUFx2 cells (about 15 ps at SS and
8 ps at FF each) at the gates' clock inputs until that slack reaches 4 ps, as far as the setup of the paths
those registers start and a hold margin of 5 ps at FF allow. In run r25 it added one buffer at each of the
32 clock gates of the ordering check's FIFO; on the top with the marks (run r27) it added none.

The window of 10 ps against release 1.1 (sections 11 and 12) does not apply, because the derivative sits in
another slice. The chip's tree must instead give the registers on the other side of each interface the
engine's mean port-register arrival of that interface, which the following table gives for the top with the
failed-line marks from the clock reports of its hand-off (``nce_top/clock``, run r28, on the layout of run
r27, with sign-off's extraction). The project's clock check, with the flow's extraction, reads the same
layout up to 3.7 ps later at SS and 1.2 ps at FF on the slice, coherence and mesh interfaces. The interfaces
and their ports are those of section 2.

================ ============= =============
Interface        SS, mean (ps) FF, mean (ps)
================ ============= =============
Slice inputs     462.1         265.9
Slice outputs    457.1         263.6
Coherence inputs 460.8         263.3
Mesh inputs      461.5         263.5
Mesh outputs     455.3         261.9
Spine inputs     435.1         260.6
Spine outputs    434.5         260.7
================ ============= =============

These lie about 90 ps later at SS and 50 ps at FF than the means of run r26 without the marks (370.5 ps for the slice
inputs), because the tree builder built the upper tree two levels deeper on the netlist with the marks
(run r28's record, section 5). A chip that integrated the derivative of run r26 must move its tree's
taps for these interfaces by that much.

The top's supply grid has the settings of release 1.1, given in the following table with offsets from the
die's south-west corner. The chip connects to the M9 straps from above or at the north and south edges.

====== ======================== ========== ============ ========== ===========
Layer  Shapes                   Width (um) Spacing (um) Pitch (um) Offset (um)
====== ======================== ========== ============ ========== ===========
M9     VDD and VSS straps, pins 1.600      1.000        6.000      4.000
M8     VDD and VSS straps       1.600      1.000        6.000      4.000
M7     VDD and VSS straps       0.544      1.000        10.000     2.000
M6     VDD and VSS straps       0.288      0.096        5.400      0.513
M5     VDD and VSS straps       0.120      0.072        5.400      0.300
M1, M2 Rails along the rows     0.018                   0.540      0
====== ======================== ========== ============ ========== ===========

As in release 1.1 the first VDD strap on M9 is centred on its offset. The straps lie at x = 3.2 + 6k to
4.8 + 6k um (VDD) and 5.8 + 6k to 7.4 + 6k um (VSS), k = 0 to 89, 90 of each net over the whole height. The
last ones lie at 537.2 to 538.8 um and 539.8 to 541.4 um. The lanes' supply pins are on M6, under the top's
M7 straps. The 3% static drop is shared as 2.0% in the top and 1.0% in a lane.

Both levels contain spare-cell clusters for metal-only changes, added to the legalized placement and fixed
there. Each cluster holds 11 cells named ``spare_<n>_<role>``: a TIELOx1 tie, the gates NAND2x1, NOR2x1,
INVx1, BUFx2, AO21x1, OA21x2, XOR2x1 and AO22x1 (all RVT), and two scan flip-flops (``flop0``, ``flop1``) of
the level's most frequent scan type. The AO22 with the cluster's inverter on one select input stands in for
a two-input multiplexer, which the library lacks. Clusters are added until they make up 1.1% of the placed
cells and each sampled row site lies within 24 um of one. The floorplan check requires at least 0.9%, no row
site farther than 25 um from a cluster and no cluster spread over more than 12 um. The floorplan check gave the
following clusters on the routed lane of run r26 and the routed top of run r27.

===== ======== ===== ========== ========================= =================
Level Clusters Cells Area (um2) Share of the placed cells Farthest row site
===== ======== ===== ========== ========================= =================
Lane  21       231   32.8       1.13% of 20,459           20.0 um
Top   60       660   93.6       1.23% of 53,585           24.6 um
===== ======== ===== ========== ========================= =================

Each spare input but a flip-flop's clock is tied low through the cluster's tie, and the outputs are open. The
flip-flops are connected to ``clk`` before the tree is built, so the tree builder hangs each on its nearest
register leaf, and they stay out of the scan chains. The gates and ties are ``dont_touch`` to keep them from
repair. The flip-flops are not, because the tree builder takes no ``dont_touch`` sink.

No metal-only ECO has been made on the derivative. The engine's ECO flow, which made release 1.1 (section 10),
is a placement ECO. ``scripts/eco_patch.py`` compares the routed netlist with one synthesized from the changed
RTL and writes the edits that copy the changed registers' fan-in cones into the routed database. The ECO stage
then holds the cells of the start in place, places the new cells, clocks new registers from copies of the
nearest leaf drivers, stitches them into a chain and reroutes the changed nets incrementally. Sign-off's
frozen item lists the changed cells as exceptions. A metal-only variant would take spares instead of new
cells. Each new gate is mapped onto a spare of the same function in the nearest cluster and each new register
onto one of its flip-flops, their inputs are taken off the tie, and the touched nets are reconnected by an
incremental route on the routed database. Only metal and via layers change. The spares used are listed as
changed in that ECO's frozen item. A spare flip-flop taken into use stays out of the chains unless the change
stitches it in.

The top's sign-off holds the power at the workload to at most 180 mW (257 mA at 0.7 V). The top with the
failed-line marks gives 157.3 mW (run r27; 158.1 mW without the marks in runs r25 and r26; estimates, SRAMs
on their abstract, typical-only models).

The sign-off DRC checks a random fifth of the 10 um windows in each draw, as for the earlier releases
(section 14). The derivative's top has 1,045 windows (55 by 19) and its lane 180 (10 by 18). In run r26, 34 draws of the lane
(sign-off's and 33 seeds) checked 167 of its windows and passed. The 13 unchecked windows lie over its SRAM
column, where they hold the SRAMs' abstracts and the supply straps. Three draws of the top (sign-off's and
seeds 3 and 4, chosen for the windows of the ordering check, the macro clock gates, the spare clusters, the
channels and the lanes' edges) checked 344 of its windows and passed. Every window of the ordering check and
of the macro clock gates is among them, 45 of the 77 with spare cells, and 37 of the 38 channel or margin
windows. No top signal wire crosses a lane, and of the 701 unchecked windows of the top 557 hold only a
lane's layout and the top's supply straps, 123 lie on a lane's edge, 20 in the centre and 1 in a channel.
These draws were of the top without the marks; section 14 gives those of the top with the marks.

14 Weaknesses and estimates
===========================

The following are known and not closed:

- Every power, IR-drop and SRAM timing figure rests on the kit's abstract, typical-only SRAM models and is an
  estimate. The SRAM timing arcs are derated by 10% either way in the constraints.
- The sign-off DRC runs the kit's deck on a random fifth of the windows of 10 um in each draw, and every draw
  that ran to its end passed. This bullet and the next two give the draws of the tops without the marks.
  The draws of release 1.1 checked all 180 windows of the lane and 465 of the top's 1,001, among them the
  17 that hold cells the ECO added or moved (run r19). The other 536 windows of its top were not checked.
- The draws of the 1.25 GHz grade (release 1.2) checked all 180 windows of its lane, in sign-off's own draw
  and 31 seeds, and 364 of its top's 1,001, in sign-off's own draw and seeds 1, 7 and 2 (run r21). Among
  them are 118 of the 141 windows that hold the ordering check's cells or lie in the lanes' bus channels.
  The other 637 windows of the grade's top were not checked.
- The draws of the low-power revision (release 1.3) checked 463 of its top's 1,001 windows, in sign-off's own
  draw and seeds 1, 7, 2, 5, 3 and 6 (runs r22 and r23, one layout), all of which passed. They were chosen
  to reach first the windows of its macro clock gates and their enables (7 and 16, all checked), the
  ordering check (61, all checked) and the lanes' bus channels (73 of 91 checked). The other 538 windows
  of its top, and the revision's lane beyond sign-off's own draw, were not checked; the lane's layout
  differs from the grade's, whose 180 windows were all checked. No further draws were made on the tops of
  releases 1.1 and 1.2.
- The tops with the failed-line marks are new layouts (release 1.1's ECO'd top and those of releases 1.2
  and 1.3 in run r28, release 1.4's in run r27). Sign-off's own draw and seeds 1 and 2, all passed, checked
  327 of the 1,001 windows of release 1.1's ECO'd top, among them all 56 that hold a cell new or moved
  against the 1.0 top, 324 of 1,001 on release 1.2's top, 328 of 1,001 on release 1.3's and 341 of 1,045
  on release 1.4's (run r29). The other windows of these tops were not checked.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  device.
- The kit has no antenna rules, so no antenna check was made.
- The start latency of a descriptor is stated only for an idle engine whose translations hit (interface
  specification, section 3.7). Under load, and for the descriptor rate, no figure is given, so a chip that
  relies on either must measure it.
- The mutant that loads the completion record's fields in every cycle is proved equivalent outside sign-off,
  with ``scan_en`` at 0.
