# ------------------------------------------------------------------------------
# eco_ports_plan.tcl : hold buffers to take off port input paths
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

# Extraction drops the router's patches, so this session only times the
# routed top and writes the list that the edit session applies.
extract_parasitics -allow_connection_faults -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_plan.spef
foreach name $corners {
  read_spef -corner $name $build_dir/6_eco_plan.spef
}
read_constraints_on_tree

# ------------------------------------------------------------------------------
# Hold buffers to remove
# ------------------------------------------------------------------------------

# Hold repair strings up to six buffers on some input ports, whose min delay
# counts from a register that is early at FF, and those paths then miss setup
# at SS by a few ps. For each input path under the setup margin, hold buffers
# next to the register are taken off while its FF hold slack keeps the hold
# margin after each one.
set removed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [expr {$eco_port_setup_margin}]] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {[llength [get_ports -quiet $start]] == 0} {
    continue
  }
  set endpoint [get_property $path_end endpoint]
  set setup    [get_property $path_end slack]
  set hold     [get_property $endpoint slack_min]
  set buffers  {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [string match hold* [get_name $cell]] && [get_name $cell] ni $buffers} {
      lappend buffers [get_name $cell]
    }
  }
  set taken 0
  foreach name [lreverse $buffers] {
    if {$setup >= $eco_port_setup_margin || $hold - $eco_hold_buffer_ff < $hold_margin} {
      break
    }
    lappend removed $name
    set setup [expr {$setup + $eco_hold_buffer_ss}]
    set hold  [expr {$hold - $eco_hold_buffer_ff}]
    incr taken
  }
  puts [format "%s to %s: setup %.1f ps, %d of %d hold buffers taken off" $start [get_full_name $endpoint] \
    [get_property $path_end slack] $taken [llength $buffers]]
}

set plan [open $build_dir/6_eco_plan.tcl w]
puts $plan "set eco_removed_buffers [list $removed]"
close $plan
puts "hold buffers to remove: [llength $removed]"
