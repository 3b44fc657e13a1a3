=====================
r09: first top layout
=====================

The top was floorplanned for the 43,187-cell netlist with the routed lane's views, placed, given its clock tree and
routed to GDS. A first strip with the spine free to the placer overflowed 130,000 tracks: centre logic filled the
south spine, and the ties of the outer lanes' unused feedthrough inputs were out of reach. Density limits on the
spine and channels during global placement, removed before legalization, cured it. The router's crosstalk repair
added 14,000 buffers at global route and overflowed again; it is turned off for the top, since no limit asks for it.

========================  ==========  ==========  ==========  ==========
Stage                     SS setup    SS hold     FF setup    FF hold
========================  ==========  ==========  ==========  ==========
Placement                 -57.2       -           -           -
Clock tree                -110        +16.6       +75.7       +2.5
Global route              -100.6      +16.2       +97.3       -3.9
After repair              -93.0       +17.4       +97.3       +2.9
Final                     -84.8       +24.5       +124.7      +8.2
========================  ==========  ==========  ==========  ==========

Slack is in ps. At placement and the clock tree the worst paths were the outer lanes' ``scan_out`` in functional
mode, about 250 um of wire in 0.11 ns; the worst functional path at placement was -11.4 ps. After routing the worst
path is the completion unit's CRC fold (``u_cpl.dinfo_rd`` to ``crc_state``), which synthesis already showed at
-219 ps on ideal clocks. Denser centres (0.61 and 0.64) ended placement at -531 and -384 ps.

The die is 854.98 x 114.75 um (7.45 to 1), with channels and spine of 8.64 um. The clock reaches the four lane pins
at 207 to 220 ps at SS; the longest insertion is 456 ps and the timer puts the registers 96 ps apart. Detailed
routing left 781 violations, almost all at the pin edges of the two 128x64 register files; hold buffers are 11.4% of
cell area, about half on scan paths.

The sign-off of this layout was stopped before it ended. The items it had judged failed on setup (-77 ps at SS, and
-30 ps on ``scan_out[8]``), routing rules, eight shorts in LVS at a register-file edge, static IR drop (3.44% on VDD,
3.08% on VSS near the completion record memory, against 2.0%), port buffers on ``scan_out[16..31]``, and unread
``reg_addr[2:0]``. A later whole run is recorded in ``r11_top_signoff.rst``.
