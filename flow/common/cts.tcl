# ------------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and legalization
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off here and hung
# on the nearest register leaf once the tree stands.
set hung_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} {
    continue
  }
  foreach name [dict get $sram_clock_pins $master] {
    set pin [$inst findITerm $name]
    lappend hung_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The platform's clock wire values are far above those of the upper layers
# that carry the tree.
estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins beside register leaves
# ------------------------------------------------------------------------------

# Nets at the bottom of the buffer tree under a root net
proc leaf_nets {root} {
  set leaves {}
  foreach pin [$root getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$pin isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [[[$pin getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [leaf_nets $output]
    if {[llength $below] == 0} {
      lappend leaves $output
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own, a copy of the nearest leaf
# driver on that driver's input, so that it arrives with the registers. Hung
# on the leaf net itself, the pin slowed the leaf's registers' clock edges
# past the slew limit.
set sram_clock 0
foreach hung $hung_pins {
  lassign $hung pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [lsort -unique [leaf_nets $root]] {
    set driver [[$net getFirstOutput] getInst]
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
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_clock]
  set leaf   [odb::dbNet_create $block sram_clock_net_$sram_clock]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$buffer getName], beside [$best getName]"
  incr sram_clock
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
