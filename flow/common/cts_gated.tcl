# ------------------------------------------------------------------------------
# cts_gated.tcl : clock tree with the macro clock gates hung on leaves
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# ------------------------------------------------------------------------------
# Macro clock gates off the tree
# ------------------------------------------------------------------------------

# The gates stand at the macro clock pins, away from the registers. As sinks
# of the tree they took leaf buffers of their own and a sixth level, which
# made the lane's insertion delay 25 ps longer. They are taken off here and
# hung on the nearest register leaf's input once the tree stands, where a
# gate's delay takes the place of the leaf buffer's.
set gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_gated_pins $master]} {
    continue
  }
  foreach name [dict get $macro_gated_pins $master] {
    set driver [[[$inst findITerm $name] getNet] getFirstOutput]
    set gate   [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$name is not driven by a clock gate"
    }
    set pin [$gate findITerm CLK]
    lappend gate_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# Gates on the register tree
# ------------------------------------------------------------------------------

# Leaf buffers under a root net, with the net that feeds each
proc leaf_drivers {root} {
  set drivers {}
  foreach pin [$root getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [leaf_drivers $output]
    if {[llength $below] == 0} {
      lappend drivers $inst
    } else {
      lappend drivers {*}$below
    }
  }
  return $drivers
}

foreach hung $gate_pins {
  lassign $hung pin root
  lassign [[$pin getInst] getLocation] x y
  set best ""
  foreach driver [lsort -unique [leaf_drivers $root]] {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [[$pin getInst] getName]"
  }
  $pin connect [[$best findITerm A] getNet]
  puts [format "%s on the input of %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Repair on the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
read_constraints_on_tree
estimate_parasitics -placement

report_stage 5_cts_tree

repair_timing -setup -setup_margin $place_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts

write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
