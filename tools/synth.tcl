# ------------------------------------------------------------------------------
# synth.tcl : gate synthesis of one level with gatesyn
# ------------------------------------------------------------------------------

# Level, output folder and sources from the make rule
set sources [lassign $argv level out_dir]
file mkdir $out_dir

# Settings from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_list      [setting SYNTH_VT {LVT RVT}]

# Flops and clock gates of the first flavour; its library also sets ps and fF.
read_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib

foreach vt $vt_list {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
}

# Macros last
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

set lane_lib [setting LANE_LIB ""]
if {$level eq "nce_top" && $lane_lib ne ""} {
  read_liberty $lane_lib
}

# Wires
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The fractional sizes are barred as in the platform, for pin access. Flops are
# limited to DFFHQN, whose scan twin SDFH replaces them after the floorplan.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
  SDF*
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count [setting SYNTH_THREADS 8]

# Registers keep their names, values and polarity, so that the netlist pairs
# register by register with the RTL in sign-off's checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$level eq "nce_top" && $lane_lib eq ""} {
  read_rtl -top $level -blackbox nce_lane {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# Port budgets count from the mean clock arrival at the registers, so the clock
# is ideal here and the tree's latency is left out of port paths.
read_sdc -read_dir /opt/signoff constraints/$level.sdc
set_clock_latency 0 [get_clocks clk]

# Margin
# Register paths get 5% more than the constraints' derate, for the scan flops'
# setup and for what placement loses.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_check_types             > $out_dir/electrical.txt
report_memories                > $out_dir/memories.txt

# Threshold mix
set counts [dict create L 0 R 0 SL 0 macro 0]
foreach cell [get_cells *] {
  set flavour macro
  regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour
  dict incr counts $flavour
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out_dir/vt.txt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
  puts $report [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set slvt_limit [setting SLVT_LIMIT 28]
if {$slvt_share > $slvt_limit} {
  puts stderr "synth.tcl: SLVT share [format %.1f $slvt_share]% is over $slvt_limit%"
  exit 1
}
