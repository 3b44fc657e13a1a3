# ------------------------------------------------------------------------------
# macro_gates.tcl : macro clock gates moved to their clock pins, before the tree
# ------------------------------------------------------------------------------

# Where each macro's clock comes through a clock gate of its own, the gate
# stands at the macro's clock pin: the gated net stays a stub, and the tree
# builder reaches the gate's clock pin as one more sink balanced with the
# registers. The macro pins listed in macro_gated_pins must each be driven by
# an integrated clock gate that drives nothing else.

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]

# A macro clock pin takes 25 fF. Behind the RTL's ICGx2 it saw 116 ps of slew
# and came 50 ps after the registers, so each gate is sized up here.
set gate_master [[ord::get_db] findMaster $macro_gate_cell]

set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_gated_pins $master]} {
    continue
  }
  foreach name [dict get $macro_gated_pins $master] {
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$name has no net"
    }
    set drivers {}
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || ![string match ICG* [[[lindex $drivers 0] getMaster] getName]]} {
      error "[$inst getName]/$name is not driven by one clock gate"
    }
    if {$loads != 1} {
      error "the gate of [$inst getName]/$name drives $loads pins"
    }
    set gate [lindex $drivers 0]
    $gate swapMaster $gate_master
    lassign [$pin getAvgXY] found x y
    lassign [$gate getLocation] gx gy
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "%s/%s: gate %s, %s, moved %.2f um to the pin" [$inst getName] $name [$gate getName] $macro_gate_cell \
      [expr {(abs($gx - $x) + abs($gy - $y)) / double([$block getDbUnitsPerMicron])}]]
    incr gates
  }
}
if {$gates == 0} {
  error "no macro clock gate found"
}
puts "macro clock gates: $gates"

detailed_placement
check_placement -verbose

# Distance from each gate, once legal, to its pin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_gated_pins $master]} {
    continue
  }
  foreach name [dict get $macro_gated_pins $master] {
    set pin [$inst findITerm $name]
    lassign [$pin getAvgXY] found x y
    foreach term [[$pin getNet] getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found gx gy
        puts [format "%s/%s: gate output %.2f um from the pin" [$inst getName] $name \
          [expr {(abs($gx - $x) + abs($gy - $y)) / double([$block getDbUnitsPerMicron])}]]
      }
    }
  }
}

# Timing at the slow corner
estimate_parasitics -placement
report_wns
report_tns

write_db  $build_dir/4_gates.odb
write_def $build_dir/4_gates.def
