===============================
r06: lane sign-off, runs 1 to 3
===============================

The lane was taken through the clock tree, routing, GDS and its timing views, and the whole sign-off ran three times.
The first two failed on the layout; the third failed only on configuration items.

==============================  ============  ============  ============
Figure                          Run 1         Run 2         Run 3
==============================  ============  ============  ============
Setup slack SS (ps)             +51.6         +41.4         +72.3
Hold slack (ps)                 +4.2          +7.6          +7.0
Clock latency (ps)              202.0         217.3         217.4
Clock skew (ps)                 36.2          25.9          18.7
Utilisation (%)                 48.0          48.2          47.9
Placed cells                    24,107        24,091        23,530
==============================  ============  ============  ============

Cause and fix, run 1 to run 3:

- Four inputs, then four ``lin_data`` bits, reached gates without a port buffer (electrical). Every input now gets a
  buffer first, and each scan chain leaves through its own buffer.
- The constraints hold ``scan_en`` constant, so repair did not see its buffer tree and area recovery shrank it past
  the slew limit. The flow now times ``scan_en`` as an input against its 0.300 ns budget during repair.
- Hanging each SRAM clock pin on a register leaf raised 26 clock pins to 61.7 ps of slew at TT. Each SRAM now gets a
  copy of the nearest leaf driver, and the worst clock slew fell to 33.5 ps.

Run 3 passed placement, routing, drc, lvs, grid, macros, slack, clocks, electrical, sdc, constrained, exceptions,
equiv, rtl, parasitics, corners, structure, crossings, size and design. Bench, coverage, mutants, gatesim, power and ir
stopped because the top's testbench around the lane needed the register-file models (since added to the lane's
configuration), and record had no row yet. These were not judged in this run.
