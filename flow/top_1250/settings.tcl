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
# arrivals of release 1.1, and the grade keeps each interface's mean within
# 10 ps of those. On the routed top a BUFx4 ahead of the root buffer adds about
# 25 ps at SS and 15 ps at FF, and the leaf buffers of the coherence registers,
# which come earliest, become RVT. The root buffer keeps the LVT flavour that
# the tree builder gave it: made RVT (about +10 ps at SS, +3 ps at FF) it put
# the means 10.5 to 19.4 ps late at SS on the top with the failed-line marks.
set clock_root_final     BUFx12_ASAP7_75t_L
set clock_delay_cell     BUFx4_ASAP7_75t_L
set clock_late_ports     {cwr_*}
