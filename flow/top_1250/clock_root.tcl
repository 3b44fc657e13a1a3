# ------------------------------------------------------------------------------
# clock_root.tcl : clock root buffer of the routed top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Root buffer
# ------------------------------------------------------------------------------

set roots {}
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
    lappend roots [$pin getInst]
  }
}
if {[llength $roots] != 1} {
  error "[llength $roots] buffers on the clock port, one expected"
}
set root [lindex $roots 0]

# Same footprint and pins, so the routing stands as it is
set master [[ord::get_db] findMaster $clock_root_final]
if {$master eq "NULL"} {
  error "no master $clock_root_final"
}
if {[[$root getMaster] getWidth] != [$master getWidth]} {
  error "$clock_root_final is not as wide as [[$root getMaster] getName]"
}
puts "clock root [$root getName]: [[$root getMaster] getName] to $clock_root_final"
$root swapMaster $master

estimate_parasitics -placement
read_constraints_on_tree
report_clock_skew -setup

write_db $build_dir/6_clock.odb
