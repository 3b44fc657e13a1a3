# ------------------------------------------------------------------------------
# abstract.tcl : block LEF and timing view of one corner
# ------------------------------------------------------------------------------

# The port drivers of the constraints would be counted into every arc of the
# view, so they are left out here.
set ::env(PORT_DRIVERS) 0
set constraints_as_written 1
source $::env(FLOW_DIR)/common/setup.tcl

set design $::env(DESIGN)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints_on_tree
puts [format "clock latency %s: %.1f ps" $corner [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# Layers the block routes on are blocked whole. A lane leaves M7 and above to
# the top, which routes over it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
