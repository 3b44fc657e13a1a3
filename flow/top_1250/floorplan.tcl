# ------------------------------------------------------------------------------
# floorplan.tcl : top floorplan of the 1.25 GHz grade
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/floorplan.tcl

# ------------------------------------------------------------------------------
# Pins of release 1.0
# ------------------------------------------------------------------------------

# The pin placer follows the netlist, which synthesis at 0.800 ns changed. The
# grade drops into the slice where release 1.1 stands, so every signal pin is
# put back where the routed 1.0 top has it, shape for shape.
set tech   [[ord::get_db] getTech]
set shapes [dict create]
set file   [open $::env(FROZEN_DEF)]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set inside 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {!$inside} {
    continue
  } elseif {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
    set pin [string map {\\ {}} $name]
    set special [string match {*SPECIAL*} $line]
  } elseif {!$special && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set box [list $layer $x1 $y1 $x2 $y2]
  } elseif {!$special && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
    lassign $box layer x1 y1 x2 y2
    dict set shapes $pin [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
  }
}
close $file

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "port $name has no pin in $::env(FROZEN_DEF)"
  }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2 status
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIXED" : "PLACED"}]
  incr placed
}
if {$placed != [dict size $shapes]} {
  error "$placed ports placed, [dict size $shapes] pins in $::env(FROZEN_DEF)"
}
puts "pins of release 1.0: $placed"

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
