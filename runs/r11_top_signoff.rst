===============================================
r11: top sign-off and flat checks, first layout
===============================================

The whole sign-off of the top ran on the r09 layout, after the lane's passing run r10, and the project's own
checks ran on both routed levels. The verdict lines of the sign-off are in ``runs/excerpts/nce_top_signoff.txt``
and the checks' figures in ``runs/excerpts/checks_*.txt``.

The sign-off fails on these items:

=============================  =====================================================================================
Item                           Report line
=============================  =====================================================================================
slack, setup/func/SS           -0.077 ns, ``u_cpl.dinfo_rd[2]`` to ``u_cpl.crc_state[6]``, 77 of 33,404 endpoints
slack, output_setup/func/SS    -0.030 ns, ``u_lane0/scan_out[0]`` to ``scan_out[8]``, 3 endpoints
electrical, port_buffers       16 ports meet logic with no buffer between, ``scan_out[16]`` to ``scan_out[31]``
routing                        757 router violations and 206 shorts, most at the register files' pin edges
drc                            3,108 V6 spacing faults at the M6 to M7 grid vias, 287 M7 wider than 640 nm
lvs, shorts                    8 shorts, one of them VDD to VSS, at a register-file pin edge
ir, drop/VDD and drop/VSS      3.44% and 3.08% at ``u_cpl.u_records.u_macro``, against 2.0%
=============================  =====================================================================================

The run ends ``SIGNOFF FAIL nce_top (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack,
electrical, record``. It passes lock, size, structure, placement, design, grid, crossings, equiv, rtl,
coverage (100% lines, 99.8% branches), parasitics, corners, power (190.3 mW, estimate), bench, macros, gatesim,
exceptions, clocks (latency 398.7 ps, skew 42.5 ps at the top's own registers), constrained, sdc, mutants (97% of
30, 90% of 20 in control logic), levels and goals.

The project's checks on the same layouts gave the figures below. The four-state run covers the RTL and the
routed netlist.

=============================  ==========================  ===========
Figure                         Value                       Limit
=============================  ==========================  ===========
Flat setup, func, SS           -84.3 ps (TNS -2.95 ns)     0
Flat hold, func, SS and FF     +24.5 ps, +8.2 ps           0
Flat setup and hold, shift     +6,035 ps, +8.2 ps          0
Insertion delay, flat          365.6 to 419.6 ps           595 ps
Skew, flat                     54.1 ps                     100 ps
Lane latency, each copy        182.9 to 184.0 ps           one figure
Hold buffers, lane/top/flat    3.78%, 11.38%, 7.01%        10%
SLVT, lane/top/flat            11.27%, 5.56%, 8.87%        28%
Scan chains shifted            40 of 40 (8 of 8 in lane)
Unknown control outputs        0 of 601 cycles             0
=============================  ==========================  ===========

The next fixes, in order:

- The CRC fold gets a pipeline stage in the RTL. Synthesis already showed it at -219 ps on ideal clocks.
- The register files go back onto the plain site grid with a wider pin-access channel. The same floorplan on the
  site grid gave 175 router violations, against 781.
- The centre gets more straps over its SRAMs for IR drop, and the M6 to M7 grid vias get the cut pitch the
  deck wants, with M7 straps no wider than 640 nm.
- The outer lanes' ``scan_out`` get a top register or a buffered route for the functional budget, and the inner
  lanes' ``scan_out`` get port buffers.
