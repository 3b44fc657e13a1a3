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

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The chip clocks the slice, mesh stop and walker by the engine's port-register
# arrivals of release 1.1. The tree is built with an LVT root as in 1.1; on the
# routed top that root becomes RVT, a cell of the same footprint, which moves
# every arrival by about 10 ps at SS and 3 ps at FF onto 1.1's. Built with the
# RVT root, the tree came out another way and missed by 14 ps.
set clock_root_final     BUFx12_ASAP7_75t_R
