===========================================
r27: Failed-line marks, releases 1.1 to 1.4
===========================================

Run r27 carries a mend of the ordering check's line release into every release that ``make signoff``
builds, and is the release run of the result.

1 Faults
========

The line release (``nce_order_lines``) kept the failed in-flight entries in a table of four slots, each
naming the first leading line that holds the entry's data by lane and release slot, and held every release
from the in-flight table while all four slots were taken. Two faults followed from it, both with legal
input only.

A failed entry took a slot even where a slot already named its line. With REPLAY_LIMIT 0, a DELTA_DEC with
A[5:0] = 0 and B[5:0] = 31 reads A0, A1, B0, A2, B1 in that order, because each reference read is deferred
past the next source read. Reports after A0, A1, B0 and A2 fill the table before B1, the read that closes
line 0, can leave the in-flight table, and line 0 is the only release that could free a slot. The engine
stops for good, and only a reset recovers it. COMPARE and DELTA_ENC hang the same way, and so does
REPLAY_LIMIT 1 with a report after every read.

Every line release, end markers included, cleared the slots that matched its lane and slot. A marker's
record is built from zero and so names lane 0. A COPY whose first source read went ahead of a COMPARE's last
reference read is released from the in-flight table before the COMPARE's marker, and where its line 0 went
to lane 0 the marker cleared its failure. The line was then written from data without the core write that
failed it, and the record said OK.

2 Mend
======

The table is replaced by 64 marks, one for each slot of each lane. A failed entry sets the mark of the first
leading line that holds its data, the release of that line clears it, and a marker neither reads nor clears
a mark. A lane holds at most 16 lines that are not released, so a mark names one line, and every failed
entry of that line shares it. No release waits for a mark, so ``entry_ready`` and its hold in ``nce_order``
are gone. A line is released at least one cycle after the entries that hold its data (the close counts are
registered, and every entry with data of a line is allocated before the read that closes it, since a
source read that passes a held reference read closes no line), so a mark is never set and cleared in the
same cycle. The mend is ``eco/order_release.patch``, applied after ``eco/replay_count.patch`` to the copy of
the sources that releases 1.1 to 1.4 read. Release 1.0 keeps the table.

3 Runs
======

The release run started at 08:48 from a fresh clone of commit 1698fcd with an empty build folder, with
``make -j2 signoff``: the derivative and then release 1.1 as one chain, the 1.25 GHz grade and then its
low-power revision as a second. It stopped after 2 h 45 min, at 11:33, with four levels signed off and two
of the project's checks failed:

- The derivative's gating check read the low-power revision's routed netlists, which were not built yet::

      macro_gates: missing input build/1250lp/top/6_final.v

  With ``GRADE=3to1`` the check had always read ``build/1250lp``, so in run r26 it checked release 1.3's
  netlists, not the derivative's. Commit 2922487 makes it read the level that is checked.
- The grade's port-register arrival check failed at SS on every interface (section 5)::

      clock_arrival: FAIL slow slice_inputs mean arrival 427.2 ps is +19.4 ps from the reference's 407.8 ps, over 10.0 ps

The clone was brought to commit 2922487, which changes only the gating check, and the rest ran in the same
build: ``make -j2 signoff-1.1 signoff-1250lp`` from 11:40, and ``make GRADE=3to1 check-gates
floorplan-check abstract-top`` beside it, which passed at 12:09 with the gating check on the derivative's
own netlists (12 runs on the RTL and 12 on the routed netlists, no fault). ``make eco-final`` was started
by hand at 12:41, while the second make held both its job slots with the revision's sign-off and checks,
so that the ECO's layout stage did not wait for them.

Sign-off now takes much longer than in run r26: a top's sign-off ran 1 h 50 min to 1 h 55 min (mutants
66 min, DRC 77 min, and the timing audits of the clocks, sdc, constrained and exceptions items 115 min,
single-threaded), against about 20 min for a top's items then. Every top's sign-off of this run ran beside
one other and beside the project's checks. Memory stayed under 30 GB used.

4 Sign-off
==========

The following table gives each level. Setup is at SS and hold at FF, both with 5% OCV, and power is at the
workload with the SRAMs' stated power (estimates).

======================  ===========================  ==========  ==========  ==========  ================
Level                   Configuration                Setup       Hold        Power       Verdict
======================  ===========================  ==========  ==========  ==========  ================
Lane, derivative        ``nce_lane_3to1.toml``       +50.9 ps    +7.9 ps     26.0 mW     PASS, 27 passed
Top, derivative         ``nce_top_3to1.toml``        +4.4 ps     +6.8 ps     157.3 mW    PASS, 29 passed
Lane, 1.25 GHz          ``nce_lane_1250.toml``       +42.6 ps    +7.6 ps     33.4 mW     PASS, 28 passed
Top, 1.25 GHz           ``nce_top_1250.toml``        +1.2 ps     +7.2 ps     207.2 mW    PASS, 30 passed
Lane, 1.125 GHz         ``nce_lane.toml``            +40.6 ps    +7.9 ps     30.5 mW     PASS, 28 passed
Lane, low-power         ``nce_lane_1250lp.toml``     +31.1 ps    +7.5 ps     27.0 mW     PASS, 28 passed
Top, 1.125 GHz (ECO)    ``nce_top_eco.toml``         running     -           -           not ended at landing
Top, low-power          ``nce_top_1250lp.toml``      +6.6 ps     +7.2 ps     158.0 mW    PASS, 30 passed
======================  ===========================  ==========  ==========  ==========  ================

The lanes are those of run r26: their RTL, constraints and flow did not change, and their figures are the
same to the digit. Every top carries the marks, and each passed its bench (the replay run with the new
cases among its 12 runs), coverage (1,272 of 1,272 lines, 561 of 562 branches), mutants (30 of 30, control
19 of 20 with mutant 100 surviving, as before), equivalence and RTL items.

5 The grade's port-register arrivals
====================================

The grade keeps each interface's mean clock arrival at the port registers within 10 ps of release 1.1's.
Its routed top gets a BUFx4 ahead of the clock root, the root made RVT and the coherence registers' leaf
buffers made RVT, which had set the arrivals of run r21 at -9.9 to +5.2 ps at SS. On the top with the marks
the same stage put them late, as the following table gives (means against release 1.1's, run r27's
arrival check).

================ =============== =============== ================== ==================
Interface        SS, root RVT    FF, root RVT    SS, root LVT       FF, root LVT
================ =============== =============== ================== ==================
Slice inputs     +19.4 ps        +1.1 ps         +7.9 ps            -2.1 ps
Slice outputs    +10.5 ps        +5.4 ps         -1.0 ps            +2.2 ps
Coherence inputs +14.2 ps        +3.1 ps         +2.6 ps            -0.1 ps
Mesh inputs      +15.7 ps        +4.6 ps         +4.2 ps            +1.4 ps
Mesh outputs     +18.1 ps        +5.6 ps         +6.6 ps            +2.4 ps
Spine inputs     +14.3 ps        +7.1 ps         +2.8 ps            +3.9 ps
Spine outputs    +13.4 ps        +7.2 ps         +1.9 ps            +4.0 ps
================ =============== =============== ================== ==================

The misses at SS, 10.5 to 19.4 ps, and those at FF, 1.1 to 7.2 ps, were about 15 and 5 ps too late, about
what the root's RVT flavour adds (about 10 and 3 ps) and a little more. Two development layouts of the
grade's top, made from the release build's inputs with only the root's final flavour changed, were routed and
given the clock and arrival checks: with the root left LVT (the last two columns) and with it made SLVT
(-7.5 to +1.4 ps at SS, -3.8 to +2.3 ps at FF). Both pass. Commit 93e3161 keeps the root LVT, which changes
no other cell of the tree. That layout has passed the clock and arrival checks only; it has not been signed
off, nor has its flat timing been checked. The release 1.2 top that run r27 signed off is the one with the
RVT root, whose arrivals miss the window.

6 Checks
========

The project's checks on the routed layouts of this run, other than the arrival check above, passed as the
following table gives.

===================================  ======================================  ======================================
Check                                Derivative                              1.25 GHz grade
===================================  ======================================  ======================================
Scan shift                           8 of 8 lane chains, 40 of 40 flat       8 of 8, 40 of 40
Four-state run                       no unknown control output               no unknown control output
Cell mix                             hold buffers lane 3.76%, top 4.25%,     lane 2.88%, top 3.79%, flat 3.26%;
                                     flat 3.97%; SLVT 12.71%, 10.81%,        SLVT 14.20%, 9.49%, 12.36%; lane
                                     11.96%; lane utilization 52.66%         utilization 51.85%
Clock, flat, SS                      insertion 415.2 to 480.0 ps, skew       387.4 to 435.6 ps, skew 48.2 ps,
                                     64.8 ps, lane latency 192.0 ps          lane latency 178.2 ps
Clock, flat, FF                      241.2 to 272.6 ps, skew 31.4 ps, lane   226.7 to 253.2 ps, skew 26.5 ps,
                                     latency 113.6 ps                        lane latency 107.5 ps
Flat timing, func                    +16.3 ps setup at SS, +6.9 ps hold at   +5.5 ps setup at SS, +7.3 ps hold
                                     FF                                      at FF
Flat timing, shift                   +6,566.2 ps setup at SS                 +6,619.7 ps setup at SS
Scan enable, flat, shift period      +4,905.3 ps setup at SS, +61.8 ps hold  +5,043.6 ps setup at SS, +32.4 ps
                                     at FF; no SE pin untimed                hold at FF; no SE pin untimed
Gating check                         12 runs on the RTL and 12 on the        (not gated)
                                     derivative's routed netlists
Floorplan check                      lane 10,042 and top 9,598 rules; top    (not run on the grade)
                                     spares 1.23% of 53,585 placed cells,
                                     farthest site 24.6 um
===================================  ======================================  ======================================

The derivative's top clock arrives about 80 ps later than in run r26 (latest sink 480.0 ps against
398.3 ps, lane clock pins 255.7 to 264.4 ps), within the 595 ps limit; the cause was not analysed. The
derivative has no arrival window, and its chip takes the means that its hand-off gives (integration notes,
section 13).

The low-power revision's checks passed as the grade's did (flat timing +13.0 ps setup at SS, +7.4 ps hold
at FF; insertion 368.6 to 429.0 ps at SS, skew 60.4 ps; 40 of 40 chains; hold buffers lane 3.07%, top
3.97%, flat 3.45%), but its port-register arrival check failed at SS: slice inputs +10.6 ps, slice outputs
+11.1 ps, coherence +16.4 ps, mesh inputs +13.8 ps and mesh outputs +14.7 ps from release 1.1's (FF up to
+9.2 ps). Its make stopped there, so its gating check on the routed netlists did not run. No fix was tried
for the revision: its clock stage swaps interface leaf buffers to RVT, and the mesh interfaces, which it does
not swap, come late as well.

7 The ECO of release 1.1
========================

Release 1.1 takes the marks in its ECO on the routed top of release 1.0, with REPLAY_COUNT, as one patch
of the netlist. The plan of this run, which ``make eco-repeat`` rebuilt byte for byte under hash seeds 1 and
2 (8,326 lines of edits), is given in the following table with the result.

=======================================  ==========  ==========================================================
Figure                                   Plan        Result
=======================================  ==========  ==========================================================
Registers added                          97          not read
Gates copied, inverters added            789, 61     not read
Registers removed                        28          not read
Cells of 1.0 removed                     381         not read
Sinks changed                            150         -
Nets rerouted                            1,424       not read
=======================================  ==========  ==========================================================

The 97 registers are REPLAY_COUNT's 32 and its strobe and the 64 marks. The 28 registers removed are the
four slots' lanes, release slots and valid bits of the table. ``eco_except`` found the 381 removed gates and
97 added registers of the plan under the configuration's exceptions, and its failing input was caught.
The ECO's layout stage, fill and GDS ran. Its sign-off (``signoff/nce_top_eco.toml``) had run 1 h 50 min
and had not ended when this record was written, so the result column, the project's checks on the ECO'd top
(``make signoff-checks``) and its views (``eco-abstract``) are not given here. The partial sign-off of a
development build of the same patch passed the frozen, equiv, rtl, gatesim, structure and slack items
(+29.4 ps setup, +8.1 ps hold); that is not a sign-off.

8 Not run
=========

- Release 1.1's ECO'd top: sign-off not ended, checks and views not run (section 7).
- The low-power revision's gating check on its routed netlists, and an arrival fix for it (section 6).
- Sign-off and flat timing of the grade's top with the LVT root (section 5).
- Hand-off of any release, pictures of the new layouts, DRC draws beyond sign-off's own, and CI on a fresh
  clone of this commit.
