================
r23: Release 1.3
================

Run r23 is the release run of release 1.3, the low-power revision of the 1.25 GHz grade. It started at 02:36
from a fresh clone of commit d4b3572 with an empty build folder, with ``make -j2 signoff``, which builds and
signs off release 1.1 (its lane, the routed 1.0 top and the ECO'd top) as one chain, and the 1.25 GHz grade
and then its low-power revision as a second, and runs the project's checks on each. Then ``make
handoff-1250lp`` wrote the revision's hand-off set.

The second chain ran to its end in 101 minutes. In the first, the machine ran out of memory at 02:56 while
the two chains' top sign-offs timed their corners side by side and a DRC draw of the revision's top from the
development build (run r22) ran beside them, and the kernel stopped the sign-off of the ECO'd top. The draw
was stopped, and ``make -o signoff-lane signoff-eco signoff-checks eco-abstract`` ran the rest of release
1.1 in the same build, without building or signing off anything again, in 42 minutes, beside the
revision's sign-off. Memory then fell to 5.9 GB free at its lowest, so nothing else may run beside ``make
-j2 signoff``.

Sign-off
========

Every level of the three releases ends ``SIGNOFF PASS``, as the following table gives. Setup is at SS and
hold at FF, both with 5% OCV, and power is at the workload with the SRAMs' stated power (estimates).

======================  ===========================  ==========  ==========  ==========  ================
Level                   Configuration                Setup       Hold        Power       Verdict
======================  ===========================  ==========  ==========  ==========  ================
Lane, 1.125 GHz         ``nce_lane.toml``            +40.6 ps    +7.9 ps     30.5 mW     PASS, 28 passed
Top, 1.125 GHz (ECO)    ``nce_top_eco.toml``         +29.1 ps    +8.0 ps     187.5 mW    PASS, 30 passed
Lane, 1.25 GHz          ``nce_lane_1250.toml``       +42.6 ps    +7.6 ps     33.4 mW     PASS, 28 passed
Top, 1.25 GHz           ``nce_top_1250.toml``        +10.0 ps    +6.8 ps     207.5 mW    PASS, 30 passed
Lane, low-power         ``nce_lane_1250lp.toml``     +31.1 ps    +7.5 ps     27.0 mW     PASS, 28 passed
Top, low-power          ``nce_top_1250lp.toml``      +3.1 ps     +5.9 ps     158.8 mW    PASS, 30 passed
======================  ===========================  ==========  ==========  ==========  ================

The layouts of the grade and of the revision are those of runs r21 and r22 to the byte (the DEFs of all four
levels have the same hash), so their figures are those of ``runs/r21_release.rst`` and
``runs/r22_lowpower.rst``. The revision's top passes its power goal at 158.8 mW against 180 mW, its frozen
item on outline, pins, pin order and ports against the routed 1.0 top, and its goals on the outline and the
two throughputs. Its top LEF is identical to release 1.1's and the grade's.

Release 1.1 rebuilt with its inputs unchanged and signed off, but not to the last cell of run r19. The 1.0
top is the same to the byte, and so are the lane and the patched RTL's netlist, but the ECO's netlist patch
differs in one connection: a gate that r19 connected to the buffer-tree branch ``_022006_`` now takes the
equal branch ``net17924``. The patch script takes, of the branches that structure makes equal, the first it
meets while walking a Python set, whose order follows the interpreter's string hashing and so changes from
run to run. The rebuilt ECO added 231 cells and rerouted 511 nets (227 and 506 in run r19), removed the same
54, moved none, and its frozen item passes. Its top has +29.1 ps setup and +8.0 ps hold against +25.2 and
+7.1 ps, the same 187.5 mW, and flat timing of +17.0 ps setup and +4.5 ps hold against +9.0 and +4.6 ps. The
script's walk can be made to follow sorted names, which two trials with different hash seeds showed to give
one patch, but a third patch, different from run r19's too; the released script is left as it is.

Checks
======

The project's checks pass on all three releases' routed layouts: 8 and 40 of 40 scan chains shift on each,
no control output is unknown after reset, case D5 passes, and the cell mix, clock, flat timing and
arrival checks read as in runs r21 and r22. On the revision the gating check passes all twelve runs on the
routed netlists (446 s beside the sign-off). The flat scan-enable check gives +6,001.3 ps setup and +23.2 ps
hold on release 1.1, +5,515.1 and +46.9 ps on the grade, and +5,243.1 and +41.4 ps on the revision.

Hand-off
========

``make handoff-1250lp`` wrote the revision's 91 files into ``build/1250lp/handoff`` in 5 minutes, at the
run's commit. Its stand-alone constraints read back within 1.7 ps of sign-off's slacks at every view and
corner, sign-off's being the lower, and its manifest names the run's commit, with ``runs/signoff.csv``
changed by the sign-off's own record. Excerpts are in ``excerpts/r23/``.

Not run
=======

The hand-offs of release 1.1 and the grade were not written again; their views are those of run r21, and
the grade's layouts are the same to the byte.

DRC draws
=========

Beside the run, six draws of sign-off's DRC item (``--only drc --seed N``, each with its own output folder,
two at a time with four threads) checked the revision's top, whose layout is that of run r22. Seeds 1, 7, 2
and 5 were chosen from the window lists of the grade's draws in run r21, which the same outline and seed
reproduce, to reach first the windows of the macro clock gates and their enables, the ordering check and
the lanes' bus channels; seeds 3 and 6 added further windows. Every draw passed, in 26 to 27 minutes.

===========  =========  =====  ==========  ===================
Draw         Windows    New    Checked     Priority windows
===========  =========  =====  ==========  ===================
Sign-off     201        201    201         90 of 156
Seed 1       201        74     275         116 of 156
Seed 7       201        46     321         128 of 156
Seed 2       201        43     364         133 of 156
Seed 5       201        38     402         138 of 156
Seed 3       201        38     440         138 of 156
Seed 6       201        23     463         138 of 156
===========  =========  =====  ==========  ===================

All 7 windows of the macro clock gates, the 16 of their enables' drivers and the 61 of the ordering check
were checked, and 73 of the 91 windows of the lanes' bus channels; the screened seeds reach no more of
these. The other 538 windows of the top were not checked. The first draw of seed 1 ran beside the release
run's two top sign-offs and was stopped when memory ran out (see above); it was run again afterwards.
