===============================================
r07: testbench, coverage and mutants on the top
===============================================

All twelve testbench runs passed on the RTL, with ``single_lines_per_kcycle`` 1000 and ``dual_lines_per_kcycle`` 500,
and coverage passed. The mutant check stopped before drawing any mutant, because its baseline runs the testbench on
the RTL as synthesis reads it, and run ``tlb`` failed there::

    ERROR cycle 22191: page c0007b566 walked 2 times, expected 1 to 1

Cause: installing a TLB entry into any way but way 0 wrote the set back unchanged in the RTL as synthesis reads it,
because the write word was built with a computed position in the 256-bit SRAM word. The simulator's reading of the
same code was right, so only this run showed it. Fix: the write word and the hit select use fixed per-way offsets,
and the valid, writable and LRU state is written at one fixed index per set.

Earlier, the workload run gave 776 lines per 1,000 cycles for 4 KB copies. The completion unit waited in its finish
state while a descriptor's writes were ordered, which filled the line queues at every descriptor boundary. The record
is now written when the last line is folded and posted once the writes are ordered, which gave 1000.
