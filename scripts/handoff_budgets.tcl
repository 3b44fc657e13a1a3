# ------------------------------------------------------------------------------
# handoff_budgets.tcl : port budgets of an SDC as a table
# ------------------------------------------------------------------------------

# The SDC is sourced once per mode in an interpreter of its own, whose timing
# commands only record their arguments. A port group is named by the SDC
# variable that holds it.

lassign $argv sdc csv
if {$sdc eq "" || $csv eq "" || ![file readable $sdc]} {
  puts "handoff_budgets: usage: handoff_budgets.tcl SDC CSV"
  exit 1
}

set rows {}

proc record {mode direction interp args} {
  set side ""
  set clock ""
  set reference ""
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -max - -min     { set side [string range $word 1 end] }
      -clock          { set clock [lindex $args [incr index]] }
      -reference_pin  { set reference [lindex $args [incr index]] }
      -add_delay      {}
      default         { lappend words $word }
    }
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]] || $side eq ""} {
    error "handoff_budgets: cannot read set_${direction}_delay $args"
  }
  lassign $words delay ports

  # Group by the variable holding the ports, else the command that made them
  set group ""
  foreach name [$interp eval {info globals}] {
    if {$name ne "outside" && [$interp eval [list array exists ::$name]] == 0 \
          && [$interp eval [list set ::$name]] eq $ports} {
      set group $name
    }
  }
  if {$group eq ""} {
    set group [join [lrange $ports 0 0] " "]
  }
  set patterns [expr {[lindex $ports 0] eq "ports" ? [lindex $ports 1] : [lrange $ports 0 end]}]
  lappend ::rows [list $mode $direction $group $patterns $side $delay $clock \
                    [expr {$reference eq "" ? "clock edge" : "mean clock arrival"}]]
}

foreach mode {func shift} {
  set session [interp create]
  $session eval [list set ::env(SIGNOFF_MODE) $mode]
  $session eval [list set ::env(PORT_DRIVERS) 1]

  # Object queries return their patterns
  $session eval {
    proc get_ports {patterns} { return [list ports $patterns] }
    proc get_clocks {patterns} { return [list clocks $patterns] }
    proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
    proc all_inputs {args} { return [list all_inputs {*}$args] }
    proc all_outputs {args} { return [list all_outputs {*}$args] }
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean_arrival] }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate
                     set_driving_cell set_load set_propagated_clock} {
      proc $command {args} {}
    }
  }

  # The sign-off helper is replaced by its stand-in above
  $session eval {
    rename source source_file
    proc source {file} {
      if {[string match /opt/signoff/* $file]} { return }
      uplevel #0 [list source_file $file]
    }
  }
  $session alias set_input_delay  record $mode input  $session
  $session alias set_output_delay record $mode output $session

  if {[catch {$session eval [list source $sdc]} message]} {
    puts "handoff_budgets: $sdc, mode $mode: $message"
    exit 1
  }
  interp delete $session
}

if {[llength $rows] == 0} {
  puts "handoff_budgets: no port delays in $sdc"
  exit 1
}

# Ports as given to get_ports, space separated; delays in ps
set out [open $csv w]
puts $out "mode,direction,group,ports,side,delay_ps,clock,counts_from"
foreach row $rows {
  puts $out [join [lmap field $row {
    expr {[regexp {[ ,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,]
}
close $out
puts "handoff_budgets: [llength $rows] port delays from $sdc"
