# ------------------------------------------------------------------------------
# clock_depth.tcl : clock tree depth by unit and clock gate
# ------------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Clock pins of registers, gates, macros and blocks
proc clock_input {inst} {
  foreach name {CLK clk GCLK A} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin isInputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^spare_[0-9]+_} $name]} {
    return spare
  }
  set parts [split $name .]
  if {[llength $parts] > 2 && [lindex $parts 0] eq "u_slice"} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set clock_net [[$block findBTerm clk] getNet]
set histogram [dict create]
set deepest 0
set deep_paths {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }

  # Walk from the sink to the root through buffers, inverters and gates
  set levels 0
  set gates 0
  set path {}
  set net [$pin getNet]
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    incr levels
    if {[string match ICG* [[$cell getMaster] getName]]} {
      incr gates
    }
    lappend path "[$cell getName] ([[$cell getMaster] getName])"
    set input [clock_input $cell]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "no clock input on [$cell getName]"
    }
    set net [$input getNet]
  }

  set kind [expr {[$master isBlock] ? "block" : "register"}]
  set key [list [unit_of [$inst getName]] $kind $levels $gates]
  dict incr histogram $key
  if {$levels > $deepest} {
    set deepest $levels
    set deep_paths [list [$inst getName] $path]
  }
}

puts [format "%-28s %-9s %6s %6s %7s" unit sink levels gates sinks]
foreach key [lsort -index 0 [lsort -index 1 [lsort -integer -index 3 [lsort -integer -index 2 [dict keys $histogram]]]]] {
  lassign $key unit kind levels gates
  puts [format "%-28s %-9s %6d %6d %7d" $unit $kind $levels $gates [dict get $histogram $key]]
}
puts "deepest sink [lindex $deep_paths 0], $deepest levels:"
foreach step [lindex $deep_paths 1] {
  puts "  $step"
}
