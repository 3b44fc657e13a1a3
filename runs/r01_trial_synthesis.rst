==========================================
r01 to r03: trial synthesis and LANE_WIDTH
==========================================

Both levels were synthesized at the SS corner, before scan and layout repair, with the lane as a black box at the
top. The lane came out at 18,963 cells (4,435 registers, 7,341 um2 of which 4,552 um2 are its three SRAMs) with
LANE_WIDTH at 256. Scan adds no cells (the scan flop replaces the flop) and layout repair added about 25% in the
placed lane, so the lane lands near 23,500 placed cells against the estimate of 26,000. A 512-bit datapath doubles the
rotators, masks, compare, CRC and merge and would come to about 35,000 cells (estimate, not synthesized), so
LANE_WIDTH stays at 256.

The first full top (r02) was 61,011 to 72,184 cells with 16,956 registers, against an estimate of 17,000 and a
sign-off size limit of 51,000 logic cells. The registers were mostly lane-bus buffering:

=========================  ==========
Unit                       Registers
=========================  ==========
Write collection           5,317
Read distribution          3,176
Ordering check             2,940
=========================  ==========

The reduced top (r03) loads wide registers through clock gates, keeps one waiting half per lane bus by issuing each
reference read one step after the next source read, and merges the collector's queues. It came to 42,887 cells
(15,670 registers, 9,759 um2 with 2,297 um2 of SRAMs) and met the clock with LVT and RVT cells alone (+17 ps, est).
After the review fixes it is 43,722 cells (-7 ps, est), which layout repair covers.

Not run: a synthesis at LANE_WIDTH of 128 or 512.
