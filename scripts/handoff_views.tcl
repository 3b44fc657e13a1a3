# ------------------------------------------------------------------------------
# handoff_views.tcl : one level's views and constraints at a corner
# ------------------------------------------------------------------------------

# VIEW is lane (the lane alone), top (lanes by their Liberty view) or flat
# (lanes by their netlist, one SPEF per copy in INSTANCE_SPEFS, given as
# INSTANCE=FILE pairs).

foreach name {PLATFORM_DIR VIEW CORNER NETLISTS SPEF SDC} {
  if {![info exists ::env($name)]} {
    puts "handoff: $name is not set"
    exit 1
  }
}
set view   $::env(VIEW)
set corner $::env(CORNER)
if {$view ni {lane top flat} || $corner ni {ss ff}} {
  puts "handoff: view $view or corner $corner unknown"
  exit 1
}
set inputs [concat $::env(NETLISTS) [list $::env(SPEF) $::env(SDC)]]
if {$view eq "top"} {
  lappend inputs $::env(LANE_LIB)
}
set instance_spefs [expr {$view eq "flat" ? $::env(INSTANCE_SPEFS) : {}}]
foreach {instance file} [string map {= " "} $instance_spefs] {
  lappend inputs $file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "handoff: missing input $file"
    exit 1
  }
}

source [file join [file dirname [info script]] .. flow common kit.tcl]

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

# Cell libraries first, since the first sets the time unit (ps)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach master {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$master.lib
}
if {$view eq "top"} {
  read_liberty $::env(LANE_LIB)
}

# Filler and tap cells have no timing view and stay black boxes
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design [expr {$view eq "lane" ? "nce_lane" : "nce_top"}]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(SPEF)
set copies [lsort [lmap cell [get_cells -filter "ref_name == nce_lane" *] {get_full_name $cell}]]
if {$view eq "flat"} {
  set annotated {}
  foreach {instance file} [string map {= " "} $instance_spefs] {
    read_spef -path $instance $file
    lappend annotated $instance
  }
  if {[lsort $annotated] ne $copies} {
    puts "handoff: lane copies $copies, lane SPEFs for [lsort $annotated]"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Constraints, mode func
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Worst slack of every path and of the port paths alone, in ps
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_figures {} {
  return [dict create \
    setup_ps        [worst_slack -max] \
    hold_ps         [worst_slack -min] \
    input_setup_ps  [worst max -from [all_inputs -no_clocks]] \
    input_hold_ps   [worst min -from [all_inputs -no_clocks]] \
    output_setup_ps [worst max -to [all_outputs]] \
    output_hold_ps  [worst min -to [all_outputs]]]
}

proc write_figures {file figures} {
  set out [open $file w]
  dict for {name value} $figures {
    puts $out "$name $value"
  }
  close $out
}
