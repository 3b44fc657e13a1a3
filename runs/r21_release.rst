================
r21: Release 1.2
================

Run r21 is the release run of release 1.2. It started at 21:30 from a fresh clone of commit b06bd01 with an
empty build folder, with ``make -j2 signoff``, which builds and signs off release 1.1 (its lane, the routed
1.0 top and the ECO'd top) and the 1.25 GHz grade (its lane and top), and runs the project's checks on each.
Then ``make handoff`` and ``make handoff-1250`` wrote the hand-off sets of both grades.

The first ``make signoff`` ran 75 minutes. In it the 1.1 lane, the grade's lane and the grade's top ended
``SIGNOFF PASS`` and the grade's checks passed, but the machine ran out of memory while three top-level
sign-off runs and DRC draws of run r20 ran side by side, and the kernel stopped the sign-off of the ECO'd
top. ``make -o signoff-lane signoff-eco signoff-checks eco-abstract`` then ran the rest of release 1.1 in
the same build, without building or signing off anything again, in 38 minutes. The hand-off manifest's
provenance check had fixed paths of release 1.1's lane and constraints and failed the grade's hand-off
after its read-back had passed; commit 19dd891 gives them as arguments, changes nothing else that the run
uses, and both hand-offs were written at that commit.

Sign-off
========

Every level of both grades ends ``SIGNOFF PASS``, as the following table gives. Setup is at SS and hold
at FF, both with 5% OCV, and power is at the workload with the SRAMs' stated power (estimates).

======================  =========================  ==========  ==========  ==========  ================
Level                   Configuration              Setup       Hold        Power       Verdict
======================  =========================  ==========  ==========  ==========  ================
Lane, 1.125 GHz         ``nce_lane.toml``          +40.6 ps    +7.9 ps     30.5 mW     PASS, 28 passed
Top, 1.125 GHz (ECO)    ``nce_top_eco.toml``       +25.2 ps    +7.1 ps     187.5 mW    PASS, 30 passed
Lane, 1.25 GHz          ``nce_lane_1250.toml``     +42.6 ps    +7.6 ps     33.4 mW     PASS, 28 passed
Top, 1.25 GHz           ``nce_top_1250.toml``      +10.0 ps    +6.8 ps     207.5 mW    PASS, 30 passed
======================  =========================  ==========  ==========  ==========  ================

Release 1.1 rebuilt to the result of run r19. Synthesis of the 1.0 top gave the same cell names, so the
ECO's exception check found its 54 removed gates and 33 added registers, and the lane's figures are those of
run r19 to the last digit (+40.566 ps, +7.920 ps, 30.511 mW). The ECO'd top repeats run r19 as well: +25.2
ps setup, +7.1 ps hold and 187.5 mW, its frozen item passes against the rebuilt 1.0 top with 227 cells
added, 54 removed, none moved and 506 nets rerouted, and the project's checks on release 1.1 read as in run
r19 (flat +9.0 and +4.6 ps, lane utilization 52.87%, 40 of 40 chains).

The grade's layouts are those of run r20 to the byte (the DEFs of both levels have the same hash), and
its figures are given in ``runs/r20_grade_closure.rst``. Its top's frozen item passes on outline, pins,
pin order and ports against the routed 1.0 top, and its goals on the outline and the two throughputs.
The static drop is 1.03% on VDD and 1.14% on VSS at the completion register file, against 2.0%.

The grade draws 207.5 mW at the workload at 1.25 GHz, against 187.5 mW for release 1.1 at 1.125 GHz
(estimates). The 20.0 mW (10.7%) follow the clock rate: 11.5 mW in the four lanes and 8.5 mW in the top,
of which 3.7 mW in the SRAMs, 3.5 mW in logic and 1.2 mW in the clock tree (the top's new BUFx4 and RVT
buffers among it). SLVT costs no power to speak of at the workload's typical corner, where leakage is
0.43 mW a lane and 0.64 mW in the top as in release 1.1. Sizing cost no area: the lane holds 3,482.3 um2 of
cells against 3,644.4 um2 and the top 10,131.8 against 10,336.5 um2, with SLVT at 14.20% and 12.34% of
cells against 10.30% and 10.16%.

Checks
======

The project's checks pass on both grades' routed layouts. On the grade they read as follows.

===============================  ===============================================================
Check                            1.25 GHz grade, run r21
===============================  ===============================================================
Flat timing, func and shift      +5.7 ps setup at SS, +7.1 ps hold at FF
Clock                            insertion 375.2 to 413.0 ps SS, 215.2 to 248.9 ps FF; skew
                                 37.8 and 33.7 ps; lane latency 178.5 and 108.2 ps
Port-register arrivals           -9.9 to +5.2 ps at SS, -9.5 to +0.1 ps at FF from release 1.1
Cell mix                         lane 51.85%; hold cells 2.88, 3.66 and 3.21% of cell area;
                                 SLVT 14.20, 12.34 and 13.48% of cells (lane, top, flat)
Scan shift                       8 of 8 lane chains, 40 of 40 top chains
Four-state run, case D5          no unknown control output after reset; D5 reached, no violation
===============================  ===============================================================

Hand-off
========

``make handoff-1250`` wrote 91 files into ``build/1250/handoff`` and read the views back in fresh timing
sessions, one corner each: every slack lies within 1.9 ps of sign-off's, the read-back being the lower where
they differ (the top's setup at SS, +8.1 against +10.0 ps). ``make handoff`` wrote release 1.1's set as in
run r19: 91 files into ``build/handoff``, read back within 1.6 ps of sign-off.

DRC draws
=========

Each DRC draw of sign-off runs the kit's deck on a random fifth of the windows of 10 um, and ``--seed``
draws others. The draws below ran to their end on the grade's final layouts, each with its own ``--out``,
and all passed. Seeds were chosen by listing the windows of 169 lane draws and 7 top draws before their
deck ran (those runs were stopped there and are not counted).

=====  ================================================  ==========================================
Level  Draws                                             Windows checked
=====  ================================================  ==========================================
Lane   sign-off's own and seeds 77 84 87 24 48 17 50     180 of 180
       18 96 80 86 54 71 56 51 41 95 90 65 97 28 11 1
       103 32 81 36 38 150 121 167
Top    sign-off's own and seeds 1 7 2                    364 of 1,001; 118 of the 141 windows that
                                                         hold the ordering check's cells or lie in
                                                         the lanes' bus channels
=====  ================================================  ==========================================

The excerpts are ``excerpts/r21/drc_lane.txt`` and ``drc_top.txt``. The top's seeds were ranked by the
priority windows that each adds: those that hold the origin of a cell of the ordering check (``u_order``,
61 windows) and the window columns of the four channels between the lanes and between the inner lanes and
the centre (91 windows), 141 in all. Seeds 1, 7 and 2 added 20, 10 and 5 of them. The other 637 windows of
the grade's top were not checked.

Continuous integration
======================

``.ci/run`` passed on a fresh clone of commit 19dd891 with an empty home folder in 13 minutes 24 seconds,
while the release run's last steps and DRC draws ran beside it. It ran the lock, the testbench with
coverage and mutants on the patched RTL, the early checks of release 1.1 on its synthesized netlists, the
grade's lane through placement with equivalence of its placed netlist, the early checks of both grade
levels, the proofs and every check's failing input.
