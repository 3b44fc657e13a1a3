=====================================================
r16: grid fix, clock at both corners, clean checkout
=====================================================

Run r16 is one ``make -j2 signoff`` from a fresh clone of commit ca15d92 with an empty build folder, followed
by ``make handoff`` on its results. Against run r14 it has the outline goals in the sign-off limits, SRAM
grid halos that end midway between two rails, a clock check that reports every lane copy, the top's
registers and each interface at SS and FF, and the hand-off set. The RTL and the testbench are those of run
r14. The whole run took 131 minutes on 15 cores.

Top power grid
==============

The drop analysis of run r14 put the top's worst VDD drop, 12.3 mV (1.76%), at 346.5, 57.51 um, on the M2
rail just north of the translator's SRAM. The SRAM's grid cuts the core's M5 straps at its halo, 2 um beyond
the macro. There the strap ends fell within a via's reach of the next rail, and the grid generator left out
the via, so 43.2 um of that VDD rail was fed only from its ends. A scan of the grid for rail stretches without
a via found the same on 21.6 um of a VSS rail north of the descriptor register files. The longer VDD gap is
why VDD, not VSS, had the worst figure.

The halo north and south of each SRAM now ends at the nearest point midway between two rails, which the
floorplan step prints:

::

    pdn: fakeram7_64x256 halo 2.000 1.755 2.000 1.935
    pdn: fakeregfile_128x64 halo 2.000 1.755 2.000 1.905
    pdn: fakeregfile_64x64 halo 2.000 1.755 2.000 1.835

The same scan finds no unfed stretch longer than 10 um. Widening the halo instead was refused by the grid
generator, because the rows end at the full halo. The sign-off's drop items read:

::

    drop/VDD  0.92871 % (at most 2), 6.5 mV at u_cpl.u_records.u_macro (437.422, 22.56)
    drop/VSS  1.0244 % (at most 2), 7.17 mV at u_cpl.u_records.u_macro (437.422, 22.56)

The drop on the rail north of the translator's SRAM is now 3.2 mV on VDD and 3.7 mV on VSS. Both rails have
their worst point at the completion register file's supply pin, where the analysis draws the whole macro's
current. The figures rest on the SRAMs' typical-only models and are estimates.

=============================  ===========================  ===========================
Figure                         Run r14                      Run r16
=============================  ===========================  ===========================
Static IR drop, VDD            1.76%, TLB north rail        0.93%, completion RF pin
Static IR drop, VSS            1.02%, completion RF pin     1.02%, completion RF pin
Top placed cells               60,872                       61,950
Top hold buffers               4.03% of cell area           4.90% of cell area
Setup slack, top, SS           +56.6 ps                     +35.1 ps
Hold slack, top, FF            +9.2 ps                      +8.0 ps
Flat setup, SS / hold, FF      +29.5 / +8.3 ps              +25.2 / +5.7 ps
Router violations              0                            0
=============================  ===========================  ===========================

The narrower halos moved the placement, and the top took 1,078 more cells, most of them hold buffers. The
lane is unchanged and repeats run r13's figures exactly.

Clock at SS and FF
==================

The clock check times each corner in its own session on the routed layouts of both levels with sign-off's
parasitics. Every lane copy meets one latency, 189.6 ps at SS and 109.4 ps at FF, and the flat insertion delay
is 420.5 and 249.3 ps with 45.0 and 28.4 ps of skew, against 595 and 100 ps. The figures of each copy and of
each interface are in ``runs/excerpts/checks_clock.txt``, the specification (section 9) and the integration
notes (section 2). The check's bad input, a stand-in layout whose lane clock arrives late, fails on skew at both corners
(501.6 ps at SS and 252.8 ps at FF).

Sign-off
========

Both levels ran whole with ``--record``, and both passed with the outline goals met:

::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS nce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants item passed at 96.7% of all mutants and 90% of the control draw, with survivors 17, 101 and 103
as in run r14, because the testbench of run r15 was not yet on main. The DRC item ran the deck on 201 of the
top's 1,001 windows and 36 of the lane's 180. The other windows were not checked.

Not run
=======

The kit has no LVS deck and no antenna rules. The gate-level simulation ran without timing, as sign-off
runs it.
