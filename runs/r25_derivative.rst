===================================
r25: The 3 to 1 derivative, closure
===================================

Runs r24 and r25 lay out release 1.3's RTL in the 543.024 x 180.900 um strip of the 3 to 1 derivative
(specification, section 17) with ``make GRADE=3to1``, in a development build. Run r24 found the floorplan and
the top's closure steps below, and run r25 rebuilt both levels from the committed flow at commit 03b8169. Its
top's flow slack equals run r24's final one (+0.59 ps at SS), and the release run r26 repeats run r25's
figures from a fresh clone.
The build folders of both runs are not kept, so the report lines below are those of run r26's identical
stages.

Floorplan choices
=================

The lanes stay in one row, two on each side of the centre, because the outer lane reaches the centre only
through the inner lane's feedthrough. The three choices that the plan left open were settled as follows.

=====================  ============================================  ===============================================
Choice                 Taken                                         Reason
=====================  ============================================  ===============================================
Spine height           8.64 um, as in release 1.3                    It carries the trunk and the lanes' south pins
                                                                     as before, and the lanes' height has room
SRAM column side       Lane's outer edge, flush with the core's      The datapath and the 12 um pin channel then
                       west edge and south corner (mirrored)         face the inner edge with its 1,336 bus pins,
                                                                     and no strip narrower than a tap distance is
                                                                     left
Slice pin layers       M5 and M7 over the centre's north edge, one   At two tracks the 102.06 um edge gives 1,143
                       track apart                                   places clear of the straps for 1,173 pins
=====================  ============================================  ===============================================

The first lane was sized with release 1.1's cell growth of 16%, which gave a 98.712 um lane and a centre of
about 96 um. The routed lanes of release 1.3 and of run r24 hold 8.9% and 8.7% more cell area than the
synthesized netlist, so the growth was set to 12%, which gives the 97.254 um lane, 52.66% utilization with
the spare cells, and the 102.06 um centre.

The top's closure
=================

The ordering check (``u_order``), which limited release 1.3's top, limits the derivative's as well. At the
first placement its request FIFO held the last setup ends of the placement repair::

    2b | 479 | 20608 |  887 | ... |  -1.966 |  -1695.2 | 168 | u_order.g_fifo\[7\].u_request.q\[3\]$_DFF_P_/D
    4b | 600 | 20608 | 1016 | ... |   8.450 |   -633.8 | 103 | u_order.g_fifo\[8\].u_request.q\[1\]$_DFF_P_/D

Three attempts, each at a different cause, took the top from a setup miss to sign-off. The check's registers
are not anchored, and the coherent-write report pins stand on the centre's south edge next to it.

=====  ==============================================  ==============================================  =====================
No.    Cause                                           Fix                                             Effect
=====  ==============================================  ==============================================  =====================
1      At a placement density of 0.62 the placer       Lane growth 12% (centre 96 to 102.06 um) and    Check placed in the
       spread the ordering check and the translator    density 0.70                                    centre
       into the channels and the spine, up to 260 um
       away
2      The check's replay paths, 24 cells deep,        Global-route repair with a 10 ps setup margin,  Routed top -7.07 ps
       missed by 3.8 ps after detailed routing         then setup repair on extracted parasitics       SS, at the FIFO
3      The FIFO's capture registers sit behind clock   Scripted clock stage on the routed top: one     Flow +0.59 ps SS,
       gates, the pending registers do not. Their      BUFx2 at each of the 32 FIFO clock gates        sign-off +1.0 ps
       branches part five levels above the registers,  (``6_eco``)
       19 ps apart nominally plus about 23 ps of OCV
=====  ==============================================  ==============================================  =====================

The routed top's flow summaries before (``6_route``) and after (``6_eco``) the clock stage read::

    ss   setup  worst    -7.07 ps           ss   setup  worst     0.59 ps
    ss   hold   worst    16.62 ps           ss   hold   worst    23.63 ps
    ff   setup  worst   141.86 ps           ff   setup  worst   145.66 ps
    ff   hold   worst     6.06 ps           ff   hold   worst     7.76 ps

The top's tree has 10 levels, with path depths of 4 to 10 (``[INFO CTS-0017] Max level of the clock tree:
10``).

Results
=======

Both levels end ``SIGNOFF PASS`` in run r25's build, which was not a clean checkout. The following table gives
the figures. Power rests on the abstract SRAM models and is an estimate.

=====================  ===============  ===============
Figure                 Lane             Top
=====================  ===============  ===============
Setup, SS              +50.9 ps         +1.0 ps
Hold, FF               +7.9 ps          +7.2 ps
Power at the workload  25.98 mW         158.1 mW
Cell area              3,494.2 um2      10,299.9 um2
Wire                   287,922 um       865,611 um
Die                    16,753 um2       98,233 um2
=====================  ===============  ===============

Spare cells (floorplan check on the routed layouts, run r26, the same inputs): the lane has 21 clusters of 11
cells (231 cells, 32.8 um2, 1.13% of 20,459 placed cells, farthest row site 20.0 um), the top 60 (660 cells,
93.6 um2, 1.23% of 53,683, farthest 24.6 um). Run r24 gave the same figures.

Not run
=======

The project's checks on the routed layouts, the DRC draws and the hand-off were not run in runs r24 and r25.
They were run in the release run r26.
