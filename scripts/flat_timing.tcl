# ------------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its lane copies
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {FLOW_DIR PLATFORM_DIR LANE_BUILD CORNER MODE TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC REPORTS} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: $name is not set"
    exit 1
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    puts "flat_timing: missing input $file"
    exit 1
  }
}
if {![dict exists {slow ss fast ff} $::env(CORNER)]} {
  puts "flat_timing: corner $::env(CORNER) is neither slow nor fast"
  exit 1
}
set corner $::env(CORNER)
set mode   $::env(MODE)
file mkdir $::env(REPORTS)

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# ------------------------------------------------------------------------------
# Views and netlists
# ------------------------------------------------------------------------------

# Cell libraries first, since the first sets the time unit (ps)
foreach lib [corner_libs [dict get {slow ss fast ff} $corner]] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nce_top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set lane_copies [lsort [lmap cell [get_cells -filter "ref_name == nce_lane" *] {get_full_name $cell}]]
if {[llength $lane_copies] != 4} {
  puts "flat_timing: [llength $lane_copies] lane copies in the top netlist"
  exit 1
}

# Every copy is the same routed block, so one lane SPEF serves all four
read_spef $::env(TOP_SPEF)
foreach copy $lane_copies {
  read_spef -path $copy $::env(LANE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Spare flops, named exactly as SPARE_FLOPS gives, keep their tied SE pins and
# are counted apart.
set spare_pattern ""
if {[info exists ::env(SPARE_FLOPS)]} {
  set spare_pattern "^(?:$::env(SPARE_FLOPS))\$"
}
set scan_enables {}
set spare_enables {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set leaf [lindex [split [get_full_name $flop] /] end]
  if {$spare_pattern ne "" && [regexp $spare_pattern $leaf]} {
    lappend spare_enables [get_pins [get_full_name $flop]/SE]
  } else {
    lappend scan_enables [get_pins [get_full_name $flop]/SE]
  }
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which would leave every gated flop untimed in shift. The constant
# is therefore moved from scan_en to the scan flops' own SE pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach pin $scan_enables {
    set_case_analysis 1 $pin
  }
}

# The registers of one interface group that the constraints name: those its
# inputs reach, or those its outputs are driven from, across the flat design
proc port_registers {group} {
  set ports [set ::$group]
  if {[string match *_inputs $group]} {
    return [get_fanout -from $ports -endpoints_only -only_cells -flat]
  }
  return [get_fanin -to $ports -startpoints_only -only_cells -flat]
}

if {[info exists flat_design_only]} {
  return
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set prefix $::env(REPORTS)/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.rpt

# Flops that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}

set figures [dict create \
  setup_wns_ps    [worst_slack -max] \
  setup_tns_ps    [total_negative_slack -max] \
  hold_wns_ps     [worst_slack -min] \
  hold_tns_ps     [total_negative_slack -min] \
  unclocked_flops $unclocked]

set failed [expr {$unclocked > 0}]
dict for {name value} $figures {
  puts [format "flat_%s_%s_%s %s" $mode $corner $name [format [expr {[string is integer $value] ? "%d" : "%.1f"}] $value]]
  if {[string match *wns* $name] && $value < 0} {
    set failed 1
  }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Both modes hold scan_en constant, so neither times its own switch. The shift
# session therefore times it from the port at the shift period, with the
# constants taken off the SE pins as well. The grade's constraints give the
# flow 12 functional cycles for the enable, and this session reads them with
# the flow's settings. That exception is removed, because the enable must
# settle before the next shift edge.
if {$mode eq "shift"} {
  foreach pin $scan_enables {
    unset_case_analysis $pin
  }
  unset_path_exceptions -setup -from [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports scan_en]

  set prefix $::env(REPORTS)/scan_en_$corner
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $prefix.setup.rpt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $prefix.hold.rpt

  # Worst path from the port to any endpoint
  set worst {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "flat_timing: no $delay path from scan_en at $corner"
      exit 1
    }
    lappend worst [get_property [lindex $paths 0] slack]
  }

  # Every SE pin is reached from the port, except tied-off clock gates
  proc timed {pin} {
    foreach slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        return 0
      }
    }
    return 1
  }

  set flop_pins 0
  set gate_pins 0
  set tied_pins 0
  set untimed {}
  foreach pin $scan_enables {
    if {[timed $pin]} {
      incr flop_pins
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  set spare_pins 0
  foreach pin $spare_enables {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr spare_pins
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/SE]
    if {[timed $pin]} {
      incr gate_pins
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied_pins
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  if {[llength $untimed] > 0} {
    puts "flat_timing: [llength $untimed] SE pins untimed from scan_en, first [lrange $untimed 0 4]"
    set failed 1
  }

  set figures [dict create \
    setup_wns_ps    [lindex $worst 0] \
    hold_wns_ps     [lindex $worst 1] \
    flop_se_pins    $flop_pins \
    gate_se_pins    $gate_pins \
    tied_se_pins    $tied_pins \
    spare_se_pins   $spare_pins \
    untimed_se_pins [llength $untimed]]
  dict for {name value} $figures {
    puts [format "flat_scan_en_%s_%s %s" $corner $name [format [expr {[string is integer $value] ? "%d" : "%.1f"}] $value]]
    if {[string match *wns* $name] && $value < 0} {
      set failed 1
    }
  }
}
exit $failed
