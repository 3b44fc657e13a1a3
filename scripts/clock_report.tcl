# ------------------------------------------------------------------------------
# clock_report.tcl : flat clock insertion, skew and lane latency
# ------------------------------------------------------------------------------

# The design, parasitics and constraints are loaded as for flat timing
set flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 595.0
set skew_limit      100.0

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Flop clock pins and every clock pin of the SRAMs and register files
set sinks [all_registers -clock_pins -edge_triggered]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}

# Latency midway between the early and late arrival, which leaves out the
# on-chip variation derates, as the limits are nominal figures. A pin that no
# clock reaches reads an infinite arrival.
proc latency {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach time [list $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e9} {
      return ""
    }
  }
  return [expr {($late + $early) / 2.0}]
}

# OpenSTA can crash when an arrival is read before a full timing update
worst_slack -max

set latencies {}
set unclocked {}
foreach pin $sinks {
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend latencies [list [get_full_name $pin] $time]
  }
}
if {[llength $unclocked] > 0} {
  puts "clock_report: [llength $unclocked] clock pins see no clock, first [lrange $unclocked 0 4]"
  exit 1
}

proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Each lane placement
# ------------------------------------------------------------------------------

# The lane's clock pin has no timing node of its own, so its arrival is read
# at the cells inside the lane that the pin's net reaches first.
set figures {}
set lane_latency 0.0
foreach copy $lane_copies {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
    if {[string match $copy/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      set time [latency $pin]
      if {$time ne ""} {
        lappend entry $time
      }
    }
  }
  if {[llength $entry] == 0} {
    puts "clock_report: no clock reaches $copy/clk"
    exit 1
  }
  set pin_arrival [tcl::mathfunc::min {*}$entry]

  set own [lsearch -all -inline -glob -index 0 $latencies $copy/*]
  lassign [spread $own] earliest latest
  set report [open $::env(REPORTS)/clock_${corner}_$copy.rpt w]
  puts $report [format "%-60s %10.1f" "$copy/clk" $pin_arrival]
  foreach sink [lsort -real -decreasing -index 1 $own] {
    puts $report [format "%-60s %10.1f %10.1f" [lindex $sink 0] [lindex $sink 1] [expr {[lindex $sink 1] - $pin_arrival}]]
  }
  close $report

  dict set figures ${copy}_pin_ps          $pin_arrival
  dict set figures ${copy}_latency_min_ps  [expr {$earliest - $pin_arrival}]
  dict set figures ${copy}_latency_max_ps  [expr {$latest - $pin_arrival}]
  dict set figures ${copy}_sinks           [llength $own]
  set lane_latency [expr {max($lane_latency, $latest - $pin_arrival)}]
}

# ------------------------------------------------------------------------------
# Top and flat
# ------------------------------------------------------------------------------

set top_sinks [lsearch -all -inline -not -regexp -index 0 $latencies {^u_lane[0-9]+/}]
lassign [spread $top_sinks] top_earliest top_latest
lassign [spread $latencies] earliest latest

set report [open $::env(REPORTS)/clock_${corner}_top.rpt w]
foreach sink [lsort -real -decreasing -index 1 $top_sinks] {
  puts $report [format "%-60s %10.1f" {*}$sink]
}
close $report

dict set figures top_latency_min_ps $top_earliest
dict set figures top_latency_max_ps $top_latest
dict set figures top_sinks          [llength $top_sinks]
dict set figures lane_latency_ps    $lane_latency
dict set figures insertion_max_ps   $latest
dict set figures insertion_min_ps   $earliest
dict set figures skew_ps            [expr {$latest - $earliest}]

# ------------------------------------------------------------------------------
# Port registers by interface
# ------------------------------------------------------------------------------

# Groups as the top's constraints name them. A group's registers are those its
# inputs reach or its outputs are driven from, across the whole flat design.
set interfaces {slice_inputs slice_outputs coherence_inputs mesh_inputs mesh_outputs spine_inputs spine_outputs}

set sink_time [dict create]
foreach entry $latencies {
  dict set sink_time [file dirname [lindex $entry 0]] [lindex $entry 1]
}

set failed 0
set report [open $::env(REPORTS)/clock_${corner}_interfaces.rpt w]
puts $report [format "%-18s %9s %10s %10s %10s" group registers min_ps max_ps mean_ps]
set details {}
foreach group $interfaces {
  if {![info exists ::$group] || [llength [set ::$group]] == 0} {
    puts "clock_report: FAIL the constraints define no ports for $group"
    set failed 1
    continue
  }
  set cells [port_registers $group]
  set times {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $sink_time $name]} {
      lappend times [dict get $sink_time $name]
      lappend details [list $group $name [dict get $sink_time $name]]
    }
  }
  if {[llength $times] == 0} {
    puts "clock_report: FAIL no clocked register on $group"
    set failed 1
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-18s %9d %10.1f %10.1f %10.1f" $group [llength $times] $low $high $mean]
  dict set figures port_${group}_registers [llength $times]
  dict set figures port_${group}_min_ps    $low
  dict set figures port_${group}_max_ps    $high
  dict set figures port_${group}_mean_ps   $mean
}
puts $report ""
foreach detail [lsort -index 0 $details] {
  puts $report [format "%-18s %-60s %10.1f" {*}$detail]
}
close $report

# ------------------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------------------

dict for {name value} $figures {
  puts [format "clock_%s_%s %s" $corner $name [format [expr {[string is integer $value] ? "%d" : "%.1f"}] $value]]
}

if {$latest > $insertion_limit} {
  puts [format "clock_report: FAIL %s insertion delay %.1f ps over %.0f ps" $corner $latest $insertion_limit]
  set failed 1
}
if {$latest - $earliest > $skew_limit} {
  puts [format "clock_report: FAIL %s skew %.1f ps over %.0f ps" $corner [expr {$latest - $earliest}] $skew_limit]
  set failed 1
}
exit $failed
