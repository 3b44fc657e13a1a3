# ------------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route and antennas
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

set reports $build_dir/reports
file mkdir $reports

proc route_details {drc_report} {
  detailed_route \
    -bottom_routing_layer $::bottom_routing_layer \
    -top_routing_layer    $::top_routing_layer \
    -output_drc           $drc_report \
    -droute_time_limit    $::route_time_limit \
    -verbose 1
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow, so no detailed
# route starts from a congested global route.
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $route_adjustment
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
global_route -congestion_report_file $reports/6_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints_on_tree
estimate_parasitics -global_routing
report_stage 6_global_route

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# A level may ask for setup margin here and for setup repair once the wires
# are extracted
if {![info exists route_setup_margin]} {
  set route_setup_margin 0
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage 6_global_repair
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

route_details $reports/6_route_drc.rpt

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Limits and hold are repaired once more on the extracted wires, since the
# estimates were off by tens of picoseconds at the SRAM inputs.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints_on_tree
report_stage 6_route

global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
if {[info exists route_extracted_setup] && $route_extracted_setup} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

route_details $reports/6_route_eco_drc.rpt
check_placement -verbose

set antenna_count [check_antennas -report_file $reports/6_antenna.rpt]
puts "antenna violations: $antenna_count"

write_db  $build_dir/6_route.odb
write_def $build_dir/6_route.def
