================
r26: Release 1.4
================

Run r26 is the release run of release 1.4, the 3 to 1 derivative. It started at 18:11 from a fresh clone of
commit 472990b with an empty build folder, with ``make -j2 signoff``, which builds and signs off the
derivative and then release 1.1 (its lane, the routed 1.0 top and the ECO'd top) as one chain, and the 1.25 GHz
grade and then its low-power revision as a second, and runs the project's checks on each.

Both derivative levels ended ``SIGNOFF PASS`` by 18:56, but the flat scan-enable check then failed on the
derivative's layouts::

    flat_timing: 288 SE pins untimed from scan_en, first spare_0_flop0/SE spare_0_flop1/SE ...
    flat_scan_en_slow_untimed_se_pins 288

The 288 pins are those of the spare flip-flops (two a cluster, 21 clusters in each lane copy and 60 in the
top), whose scan enables are tied low, so no path from ``scan_en`` reaches them. The check now counts the SE
pins of flops named exactly ``spare_<n>_flop0`` or ``spare_<n>_flop1`` apart, and only if they are held
constant (commit 97ca689). A new failing input puts a spare flop and a functional flop, both with tied
enables, in each lane copy of the check's stand-in: the check fails on the 4 functional pins and counts the 4
spare ones apart, and with the exemption left out it reports all 8 as untimed. The first chain had stopped
at that failure, while the second ran on. The clone was brought to commit 97ca689, which changes only the
check, and ``make GRADE=3to1 signoff-checks-levels abstract-top FLOORPLAN_TOP_REQUIRED=1`` and then ``make
signoff-1.1`` ran the rest of the first chain in the same build, without building or signing off the
derivative again. The
second chain ended at 20:15, 2 h 4 min after the start, and the rest of the first at 20:38, so the run took
2 h 26 min in all. The chains' order was the derivative and then release 1.1 beside the grade and then the
revision. Memory peaked at 42.4 GB used of 47 GB (5.9 GB available) at 19:54, while the revision's top
sign-off and release 1.1's lane and ECO stages ran side by side. Nothing else ran beside the run until
20:20, when only release 1.1's ECO sign-off was left; the DRC draws below started after it.

Sign-off
========

Every level of the four releases ends ``SIGNOFF PASS``, as the following table gives. Setup is at SS and
hold at FF, both with 5% OCV, and power is at the workload with the SRAMs' stated power (estimates).

======================  ===========================  ==========  ==========  ==========  ================
Level                   Configuration                Setup       Hold        Power       Verdict
======================  ===========================  ==========  ==========  ==========  ================
Lane, derivative        ``nce_lane_3to1.toml``       +50.9 ps    +7.9 ps     26.0 mW     PASS, 27 passed
Top, derivative         ``nce_top_3to1.toml``        +1.0 ps     +7.2 ps     158.1 mW    PASS, 29 passed
Lane, 1.125 GHz         ``nce_lane.toml``            +40.6 ps    +7.9 ps     30.5 mW     PASS, 28 passed
Top, 1.125 GHz (ECO)    ``nce_top_eco.toml``         +25.2 ps    +7.1 ps     187.5 mW    PASS, 30 passed
Lane, 1.25 GHz          ``nce_lane_1250.toml``       +42.6 ps    +7.6 ps     33.4 mW     PASS, 28 passed
Top, 1.25 GHz           ``nce_top_1250.toml``        +10.0 ps    +6.8 ps     207.5 mW    PASS, 30 passed
Lane, low-power         ``nce_lane_1250lp.toml``     +31.1 ps    +7.5 ps     27.0 mW     PASS, 28 passed
Top, low-power          ``nce_top_1250lp.toml``      +3.1 ps     +5.9 ps     158.8 mW    PASS, 30 passed
======================  ===========================  ==========  ==========  ==========  ================

The derivative's figures are those of run r25 to the last digit. Its top passes its goals on the die's
width, height and area and on the two throughputs, and it has no frozen item. Its lock item found none of the 27 locked files
missing or changed.

Release 1.1 now rebuilds run r19's patch. ``make eco-repeat`` gave the stage's patch byte for byte under hash
seeds 1 and 2 (2,005 lines of edits), ``eco-repeat-bad`` refused a branch list whose gate reads no net of
its branch, and the ECO'd top's frozen item counted 227 cells added, 54 removed, none resized or moved and
506 nets rerouted, the figures of run r19. Its sign-off figures are those of run r19 as well: +25.2 ps setup,
+7.1 ps hold and 187.5 mW (+29.1 ps, +8.0 ps and 187.5 mW in run r23, whose patch took one other branch),
and ``runs/signoff.csv`` holds run r19's cell area and wire length again. The project's checks on release
1.1 read +9.0 ps setup and +4.6 ps hold flat, 40 of 40 chains and a lane utilization of 52.87%, as in run
r19. The connections of the patch cannot be compared with run r19's database, which is not kept. The grade
and the revision signed off with the figures of runs r21 and r22 to the digit, and their checks passed as in
run r23.

Checks
======

The project's checks pass on the derivative's routed layouts, as the following table gives.

===================================  ==============================================================
Check                                3 to 1 derivative, run r26
===================================  ==============================================================
Scan shift                           8 of 8 lane chains, 40 of 40 flat, 42 and 288 spare flops off
                                     the chains by name
Four-state run                       no unknown control output, RTL and netlist (601 cycles)
Case D5                              passes
Cell mix                             hold buffers lane 3.76%, top 3.47%, flat 3.64%; SLVT 12.71%,
                                     13.85%, 13.16%; lane utilization 52.66%
Channels and spine                   8.68 um west and east, spine 8.64 um
Clock, flat, SS                      insertion 324.8 to 398.3 ps, skew 73.4 ps, lane latency 191.9 ps
Clock, flat, FF                      insertion 188.5 to 231.0 ps, skew 42.6 ps, lane latency 113.5 ps
Flat timing, func                    +1.2 ps setup at SS, +7.8 ps hold at FF
Flat timing, shift                   +6,572.3 ps setup at SS, +7.8 ps hold at FF
Scan enable, flat, shift period      +5,074.0 ps setup at SS, +43.6 ps hold at FF; 34,900 flop,
                                     278 gate, 19 tied and 288 spare SE pins, none untimed
Gating check                         12 runs on the RTL and 12 on the routed netlists, no fault
Floorplan check                      lane 10,042 and top 9,598 rules passed; spares 21 clusters
                                     (1.13% of 20,459 placed cells, farthest site 20.0 um) and 60
                                     (1.23% of 53,683, 24.6 um); its failing inputs caught
===================================  ==============================================================

The clock arrivals at each interface's port registers, which the derivative's chip must match, are in the
integration notes, section 13.

Clock tree depth
================

``make GRADE=3to1 clock-depth`` counts the cells between the clock port and every sink of the routed top.
The following table gives the deepest paths of the top's registers and the lanes' clock pins.

================================  ================  ================  ================
Top                               Release 1.2       Release 1.3       Derivative
================================  ================  ================  ================
Lane clock pins                   5                 5                 4
Registers, most                   10 and 11         10 and 11         9 and 10
Upper tree to a register leaf     root delay, 0-4   0-5               0, 2-5
Deepest register path             11 (with delay)   11                10
Flat skew, SS                     37.8 ps           61.4 ps           73.4 ps
================================  ================  ================  ================

Release 1.3's extra level lies in the upper tree between the root and the register leaves, which passes
levels 0 to 5 against 0 to 4 in the grade, while the lane pins stay at five buffers in both. The grade's
deepest path has eleven cells as well, but its first is the correction buffer at the root, which delays
every sink alike. So in release 1.3 the top's registers sit one tree buffer further from the lanes' flops
than in the grade, and the flat skew, which is the latest top register against the earliest lane flop,
rose by about that buffer. The derivative's strip is 543 um wide instead of 767 um, and its upper tree skips
level 1 and reaches the lane pins with four buffers. Its flat skew of 73.4 ps comes from its clock stage,
which delays the ordering check's 320 FIFO registers on purpose (latest 398.3 ps). Without them the latest
sink is the descriptor register file's clock at 389.1 ps, and the skew would be 64.3 ps.

Lane buses
==========

``make GRADE=3to1 bus-length`` gives the routed length of every top net on a lane pin. The longest is 139.6 um
in the derivative, at the inner east lane (``u_lane2``), against 213.1 um in release 1.3. The inner lanes'
nets average 24.6 and 21.5 um (31.0 and 24.5 um in release 1.3), and the outer lanes' 3.3 and 3.4 um, since
they reach only the inner lane across the channel.

Power
=====

``make GRADE=3to1 power-breakdown`` splits sign-off's power by the groups of run r22, against release 1.3's
sign-off folders of this run (``excerpts/r26/power_3to1.txt``; estimates, as the SRAMs' power is what their
Liberty and the drop assumption state). The engine draws 158.1 mW against 158.8 mW. The following table gives
the groups that moved by more than 0.2 mW.

=================================  ============  ============  ==========
Group                              Release 1.3   Derivative    Change
=================================  ============  ============  ==========
Four lanes                         108.0 mW      103.9 mW      -4.1 mW
Lane feedthrough, one lane         1.03 mW       0.55 mW       -0.48 mW
Lane output unit, one lane         3.37 mW       3.06 mW       -0.31 mW
Lane source SRAM unit, one lane    6.54 mW       6.25 mW       -0.29 mW
Top slice ports                    9.35 mW       12.28 mW      +2.93 mW
Top ports, reset and scan          0.04 mW       0.70 mW       +0.67 mW
Top clock trunk                    1.13 mW       0.92 mW       -0.21 mW
=================================  ============  ============  ==========

The shorter feedthrough and lane buses save 1.0 mW in each lane. The slice port logic in the top costs
2.9 mW more. Its 1,173 pins now stand on a 102 um edge instead of a 147 um one, but the cause of the rise
was not analysed. The top's group of ports, reset and scan holds the spare flip-flops, whose clock pins
draw 0.18 mW of its 0.67 mW rise; the rest was not analysed either.

Spare cells
===========

The spare cells cost the lane 231 cells and 32.8 um2, 0.94% of its 3,494.2 um2 of cells and 0.21 points of
its 52.66% utilization, and the top 660 cells and 93.6 um2. Their leakage at sign-off's typical corner is
0.03 uW a lane and 0.09 uW in the top. Their flip-flops' clock pins draw 63.5 uW a lane and 182.7 uW in the
top, 0.44 mW of the engine's 158.1 mW, from sign-off's ``power/instances.tsv``. Without them the lane holds
22,636 placed cells and the top 59,184.

Hand-off
========

``make handoff-3to1`` wrote the derivative's 91 files into ``build/3to1/handoff`` in 6 minutes (20:45 to
20:51) at commit 97ca689. Its stand-alone constraints read back within 2.0 ps of sign-off's slacks at every
view and corner, sign-off's being the lower but for the flat hold at SS (1.6 ps lower in the read-back),
and its manifest names the run's commit, with ``runs/signoff.csv`` changed by the sign-off's own record.
Excerpts are in ``excerpts/r26/``.

DRC draws
=========

Each sign-off DRC draw runs the kit's deck on a random fifth of the die's windows of about 10 um (36 of 180
in a lane, 209 of 1,045 in the derivative's top), and ``--seed`` draws others. Seeds were chosen by listing
their windows first: a draw was started, stopped once it had written its window clips, and its windows
were read from the clips by ``scripts/drc_windows.py`` (the listed runs are not counted as checks). Listing
seeds 1, 7, 2, 5, 3 and 6 on release 1.3's top gave exactly the new-window counts of run r23's draws, so a
seed and an outline give the same windows on every run.

Release 1.3's top. ``scripts/drc_classes.py`` sorts every window by what it holds, in this order: inside a
lane with no top signal wire (lane only), inside a lane under top signal wires (over a lane), on a lane's
edge, in a channel or margin, in the spine, or in the centre. The following table gives the classes of its
1,001 windows and of the 538 that run r23's draws left unchecked (``excerpts/r26/drc_classes_top_1250lp.txt``).

=====================  =======  =======  =========
Class                  Windows  Checked  Unchecked
=====================  =======  =======  =========
Lane only              672      205      467
Over a lane            0        0        0
Lane edge              134      72       62
Channel or margin      26       26       0
Centre                 169      160      9
=====================  =======  =======  =========

No top signal wire crosses a lane, so the 467 unchecked windows inside the lanes hold only the lane's own
layout, which the lane's draws check, and the top's supply straps. Of the unchecked windows, 59 hold top
signal wires (50 on a lane's edge, 9 in the centre), 37 reach into the spine and 30 into a channel, all of
them on a lane's edge. Every window of the ordering check (61) and of the macro clock gates (4) was checked.

The derivative's top. Its aimed windows are those of the ordering check, the macro clock gates and the spare
clusters, every channel or margin window, and every lane-edge window with top signal wires: 294 of its 1,045,
of which sign-off's own draw checked 113. Listing seeds 1 to 6 ranked seed 4 first (35 more aimed windows),
then 3 (21) and 6 (12). Seeds 4 and 3 ran to their end and passed, in 55 minutes each at three threads beside
the lane draws. Seed 6 was not drawn for lack of time, and the listings of seeds 7 to 12 were stopped before
they had written their clips. The following table gives the classes of the top's windows after these three
draws (``excerpts/r26/drc_top_3to1.txt``).

=====================  =======  =======  =========
Class                  Windows  Checked  Unchecked
=====================  =======  =======  =========
Lane only              648      91       557
Over a lane            0        0        0
Lane edge              188      65       123
Channel or margin      38       37       1
Centre                 171      151      20
All                    1,045    344      701
=====================  =======  =======  =========

Every window of the ordering check (61) and of the macro clock gates (5) is checked, 169 of the 294 aimed
windows, and 45 of the 77 that hold spare cells. No top signal wire crosses a lane here either. Of the 701
unchecked windows, 557 hold only a lane's layout and the top's supply straps, and 144 hold top signal wires
(123 on a lane's edge, 20 in the centre and 1 in a channel).

The derivative's lane. Sign-off's own draw, a draw of seed 77 and 169 listed seeds (1 to 170 but 77) reach
167 of its 180 windows together, and 32 of the listed seeds cover all of them. The 32 draws ran to their end
and passed, four at a time with three threads, in 10 to 16 minutes each. With sign-off's draw and seed 77,
167 of the 180 windows are checked (``excerpts/r26/drc_lane_3to1.txt``). The other 13 lie in the three
columns of windows over the SRAM column at the lane's west edge, which no listed draw reached; they hold the
SRAMs' abstracts, the pins beside them and the supply straps.

Release 1.3's lane was not drawn beyond sign-off's own draw, for lack of time. Its outline is the grade's, so
the 31 seeds that covered all 180 windows of the grade's lane in run r21 should cover it as well.

Continuous integration
======================

``.ci/run`` passed on a fresh clone of commit 07c05b9 with an empty home folder in 35 minutes 50 seconds,
beside the six DRC draws above, so the figure overstates CI's time on an idle machine. It is over the 20
minutes aimed at either way (30 minutes 26 seconds on the landing of commit 7e0ecaa).

Not run
=======

The hand-offs of releases 1.1, 1.2 and 1.3 were not written again. Release 1.3's lane got no DRC draw beyond
sign-off's own, the derivative's top no draw of seed 6, and 13 windows of the derivative's lane stay
unchecked. No metal-only ECO was tried with the spare cells.
