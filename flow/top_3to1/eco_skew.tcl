# ------------------------------------------------------------------------------
# eco_skew.tcl : delay cells at planned clock gates, routed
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
# Delay cells
# ------------------------------------------------------------------------------

# Cells in place stay where they are; only the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

source $build_dir/6_eco_plan.tcl
set nets {}
set added 0
foreach entry $eco_delayed_gates {
  lassign $entry name steps
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  lappend nets [[[$gate findITerm CLK] getNet] getName]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -load_pins [list "$name/CLK"] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name gate_delay -net_name gate_delay_net
    lappend nets [[[$gate findITerm CLK] getNet] getName]
    incr added
  }
}
puts "delay cells added: $added at [llength $eco_delayed_gates] clock gates"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def

# Timing on extracted wires, after the database is written, since extraction
# drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints_on_tree
report_stage 6_eco
