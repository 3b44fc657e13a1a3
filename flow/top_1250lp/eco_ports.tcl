# ------------------------------------------------------------------------------
# eco_ports.tcl : hold buffers taken off port input paths
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edit and route
# ------------------------------------------------------------------------------

source $build_dir/6_eco_plan.tcl
set nets {}
foreach name $eco_removed_buffers {
  set inst [$block findInst $name]
  lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
if {[llength $eco_removed_buffers] > 0} {
  remove_buffers {*}$eco_removed_buffers
}
set kept 0
foreach name $eco_removed_buffers {
  if {[$block findInst $name] ne "NULL"} {
    incr kept
  }
}
puts "hold buffers removed: [expr {[llength $eco_removed_buffers] - $kept}] of [llength $eco_removed_buffers]"
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer    $top_routing_layer \
  -output_drc           $reports/6_eco_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1

read_constraints_on_tree
estimate_parasitics -global_routing
report_stage 6_eco

write_db $build_dir/6_eco.odb
