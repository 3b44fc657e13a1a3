==================
r19: release 1.1
==================

Run r19 is the release run of release 1.1: a fresh clone of commit b57eecd with an empty build folder,
``make -j2 signoff`` and then ``make handoff``. It built both levels of release 1.0 from their RTL, made the
REPLAY_COUNT ECO on the routed 1.0 top (run r18 gives its trials), signed off the lane and the ECO'd top with
``--record`` and ran the project's checks on the ECO'd layout. ``make -j2 signoff`` ran from 13:06 to 14:30.

``make handoff`` then failed in its last step: the manifest checked the engine's GDS and DEF against the 1.0
top's build folder, which the ECO's sign-off does not hash (``sign-off of the top recorded no
build/top/6_final.gds``). Commit c991464 takes the top's build folder as an argument. It was pulled into the
same checkout, which changes no input of any stage, and ``make handoff`` ran again and passed. The sign-off
of the 1.0 top and the further DRC draws ran afterwards on the same build folder, as the sections below give.

Sign-off
========

Both sign-offs ran whole. The verdict lines are in ``runs/excerpts/r19/nce_lane_signoff.txt`` and
``runs/excerpts/r19/nce_top_eco_signoff.txt``, and the items of the ECO's ``frozen``, ``goals`` and ``ir``
checks in ``runs/excerpts/r19/nce_top_eco_items.txt``:

::

    SIGNOFF PASS nce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed, 339 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 227, with no bound
            note: nets_rerouted = 506, with no bound
    SIGNOFF PASS nce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's figures repeat those of run r17 (+40.6 ps setup at SS, +7.9 ps hold at FF, 30.5 mW), and
``--record`` left its rows of ``runs/signoff.csv`` unchanged.
Its mutants item caught 30 of 30 mutants, and 20 of 20 in control logic, with the lane's second bench; the
design's own bench alone catches 27 of 30 (90.0%) and 20 of 20, which is the figure that would bind at a
release. The ECO'd top's mutants item caught 30 of 30 over all modules and 19 of 20 in control logic on the
patched RTL. The survivor is mutant 101, the completion unit's record fields loaded in every cycle, which
``make check-fields`` proves equivalent.

The frozen item
---------------

The ECO's configuration (``signoff/nce_top_eco.toml``) starts from the routed 1.0 top's DEF and keeps its
outline, pins, pin order, ports, placement and clock tree and its M8 and M9 layers:

::

    frozen: pass, 339 s
      outline        pass  0 changes
      pins           pass  0 changes
      pin_order      pass  0 changes
      ports          pass  0 changes
      placement      pass  0 changes
      clock_tree     pass  0 changes
      layer/M8       pass  0 changes
      layer/M9       pass  0 changes
      listed         pass  0 frozen.except names that match no change
      note: placement: frozen.except allows 54 changes
      note: clock_tree: frozen.except allows 36 changes

The 54 placement changes are the removed gates of the old read-data multiplexer and the 36 clock-tree changes
are the 33 new registers and the 3 copies of leaf drivers, each listed under ``except`` with its reason.

Plan against result
===================

The plan is written by the netlist patch from the synthesis of the patched RTL before the layout stage runs
(``runs/excerpts/r19/eco_plan.txt``). The stage's own figures come from its report, and sign-off's from the
frozen item, which compares the final DEF with the 1.0 DEF.

=================================  ==========  ==============  ==============
Figure                             Plan        ECO stage       Sign-off
=================================  ==========  ==============  ==============
Registers added                    33          33              -
Gates copied, inverters added      187, 2      189             -
Clock buffer copies                0           3               -
Scan-enable buffer copy            0           1               -
Repair cells                       0           1               -
Cells added                        222         227             227
Cells removed                      54          54              54
Cells of 1.0 moved                 0           0               0
Cells resized or moved, new        0           60 and 4        -
Cells of 1.0 resized               0           0               0
Nets rerouted                      354         374             506
Fill cells removed                 -           3,514           -
=================================  ==========  ==============  ==============

The five cells over the plan are the clock-buffer copies, the scan-enable copy and one buffer of the
second repair. The repairs moved or resized 60 and then 4 of the new cells, which the frozen item counts as
added, and no cell of release 1.0. Sign-off counts 506 rerouted nets against the stage's 374, because the router
also rewired neighbouring nets whose wires it moved; the stage counts only the nets that it released for
routing.

Timing before and after
=======================

Slack in ps, release 1.0 from run r17 and release 1.1 from this run. The top's figures are sign-off's, timed
with the lanes' views, and the flat figures are the project's check across both levels.

=====================  ============  ============  ============  ============
Check                  SS setup      SS hold       FF setup      FF hold
=====================  ============  ============  ============  ============
Lane, r17 and r19      +40.6         +24.1         +127.2        +7.9
Top, r17               +35.1         +25.3         +220.7        +8.0
Top, r19               +25.2         +25.3         +218.6        +7.1
Flat, r17              +25.2         +24.2         +223.4        +5.7
Flat, r19              +9.0          +24.2         +222.3        +4.6
=====================  ============  ============  ============  ============

The worst setup path of the ECO'd top, in sign-off and in the flat check, is the ECO's own: from the re-read
strobe ``u_order.reread`` through the counter's increment, a chain of 15 AND gates that synthesis built, to
``u_dq.u_regs.replay_count[30]``. Sign-off reads +25.2 ps on it with its own extraction and the flat check
+9.0 ps with the flow's, as the flow's final report did (+9.01 ps). The strobe's register sits at the late
end of the top's insertion range (415.5 ps at SS) and the counter's at the early end. The worst path of
release 1.0 that follows reads +31.0 ps in sign-off. The worst hold path at FF, into ``u_slice.rsp_data_q[28]``
from its port, reads +7.1 ps against +8.0 ps in run r17; its cells are unchanged, and the difference was not
traced further.

IR drop and power
=================

The static drop is 0.93% on VDD and 1.02% on VSS at the top, as in run r17, and 0.34% in the lane. The engine
draws 187.5 mW at the workload (187.4 mW in run r17), 109.3 mW of it in the 16 SRAMs: 57.4 mW at their clock
pins, 48.0 mW for the 3.0 mW a macro that sign-off adds, and 3.8 mW at their other pins and in leakage. This
record first gave 155.7 mW, the top's macro power, in which each lane counts as a macro (corrected in run
r22). All are estimates on the SRAMs' typical-only views.

Project checks
==============

``make signoff`` ran the project's checks on the ECO'd top with the lane (``runs/excerpts/r19/checks_*.txt``).

=================================  ===========================  ===========================
Figure                             Value                        Limit
=================================  ===========================  ===========================
Flat setup, func, SS               +9.0 ps                      0
Flat hold, func, FF                +4.6 ps                      0
Flat setup / hold, shift           +6,006.4 / +4.7 ps           0
Insertion delay, SS / FF           420.5 / 249.3 ps             595 ps
Skew, SS / FF                      45.0 / 28.4 ps               100 ps
Lane latency, every copy           189.6 ps SS, 109.4 ps FF     one figure
Hold buffers, top / flat           4.89% / 4.56% of cell area   10%
SLVT share, top / flat             10.16% / 10.24% of cells     28%
Lane utilization                   52.87%                       53%
Channels, west / east / spine      8.65 / 8.65 / 8.64 um        12 um
Scan chains shifted through        40 of 40, 8 of 8 in a lane   all
Chain with the new registers       chain 3, 2,027 flip-flops    -
Unknown control outputs            0 cycles of 601              0
Case D5, cycles in the state       274, read order held         at least 1
=================================  ===========================  ===========================

The clock figures equal those of run r17: the 33 new registers lie within the top's insertion range (379.0 to
420.5 ps at SS), and the top's sinks are 15,991, 33 more than in run r17. Chain 3 grew from 1,994 to 2,027
flip-flops, with the new registers stitched after ``u_dq.u_regs.desc_hi[3]``.

Hand-off
========

``make handoff`` wrote 91 files into ``build/handoff``, the engine's from the ECO'd top, and read them back in
fresh timing sessions, one corner each (``runs/excerpts/r19/handoff_readback.txt``, and the manifest's head in
``handoff_manifest_head.txt``):

::

    view  corner check          read-back  reference     diff  verdict
    top   ss     setup               25.2       25.2     +0.0  ok
    top   ss     hold                25.3       25.3     +0.0  ok
    top   ff     setup              220.2      218.6     +1.6  ok
    top   ff     hold                 8.0        7.1     +0.9  ok
    flat  ss     setup               25.2       25.2     +0.0  ok
    flat  ff     hold                 7.9        7.1     +0.9  ok
    handoff_compare: PASS

The lane's read-back equals run r17's. At FF the plain timing session reads the top 0.9 ps more hold and 1.6
ps more setup than sign-off, where run r17 read 0.9 ps less setup and the same hold. The manifest names the
engine views as those of the ECO'd top. It marks the tree dirty because ``--record`` rewrites
``runs/signoff.csv``, which this record's commit takes in.

Lane mutants carried over from release 1.0
==========================================

The clean-checkout sign-off of release 1.0 left three lane mutants alive. Each now fails a rule of the lane's
ports (interface specification, section 11), which a checker (``tb/lane_port_check.sv``) holds in the lane's
second bench (``tb/nce_lane_tb.sv``), and which ``make check-lane-ports`` also binds into the top's bench:

- Mutant 9, ``event_op == OP_CRC`` stuck at 1 in ``event_crc`` (``rtl/lane/nce_lane.sv``), gives a CRC on a
  line that is no CRC32C. ``lres_crc`` must be 0 for every other operation, and the checker reports the first
  result of another operation that carries one.
- Mutant 21, the output clock gate's enable stuck at 1 (``rtl/common/nce_clock_gate.sv`` in ``u_out``), loads
  the output registers in every cycle. ``lout_data`` and ``lout_be`` must hold the last beat between valids,
  and they change in a cycle without ``lout_valid``.
- Mutant 27, ``command_slot[1]`` stuck at 1 in a slot gate's enable (``rtl/lane/lane_seq.sv``), writes the
  command of slot 12 into slot 14 too. The bench stages slots 14 and 15, holds their credits back and commands
  slot 12 again, and slot 14's result then carries a wrong CRC.

The lane's sign-off in this run caught all three, through its second bench (30 of 30), and
``make check-lane-ports-bad`` shows each mutant fail the checker. What remains is that sign-off does not count
a second bench at a release: with the design's own bench alone, 27 of 30 are caught (90.0%), which meets the
limit of 85% but leaves these three to the second bench.

Release 1.0 in the same build
=============================

After the hand-off, ``make -o signoff-lane signoff-1.0`` ran in the same build folder from 14:38 to 15:59,
beside the DRC draws below. ``-o signoff-lane`` kept the lane's sign-off, which had just passed in this build,
from running a second time; the 1.0 top's GDS, sign-off, checks and views took the 81 minutes. The 1.0 top's
sign-off used its own configuration (``signoff/nce_top.toml``), the released RTL and the 1.0 testbench, which
now holds the start-latency check:

::

    PASS  mutants      2 of 2 items passed, 2974 s
            note: survivor 101 (control): rtl/top/nce_cpl.sv:249: u_cpl.closing stuck at 1 as the condition ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its slack (+35.1 ps setup at SS, +8.0 ps hold at FF), power (187.4 mW) and area are those of run r17, and the
record item found its 15 figures as ``runs/signoff.csv`` holds them. The mutants item caught 30 of 30 over all
modules, mutant 17 among them, and 19 of 20 in control logic, the survivor being mutant 101. The project's
checks passed on the 1.0 layout with the figures of run r17 (flat +25.2 ps setup at SS and +5.7 ps hold at FF,
40 of 40 chains). The 1.0 top's abstract is byte for byte that of the ECO'd top. The excerpt is
``runs/excerpts/r19/nce_top_1.0_signoff.txt``.

DRC draws
=========

The sign-off DRC item runs the kit's deck on a fifth of the windows of 10 um that it draws at random, and
``--seed`` draws others. The draws were run with ``signoff run --only drc --seed N``, each with its own
``--out``, on the final layouts of this build, and each ended ``PASS``. The windows that a
draw checked are those of the clips left in its folder, which ``scripts/drc_windows.py`` reads
(``runs/excerpts/r19/drc_lane.txt`` and ``drc_top.txt``).

The draw favours dense windows: over 25 draws of the lane, some windows came once and others a dozen times.
The seeds were therefore chosen before they were run: for each seed, a run was started and stopped as soon as
its window clips were written, before the deck ran, and the next seed run to its end was the one that added
most windows not yet checked. Only draws that ran to their end count as checked.

Lane
----

The sign-off run's draw and 24 further seeds (13, 41, 322, 55, 608, 75, 326, 333, 321, 86, 24, 38, 97, 4, 50,
57, 349, 17, 18, 45, 87, 601, 603 and 212) ran to their end, each in 4 to 9 minutes on 4 to 12 cores, and
all passed. Together they checked all 180 windows of the lane. The last window, column 1 and row 10 (x = 9.5
to 18.9 um, y = 99.5 to 109.4 um from the lane's origin), came only in seed 212 of the 320 seeds whose
windows were listed.

Top
---

The top has 1,001 windows, and a draw takes 201 of them in 27 to 47 minutes on 4 to 7 cores. The windows
that matter most after the ECO are those that hold a cell added or moved since the 1.0 DEF: the ECO's cells
and the new fill lie in 17 windows, 13 of which the sign-off run's draw checked. Seed 5 was run first,
because its listed windows held the other four, and then the seeds that added most of the rest. Together
with the sign-off run's draw they checked 465 of the 1,001 windows, all 17 windows of changed cells among
them, and every draw passed:

=========  =======  ====  =========  =========
Draw       Windows  New   Checked    Verdict
=========  =======  ====  =========  =========
sign-off   201      201   201        PASS
seed 5     201      68    269        PASS
seed 8     201      50    319        PASS
seed 3     201      43    362        PASS
seed 9     201      40    402        PASS
seed 2     201      34    436        PASS
seed 10    201      29    465        PASS
=========  =======  ====  =========  =========

The other 536 windows of the top were not checked in this release. Windows where the router moved wires of
neighbouring nets without moving a cell are not told apart by this count.

Continuous integration
======================

``.ci/run`` ran on a fresh clone of commit b230a00 with an empty build folder and an empty home folder, and
passed in 18 minutes 22 seconds, beside two DRC draws of the top at 4 cores each. It applied the patch and ran
the testbench, coverage and mutants on the patched RTL, the lane's synthesis, placement and equivalence, the
early sign-off of the lane and of the ECO's synthesized top, the floorplan check, case D5, the record-field
proof, the lane-port check, and the checks' failing inputs, each of which was caught.

Not run
=======

The kit has no LVS deck and no antenna rules, so LVS traced metal and vias only and no antenna check ran. The
gate-level simulation ran without timing, as sign-off runs it. The synthesis tools' own equivalence rule was
not run on the ECO'd top (run r18), and sign-off's equivalence and RTL items are its proof.
