=====================================
r13: lane narrowed to its SRAM row
=====================================

The engine's strip was 7.45 to 1 against the planned ratio of about six, because four lanes of 160 um and a
163 um centre give a strip of 855 um at a height of 115 um. The lane's width came from its SRAM row with pin
channels of 18 um, chosen after 10 um overflowed global routing in run r05. The lane was rebuilt with 12 um
channels and a core as wide as the row, at the same 53% utilization, and signed off again.

Trials
======

Both trials ran from the committed lane netlist to global route, and the narrower one to GDS. Global-route
congestion counts the tracks over capacity summed over edges, as the router reports it.

========================  ==============  ===============  ================  ==========  ============
Lane                      Core (um)       Channel          GR congestion     Router      SS setup
========================  ==============  ===============  ================  ==========  ============
Signed-off lane, r10      155.8 x 101.8   18 um            1,306             0           +50.0 ps
Trial, same aspect        143.8 x 110.4   14 um            1,231             -           -88 ps (GR)
Trial, row width          137.8 x 115.0   12 um            911               0           +38.9 ps
========================  ==============  ===============  ================  ==========  ============

The 12 um lane routed clean with the lower congestion, so it was taken. Its die is 142.074 x 119.340 um
(16,955 um2), and the strip becomes 767.45 x 127.98 um, 6.0 to 1 (run r14).

Functional scan_out budget
==========================

The first top trial on the new lane missed the functional budget of ``scan_out[8]`` by 11.6 ps and of
``scan_out[16]`` by 8.3 ps, although each lane's scan ports now sit under the lane. The path spent 257 ps
inside the lane after its register clock, which the lane's old 0.300 ns output budget allowed.

::

    231.04 ^ u_lane0/clk (nce_lane)
    688.64 ^ u_lane0/scan_out[0] (nce_lane)
    767.78 ^ port_buffer738/Y (BUFx4_ASAP7_75t_R)
    -11.63   slack (VIOLATED)

The lane's ``scan_out`` budget is now 0.640 ns, derived in the specification (section 11). At 0.680 ns the lane
itself missed by 8.1 ps on ``scan_out[6]``, and at 0.640 ns it met with +36 ps on that class.

Sign-off
========

The rebuilt lane ran the whole sign-off with ``--record``. It ends ``SIGNOFF PASS nce_lane: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record``, and its verdict lines are in
``runs/excerpts/nce_lane_signoff.txt``.

=============================  =========================  =========================
Figure                         r10                        r13
=============================  =========================  =========================
Die                            160.11 x 106.11 um         142.074 x 119.340 um
Utilization                    52.85%                     52.87%
Placed cells                   23,465                     23,587
Setup slack, SS                +50.0 ps                   +40.6 ps
Hold slack, FF                 +9.7 ps                    +7.9 ps
Clock latency L                200.4 ps                   199.8 ps
Clock skew                     18.8 ps                    16.4 ps
Port-register skew             9.9 ps                     9.7 ps
Clock slew                     36.3 ps                    33.9 ps
Static IR drop                 0.32% (estimate)           0.37% (estimate)
Power, workload                31.0 mW (estimate)         31.4 mW (estimate)
Wire length                    429 mm                     400 mm
Mutants caught                 90% all, 100% control      90% all, 100% control
Coverage                       100% lines and branches    100% lines and branches
=============================  =========================  =========================

The lane's hold slack at FF is 7.9 ps. Flat timing can be 4 to 6 ps worse inside a block than alone, so it is
judged again in the flat check of run r14.
