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
remaining nets by their values on 4,096 shared random patterns, with the same sources read, brought that
to 186 gates, and the strobe then takes the routed issue condition through one inverter.

=====================================  ========  ========
Patch                                  Copied    Removed
=====================================  ========  ========
Structure only                         608       51
Structure and values                   186       50
Final patch (read term, entropy bar)   185       54
=====================================  ========  ========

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
                                                                  counter registers wrong. A wide decode had been
                                                                  paired by value with another function of the same
                                                                  sources, so nets whose value has fewer than 64
                                                                  ones or zeros in 4,096 patterns are now copied.
                                                                  Start cells are fixed during legalization, and the
                                                                  stage stops if one moves
5   Entropy bar, start fixed                           stopped    The stage stopped twice: the router's repair moves
                                                                  cells for shorter wires by default, and its sizing
                                                                  pushes neighbours aside. Its cell moves are turned
                                                                  off and start cells are fixed during repair too
6   Repair without cell moves, 4 threads               +8.8 ps    No start cell moved
7   The same with the final patch, 6 threads           +15.6 ps   Candidate for the release run (r19)
==  =================================================  =========  ==================================================

The flow's figures depend on its thread count, which the release run keeps at its default of 4. Trial 6's layout had the clock figures of release 1.0 unchanged (insertion 420.5 ps at SS and 249.3 ps at
FF, skew 45.0 and 28.4 ps, lane latency 189.6 and 109.4 ps per copy), and its 40 top chains and 8 lane
chains shifted through.

Not run
=======

The DRC item was left out of the trial sign-offs, which ran only the items that a trial changed. The
equivalence check of the team's own tool on the ECO netlist (``make equiv-eco``) was started on trial 4's
wrong netlist and is recorded in run r19.
