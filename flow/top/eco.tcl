# ------------------------------------------------------------------------------
# eco.tcl : functional change on the routed top, placed and routed
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Every cell of the routed design is held where it stands, with its size
set start_status [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place  [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

source $::env(ECO_EDITS)

# The new registers take their scan twins, as every register of the flow does
set scan_registers {}
foreach inst $eco_added_registers {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_pairs {
    if {[string match ${plain}_* $master_name]} {
      set twin [string map [list $plain $scan] $master_name]
    }
  }
  if {$twin eq ""} {
    error "no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  lappend scan_registers $scan_flop
}
set new_cells [concat $scan_registers $eco_added_cells]
puts "eco: [llength $scan_registers] registers and [llength $eco_added_cells] gates added"

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets. Wide nets
# say little about where a cell belongs and are left out.
proc pin_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set centre [pin_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed [$inst getName] $centre
    }
  }
}
# A reused net that is one branch of a buffer tree (a reset or an enable) is
# swapped for the branch whose driver is nearest
set branch_swaps 0
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    continue
  }
  lassign [dict get $placed [$inst getName]] x y
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || ![dict exists $eco_branches [$net getName]]} {
      continue
    }
    set best $net
    set best_distance -1
    foreach name [dict get $eco_branches [$net getName]] {
      set branch [$block findNet $name]
      if {$branch eq "NULL" || [$branch getFirstOutput] eq "NULL"} {
        continue
      }
      lassign [[[$branch getFirstOutput] getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $term disconnect
      $term connect $best
      incr branch_swaps
    }
  }
}
puts "eco: $branch_swaps inputs moved to a nearer branch"
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    set centre [pin_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed [$inst getName] $centre
    }
  }
}

foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Nets at the bottom of the buffer tree under a root net, found as the
# clock-tree script of release 1.0 finds them; that script stays as released
proc leaf_nets {root} {
  set leaves {}
  foreach pin [$root getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$pin isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [[[$pin getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [leaf_nets $output]
    if {[llength $below] == 0} {
      lappend leaves $output
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

# The new registers are ungated in the RTL. They are split by place into
# groups no larger than a leaf of the tree, and each group gets a copy of the
# nearest leaf driver on that driver's input, so that no leaf gains load.
set clock_root [[$block findBTerm clk] getNet]
set leaves     [lsort -unique [leaf_nets $clock_root]]
set leaf_size  16

proc split_group {group} {
  if {[llength $group] <= $::leaf_size} {
    return [list $group]
  }
  set xs [lmap inst $group {lindex [$inst getLocation] 0}]
  set ys [lmap inst $group {lindex [$inst getLocation] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

set clock_buffers_added {}
set clock_nets_touched {}
set group_index 0
foreach group [split_group $scan_registers] {
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    set registers 0
    foreach term [$net getITerms] {
      if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] eco_clock_buffer_$group_index]
  set leaf   [odb::dbNet_create $block eco_clock_net_$group_index]
  set input  [[$best findITerm A] getNet]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $leaf
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend clock_buffers_added $buffer
  lappend clock_nets_touched $input
  puts "eco: [llength $group] registers on [$buffer getName], a copy of [$best getName] ([[$best getMaster] getName], [expr {$best_distance / 1000.0}] um away)"
  incr group_index
}
set new_cells [concat $new_cells $clock_buffers_added]

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Fill is taken out only around the new cells, and every other cell is
# fixed, so that the legalizer moves nothing of the routed design.
set fill_rows  [dict create]
set fill_names [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_cells {
    if {[string match $pattern $master]} {
      lassign [$inst getLocation] x y
      dict lappend fill_rows $y [list $x $inst]
      dict set fill_names [$inst getName] 1
      break
    }
  }
}

proc remove_fill_near {cells margin_x margin_y} {
  set fill_removed 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict for {row members} $::fill_rows {
      if {abs($row - $y) > $margin_y} {
        continue
      }
      set kept {}
      foreach member $members {
        lassign $member fill_x fill
        if {abs($fill_x - $x) <= $margin_x} {
          odb::dbInst_destroy $fill
          incr fill_removed
        } else {
          lappend kept $member
        }
      }
      dict set ::fill_rows $row $kept
    }
  }
  return $fill_removed
}

proc legalize_new {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
  check_start_places legalization
}

# The ECO stops as soon as a step moves a cell of the start
proc check_start_places {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_place [$inst getName]] && ![dict exists $::fill_names [$inst getName]]
        && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $::start_place [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    error "eco: $step moved [llength $moved] cells of the start: [lrange $moved 0 9]"
  }
}

set fill_removed [remove_fill_near $new_cells 3000 540]
puts "eco: $fill_removed fill cells removed"
legalize_new
check_placement -verbose

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The new registers join the chain at the nearest register of an ungated
# leaf, as the chains group registers by clock net, and leave it towards
# that register's old successor.
set ungated {}
foreach net $leaves {
  dict set ungated [$net getName] 1
}
set sum_x 0
set sum_y 0
foreach inst $scan_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $scan_registers]}]
set centre_y [expr {$sum_y / [llength $scan_registers]}]
set anchor ""
set anchor_distance 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_status [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $ungated [$clock getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
  }
}
if {$anchor eq ""} {
  error "eco: no scan register on an ungated leaf"
}
set chain_net [[$anchor findITerm QN] getNet]
set successor ""
foreach term [$chain_net getITerms] {
  if {[[$term getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [[$term getInst] getName]]} {
    set successor $term
  }
}
if {$successor eq ""} {
  error "eco: no chain successor of [$anchor getName]"
}
set scan_enable [[$anchor findITerm SE] getNet]

# Shortest walk from the anchor through the new registers
set order {}
set left $scan_registers
lassign [$anchor getLocation] x y
while {[llength $left] > 0} {
  set next_index 0
  set next_distance -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [[lindex $left $index] getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$next_distance < 0 || $distance < $next_distance} {
      set next_index $index
      set next_distance $distance
    }
  }
  set inst [lindex $left $next_index]
  lappend order $inst
  set left [lreplace $left $next_index $next_index]
  lassign [$inst getLocation] x y
}

# The scan enable reaches the new registers through a copy of the anchor's
# enable driver, on that driver's input, as the clock does
set scan_nets_touched [list $chain_net]
set enable_driver [$scan_enable getFirstOutput]
if {$enable_driver ne "NULL" && [string match BUF* [[[$enable_driver getInst] getMaster] getName]]} {
  set enable_source [[[$enable_driver getInst] findITerm A] getNet]
  set enable_buffer [odb::dbInst_create $block [[$enable_driver getInst] getMaster] eco_scan_enable_buffer]
  set scan_enable   [odb::dbNet_create $block eco_scan_enable_net]
  [$enable_buffer findITerm A] connect $enable_source
  [$enable_buffer findITerm Y] connect $scan_enable
  $enable_buffer setLocation $centre_x $centre_y
  $enable_buffer setPlacementStatus PLACED
  lappend new_cells $enable_buffer
  lappend scan_nets_touched $enable_source
  puts "eco: scan enable through eco_scan_enable_buffer, a copy of [[$enable_driver getInst] getName]"
} else {
  lappend scan_nets_touched $scan_enable
}
set previous $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $scan_enable
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $previous
  }
}
$successor disconnect
$successor connect $previous
puts "eco: [llength $order] registers stitched after [$anchor getName], before [[$successor getInst] getName]"
legalize_new

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------

# Cells of the routed design are not touched by repair, nor are its nets but
# those that now also reach a new cell
set open_nets [dict create]
foreach net $eco_touched_nets {
  dict set open_nets [$net getName] 1
}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set open_nets [[$term getNet] getName] 1
    }
  }
}
# Options that keep the router's repair from moving cells or changing the
# clock tree, where it would do so by default
set repair_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
set known_cells [dict create]
foreach inst $new_cells {
  dict set known_cells [$inst getName] 1
}
set repair_cells {}

proc repair_new {stage setup_margin slew_margin} {
  # The new cells as they stand, so that the wires of any that this round
  # moves or sizes are routed again
  set before [dict create]
  foreach name [dict keys $::known_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      dict set before $name [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }

  # Sized cells are legalized inside the repair, which would push the start's
  # cells aside unless they are fixed
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && ![dict exists $::fill_names [$inst getName]]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::start_nets [$net getName]] && [$net getSigType] eq "SIGNAL"
        && ![dict exists $::open_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  check_start_places "$stage design repair"
  repair_timing -setup -setup_margin $setup_margin {*}$::repair_options
  check_start_places "$stage setup repair"
  repair_timing -hold -hold_margin $::hold_margin {*}$::repair_options
  check_start_places "$stage hold repair"

  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_status [$inst getName]] && ![dict exists $::known_cells [$inst getName]]} {
      lappend added $inst
      dict set ::known_cells [$inst getName] 1
    }
  }
  lappend ::repair_cells {*}$added
  puts "eco: $stage repair added [llength $added] cells"
  set ::fill_removed [expr {$::fill_removed + [remove_fill_near $added 3000 540]}]
  legalize_new
  check_placement -verbose

  set changed 0
  dict for {name state} $before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $state} {
      incr changed
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco: $stage repair moved or sized $changed new cells"

  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

read_constraints_on_tree
estimate_parasitics -placement
report_stage 6_eco_placed
repair_new placed 10 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Routed nets whose pins changed lose their wires and are routed again
set rerouted [dict create]
set touched [concat $eco_touched_nets $clock_nets_touched $scan_nets_touched]
# Repair may have removed a new cell, so they are found by name
foreach name [dict keys $known_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$term getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set rerouted [$net getName] 1
  } elseif {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    dict set rerouted [$net getName] 1
  }
}
puts "eco: [dict size $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

detailed_route \
  -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer    $top_routing_layer \
  -output_drc           $reports/6_eco_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The new cells' paths are repaired once more on the extracted wires, as the
# flow does after its detailed route, and the nets that changed routed again
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints_on_tree
report_stage 6_eco_routed

global_route -start_incremental
repair_new routed 10 5
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer    $top_routing_layer \
  -output_drc           $reports/6_eco_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1

set antenna_count [check_antennas -report_file $reports/6_eco_antenna.rpt]
puts "antenna violations: $antenna_count"

# ------------------------------------------------------------------------------
# Figures and database
# ------------------------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
}
set figures [open $reports/6_eco_figures.txt w]
puts $figures [format "%-22s %d" cells_added $added]
puts $figures [format "%-22s %d" registers_added [llength $scan_registers]]
puts $figures [format "%-22s %d" gates_added [llength $eco_added_cells]]
puts $figures [format "%-22s %d" clock_buffers_added [llength $clock_buffers_added]]
puts $figures [format "%-22s %d" repair_cells_added [llength $repair_cells]]
puts $figures [format "%-22s %d" fill_removed $fill_removed]
puts $figures [format "%-22s %d" nets_routed [dict size $rerouted]]
close $figures

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
