===================================
r04: first placement of both levels
===================================

The lane was placed on a 136.08 x 84.4 um die at 52.8% of the core outside the SRAMs, and the top on a 662 x 93 um
strip with the lanes' placed views. Placed timing at SS missed the 5% goal at both levels:

=======  =========  =========  ========================================================
Level    WNS (ps)   TNS (ns)   Worst path
=======  =========  =========  ========================================================
Lane     -99        -1.18      ``lout_data[139]`` output register to pin, 351 against 252 ps
Top      -166       -0.19      one reset register driving all four lanes' ``rst_n``
=======  =========  =========  ========================================================

Cause and fix. The lane's output registers were placed by connectivity, far from the inner edge; timing-driven
placement and timing repair after placement brought the lane to +56.9 ps at placement in r06. The top's second reset
stage was one register in the centre, about 300 um from the outer lanes; the RTL now keeps a copy of it for each lane
(``rst_lane_q``) so that each is placed by its lane's reset pin.
