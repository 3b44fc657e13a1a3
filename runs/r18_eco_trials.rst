=================================
r18: REPLAY_COUNT ECO, trials
=================================

Run r18 brought the REPLAY_COUNT change onto the routed top of release 1.0 and is made of the trials that
shaped the ECO stage. The start was the 1.0 top of this session's clean build, whose routed DEF and
netlists are those of run r17. Each trial ran the ECO from that database, with the flow's own timing at
the end, and the later ones ran the sign-off items that the trial changed.

The router's own netlist update
===============================

The router can bring a new netlist into a routed design by itself. Given the netlist synthesized from the
patched RTL, it paired the registers by name but gave 15,951 scan flops back their plain kinds, removed
4,955 cells, moved 7,907 and changed the pins of 25,854 nets, because the synthesized netlist has no scan
and no repair buffers. It does not serve a frozen start, and the patch is computed by the project's own
script (tools notes, section 6).

Matching the cones
==================

Synthesis of the patched RTL is not the synthesis of 1.0 with a few gates more: 13,693 register inputs
differ in structure between the two netlists although their functions are unchanged. Numbering nets by
structure alone therefore left most of the new cones unmatched, and the patch copied 608 gates, 346 of them
for the re-read strobe alone, whose issue condition the new synthesis had built differently. Pairing the
remaining nets by their values on 4,096 shared random patterns, with the same sources read, brought that to
186 gates, and the strobe then takes the routed issue condition through one inverter.

Random values alone are no proof. Sign-off's equivalence found the 32 counter registers wrong twice, in
trials 4 and 7, the second time with a bar on nets whose value is nearly constant. A pair now stands only
on the whole truth table of its sources where it reads 20 or fewer, and on ABC's combinational equivalence
check beyond. Of 41 candidate pairs 24 were refuted, and one, the issue condition with 311 sources, was
proved by ABC.

=======================================  ========  ========  ========
Patch                                    Copied    Paired    Removed
=======================================  ========  ========  ========
Structure only                           608       0         51
Structure and random values              186       26        50
Values with a bar on constant nets       185       18        54
Proved pairs (release candidate)         187       17        54
=======================================  ========  ========  ========

Trial layouts
=============

The trials and what each changed are given in the following table. Slack is the flow's own at SS after
its final extraction, where release 1.0 reads +22.9 ps.

==  =================================================  =========  ==================================================
No  Trial                                              Setup SS   Cause and fix
==  =================================================  =========  ==================================================
1   First patch, one repair at placement               -75 ps     The new read-data inputs of bits 31 to 0 sat behind
                                                       (placed)   the full-queue compare of ``done``. The patch
                                                                  qualifies the read data by an equal term without it
2   Read term changed                                  -31.4 ps   The 33 new scan enable pins, hung on a leaf of the
                                                                  enable tree, slowed the old registers on it. They
                                                                  take a copy of that leaf's driver, and inputs on a
                                                                  branch of a reset or enable tree move to the
                                                                  nearest equal branch
3   Enable driver copied, nearest branches             -8.4 ps    The counter's clear gate drove all 32 bits from a
                                                                  slow reset branch. A second repair runs on the
                                                                  extracted wires of the new nets
4   Second repair                                      +12.7 ps   Sign-off's frozen item found 6 start cells moved by
                                                                  one or two sites, and its equivalence the 32
                                                                  counter registers wrong. Nets whose value is
                                                                  nearly constant are no longer paired, start cells
                                                                  are fixed during legalization, and the stage stops
                                                                  if one moves
5   Nearly constant nets copied, start fixed           stopped    The stage stopped twice: the router's repair moves
                                                                  cells for shorter wires by default, and its sizing
                                                                  pushes neighbours aside. Its cell moves are turned
                                                                  off and start cells are fixed during repair too
6   Repair without cell moves, 4 threads               +8.8 ps    No start cell moved
7   The same with the final patch, 6 threads           +15.6 ps   Sign-off's equivalence still found the counter
                                                                  wrong, and its parasitics item 73 nets open: the
                                                                  second repair's legalization had moved new cells
                                                                  under their wires. Pairs are proved, and the nets
                                                                  of new cells that a repair moves or sizes are
                                                                  routed again
8   Proved pairs, 4 threads                            +9.0 ps    Release candidate (run r19)
==  =================================================  =========  ==================================================

The flow's figures depend on its thread count, which the release run keeps at its default of 4. Trial 6 had the clock figures of release 1.0 unchanged (insertion 420.5 ps at SS and 249.3 ps at
FF, skew 45.0 and 28.4 ps, lane latency 189.6 and 109.4 ps per copy), and its 40 top chains and 8 lane
chains shifted through.

Not run
=======

The DRC item was left out of the trial sign-offs, which ran only the items that a trial changed. The
synthesis tools' own equivalence rule for the top, run on trial 4's wrong netlist against the patched RTL,
gave no answer after 17 minutes (exit 2: without a named reset it found no relation between the
registers), so it was not used further. Sign-off's equivalence item is the proof of the ECO.
