=====================================
r05: lane routability at high density
=====================================

With the cells at 53% of the core outside the SRAMs and 10 um pin-access channels, global routing of the lane
overflowed on 57% of the die, mostly in the SRAM pin channels (about 530 nets leave each SRAM's west edge on M4) and
along the feedthrough band. The lane was rebuilt with the cells at 25% of that area, 18 um channels and a placement
density of 0.50, which routed with no overflow against the real track capacity.

That outline measures 47.9% when the SRAMs are counted with the cells, as the plan's sizing and the sign-off figure
count them, against the 53% target. A rerun at 53% on that measure is the next step.
