=========================================================
r28: Failed-line marks, release 1.1 and the arrival fixes
=========================================================

Run r28 finishes what run r27 (``runs/r27_order_release.rst``) left open for the releases with the
failed-line marks: the sign-off, checks and views of release 1.1's ECO'd top, a top of release 1.2 whose
port-register arrivals fall in their window, an arrival fix for release 1.3, and the hand-offs and pictures.
It ran in the build and clone of run r27's release run, brought to commit 4326f6d and then to the commits
named below, so it is not a clean release run either: no level was rebuilt whose inputs had not changed,
and the lanes' sign-offs of run r27 stand.

1 Runs
======

All times are of one day. The clone was at commit 4326f6d at the start, f70e2fe from 16:28, 17830ea from
17:42 and a2b2876 from 18:32; the commits after 4326f6d change release 1.3's leaf flavours, the label of a
picture, the text of release 1.1's hand-off manifest and the scripts of the clock report, and add the leaf
trial.

============  ========================================================================================
Time          Step
============  ========================================================================================
15:30         Release 1.1's ECO'd top: ``signoff run signoff/nce_top_eco.toml`` (the command of ``make
              signoff-eco``, whose other prerequisites were up to date), 97 min
15:31         Release 1.2's top laid out again (root LVT, commit 93e3161), 8 min; its clock and arrival
              checks passed at 15:48
15:35         Release 1.3's top laid out again at 4326f6d; its arrival check failed with run r27's
              figures to the digit
15:39         Release 1.2's top sign-off (``make GRADE=1250 -o signoff-lane -o final-top signoff-top``);
              killed by the kernel at 15:57 when memory ran out, started again at 15:57, 103 min
16:00         Leaf-buffer trial on release 1.3's routed top (section 4), 7 min
16:09         Release 1.3's top laid out with the new leaf flavours, 8 min; clock and arrival checks
              passed at 16:25
16:30         ``make GRADE=3to1 pictures``, ``make handoff-3to1`` (release 1.4's views of run r27)
17:15         Release 1.3's top sign-off; ``make -o signoff-lane signoff-checks`` and ``make eco-abstract``
              for release 1.1
17:41         ``make handoff`` (release 1.1); ``make GRADE=1250 signoff-checks-levels abstract-top``
17:44         CI (``.ci/run``) on a fresh clone of commit 17830ea with an empty home, beside the runs;
              ``make handoff-1250`` from 18:09
18:33         ``make handoff`` again (manifest text, commit f0ea5cb) and ``make GRADE=1250lp leaf-trial``
              (commit a2b2876)
18:59         Release 1.3's top signed off; ``make GRADE=1250lp signoff-checks-levels abstract-top``
              (commit a2b2876), then ``make handoff-1250lp``
============  ========================================================================================

The kernel stopped the first sign-off of release 1.2's top after 18 minutes. Beside two tops' sign-offs,
each of which holds 10 to 12 GB in its own process and up to 7 GB in a routing session, the release 1.3
arrival check and two flat timing sessions of the leaf-buffer trial were running. Nothing was lost but the
18 minutes: it ran again from the start. From then on every session that ran beside two sign-offs was
started with the kernel's out-of-memory score at its highest, so that it, not a sign-off, would be stopped
first; none was.

2 Release 1.1: the ECO'd top
============================

The ECO's netlist patch (REPLAY_COUNT and the marks) and its layout stage are those of run r27: ``make
eco-final`` found every input unchanged. Sign-off of the ECO'd top ended ``SIGNOFF PASS`` with 30 items
passed (``runs/excerpts/r28/verdicts.txt``). The following table gives the ECO's plan, the layout stage's
log and sign-off's frozen item.

=======================================  ==========  ==========================================================
Figure                                   Plan        Result, run r28
=======================================  ==========  ==========================================================
Registers added                          97          97, stitched into one top chain
Gates copied, inverters added            789, 61     850
Clock leaf copies                        0           8 (12 or 13 new registers each)
Repair cells of the placed ECO           0           149
Cells added                              947         1,142 (sign-off's ``cells_added``)
Registers removed                        28          in the 381 cells removed
Cells of 1.0 removed                     381         381 (sign-off's ``cells_removed``)
Cells of 1.0 moved                       0           0 (sign-off's ``cells_moved``)
Nets rerouted                            1,424       3,108 (sign-off's ``nets_rerouted``)
Fill cells removed                       -           15,851
=======================================  ==========  ==========================================================

The rest of the 1,142 are cells of the routed repair. Setup is +29.4 ps at SS and hold +8.1 ps at FF
(+25.2 ps and +7.1 ps without the marks, run r19), power at the workload 187.8 mW and the static drop 1.02%
(estimates).

Run r27's own sign-off of this top had in fact ended at 14:31, before that run's record was committed, with
the same verdict and the same figures to the digit (its log, and the last line of
``runs/excerpts/r27/verdicts.txt``). That record and the README said it had not ended, which was wrong: the
log was not read again before landing. Run r28's sign-off repeats it on the same inputs. The top has 62,711 placed cells (62,123 in run r19), 10,403.3 um2 of cell area and 750.9 mm of
wire.

The project's checks on the ECO'd top with the lane (``make signoff-checks``) passed: 8 of 8 lane chains and
40 of 40 flat chains shifted through, no unknown control output in the four-state runs on the RTL and the
netlist, the parked-close check (one parked entry, closed after its wait, no violation), hold buffers at
4.33% of the lane's cell area, 4.88% of the top's and 4.56% flat, SLVT at 10.30%, 10.72% and 10.47% of
cells, the lane at 52.87% utilization and channels of 8.65 um. Flat timing gave +20.4 ps setup at SS and
+6.0 ps hold at FF in functional mode, +6,006.2 ps setup in shift mode, and the scan enable +6,001.1 ps at
the shift period with no SE pin untimed. The clock is inserted at 375.6 to 420.6 ps at SS (skew 45.0 ps,
lane latency 189.6 ps) and 220.9 to 249.3 ps at FF (skew 28.4 ps, lane latency 109.4 ps). ``make
eco-abstract`` wrote the top's views, one corner a session.

3 Release 1.2: the clock root left LVT
======================================

With commit 93e3161 the grade's clock stage leaves the root buffer LVT. The layout came out as the
development layout of run r27, and the arrival check gave the same figures (section 5 of that record): -1.0
to +7.9 ps at SS and -2.1 to +4.0 ps at FF from release 1.1's means. Sign-off ended ``SIGNOFF PASS`` with
30 items passed: +2.4 ps setup at SS, +7.2 ps hold at FF, 207.2 mW and a static drop of 1.14% (estimates),
58,818 placed cells. The project's checks on this layout: see section 6.

4 Release 1.3: leaf flavours
============================

Run r27 found release 1.3's arrivals 10.6 to 16.4 ps late at SS on the slice, coherence and mesh
interfaces. Its clock stage does not touch the root; it swaps the leaf buffers of the slice and coherence
port registers to RVT. The routed top of run r27 was timed flat at SS with those leaf buffers swapped in
place (``scripts/leaf_trial.tcl``, now ``make GRADE=1250lp leaf-trial``; one session with the same
parasitics), which gave the following means in ps.

==============================  ======  ======  =========  ======  ======  ======  ======
Leaf buffers                    Slice   Slice   Coherence  Mesh    Mesh    Spine   Spine
                                in      out     in         in      out     in      out
==============================  ======  ======  =========  ======  ======  ======  ======
As run r27 (slice, coh. RVT)    418.4   409.9   419.0      406.7   405.4   387.5   388.0
Slice left LVT                  407.8   399.3   418.8      406.7   405.4   387.5   388.0
Coherence LVT as well           407.8   399.3   408.5      406.5   405.0   387.3   388.0
Mesh SLVT as well               407.8   399.3   408.2      400.8   399.5   386.6   387.6
Coherence SLVT                  407.9   399.2   402.1      400.8   399.5   386.6   387.6
Release 1.1 (reference)         407.8   398.8   402.6      392.9   390.7   389.3   389.0
==============================  ======  ======  =========  ======  ======  ======  ======

The steps are cumulative, in the order of the rows (``runs/excerpts/r28/leaf_trial_1250lp.txt``). A leaf
made SLVT takes about 6 ps off at SS; the spine registers, which run r27 found on time, barely move.
Commit f70e2fe keeps the slice leaves as the tree builder left them (LVT) and makes the coherence and mesh
leaves SLVT (43 buffers). The top laid out with it has the arrivals the trial gave: -2.7 to +8.8 ps at SS
and -2.9 to +5.0 ps at FF, with insertion 368.6 to 429.2 ps and skew 60.5 ps at SS
(``runs/excerpts/r28/arrival_1250lp.txt``). The mesh interfaces
keep the least margin (+7.9 and +8.8 ps of 10). The flow's port ECO after the clock stage, which sees the
earlier mesh clock, took one hold buffer off each of 45 input paths.

Sign-off of this top ended ``SIGNOFF PASS`` with 30 items passed: +4.9 ps setup at SS, +7.2 ps hold at FF,
158.0 mW at the workload and a static drop of 0.92% (estimates), 58,092 placed cells (run r27: +6.6 ps,
+7.2 ps, 158.0 mW). ``make GRADE=1250lp leaf-trial`` on this top repeats the trial's steps from the new
flavours and gives the same means at every step from the fourth on, where both tops have the same flavours
(``runs/excerpts/r28/leaf_trial_1250lp_r28.txt``). Its checks: see section 6.

5 Release 1.4
=============

Release 1.4's layouts are those of run r27, whose sign-off and checks stand. ``make handoff-3to1`` wrote its
views: the stand-alone constraints read back within 1.4 ps of sign-off, sign-off's being the lower
(``handoff_compare: PASS``), and the manifest lists 91 files. The port-register means that the chip must
match, from the hand-off's clock reports, are in the integration notes, section 13.

The top's clock comes about 80 ps later than in run r26 (latest sink 480.0 ps against 398.3 ps at SS).
``make GRADE=3to1 clock-depth`` on the routed top of run r27 counts 6 buffers to each lane's clock pin
(4 in run r26) and 11 to most top registers (9 and 10 in run r26), up to 13 for a few; the tree builder's log
gives a maximum of 13 levels and path depths of 6 to 13, against 10 and 4 to 10 in run r26. So the tree
builder built the upper tree two levels deeper on the netlist with the marks (16,144 sinks). Why it chose
that depth was not found. It is within the 595 ps limit, and the derivative has no arrival window.

6 Checks and views of releases 1.2 and 1.3
==========================================

The project's checks (``make GRADE=... signoff-checks-levels``, with the arrival check and, for release 1.3,
the gating check) ran on both tops after their sign-offs, as the following table gives.

===================================  ======================================  ======================================
Check                                1.25 GHz grade                          Low-power revision
===================================  ======================================  ======================================
Scan shift                           8 of 8 lane chains, 40 of 40 flat       8 of 8, 40 of 40
Four-state run                       no unknown control output               no unknown control output
Cell mix                             hold buffers lane 2.88%, top 3.79%,     lane 3.07%, top 3.95%, flat 3.44%;
                                     flat 3.26%; SLVT 14.20%, 9.49%,         SLVT 12.67%, 8.43%, 11.04%; lane
                                     12.36%; lane utilization 51.85%         51.95%
Clock, flat, SS                      insertion 375.8 to 424.0 ps, skew       368.6 to 429.2 ps, skew 60.5 ps,
                                     48.2 ps, lane latency 178.2 ps          lane latency 182.6 ps
Clock, flat, FF                      223.5 to 250.1 ps, skew 26.6 ps, lane   214.1 to 251.8 ps, skew 37.7 ps,
                                     latency 107.5 ps                        lane latency 107.6 ps
Port-register arrival                -1.0 to +7.9 ps SS, -2.1 to +4.0 ps FF  -2.7 to +8.8 ps SS, -2.9 to +5.0 FF
Flat timing, func                    +7.6 ps setup at SS, +7.3 ps hold at    +18.0 ps setup at SS, +7.4 ps hold
                                     FF                                      at FF
Flat timing, shift                   +6,620.7 ps setup at SS                 +6,607.6 ps setup at SS
Scan enable, flat, shift period      +5,043.9 ps setup at SS, +32.5 ps hold  +4,711.3 ps setup at SS, +30.0 ps
                                     at FF; no SE pin untimed                hold at FF; no SE pin untimed
Gating check                         (not gated)                             12 runs on the RTL and 12 on the
                                                                             routed netlists, no fault
Hand-off read-back                   within 1.5 ps of sign-off               within 1.5 ps of sign-off
===================================  ======================================  ======================================

Release 1.1's hand-off (``make handoff``) read back within 1.3 ps of sign-off's slacks; there the flat hold
at SS read back 24.1 ps against sign-off's 25.3 ps, so sign-off is not the lower everywhere. The hand-off
was written again after commit f0ea5cb, which only names the marks in its manifest.

CI (``.ci/run``) passed on a fresh clone of commit 17830ea with an empty home in 44 min 45 s, beside release
1.3's sign-off and the hand-offs, and on a fresh clone of commit 1b9056d, this record's, in 37 min 37 s with
nothing else running.

7 Not run
=========

- One unbroken ``make signoff`` from a fresh clone: every top now takes 1 h 40 min to 1 h 45 min to sign off,
  and two of them side by side fill the machine's memory.
- DRC draws beyond sign-off's own on the tops of runs r27 and r28.
- The derivative's deeper tree was not traced to its cause (section 5).
