# ------------------------------------------------------------------------------
# handoff_readback.tcl : worst slack of the hand-off views
# ------------------------------------------------------------------------------

if {![info exists ::env(FIGURES)]} {
  puts "handoff_readback: FIGURES is not set"
  exit 1
}
source [file join [file dirname [info script]] handoff_views.tcl]

set figures [slack_figures]
write_figures $::env(FIGURES) $figures
report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $::env(FIGURES)].setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > [file rootname $::env(FIGURES)].hold.rpt
dict for {name value} $figures {
  puts "handoff_readback: $view $corner $name $value"
}
