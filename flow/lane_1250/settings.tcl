# ------------------------------------------------------------------------------
# settings.tcl : lane settings of the 1.25 GHz grade
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/settings.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The floorplan sizes the core from the netlist's scan cell area. The grade
# keeps the outline of release 1.1, so the floorplan is given the area of the
# 1.1 netlist, which sized that outline.
set outline_cell_area  3214.48176
proc scan_cell_area {block} {
  return $::outline_cell_area
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The delay cells HB1xp67 to HB4xp67 are freed for hold repair, which took
# 5.4% of the lane's cell area in buffers and left it over its 53.0% with
# them barred. Other fractional sizes stay barred for pin access.
set dont_use {*x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp5_ASAP7* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The lane's insertion delay sets the top's, which balances its registers to
# the lanes' clock pins. With LVT buffers it read 206 ps at SS, 17 ps over
# release 1.1's, and with SLVT ones 155 ps. An SLVT root buffer gave 178 ps.
set clock_root_buffer    BUFx12_ASAP7_75t_SL
