# ------------------------------------------------------------------------------
# settings.tcl : top settings of the 1.25 GHz grade
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/settings.tcl

# ------------------------------------------------------------------------------
# Strip
# ------------------------------------------------------------------------------

# The floorplan sizes the centre from the netlist's scan cell area. The grade
# keeps the strip of release 1.1, so the floorplan is given the area of the
# 1.0 netlist, which sized that strip.
set outline_cell_area  8826.14880
proc scan_cell_area {block} {
  return $::outline_cell_area
}
