==========================================================
r29: Release run of releases 1.1 to 1.4 with the marks
==========================================================

Run r29 builds and signs off every release that ``make signoff`` builds, with the failed-line marks, from a
fresh clone of commit 4217ee0 with an empty build folder, on a machine whose build cache was empty, and runs
the project's checks and the hand-offs on the result. Runs r27 and r28 had brought the releases there in
pieces, in one build, across several commits; this run repeats all of it at one commit.

1 Runs
======

All times are of one day and the next. The clone stood beside the sign-off lock, so that the lock item
compared the limits.

============  ========================================================================================
Time          Step
============  ========================================================================================
21:29         ``make -j2 signoff-3to1 signoff-1.1``: the first chain of ``make signoff`` with its two halves
              side by side (the derivative; release 1.1's lane, the routed 1.0 top, the ECO and the ECO'd
              top), each level signed off and checked. Ended at 23:09 with status 0, in 100 min 31 s
21:31         CI (``.ci/run``) on a second fresh clone of the same commit with an empty home, beside it
22:16         The grade's and the revision's lanes and tops (``make GRADE=... SIGNOFF_JOBS=4 signoff-lane
              final-top``) started beside the two top sign-offs, with the kernel's out-of-memory score at
              its highest; the kernel stopped both lane sign-offs, at 22:24 and 22:30, when memory ran out
23:03         Both started again after the derivative's top sign-off had ended; the lanes signed off in 17
              and 18 min and the tops were laid out by 23:25
23:25         ``make GRADE=1250 -o signoff-lane signoff-levels`` and the same for ``GRADE=1250lp``: the
              second chain's tops signed off and checked, with the lanes' sign-offs of 23:03 standing.
              ``make handoff`` and ``make handoff-3to1`` beside them
23:40         The kernel stopped the hand-off sessions and then the revision's top sign-off when memory ran
              out; the grade's went on
23:47         The revision's ``signoff-levels`` again: sign-off 44 min, with its checks 58 min, ended at
              00:46; the grade's had ended at 00:27 (sign-off 55 min, with its checks 62 min)
00:33         ``make handoff``, ``handoff-3to1`` and ``handoff-1250``, then ``handoff-1250lp`` from 00:49;
              DRC draws with seed 1 on the four tops (section 5)
============  ========================================================================================

So the run is not one unbroken ``make -j2 signoff`` either: the second chain ran as two makes of each
release's levels, the lanes' sign-offs apart from the tops', and one top's sign-off was stopped by the
kernel and run again from its start. Nothing was built twice but that sign-off and the two lane sign-offs
stopped at 22:24 and 22:30, and no input changed. Two tops' sign-offs side by side hold up to 40 GB of the
machine's 47; anything beside them of more than a few GB is at risk, and a process's highest
out-of-memory score does not protect the sign-offs once those alone need the memory. A top's sign-off took
44 to 59 min in this run and a lane's 14 to 15 min, against 1 h 40 min to 1 h 55 min for a top in runs r27
and r28, which ran on another machine of the same size.

2 Sign-off
==========

Every level ends ``SIGNOFF PASS`` (``runs/excerpts/r29/verdicts.txt``). Setup is at SS and hold at FF,
both with 5% OCV, and power is at the workload with the SRAMs' stated power (estimates).

======================  ===========================  ==========  ==========  ==========  ================
Level                   Configuration                Setup       Hold        Power       Verdict
======================  ===========================  ==========  ==========  ==========  ================
Lane, derivative        ``nce_lane_3to1.toml``       +50.9 ps    +7.9 ps     26.0 mW     PASS, 27 passed
Top, derivative         ``nce_top_3to1.toml``        +4.4 ps     +6.8 ps     157.3 mW    PASS, 29 passed
Lane, 1.125 GHz         ``nce_lane.toml``            +40.6 ps    +7.9 ps     30.5 mW     PASS, 28 passed
Top, 1.125 GHz (ECO)    ``nce_top_eco.toml``         +29.4 ps    +8.1 ps     187.8 mW    PASS, 30 passed
Lane, 1.25 GHz          ``nce_lane_1250.toml``       +42.6 ps    +7.6 ps     33.4 mW     PASS, 28 passed
Top, 1.25 GHz           ``nce_top_1250.toml``        +2.4 ps     +7.2 ps     207.2 mW    PASS, 30 passed
Lane, low-power         ``nce_lane_1250lp.toml``     +31.1 ps    +7.5 ps     27.0 mW     PASS, 28 passed
Top, low-power          ``nce_top_1250lp.toml``      +4.9 ps     +7.2 ps     158.0 mW    PASS, 30 passed
======================  ===========================  ==========  ==========  ==========  ================

Each figure is that of run r27 (the derivative) or run r28 (the other tops) to the last digit, and the
lanes' are those of their earlier runs. The sign-offs' own records left ``runs/signoff.csv`` unchanged, so
cell area, wire length and the other recorded figures repeat too. Release 1.1's ECO stage rebuilt its patch
byte for byte under hash seeds 1 and 2 (``make eco-repeat``, 8,326 lines of edits) and found 381 removed
gates and 97 added registers, no fault, in its exception list (``make eco-except``); its frozen item passed.

3 Checks
========

The project's checks pass on every release's routed layouts (``runs/excerpts/r29/checks.txt``): scan
shift through 8 of 8 lane chains and 40 of 40 flat chains, no unknown control output in the four-state runs
on the RTL and the netlists, the parked-close check, the cell mix, the clock's insertion, skew and lane
latency at SS and FF, flat timing in both modes at SS and FF with the scan enable timed at the shift period
and no SE pin untimed, the port-register arrivals of releases 1.2 and 1.3 within 10 ps of release 1.1's,
and the gating check on releases 1.3 and 1.4 (12 runs on the RTL and 12 on the routed netlists each, no
fault). Every figure of the excerpt equals that of runs r27 (release 1.4) and r28 (releases 1.1 to 1.3).
The checks' failing inputs (floorplan, spare cells, clock, ECO exceptions) were seen failing in the same
makes.

4 Hand-offs
===========

``make handoff``, ``make handoff-1250``, ``make handoff-1250lp`` and ``make handoff-3to1`` wrote the four
hand-offs in 5 to 7 min each, and each manifest names commit 4217ee0. Their stand-alone constraints read back
within 1.3 ps (release 1.1), 1.5 ps (1.2), 1.5 ps (1.3) and 1.4 ps (1.4) of sign-off, each comparison ending
``handoff_compare: PASS``, with the largest differences of run r28 in the same views and corners
(``runs/excerpts/r29/handoff.txt``). The first ``make handoff`` and ``make handoff-3to1``, started beside two
tops' sign-offs at 23:25, were stopped by the kernel (section 1) and ran again from 00:33 with nothing of
theirs kept.

5 DRC draws
===========

Each sign-off DRC draw runs the kit's deck on a random fifth of the top's windows of about 10 um, and
``--seed`` draws others; a seed and an outline give the same windows on every run. Beside sign-off's own
draw, seeds 1 and 2 were drawn on each of the four tops with the marks (``signoff run ... --only drc --seed
N -j 3``, four at a time, 37 to 42 min each), and all eight passed (``runs/excerpts/r29/drc_verdicts.txt``).
``scripts/drc_windows.py`` and ``scripts/drc_classes.py`` give the windows checked
(``runs/excerpts/r29/drc_top_*.txt``):

=================  =======  =======  ======================  ======================  ==============
Top                Windows  Checked  Channel or margin       Ordering check          Unchecked
=================  =======  =======  ======================  ======================  ==============
1.1 (ECO)          1,001    327      26 of 26                58 of 59                674
1.2                1,001    324      26 of 26                61 of 63                677
1.3                1,001    328      26 of 26                61 of 62                673
1.4                1,045    341      37 of 38                65 of 65                704
=================  =======  =======  ======================  ======================  ==============

Of release 1.1's windows, all 56 that hold a cell that is new or moved by name or place against the routed
1.0 top (17,747 cells, the fill among them) were checked. Release 1.3's two windows with macro clock gates
and release 1.4's one were checked, and 45 of the derivative's 84 windows with spare cells. Most unchecked
windows lie inside a lane with no top signal wire (570 to 572 on the 1.1 outline, 547 on the derivative's),
where only the lane's layout and the top's supply straps lie; 87 to 143 lie on a lane's edge and 13 to 17 in
the centre.

6 CI
====

``.ci/run`` passed on a fresh clone of commit 4217ee0 with an empty home in 31 min 57 s, beside the first
chain's lane sign-offs and layouts, and on a fresh clone of commit 48ece4c, which adds this record, in
21 min 45 s with nothing else running.

7 Not run
=========

- One unbroken ``make -j2 signoff`` (section 1).
- DRC on the tops beyond sign-off's own draw and the draws of section 5.
- The derivative's deeper tree was not traced to its cause (run r28's record, section 5).
