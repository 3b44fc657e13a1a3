# ------------------------------------------------------------------------------
# eco_skew_plan.tcl : register clock gates to delay for late setup ends
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]

# Extraction drops the router's patches, so this session only times the
# routed top and writes the list that the edit session applies
extract_parasitics -allow_connection_faults -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_plan.spef
foreach name $corners {
  read_spef -corner $name $build_dir/6_eco_plan.spef
}
read_constraints_on_tree

# ------------------------------------------------------------------------------
# Gates behind late ends
# ------------------------------------------------------------------------------

# Clock gate that a register's clock comes through, buffers passed
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers behind a clock gate, buffers passed
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin getIoType] ne "INPUT" || [$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found [$pin getInst]
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend nets [[[$pin getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Gates of one array, such as the entries of a FIFO, are delayed together,
# so that the paths between their registers keep their skew
proc gate_group {name} {
  return [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
}

# Worst slack of the paths that cross into or out of a set of registers,
# named as the timer names them, without the database's escapes
proc crossing_slack {paths members} {
  set worst 1e9
  foreach path $paths {
    set from [get_cells -quiet -of_objects [get_property $path startpoint]]
    set to   [get_cells -quiet -of_objects [get_property $path endpoint]]
    set inside_from [expr {[llength $from] && [dict exists $members [get_full_name $from]]}]
    set inside_to   [expr {[llength $to] && [dict exists $members [get_full_name $to]]}]
    if {!($inside_from && $inside_to)} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# The registers behind a late end's clock gates are clocked later by whole
# delay cells, as far as the setup of the paths they start and the hold of
# the paths they and the gates' enables end at allow. A BUFx2 of LVT at a
# gate's clock input adds about 15 ps at SS and 8 ps at FF.
set delay_ss 15.0
set delay_ff 8.0
set late [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {[llength $cell] == 0} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    continue
  }
  set group [gate_group [$gate getName]]
  set slack [get_property $path slack]
  if {![dict exists $late $group] || $slack < [dict get $late $group]} {
    dict set late $group $slack
  }
}

set plan {}
dict for {group worst} $late {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [gate_group [$inst getName]] eq $group} {
      lappend gates $inst
    }
  }
  set members [dict create]
  set clocks {}
  set inputs {}
  foreach gate $gates {
    dict set members [string map {\\ {}} [$gate getName]] 1
    lappend inputs [get_pins "[$gate getName]/ENA"]
    foreach inst [gated_registers $gate] {
      dict set members [string map {\\ {}} [$inst getName]] 1
      lappend clocks [get_pins "[$inst getName]/CLK"]
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
          lappend inputs [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        }
      }
    }
  }
  set launch [crossing_slack [find_timing_paths -path_delay max -from $clocks -group_path_count 400 \
                                -endpoint_path_count 4] $members]
  set hold   [crossing_slack [find_timing_paths -path_delay min -corner ff -to $inputs -group_path_count 400 \
                                -endpoint_path_count 4] $members]
  set wanted [expr {int(ceil(($eco_setup_margin - $worst) / $delay_ss))}]
  set room   [expr {min(floor(($launch - $eco_setup_margin) / $delay_ss), floor(($hold - $hold_margin) / $delay_ff))}]
  set steps  [expr {int(max(0, min($wanted, $room)))}]
  puts [format "%s: %d gates, %d registers, late end %.1f ps, launch setup %.1f ps, hold %.1f ps, %d delay cells" \
    $group [llength $gates] [expr {[dict size $members] - [llength $gates]}] $worst $launch $hold $steps]
  if {$steps > 0} {
    foreach gate $gates {
      lappend plan [list [$gate getName] $steps]
    }
  }
}

set file [open $build_dir/6_eco_plan.tcl w]
puts $file "set eco_delayed_gates [list $plan]"
close $file
puts "clock gates to delay: [llength $plan], in groups behind late ends: [dict size $late]"
