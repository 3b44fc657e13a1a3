======================================
r12: RTL changes for timing and copies
======================================

The top's sign-off of run r11 missed setup at SS on the completion unit's CRC fold, and separate testbench
cases showed that 4 KB copies whose source and destination start at different line offsets fell short of one
line per cycle. Four RTL changes followed, each checked by the twelve testbench runs and by the bench item of
the sign-off command (``--only design,bench``).

Setup
=====

The fold read the descriptor's seed through an eight-entry select on ``dinfo_rd``, and the report line was:

::

    fail setup/func/SS: -0.076746 ns (at least 0), u_cpl.dinfo_rd[2]$_DFF_P_/QN to u_cpl.crc_state[6]$_DFFE_PP_/D

The head entry is now a register that follows the read pointer one edge ahead, with a bypass for an entry
written in the cycle in which it becomes the head. The first routed trial of the reworked top (run r14) then
showed the next path of the same unit, from the 32-entry token select on ``u_lines.ctok_rd`` through the
mismatch count, at -95.5 ps. The completion side's token head is registered in the same way. After both, the
top's worst functional path at SS after routing is +30.6 ps in the trial and the flow's own timing, and the
sign-off figure is in run r14.

Copies at different line offsets
================================

A scratch testbench streamed 90 back-to-back 4 KB copies for each pair of offsets and counted lines written per
1,000 cycles over 4,096 cycles, on the RTL before, between and after the two changes. One line per cycle is
counted at the busier slice port, so a copy that reads 65 lines and writes 64 (source 5, destination 0) is bound
at 985.

==============  =======  ========  ============  ========
Source/dest.    Bound    Before    Four pages    Parked
==============  =======  ========  ============  ========
0/0             1000     1000      1000          1000
0/17            1000     972       1000          1000
5/0             985      959       985           985
40/3            1000     887       1000          1000
9/9             1000     901       1000          1000
33/1            1000     899       1000          1000
1/33            1000     881       985           1000
==============  =======  ========  ============  ========

Every idle cycle before the first change was a page stall. An unaligned 4 KB buffer crosses a page on each
operand, so one descriptor filled both translation slots and the next descriptor's second page was walked only
once that descriptor had started. The page unit now holds four translations per operand. The remaining bubble
came from copies that need both a read-free first step and an extra read after the last step. The extra read
now waits in a one-entry register while the next descriptor's first step goes out, and every read of the next
descriptor waits until that register is empty.

The workload run gained two measured phases of such copies (source 40 and destination 3, then source 1 and
destination 33), and each measured figure now fails the testbench below its goal. On the previous sequencer
the second phase prints ``unaligned_lines_per_kcycle 985`` and the run fails; on the present RTL it prints 1000.
One path of the parked read is not reached by any run: a descriptor that ends in CLOSE mode while a read is
still parked. The wait that covers it is in the RTL, but it is untested.

Cost
====

The top's synthesized netlist grew from 43,187 to 44,576 cells. Mutants and coverage of the new RTL are judged
in the top's sign-off of run r14.
