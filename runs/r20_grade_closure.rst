============================================
r20: 1.25 GHz grade, closure plan and trials
============================================

Run r20 built the 1.25 GHz grade of the engine from the RTL of release 1.1 and closed it at both levels. It
began with the closure plan below, drawn from the routed layouts of release 1.1 (run r19) timed at
0.800 ns before the grade's first layout, and went on with trials of the grade's own flow. Slacks are at
SS with 5% OCV and the constraints' uncertainty unless a row says otherwise.

Release 1.1 at 0.800 ns
=======================

The routed lane of run r19, timed alone with sign-off's SS parasitics and the grade's lane constraints,
reads -48.4 ps with 69 failing endpoints. The flat engine, both levels with their own parasitics and the
grade's top constraints, reads -80.0 ps with 1,352 failing endpoints. The failing endpoints fall into the
path classes of the following table.

=====  ==============================================  =========  ======  ==========================================
Level  Path class                                      Endpoints  Worst   Fix at its cause
=====  ==============================================  =========  ======  ==========================================
Lane   Alignment registers to the merge result adder   14         -48.4   Synthesis at 0.800 ns, SLVT in the mix
Lane   Chain-end registers to ``scan_out`` (func)      8          -28.8   Budget derived again from the top
Lane   Event and alignment registers to the CRC fold   46         -26.1   Synthesis at 0.800 ns, SLVT in the mix
Lane   Compare position                                1          -0.2    Repair at placement
Flat   Re-read strobe to the REPLAY_COUNT increment    133        -80.0   Synthesis at 0.800 ns
Flat   Descriptor queue, ordering check, translator    540        -65.8   Synthesis at 0.800 ns, Vt swaps
Flat   Lane logic seen flat                            372        -59.6   Lane closed with 5 ps in hand
Flat   Token lines to the slice and completion ports   263        -50.1   Synthesis, placement near the ports
Flat   Register, walker and completion inputs          80         -38.1   Port share of 293 to 413 ps, synthesis
Flat   Reset and scan inputs                           7          -20.5   Repair at placement
=====  ==============================================  =========  ======  ==========================================

The plan for each class follows its cause. Most classes are logic depth that synthesis built for 889 ps,
so both levels are synthesized again at 0.800 ns with SLVT cells allowed. The layout estimate of the
synthesis tool then reads +12 ps for the lane, at 7,421.6 um2 against 7,422.0 um2 in release 1.1, and
-36 ps for the top, whose worst paths are the descriptor sequencer's page and offset updates. Synthesis
keeps the REPLAY_COUNT increment a chain of AND gates, now 16 in series and all SLVT, and in the grade's
routed top it reads +72.8 ps, so it no longer limits and needs no restructuring. Layout repair adds SLVT
cells where the margin is thin (28% allowed, about 10% used in release 1.1). The port budgets stay in ps,
so the engine's share of each port path shrinks by 89 ps, and these paths are closed by synthesis and
repair at placement. No class needed a change of the RTL.

Lane trials
===========

The lane keeps the outline of release 1.1, so its floorplan is given the cell area that sized that
outline, and it keeps its pins. Each trial ran the whole lane flow (about one minute on 8 threads) and was
judged at the flow's final extraction.

==  ==============================================  ========  ========  ==========  ===================================
No  Trial                                           Setup SS  Hold FF   Lane util.  Cause and fix
==  ==============================================  ========  ========  ==========  ===================================
1   Synthesis at 0.800 ns, settings of 1.1          -48.3     +7.5      53.07%      Only ``scan_out`` fails; internal
                                                                                    paths read +8.5 ps
2   ``scan_out`` budget derived from the top        +24.5     +7.1      53.14%      Hold buffers take 5.4% of cell
                                                                                    area and pass the 53.0% ceiling
3   HB delay cells freed for hold repair            +12.0     +8.4      51.90%      Sign-off: PASS, +19.2 / +8.3 ps;
                                                                                    lane insertion 206.3 ps
4   SLVT clock buffers                              +21.4     +8.9      -           Insertion 154.8 ps: top
                                                                                    arrivals 42 to 55 ps early
5   SLVT root and trunk buffers                     +22.4     +7.9      -           Insertion 170.1 ps: top
                                                                                    arrivals 21 to 32 ps early
==  ==============================================  ========  ========  ==========  ===================================

The ``scan_out`` budget of release 1.1 held back 0.08 ns for flat skew on the lanes' scan outputs. The
top's scan ports count from the mean arrival at the engine's port registers, and in release 1.1's flat
timing at 0.800 ns these paths read +85.8 ps with the top's buffer and wire taking 0.074 ns, so the
lane now delivers ``scan_out`` 0.213 ns after its clock (output delay 0.560 ns). Flat timing checks the
whole path in every run.

Top trials
==========

==  ==============================================  ========  ========  ==========================================
No  Trial                                           Setup SS  Hold FF   Cause and fix
==  ==============================================  ========  ========  ==========================================
1   Lane views of release 1.1, placement only       -35.7     -         The worst paths start at ``scan_en``
2   Grade lane, through the tree                    -108.4    +0.9      4,900 scan enable pins fail; real
                                                                        paths read -68 ps at the tree
3   Scan enable over the shift period in the flow   +9.3      +7.1      Flat +7.6 / +7.1 ps; port-register
                                                                        arrivals 8 to 29 ps late at SS
4   Lane trial 5's views, RVT root on the routed    +4.7      +7.4      Arrivals within 8.3 ps of 1.1's. Sign-off
    top                                                                 finds 1,502 signal pins moved
5   Signal pins of the routed 1.0 top               +5.4      +7.1      Frozen item passes. Arrivals 19 to 34 ps
                                                                        early at SS, 14 to 26 at FF
6   BUFx4 ahead of the root, coherence leaves RVT   +5.4      +7.1      Flat +5.7 / +7.1 ps; arrivals -9.9 to
                                                                        +5.2 ps at SS, -9.5 to +0.1 ps at FF
==  ==============================================  ========  ========  ==========================================

The flow lifts the case analysis on ``scan_en`` so that the enable's tree and the shift paths' hold get
repaired, and then times the enable against the functional clock, which no sign-off mode does. At
0.800 ns that left some 5,000 enable pins failing and setup repair spent on them. The grade's top
constraints therefore time the enable over the 12 functional cycles of a 10 ns shift period, in the flow
only, where the settings name it as a freed port. Sign-off holds ``scan_en`` constant in both modes and
never reads the exception.

The pin placer follows the netlist, so the top's signal pins came out elsewhere than in release 1.0 (the
clock pin 2.8 um east). The grade's floorplan now puts every signal pin back where the routed 1.0 top has
it, from that DEF, and sign-off's frozen item then passes on outline, pins, pin order and ports.

The top's tree balances its registers to the lanes' clock pins plus the lanes' insertion delay, so the
lane's tree sets the arrivals at the engine's port registers. An SLVT root buffer in the lane gave 178 ps
at SS against 189.6 ps in release 1.1. With the pins of 1.0 the top's own tree also came out shorter,
and the arrivals read 19 to 34 ps early at SS and 14 to 26 ps early at FF. A tree is only known once it
is built, so the correction is made on the routed top, by a stage of its own (``6_clock``) that changes
no cell of the tree's structure. Trials in a timing session with one corner at a time gave the effect of
each candidate: the root buffer's RVT flavour adds about 10 ps at SS and 3 ps at FF, and a buffer ahead of
the root adds 16 to 44 ps at SS and 9 to 23 ps at FF by its size and flavour. A BUFx4 (LVT) adds 25 ps and
15 ps, which leaves the coherence registers, the earliest group at both corners, short by about 1 ps at FF,
so their eight leaf buffers take the RVT flavour as well. The stage routes the two changed clock nets
incrementally, and the router reported no violation.

The grade's result
==================

The lane of trial 3's settings with the SLVT root buffer, and the top of trial 6, are the grade's layouts.
Sign-off and the project's checks on them give the following figures. The lane ended ``SIGNOFF PASS`` in
this run. The top's sign-off in this run passed every item up to the gate-level simulation and was then
stopped, before its DRC, mutants and exception items, to leave memory to the release run, so the top's
sign-off figures are those of release run r21, whose layouts of both levels are the same to the byte.

========================================  ======================  ========================  ===============
Figure                                    Lane                    Top                       Flat (checks)
========================================  ======================  ========================  ===============
Setup at SS, 0.800 ns                     +42.6 ps                +10.0 ps                  +5.7 ps
Hold at FF                                +7.6 ps                 +6.8 ps                   +7.1 ps
Power at the workload, 1.25 GHz           33.4 mW                 207.5 mW, engine
Cell area (release 1.1)                   3,482.3 um2 (3,644.4)   10,131.8 um2 (10,336.5)
SLVT share of cells (release 1.1)         14.20% (10.30%)         12.34% (10.16%)           13.48% (10.24%)
Lane utilization                          51.85%
========================================  ======================  ========================  ===============

Carried over from release 1.1
=============================

REPLAY_COUNT's wrap modulo 2^32, which no simulation reaches, is now proved by induction from a free count
(``make check-replay-wrap``, 1.5 s): each re-read adds one modulo 2^32, all ones go to zero, the count holds
without a re-read, a clearing write loads the strobe of its cycle, and a read after the wrap returns the
new value. A cover task reaches all ones followed by zero from a free start. The check fails on a counter
that saturates at all ones (``make check-replay-wrap-bad``). Reset is not part of the proof, and the clear
and read conditions are the unit's own signals.

The worst hold path of the ECO'd top at FF fell from +8.0 to +7.1 ps in run r19 with its cells unchanged.
Traced in both layouts with sign-off's FF parasitics, no cell, net, parasitic or route on the path into
``u_slice.rsp_data_q[28]`` changed. The path starts at the input ``srd_rsp_data[28]``, whose delay counts
from a reference register that sign-off's helper picks nearest the mean clock arrival. The ECO added 33
registers and three clock buffers, which moved that mean by 0.05 ps, and with about 300 registers within
0.1 ps of the mean the pick went from ``u_dq.u_regs.reg_rdata[46]`` to a gated register in the completion
unit whose early arrival is 2.1 ps lower. Every input hold check moved by about -2.1 ps (716 paths, -1.1 to
-3.2 ps), this endpoint went from +9.2 to +7.1 ps, and it became the worst, while release 1.0's worst path
(+8.0 ps) did not move. With the flow's own parasitics the helper picks other registers and the same
endpoint gains 0.4 ps, so the change comes from the choice of reference, not from routing.

====================================  ================================  ================================
Hold into ``rsp_data_q[28]``, FF      Release 1.0                       Release 1.1
====================================  ================================  ================================
Reference register                    ``u_dq.u_regs.reg_rdata[46]``     ``u_cpl`` result register q[2]
Early arrival at the reference        222.63 ps                         220.52 ps
Data path from the port               66.37 ps                          66.37 ps
Capture clock, hold and uncertainty   279.83 ps                         279.83 ps
Slack                                 +9.17 ps                          +7.07 ps
====================================  ================================  ================================
