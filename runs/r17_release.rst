==================
r17: release 1.0
==================

Run r17 is the release run: a fresh clone of commit 88d8e69 with an empty build folder, ``make -j2 signoff``
and then ``make handoff``. Against run r16 it adds the testbench and checker of run r15. The layouts, the
constraints and the flow are those of run r16, whose routed DEFs and netlists it repeats byte for byte at
both levels, so every layout figure is the same.

Sign-off
========

Both levels ran whole with ``--record``, the lane first and then the top. The power and IR figures differ from
run r16's because the workload run, which gives the activity, gained the CRC32C phases: the engine draws 187.4
mW (109.3 mW in the 16 SRAMs), the lane 30.5 mW, and the static drop is 0.93% on VDD and 1.02% on VSS at the top
and 0.34% in the lane (estimates). This record first gave 155.7 mW for the SRAMs, which is the top's macro
power with each lane counted as a macro. The SRAMs draw 4 x 18.9 mW in the lanes and 33.7 mW in the top
(corrected in run r22). The verdict lines are in ``runs/excerpts/nce_lane_signoff.txt`` and
``runs/excerpts/nce_top_signoff.txt``:

::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS nce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants item passed with 29 of 30 caught over all modules (96.7%) and 19 of 20 in control logic (95%).
Mutant 103 was caught by the workload run. Mutants 17 and 101 survived, as in run r15: 17 is a listed miss,
and 101 is proved equivalent by ``make check-fields``, which ran on its own after this run (commit 0e2dc17,
86 of 86 tasks).

The DRC item ran the kit's deck on 36 of the lane's 180 windows and 201 of the top's 1,001, which it draws at
random. The other windows were not checked.

Project checks
==============

``make signoff`` ran the project's checks on the routed layouts of both levels. Their figures are in
``runs/excerpts/checks_*.txt``, and the main ones are given in the following table.

=================================  ===========================  ===========================
Figure                             Value                        Limit
=================================  ===========================  ===========================
Flat setup, func, SS               +25.2 ps                     0
Flat hold, func, FF                +5.7 ps                      0
Flat setup / hold, shift           +6,004.4 / +4.4 ps           0
Insertion delay, SS / FF           420.5 / 249.3 ps             595 ps
Skew, SS / FF                      45.0 / 28.4 ps               100 ps
Lane latency, every copy           189.6 ps SS, 109.4 ps FF     one figure
Hold buffers, flat                 4.57% of cell area           10%
SLVT share, flat                   10.26% of cells              28%
Lane utilization                   52.87%                       53%
Channels, west / east / spine      8.65 / 8.65 / 8.64 um        12 um
Scan chains shifted through        40 of 40                     all
Unknown control outputs            0 cycles of 601              0
Case D5, cycles in the state       274, read order held         at least 1
=================================  ===========================  ===========================

``make checks-bad`` ran on the same checkout, and every check failed on its bad input
(``runs/excerpts/checks_bad.txt``).

Hand-off
========

``make handoff`` wrote 91 files into ``build/handoff`` and read the hand-off netlists, sign-off parasitics
and stand-alone constraints back in fresh timing sessions, one corner each:

::

    view  corner check          read-back  reference     diff  verdict
    lane  ss     setup               40.6       40.6     +0.0  ok
    lane  ss     hold                24.1       24.1     +0.0  ok
    lane  ff     setup              127.2      127.2     -0.0  ok
    lane  ff     hold                 7.9        7.9     -0.0  ok
    top   ss     setup               35.1       35.1     +0.0  ok
    top   ss     hold                25.3       25.3     +0.0  ok
    top   ff     setup              219.9      220.7     -0.9  ok
    top   ff     hold                 8.0        8.0     +0.0  ok
    flat  ss     setup               35.1       35.1     +0.0  ok
    flat  ss     hold                24.1       25.3     -1.3  ok
    flat  ff     setup              219.9      220.7     -0.9  ok
    flat  ff     hold                 7.9        8.0     -0.1  ok
    handoff_compare: PASS

The flat read-back at SS is compared with the top's sign-off, and its worst hold path lies in a lane, at the
lane's own +24.1 ps. The stand-alone constraints replace the sign-off helper's mean arrival with the arrival at
its reference register, late for the maximum delays and early for the minimum, at each corner
(integration notes, section 6). The manifest names the commit, both sign-off reports and each file (``runs/excerpts/handoff_r17.txt``).
It marks the tree dirty because ``--record`` rewrites ``runs/signoff.csv``, which this record's commit takes in.

Not run
=======

The kit has no LVS deck and no antenna rules, so LVS traced metal and vias only and no antenna check ran. The
gate-level simulation ran without timing, as sign-off runs it.
