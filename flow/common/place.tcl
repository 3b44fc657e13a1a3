# ------------------------------------------------------------------------------
# place.tcl : placement, scan stitching and the placement gate
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Constraints gate
# ------------------------------------------------------------------------------

if {[llength $sdc_unmatched] > 0} {
  error "[llength $sdc_unmatched] constraint queries match nothing"
}

# ------------------------------------------------------------------------------
# Input port buffers
# ------------------------------------------------------------------------------

proc buffer_port {net} {
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}

# Every input meets a buffer first, so that the driver outside carries no
# wires of the block. Repairs keep these buffers.
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in {clk scan_en}} {
    continue
  }
  set unbuffered 0
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    buffer_port $net
    incr input_buffers
  }
}
puts "input port buffers: $input_buffers"

# Outputs that a hardened block drives directly
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set from_block 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isBlock]} {
      set from_block 1
    }
  }
  if {$from_block} {
    buffer_port $net
    incr output_buffers
  }
}
puts "output port buffers: $output_buffers"

# ------------------------------------------------------------------------------
# Global placement and scan stitching
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -density $place_density

# Registers placed beside their pins, where a level asks for it
set anchors $::env(FLOW_DIR)/$::env(LEVEL)/anchors.tcl
if {[file exists $anchors]} {
  source $anchors
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Legalization stretches some nets past their limits again
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_tns > $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
puts "scan_en loads: [llength [[[$block findBTerm scan_en] getNet] getITerms]]"

# ------------------------------------------------------------------------------
# Placement gate
# ------------------------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "timing setup has unconstrained endpoints, unclocked registers or loops"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  set orientation $macro_orientation
  if {[info exists lane_orientations] && [dict exists $lane_orientations [$inst getName]]} {
    set orientation [dict get $lane_orientations [$inst getName]]
  }
  if {[$inst getOrient] ne $orientation} {
    error "macro [$inst getName] is [$inst getOrient], not $orientation"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
