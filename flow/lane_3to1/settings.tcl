# ------------------------------------------------------------------------------
# settings.tcl : lane settings of the 3 to 1 derivative
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane_1250lp/settings.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The lane fills the engine's height above the south spine (180.90 - 8.64 um).
# The routed lanes of release 1.3 and of the derivative grew 10% and 9% over
# the outline cell area, so 12% sizes the core; the centre gains the 6 um
# that the 16% of release 1.1 would take.
set lane_height        172.26
set cell_growth        0.12

# ------------------------------------------------------------------------------
# Staging SRAMs
# ------------------------------------------------------------------------------

# A column on the outer edge, mirrored so that the pins face the datapath.
# Only the feedthroughs then cross the SRAMs, on M6.
set macro_orientation  MY
set macro_edge         outer
set macro_gap          2.16

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Own bus ports and outer-edge twins pass over the SRAM column, so they take
# M6, and the inner-edge feedthrough inputs take M4.
set bus_layer          M6
set twin_layer         M4

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The tree and hold repair add about a tenth to the placed cells
set spare_share        0.011
set spare_reach        24.0
