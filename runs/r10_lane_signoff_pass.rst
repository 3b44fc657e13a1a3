==============================
r10: lane sign-off, whole run
==============================

The lane layout of r08 was signed off again after the configuration fixes of that run: the testbench around the
lane runs all twelve runs, the top's register files are named among the macros, and the staging-budget assertions
wait for the reset port. The layout, its views and its parasitics are those of r08.

The run ends ``SIGNOFF PASS nce_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
record``. Its figures went into ``runs/signoff.csv`` with ``--record``, and the verdict lines are in
``runs/excerpts/nce_lane_signoff.txt``.

=============================  ===============
Figure                         Value
=============================  ===============
Setup slack, SS                +50.0 ps
Hold slack, worst corner       +9.7 ps
Clock latency                  200.4 ps
Clock skew                     18.8 ps
Port-register skew             9.9 ps
Clock slew, TT                 36.3 ps
Utilisation                    52.85%
Static IR drop                 0.32% (estimate)
Power, workload                31.0 mW (estimate)
Mutants caught                 90% all, 100% control
Coverage                       100% lines, 100% branches
=============================  ===============

Only this level is signed off. Flat timing across both levels and the top's own run are recorded in
``r11_top_signoff.rst``.
