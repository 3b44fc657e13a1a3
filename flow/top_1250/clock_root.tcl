# ------------------------------------------------------------------------------
# clock_root.tcl : clock arrival of the routed top, matched to release 1.1
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Same footprint and pins, so a cell's routing stands as it is
proc swap_vt {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [[$inst getMaster] getWidth] != [$master getWidth]} {
    error "$name cannot replace [[$inst getMaster] getName] in place"
  }
  $inst swapMaster $master
}

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------------------
# Root buffer
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set roots {}
foreach pin [$clock_net getITerms] {
  if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
    lappend roots [$pin getInst]
  }
}
if {[llength $roots] != 1} {
  error "[llength $roots] buffers on the clock port, one expected"
}
set root [lindex $roots 0]
puts "clock root [$root getName]: [[$root getMaster] getName] to $clock_root_final"
swap_vt $root $clock_root_final

# ------------------------------------------------------------------------------
# Delay ahead of the root
# ------------------------------------------------------------------------------

insert_buffer -net clk -buffer_cell $clock_delay_cell -buffer_name clock_delay -net_name clock_delay_net
set delay [[[$root findITerm A] getNet] getFirstOutput]
set delay [$delay getInst]
lassign [$root getLocation] root_x root_y
$delay setLocation $root_x [expr {$root_y + [[$root getMaster] getHeight]}]
$delay setPlacementStatus PLACED
puts "clock delay [$delay getName]: $clock_delay_cell"

# Only the new cell moves in legalization
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $delay && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set new_net [[$delay findITerm Y] getNet]
$new_net setNonDefaultRule [$clock_net getNonDefaultRule]
foreach net [list $clock_net $new_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ------------------------------------------------------------------------------
# Leaves of late interfaces
# ------------------------------------------------------------------------------

# Leaf buffers that clock any register of the named ports' interface take the
# slower flavour as well
set leaves {}
foreach cell [get_fanout -from [get_ports $clock_late_ports] -endpoints_only -only_cells -flat] {
  set inst [$block findInst [get_full_name $cell]]
  set pin  [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[[$pin getNet] getFirstOutput] getInst]
  if {[string match BUF*_ASAP7_75t_L [[$driver getMaster] getName]]} {
    dict set leaves [$driver getName] $driver
  }
}
dict for {name inst} $leaves {
  swap_vt $inst [string map {_75t_L _75t_R} [[$inst getMaster] getName]]
}
puts "leaf buffers made RVT: [dict size $leaves]"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer    $top_routing_layer \
  -output_drc           $reports/6_clock_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1

estimate_parasitics -global_routing
read_constraints_on_tree
report_clock_skew -setup

write_db $build_dir/6_clock.odb
