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
# arrivals of release 1.1. The tree as built reads 19 to 34 ps early at SS and
# 14 to 26 ps early at FF against those. On the routed top its root buffer
# becomes RVT (about +10 ps at SS, +3 ps at FF), a BUFx4 ahead of it adds
# about 25 and 15 ps, and the leaf buffers of the coherence registers, which
# come earliest, become RVT too.
set clock_root_final     BUFx12_ASAP7_75t_R
set clock_delay_cell     BUFx4_ASAP7_75t_L
set clock_late_ports     {cwr_*}
