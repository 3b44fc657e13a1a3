===================================
r08: lane at 53% with SRAMs counted
===================================

The requirement's 53% lane utilization is counted as the plan's sizing counts it (4,200 um2 of cells and 4,670 um2 of
SRAMs in about 17,500 um2) and as the sign-off figure does: standard cells, taps and SRAMs over the core. Run r06 had
47.9% on that measure. The lane was shrunk by 9.6% of its core, from 116.91 to 106.11 um of height, keeping the 18 um
SRAM channels, with the sizing taking the routed cells' growth of 16% over the scan netlist.

Global routing had no edge over its real capacity; the tightest place was 112% of the adjusted capacity at the
reference and source SRAM pin edges, and 2.7% of the die was over 100% of it. Detailed routing ended with no
violation and no antenna fault.

==================  ============  ============
Figure              r06           r08
==================  ============  ============
Die (um)            160 x 117     160 x 106
Utilisation (%)     47.9          52.8
Placed cells        23,530        23,465
Setup SS (ps)       +72.3         +50.0
Hold (ps)           +7.0          +9.7
Clock latency (ps)  217.4         200.4
Clock skew (ps)     18.7          18.8
IR drop (%)         not run       0.32
==================  ============  ============

Hold buffers are 1,824 cells, 3.8% of cell area. The sign-off of this layout failed only on items outside the
layout: the lane's testbench ran the workload alone (mutants 10 of 30, branches 89.2%), the design check missed the
top's register files among the macros, an assertion of the top's read distribution fired in gate-level runs before
reset had cleared its counter, and no record row existed. Each was fixed in the configuration or the RTL, and the
lane's sign-off was run again with every testbench run.
