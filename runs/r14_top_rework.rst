===========================================
r14: top rework, sign-off and flat checks
===========================================

The top was rebuilt on the narrowed lane of run r13 and the RTL of run r12, with a new upper grid, register
files on a different placement grid, each lane's scan ports under the lane, output port buffers, and scan
chains grouped by clock net. Trials ran from the top's synthesized netlist to routing in about seven minutes
each, so every change below was judged on a routed layout.

Trials
======

The trials are listed in order. Slack is the flow's own figure after routing, at SS for setup and FF for hold,
with the worst endpoint named where it decided the next step.

======  =====================================================  ==========  ======  =========  ==========
Trial   Change                                                 Setup       Hold    Router     Hold cells
======  =====================================================  ==========  ======  =========  ==========
r11     Layout of runs r09 and r11                             -84.8       +8.2    781        11.38%
1       M7 straps, SRAM grid, scan pins, port buffers, site    -95.7       +4.0    242        -
        grid for the register files (lane of r10)
2       Register files 42 nm past an M5 track, pins clear of   -11.6       +7.9    0          -
        the M5 straps, token head registered
3       Lane of r13 (6.0 to 1)                                 +30.6       +7.2    0          10.72%
4       Hold cells freed for hold repair                       +19.5       +9.0    0          7.42%
5       Scan chains grouped by clock net                       +14.1       +8.2    0          4.64%
6       M8 and M9 at a 6 um pitch, centre straps on SRAMs      +27.8       +9.3    0          4.03%
======  =====================================================  ==========  ======  =========  ==========

Trial 1 left 172 of its 242 router violations at the west edge of ``u_dq.u_desc_hi``, whose origin lay 36 nm
past an M5 track, while ``u_desc_lo`` at 42 nm past a track had few. Both register files now stand 42 nm past a
track. Its worst path ran from ``u_lines.ctok_rd`` through the token select into ``u_cpl.mismatch`` (run r12).
In trial 2 only the outer lanes' functional ``scan_out`` missed, which the lane's tighter budget of run r13
mended. Trial 4 was not taken, because grouping the chains (trial 5) removed more hold cells without a change
of cell list. In trials 3 and 5 the worst setup endpoint is ``scan_en`` into a clock gate, which sign-off holds
constant in both modes.

Hold buffers
============

Most of the top's 15,005 hold cells of trial 3 sat on scan paths, 6,560 of them ahead of the ``SI`` pins of the
write collector. Registers behind a clock gate are clocked about 50 ps after free ones, and a chain stitched by
location stepped between the two at nearly every register:

::

    260.50 ^ u_slice.u_collect.g_lane[1].g_beat[3].u_beat.q[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -54.75   slack (VIOLATED)

Each strip of a top chain now takes the registers of one clock net together, in order of the nets' mean
height. The lane keeps its chains by location, at 4.33% of its cell area.

Upper grid and static drop
==========================

The first sign-off of the reworked top (trial 5's layout) passed routing, LVS, port buffers and both setup
items that had failed in run r11, and failed only where ``signoff/pending`` still named those fixed items,
and on static drop: 2.17% on VDD and 2.73% on VSS against 2.0%. It was stopped during DRC once the drop was
known. The drop analysis writes its branch currents,
and they showed each lane's current entering at the lane's centre on every supply strap, then running along
M7 and for up to 12 um along M8 to the nearest M9 strap:

::

    M6 230.397,65.313 -> M6 230.897,65.313        4.18 mA
    M7 230.897,64.780 -> M7 230.897,65.313        5.00 mA
    M8 231.131,64.468 -> M8 243.259,64.627        2.45 mA

M8 and M9 carry no signals, so both went from a 20 um to a 6 um pitch, and the SRAMs got the centre pair of M7
straps that the lanes already had. The sign-off of this layout reads 1.76% on VDD and 1.02% on VSS. The worst drop is now on the
rails just north of the translator's SRAM, where the SRAM's grid cuts the core's M5 straps for about 40 um.

Sign-off
========

The whole sign-off of the final layout ran with ``--record`` and an empty ``signoff/pending``. It ends
``SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, and its verdict
lines are in ``runs/excerpts/nce_top_signoff.txt``. Its DRC item ran the deck on 201 of the die's 1,001
windows, drawn at random, and found nothing beyond the 15 rule classes that stock blocks also break.

=============================  ============================  ============================
Figure                         r11                           r14
=============================  ============================  ============================
Die                            854.98 x 114.75 um            767.448 x 127.98 um
Placed cells, top              68,021                        60,872
Setup slack, SS                -76.7 ps                      +56.6 ps
Hold slack, FF                 +8.2 ps                       +9.2 ps
Clock latency                  398.7 ps                      404.7 ps
Clock skew, top registers      42.5 ps                       38.2 ps
Port-register skew             -                             22.8 ps
Router violations              757                           0
LVS shorts                     8                             0
Static IR drop, VDD and VSS    3.44%, 3.08%                  1.76%, 1.02% (estimate)
Power, workload                190.3 mW (estimate)           192.3 mW (estimate)
Mutants caught                 97% all, 90% control          97% all, 90% control
Coverage                       100% lines, 99.8% branches    100% lines, 99.6% branches
=============================  ============================  ============================

Three mutants survive, as in run r11: the constant of ``fetch_age`` in the descriptor queue, ``closing`` stuck
at 1 in the completion unit's record fields, and the lane 3 prefetch of the next line. They stay listed as
survivors and need better tests.

Flat checks
===========

The project's checks ran on the final layouts of both levels (``make checks``). Their figures are in
``runs/excerpts/checks_*.txt``.

=============================  ==========================  ===========
Figure                         Value                       Limit
=============================  ==========================  ===========
Flat setup, func, SS           +29.5 ps                    0
Flat hold, func, SS and FF     +24.2 ps, +8.3 ps           0
Flat setup and hold, shift     +6,060.6 ps, +8.3 ps        0
Insertion delay, flat          382.0 to 427.3 ps           595 ps
Skew, flat                     45.3 ps                     100 ps
Lane latency, each copy        186.6 ps                    one figure
Hold cells, lane/top/flat      4.33%, 4.03%, 4.21%         10%
SLVT, lane/top/flat            10.30%, 11.02%, 10.58%      28%
Scan chains shifted            40 of 40 (8 of 8 in lane)
Unknown control outputs        0 of 601 cycles             0
=============================  ==========================  ===========

The lane's hold slack of 7.9 ps alone is 8.3 ps in the flat run, so the flat run did not lose the margin that
a block can lose there.
