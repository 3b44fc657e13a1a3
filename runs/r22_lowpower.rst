=================================================
Run r22: low-power revision of the 1.25 GHz grade
=================================================

Run r22 builds release 1.3, the low-power revision of the 1.25 GHz grade, whose RTL is that of release 1.2
with each SRAM and register file clocked through a clock gate that only its own enable opens. The power of
the grade at the workload, which shows where the revision can save power, was broken down from run r21's
sign-off folders of the grade (``build/1250/signoff-top`` and ``build/1250/signoff-lane``) by ``make
GRADE=1250 power-breakdown``.

1. Power of the 1.25 GHz grade at the workload
==============================================

All figures in this section come from run r21, the release 1.2 run, at the workload at 0.800 ns and the
typical corner. ``scripts/power_breakdown.py`` reads each instance's power from sign-off's
``power/instances.tsv``, the pin activity from ``activity/activity.tcl`` and the macro views from the
folder's Liberty files. Its groups add up to sign-off's ``power_mw`` at both levels (33.382 mW for the lane,
207.485 mW for the engine), and the split by kind of cell equals sign-off's own clock, sequential,
combinational and macro figures. The lane's run is one lane, ``dut.u_lane1`` in the top's testbench, and
sign-off counts each of the four lanes at the top with that run's 33.38 mW, so each lane figure below
stands for all four copies. Every figure that includes a macro rests on the abstract SRAM and
register-file models and is an estimate.

1.1 Macros
----------

A macro's power is the sum of five parts. Its Liberty gives 1.345 pJ for each transition of a clock pin,
which is 3.36 mW a clock pin at 1.25 GHz, and the clock pins of release 1.2 run in every cycle, whether
the macro is accessed or not. A register file has a read and a write clock. The control pins (``ce_in``
and ``we_in``, or ``ren_in`` and ``wen_in``) take 0.013 pJ a transition, and the data part is the
switching of the read-data nets. Sign-off then adds 3.34 mW to each macro instance, the drop assumption
``power.macro_mw`` of ``signoff/nce_lane_1250.limits.toml`` and ``signoff/nce_top_1250.limits.toml``.
This figure does not appear in ``instances.tsv``, and it comes on top of the Liberty's power, so the
clock pins and the assumption make up nearly all of each macro's power. Leakage is 0.129 mW a macro.

The following table gives the parts of each macro, named by its wrapper, in mW a copy and for all 16 in
the last row (estimates), and the share of workload cycles in which it is not accessed. That share is 1 less the duty of ``ce_in``, or of ``ren_in`` and ``wen_in``
(read and write) for a register file.

==========================  ======  ======  ===========  =====  ==========  =======  =======  =============
Macro                       Copies  Clock   Control and  Data   Drop        Leakage  Total    Idle cycles
                                    pins    address             assumption
==========================  ======  ======  ===========  =====  ==========  =======  =======  =============
``u_cpl.u_records``         1       6.725   0.001        0.001  3.340       0.129    10.196   98.9% / 98.9%
``u_dq.u_desc_hi``          1       6.725   0.001        0.001  3.340       0.129    10.196   98.9% / 98.9%
``u_dq.u_desc_lo``          1       6.725   0.001        0.001  3.340       0.129    10.196   98.9% / 98.9%
``u_xlat.u_tlb``            1       3.362   0.003        0.012  3.340       0.129    6.847    93.8%
``u_laneN.u_dst_sram``      4       3.362   0.000        0.000  3.340       0.129    6.831    100.0%
``u_laneN.u_ref_sram``      4       3.362   0.007        0.201  3.340       0.129    7.040    41.6%
``u_laneN.u_src_sram``      4       3.362   0.008        0.294  3.340       0.129    7.133    41.6%
All 16 macros                       63.888  0.068        1.994  53.440      2.062    121.452
==========================  ======  ======  ===========  =====  ==========  =======  =======  =============

The 16 macros draw 121.5 mW of the engine's 207.5 mW, 63.9 mW of it at their clock pins and 53.4 mW in the
drop assumption. The lanes' destination SRAMs are never accessed in the workload, and the register files
are idle in 98.9% of its cycles. A clock pin that is stopped in each idle cycle gives back its power times
the idle share, which is 47.7 mW over the 16 macros (13.45 mW in the destination SRAMs, 19.9 mW in the
register files), before the clock gates' own power. The drop assumption does not depend on activity and
stays.

The Liberty also gives each address, write-data and write-mask input 0.013 pJ a transition. The timer
takes internal power from a macro's pin groups only, not from its bus groups, so sign-off counts none of
it (11.5 mW at the workload, by the script's count). A timing session on one SRAM with every input toggling
confirmed that only ``ce_in`` and ``we_in`` add to its internal power. No figure in this record includes
those 11.5 mW.

1.2 Lane
--------

The following table gives one lane's power by unit and kind of cell (mW). The three staging units are the
SRAM wrappers with their macros and output registers, and the datapath is the rest of the lane. Registers
carry their unit's instance name. Gates that synthesis left unnamed and the repair buffers go with the unit
whose cells most of their outputs feed, or else that drives them, and clock buffers with the unit of the
registers and macros they clock. The upper levels of the tree, which feed several units, are the clock
trunk. ``u_fill`` and ``u_delta`` have no registers, so their gates count with ``u_merge``, whose result
registers they feed. The cells that lead from input ports to output ports alone carry the outer
neighbour's buses across the lane and count as ``u_feedthrough``.

=====================  ==========  =========  =============  ======  ======
Unit                   Clock tree  Registers  Combinational  Macros  Total
=====================  ==========  =========  =============  ======  ======
``u_src_sram``         0.166       0.449      0.139          7.133   7.888
``u_ref_sram``         0.180       0.471      0.642          7.040   8.333
``u_dst_sram``         0.173       0.391      0.067          6.831   7.462
``u_in``               0.129       0.578      0.176          0.000   0.882
``u_seq``              0.424       0.775      0.079          0.000   1.278
``u_align``            0.217       0.949      0.824          0.000   1.990
``u_crc``              0.017       0.049      0.082          0.000   0.147
``u_cmp``              0.000       0.009      0.000          0.000   0.009
``u_merge``            0.087       0.300      0.273          0.000   0.661
``u_out``              0.413       1.408      1.600          0.000   3.421
``u_feedthrough``      0.000       0.000      1.128          0.000   1.128
Reset register         0.000       0.002      0.000          0.000   0.002
Clock trunk            0.181       0.000      0.000          0.000   0.181
Datapath               1.287       4.068      4.161          0.000   9.516
Staging                0.520       1.311      0.847          21.005  23.683
Lane                   1.988       5.381      5.009          21.005  33.382
=====================  ==========  =========  =============  ======  ======

Staging draws 23.7 mW of the lane's 33.4 mW, and 21.0 mW of that is in the three macros. The datapath
draws 9.5 mW, most of it in the output unit (3.4 mW) and the alignment unit (2.0 mW).

1.3 Top
-------

The following table gives the top's power by unit and kind of cell (mW), attributed as in the lane. The
slice ports are the slice interface's own registers (``u_slice``) and the write-port register
(``u_slice.u_collect.u_write``). The lane buses are the read-data distribution (``u_slice.u_dist``), the
collection of the lanes' result beats (``u_slice.u_collect``) and the cells that drive the lanes' pins.

==========================  ==========  =========  =============  =======  =======
Unit                        Clock tree  Registers  Combinational  Macros   Total
==========================  ==========  =========  =============  =======  =======
Slice ports                 0.717       4.126      4.774          0.000    9.617
Lane buses                  2.107       6.230      4.800          0.000    13.137
Descriptor queue ``u_dq``   1.165       2.433      0.293          20.391   24.281
Translator ``u_xlat``       0.742       1.617      0.094          6.847    9.300
Ordering check ``u_order``  0.932       1.753      0.479          0.000    3.165
Line release ``u_lines``    0.464       0.357      0.312          0.000    1.133
Completion ``u_cpl``        0.611       0.857      0.693          10.196   12.356
Ports, reset and scan       0.042       0.019      0.007          0.000    0.068
Clock trunk                 0.899       0.000      0.000          0.000    0.899
Four lanes                  0.000       0.000      0.000          133.529  133.529
Engine                      7.680       17.391     11.452         170.962  207.485
==========================  ==========  =========  =============  =======  =======

Across the engine, with each lane counted four times, the clock tree draws 15.6 mW, the registers
38.9 mW, the combinational cells 31.5 mW and the 16 macros 121.5 mW.

1.4 SRAM figure of release 1.1
------------------------------

The same breakdown of release 1.1's sign-off folders of run r21 (``build/signoff-eco`` and
``build/signoff-lane``, 1.125 GHz, 3.0 mW a macro in ``power.macro_mw``) gives 109.3 mW in its 16 SRAMs, as
the following table gives (estimates).

============================  ===========
Part                          Release 1.1
============================  ===========
Clock pins                    57.43 mW
Drop assumption, 16 x 3.0 mW  48.00 mW
Other pins and leakage        3.83 mW
All 16 SRAMs                  109.26 mW
============================  ===========

The README, the specification (section 10) and the records of runs r17 and r19 gave 155.7 mW in the SRAMs.
That is sign-off's macro power of the top, in which each lane counts as a macro with its whole run (4 x
30.5 mW and 33.7 mW in the top's own SRAMs). They now give the SRAMs' 109.3 mW.

2. Recovery plan
================

The breakdown points at the macros' clock pins, which run at every edge whether the macro is accessed or
not. Each macro is clocked through a clock gate whose enable is the macro's own enable, so that a clock pin
rises only at the edges that access it. The power that each measure should give back, from section 1, is
given in the following table (estimates).

========================================  =========  ===========  ================
Measure                                   Pins       Idle share   Given back (mW)
========================================  =========  ===========  ================
Gate the destination SRAMs                4          100.0%       13.45
Gate the source and reference SRAMs       8          41.6%        11.19
Gate the register files, read and write   6          98.9%        19.94
Gate the translator's SRAM                1          93.8%        3.15
Gates' own power, 19 cells                                                -0.2
Sum                                                                       47.5
========================================  =========  ===========  ================

The engine would draw 207.5 - 47.5 = 160.0 mW against the goal of 180 mW, with 20 mW in hand. The lane gains
three clock gates, 1.0 um2 as ICGx5 cells, against the 182.9 um2 left below 53.0% in the lane of release 1.2
(15,844.5 um2 of core at 51.85%). The gates hang on register leaves where the grade's copied leaf buffers
hung its SRAM clock pins, so no hold buffer is planned for the gated macro clocks. The plan reaches the
goal and fits the lane, so it was laid out as it stands.

Other measures were weighed against the breakdown and not taken:

- The slice port and lane bus registers already load through clock gates of their own (release 1.0). Their
  tree draws 0.72 and 2.11 mW, and most of their registers' 4.1 and 6.2 mW is data switching.
- The ordering check draws 0.48 mW of combinational power in all, so gating its 32 compares could give back
  less than 0.5 mW.
- Holding a macro's address and write data gives back nothing that sign-off counts (section 1.1), and needs a
  second 256-bit write-data register of 74.6 um2 in the lane, 41% of the area left.

3. Design
=========

The change is one patch on the sources of release 1.1 (``eco/macro_clock_gate.patch``), which ``make
lp-source`` applies to a copy. It touches the three wrappers only: each macro clock pin is driven by an
integrated clock gate (``nce_clock_gate``) whose enable is the macro's own enable, with the gate's test
enable tied off (specification, section 4). The patch was reviewed before layout (design review, rows H1 to
H5 and L1 to L7). Synthesis at 0.800 ns gave the lane 19,089 cells and the top 44,798, against 18,887 and
44,231 for the grade. The top's estimate missed the clock by 111 ps on a descriptor-queue path that the patch
does not touch, against 36 ps for the grade, and layout closed it.

The project's gating check (``make check-gates``) binds a checker into every wrapper and runs the twelve runs
of the locked testbench on the RTL and on the routed netlists. It fails on a clock edge without an access, an
access without an edge, and an output-register load at any edge but the one after a read. Its three failing
inputs (a gate stuck open, a gate stuck shut, a late capture) are caught with the fault named, and of 31
mutants of the patch's logic 29 are caught (``eco/gate_mutants.txt``). The two survivors load a register
file's output register at every edge, which only reloads the word the stopped macro holds, so they are
equivalent at the wrapper's ports.

4. Layout
=========

4.1 Macro clocks
----------------

The first lane hung each gate on the tree as a sink. The gates stand at the macro pins, away from the
registers, so they took leaf buffers of their own and a sixth level, and the lane's insertion delay rose
from 192.3 to 214.8 ps at SS after routing. The tree stage now takes the gates off the tree and hangs each on
the nearest register leaf's input, as the grade hung its SRAM clock pins on a copied leaf buffer, which gave
189.6 ps. A macro clock pin takes 25 fF, and behind the RTL's ICGx2 it saw 116 ps of slew and came 50 ps after
the registers, the latest sinks of the top (flat skew 114.3 ps at SS, over the 100 ps limit). A stage between
placement and the tree now moves each gate to its pin and sizes it to ICGx5.

============================  ==================  ==================  ==================
Lane after routing, SS        Release 1.2         Gates as sinks      Gates on leaves
============================  ==================  ==================  ==================
Tree levels                   5                   6                   5
Clock buffers                 199                 241                 199 to 241
Insertion delay (flow)        192.3 ps            214.8 ps            193.0 ps (ICGx5)
Worst setup, hold (flow)      +27.3, +19.6 ps     +17.7, +18.3 ps     +20.5, +21.5 ps
============================  ==================  ==================  ==================

4.2 Port-register arrival
-------------------------

The revision's top tree came out one level deeper than the grade's (11 against 10) and its registers some
35 ps later before any correction, so the grade's correction at the root, which delays the whole tree, put
every interface 22.6 to 36.3 ps late at SS. Without it the arrivals lay between -11.3 and 0.0 ps at SS and
-9.1 and +3.1 ps at FF of release 1.1's, with the slice inputs early. The revision's stage on the routed top
swaps the leaf buffers of the slice and coherence port registers to RVT instead, which leaves the wires as
routed.

=================  ===============  ===============  ===============  ===============
Interface          As built, SS     Leaves, SS       As built, FF     Leaves, FF
=================  ===============  ===============  ===============  ===============
Slice inputs       -11.3 ps         -0.7 ps          -9.1 ps          -5.4 ps
Slice outputs      -6.0 ps          +4.1 ps          -6.7 ps          -3.2 ps
Coherence inputs   -8.1 ps          +2.4 ps          -5.5 ps          -1.8 ps
Mesh inputs        -0.9 ps          -0.7 ps          -3.2 ps          -3.1 ps
Mesh outputs       -0.1 ps          +1.1 ps          -3.5 ps          -3.1 ps
Spine inputs       -2.2 ps          -2.2 ps          +2.1 ps          +2.1 ps
Spine outputs      0.0 ps           0.0 ps           +3.1 ps          +3.1 ps
=================  ===============  ===============  ===============  ===============

4.3 Port ECO
------------

Sign-off of that top missed setup at SS by 1.7 ps on seven mesh input paths (``reg_addr[6]`` to
``u_dq.u_regs.word_q[3]``, 4.9 ps in all). Each of them runs through six hold buffers (BUFx2, 29 ps each at
SS), whose min delay counts from a register that is early at FF. Swapping the leaf buffers of the register
port's registers to RVT passed those paths but moved the next ones (``ptw_rsp_ppn[27]`` to
``u_xlat.rsp_ppn_q[27]``, -1.7 ps), and with the walker's inputs swapped too the mesh inputs came 9.2 ps late at
SS, at the edge of the window. The fix is a scripted ECO on the routed top instead: one session times the
extracted top and lists, for every input path under 6 ps of setup slack at SS, the hold buffers next to the
register that its FF hold slack can spare with 5 ps kept; a second session takes them off and routes the
changed nets again.

The plan session listed 55 paths, one hold buffer each (``build/1250lp/top/6_eco_plan.tcl``), and the edit
session took off 54; the router kept one as a port buffer. The scan input ``scan_in[15]`` was among them.

====================================  =================  =================  =================
Top sign-off, slack item              Leaf swaps only    Mesh leaves RVT    Port ECO
====================================  =================  =================  =================
Setup at SS                           -1.7 ps, 7 ends    -1.7 ps, 9 ends    +3.1 ps
Hold at FF                            +5.9 ps            not read           +5.9 ps
Mesh inputs, arrival at SS            -0.7 ps            +9.2 ps            -0.8 ps
====================================  =================  =================  =================

5. Sign-off and checks
======================

Both levels end ``SIGNOFF PASS`` in this run's build (``build/1250lp``): the lane with 28 items passed, the
top with 30, the frozen item (outline, pins, pin order and ports of the routed 1.0 top) and the power goal
among them. The project's checks pass on the routed layouts (``make GRADE=1250lp signoff-checks-levels``, 10
minutes): 8 and 40 of 40 scan chains shift, no control output is unknown after reset on the RTL or the
netlists, case D5 runs on the revision's RTL, the cell mix holds, and the gating check passes all twelve runs
on the RTL (17 s) and on the routed netlists (206 s) with no violation. The following table gives the figures
against the grade's of run r21.

===============================  ====================  ====================
Figure                           1.2 grade, run r21    1.3 revision, r22
===============================  ====================  ====================
Lane setup, hold (sign-off)      +42.6, +7.6 ps        +31.1, +7.5 ps
Top setup, hold (sign-off)       +10.0, +6.8 ps        +3.1, +5.9 ps
Flat setup SS, hold FF           +5.7, +7.1 ps         +0.5, +7.5 ps
Flat scan enable, setup, hold    +5,515.1, +46.9 ps    +5,243.1, +41.4 ps
Lane cell area                   3,482.3 um2           3,499.2 um2
Lane utilization                 51.85%                51.95%
Top cell area                    10,131.8 um2          10,224.8 um2
SLVT, lane, top, flat            14.20, 12.34, 13.48%  12.67, 12.30, 12.52%
Hold buffers, lane, top, flat    2.88, 3.66, 3.21%     3.07, 4.13, 3.52%
Insertion, flat, SS and FF       413.0, 248.9 ps       419.2, 247.5 ps
Skew, flat, SS and FF            37.8, 33.7 ps         61.4, 36.7 ps
Lane latency, SS and FF          178.5, 108.2 ps       182.4, 107.4 ps
Arrival against 1.1, SS          -9.9 to +5.2 ps       -2.2 to +4.1 ps
Arrival against 1.1, FF          -9.5 to +0.1 ps       -5.4 to +3.1 ps
Static IR drop, top              1.03% VDD, 1.14% VSS  0.81% VDD, 0.79% VSS
Power at the workload            207.5 mW              158.8 mW
===============================  ====================  ====================

6. Power of the revision
========================

The revision draws 158.8 mW at the workload against the grade's 207.5 mW, 48.7 mW less, against the plan's
47.5 mW (``make GRADE=1250lp power-breakdown``, estimates). The following table gives what each group gave
back.

=====================================  ==========  ==========  ==========
Group                                  1.2 (mW)    1.3 (mW)    Given back
=====================================  ==========  ==========  ==========
Register files, clock pins (6)         20.175      0.228       19.947
Translator's SRAM, clock pin           3.362       0.208       3.155
Destination SRAMs, clock pins (4)      13.450      0.000       13.450
Source and reference SRAMs, clock (8)  26.900      15.711      11.189
Drop assumption (16)                   53.440      53.440      0.000
Other macro pins and leakage           4.125       3.930       0.195
Clock tree                             15.632      15.566      0.065
Registers                              38.914      38.315      0.599
Combinational                          31.488      31.385      0.103
Engine                                 207.485     158.781     48.705
=====================================  ==========  ==========  ==========

The clock gates themselves draw little: the lane's three take 23.2 uW at the workload and the top's seven 6.3 uW, 0.1 mW with four lanes, against the 0.2 mW of the plan. Sign-off counts
no power at the macros' address, write-data and write-mask inputs (section 1.1). By the Liberty's energy
those inputs would add about 11.5 mW to both figures, which the revision would still carry under its goal.

7. Not run or open
==================

- The release run, one ``make signoff`` from a fresh clone, is run r23; this record's figures come from the
  development build of the same commits.
- The top's setup slack is thin at +3.1 ps at sign-off and +0.5 ps in the flat check; the worst flat path is
  internal to the ordering check (``u_order.pend`` to the request FIFO).
- The flat skew rose from 37.8 to 61.4 ps at SS with the deeper top tree, within its 100 ps limit.
- The gating check and the proof against release 1.1 rest on the behavioural macro models.

