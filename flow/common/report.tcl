# ------------------------------------------------------------------------------
# report.tcl : timing and area reports of one stage
# ------------------------------------------------------------------------------

# Worst path of each check and corner, clock latency and skew, and the
# stage summary
proc report_stage {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.rpt w]
  foreach name $::corners {
    foreach {check side} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $name -group_path_count 10 -format full_clock_expanded -digits 2
      }
      set file [open $reports/${stage}_${check}_$name.rpt w]
      puts $file $text
      close $file
      set worst [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> slack] ? $slack : "none"}]
      puts $summary [format "%-4s %-6s worst %8s ps" $name $check $worst]
      puts [format "%s: %s %s worst slack %s ps" $stage $name $check $worst]
    }
  }
  with_output_to_variable text {
    report_tns -max
    report_tns -min
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $summary $text
  close $summary

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set clock [get_name [lindex [all_clocks] 0]]
    foreach name $::corners {
      puts [format "%s: %s clock latency %.1f ps" $stage $name [mean_clock_arrival $clock $name]]
    }
    report_clock_skew > $reports/${stage}_skew.rpt
  }
}
