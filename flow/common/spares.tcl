# ------------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only changes
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# AO22 with the cluster's inverter on one select input stands in for a
# two-input multiplexer, which the library lacks
set spare_gates {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R

# Flops of the design's most frequent scan type
set flop_counts [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr placed_cells
  if {[string match SDFH* [$master getName]]} {
    dict incr flop_counts [$master getName]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set cluster_size [expr {[dict size $spare_gates] + 3}]
set wanted [expr {int(ceil($spare_share * $placed_cells / $cluster_size))}]
puts "spares: $placed_cells placed cells, flop $flop_master, $wanted clusters of $cluster_size wanted"

# ------------------------------------------------------------------------------
# Cluster points
# ------------------------------------------------------------------------------

# Row sites sampled every 2 um along every fourth row height, each piece of a
# row cut by the blocks included. Points are added farthest first, so that
# they spread evenly, until every sample lies within reach and the share is
# met.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {round([microns [$box yMin]] / $row_height) % 4 != 0} {
    continue
  }
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  for {set x [expr {[microns [$box xMin]] + 1.0}]} {$x < [microns [$box xMax]] - 1.0} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x $y]
  }
}
if {[llength $samples] == 0} {
  error "spares: no row sites"
}

set core [$block getCoreArea]
set centre_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set centre_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set distances {}
set best -1
set best_distance 1e12
foreach sample $samples {
  lassign $sample x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best [llength $distances]
  }
  lappend distances 1e12
}

set points {}
while {1} {
  lassign [lindex $samples $best] point_x point_y
  lappend points [list $point_x $point_y]
  set farthest 0.0
  set index 0
  foreach sample $samples current $distances {
    lassign $sample x y
    set distance [expr {hypot($x - $point_x, $y - $point_y)}]
    if {$distance < $current} {
      lset distances $index $distance
      set current $distance
    }
    if {$current > $farthest} {
      set farthest $current
      set best $index
    }
    incr index
  }
  if {$farthest <= $spare_reach && [llength $points] >= $wanted} {
    break
  }
}
puts [format "spares: %d clusters, farthest sampled site %.1f um from one" [llength $points] $farthest]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]

proc new_cell {name master x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spares: cannot create $name ($master)"
  }
  $cell setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $cell setPlacementStatus PLACED
  return $cell
}

set spares {}
set cluster 0
foreach point $points {
  lassign $point x y
  set y [expr {floor($y / $row_height) * $row_height}]

  set tie [new_cell spare_${cluster}_tie $tie_master $x $y]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net]
  [$tie findITerm L] connect $tie_net
  lappend spares $tie

  set cell_x [expr {$x + 0.5}]
  foreach {role master} $spare_gates {
    set cell [new_cell spare_${cluster}_$role $master $cell_x $y]
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $tie_net
      }
    }
    lappend spares $cell
    set cell_x [expr {$cell_x + [microns [[$cell getMaster] getWidth]]}]
  }

  # Flops sit a row above, clocked from the register tree's net
  foreach role {flop0 flop1} {
    set cell [new_cell spare_${cluster}_$role $flop_master $x [expr {$y + $row_height}]]
    foreach pin {D SI SE} {
      [$cell findITerm $pin] connect $tie_net
    }
    [$cell findITerm CLK] connect $clock_net
    lappend spares $cell
    set x [expr {$x + [microns [[$cell getMaster] getWidth]]}]
  }
  incr cluster
}
global_connect

# ------------------------------------------------------------------------------
# Legalization and fixing
# ------------------------------------------------------------------------------

# Gates and ties stay untouched by repair; the flops stay free, because the
# tree builder will not take a dont_touch sink
foreach cell $spares {
  if {![string match {*_flop[01]} [$cell getName]]} {
    $cell setDoNotTouch true
  }
}
detailed_placement
foreach cell $spares {
  $cell setPlacementStatus FIRM
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set area 0.0
foreach cell $spares {
  set master [$cell getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set file [open $reports/spares.rpt w]
puts $file [format "clusters          %d" [llength $points]]
puts $file [format "cells             %d" [llength $spares]]
puts $file [format "placed_cells      %d" $placed_cells]
puts $file [format "share_pct         %.2f" [expr {100.0 * [llength $spares] / $placed_cells}]]
puts $file [format "area_um2          %.3f" $area]
puts $file [format "farthest_site_um  %.1f" $farthest]
puts $file [format "flop_master       %s" $flop_master]
close $file
puts "spares: [llength $spares] cells, [format %.1f $area] um2"

write_db  $build_dir/4_spares.odb
write_def $build_dir/4_spares.def
