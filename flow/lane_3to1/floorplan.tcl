# ------------------------------------------------------------------------------
# floorplan.tcl : derivative lane outline, SRAM column and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  [scan_cell_area $block]
set macros     {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != $macro_count} {
  error "expected $macro_count $macro_master instances, found [llength $macros]"
}

set sram        [$db findMaster $macro_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Height is the engine's; width follows from the area
set core_height [expr {$lane_height - 2 * $core_margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core height $core_height um is not a whole number of rows"
}
set core_area  [expr {($cell_area * (1.0 + $cell_growth) + $macro_area) / $core_utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
if {$core_width < $sram_width + $macro_channel + $macro_halo} {
  error "core width $core_width um leaves no datapath beside the SRAM column"
}
if {$core_height < $macro_count * $sram_height + ($macro_count - 1) * $macro_gap} {
  error "core height $core_height um is below the SRAM column"
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height $lane_height
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, expected utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area * (1.0 + $cell_growth) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAM column on the outer edge
# ------------------------------------------------------------------------------

# The column stands flush with the core's west edge and its south corner, so
# that no row strip narrower than a tap distance is left beside it. Stacked
# flush, the pins next to a neighbour's edge met its supply bars on M4.
set macro_x $core_margin
set macro_y $core_margin
foreach inst $macros {
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] \
    -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM
  set macro_y [expr {$macro_y + $sram_height + $macro_gap}]
}
set macro_y [expr {$macro_y - $macro_gap}]

# Pin-access channel east of the column, kept sparse
create_blockage -max_density 30 -region [list \
  [expr {$macro_x + $sram_width + $macro_halo + 1.0}] $core_margin \
  [expr {$macro_x + $sram_width + $macro_channel - $macro_halo - 1.0}] $macro_y]

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Bus pins on the inner and outer edges
# ------------------------------------------------------------------------------

set bus_ports {}
foreach bterm [$block getBTerms] {
  foreach prefix $bus_prefixes {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend bus_ports [$bterm getName]
    }
  }
}

proc track_grid {layer} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set origin [microns [lindex [$grid getGridY] 0]]
  set step [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  return [list $origin $step]
}
lassign [track_grid $bus_layer]  bus_y0  bus_step
lassign [track_grid $twin_layer] twin_y0 twin_step

# M6 strap rows, with room for a pin beside them
set m6_clear [expr {[microns [[$tech findLayer M6] getSpacing]] + [microns [[$tech findLayer M6] getWidth]]}]
set strap_rows {}
for {set y [expr {$core_margin + [dict get $strap_offset M6]}]} {$y < $die_height} {set y [expr {$y + [dict get $strap_pitch M6]}]} {
  set top [expr {$y + 2 * [dict get $strap_width M6] + [dict get $strap_spacing M6]}]
  lappend strap_rows [list [expr {$y - $m6_clear}] [expr {$top + $m6_clear}]]
}
proc clear_of_straps {layer y} {
  if {$layer ne "M6"} {
    return 1
  }
  foreach row $::strap_rows {
    if {$y > [lindex $row 0] && $y < [lindex $row 1]} {
      return 0
    }
  }
  return 1
}

# Slots step along the finer of the two layers, each paired with the nearest
# track of the other
if {$bus_step <= $twin_step} {
  set fine_layer $bus_layer
  lassign [list $bus_y0 $bus_step $twin_y0 $twin_step] fine_y0 fine_step coarse_y0 coarse_step
} else {
  set fine_layer $twin_layer
  lassign [list $twin_y0 $twin_step $bus_y0 $bus_step] fine_y0 fine_step coarse_y0 coarse_step
}
set coarse_layer [expr {$fine_layer eq $bus_layer ? $twin_layer : $bus_layer}]

set slots {}
set used {}
for {set fine $fine_y0} {$fine < $core_margin + $core_height} {set fine [expr {$fine + $bus_pin_tracks * $fine_step}]} {
  if {$fine < $core_margin} {
    continue
  }
  set coarse [expr {$coarse_y0 + round(($fine - $coarse_y0) / $coarse_step) * $coarse_step}]
  if {[lsearch -exact $used $coarse] >= 0 || ![clear_of_straps $fine_layer $fine] || ![clear_of_straps $coarse_layer $coarse]} {
    continue
  }
  lappend used $coarse
  if {$fine_layer eq $bus_layer} {
    lappend slots [list $fine $coarse]
  } else {
    lappend slots [list $coarse $fine]
  }
}
if {[llength $slots] < [llength $bus_ports]} {
  error "[llength $slots] pin slots for [llength $bus_ports] bus ports"
}

# Control first from the north, then data bits of both directions interleaved
proc bit_order {a b} {
  regexp {^([^\[]*)\[?(\d*)} $a -> base_a bit_a
  regexp {^([^\[]*)\[?(\d*)} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}
set control {}
set data_in {}
set data_out {}
foreach name [lsort -command bit_order $bus_ports] {
  if {[string match lin_data* $name]} {
    lappend data_in $name
  } elseif {[string match lout_data* $name]} {
    lappend data_out $name
  } else {
    lappend control $name
  }
}
set pin_order $control
foreach in [lreverse $data_in] out [lreverse $data_out] {
  lappend pin_order {*}[concat $in $out]
}

set slots [lsort -real -decreasing -index 0 $slots]
set bus_width  [microns [[$tech findLayer $bus_layer] getWidth]]
set twin_width [microns [[$tech findLayer $twin_layer] getWidth]]
set inner_x [expr {$die_width - $pin_length / 2}]
set outer_x [expr {$pin_length / 2}]
set count [llength $pin_order]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $slots [expr {int($index * [llength $slots] / $count)}]] bus_y twin_y
  set name [lindex $pin_order $index]
  place_pin -pin_name $name -layer $bus_layer -location [list $inner_x $bus_y] -pin_size [list $pin_length $bus_width]
  place_pin -pin_name fto_$name -layer $bus_layer -location [list $outer_x $bus_y] -pin_size [list $pin_length $bus_width]
  place_pin -pin_name fti_$name -layer $twin_layer -location [list $inner_x $twin_y] -pin_size [list $pin_length $twin_width]
}

# ------------------------------------------------------------------------------
# Clock, reset and scan pins on the south edge
# ------------------------------------------------------------------------------

set south_grid  [$block findTrackGrid [$tech findLayer $south_layer]]
set south_x0    [microns [lindex [$south_grid getGridX] 0]]
set south_step  [microns [expr {[lindex [$south_grid getGridX] 1] - [lindex [$south_grid getGridX] 0]}]]
set south_width [microns [[$tech findLayer $south_layer] getWidth]]
set south_clear [expr {[microns [[$tech findLayer $south_layer] getSpacing]] + $south_width}]

proc south_free {x} {
  set offset [expr {fmod($x - $::core_margin - [dict get $::strap_offset M5], [dict get $::strap_pitch M5])}]
  if {$offset < 0} {
    set offset [expr {$offset + [dict get $::strap_pitch M5]}]
  }
  set span [expr {2 * [dict get $::strap_width M5] + [dict get $::strap_spacing M5]}]
  return [expr {$offset > $span + $::south_clear && $offset < [dict get $::strap_pitch M5] - $::south_clear}]
}

set south_names {}
foreach port $south_ports {
  foreach name [lsort -command bit_order [lmap bterm [$block getBTerms] {
    expr {[string match $port [$bterm getName]] || [string match "${port}\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]] {
    lappend south_names $name
  }
}

set middle [expr {$south_x0 + round(($die_width / 2 - $south_x0) / $south_step) * $south_step}]
set south_slots {}
for {set offset 0} {[llength $south_slots] < [llength $south_names]} {incr offset $south_pin_tracks} {
  foreach x [lsort -unique [list [expr {$middle + $offset * $south_step}] [expr {$middle - $offset * $south_step}]]] {
    if {[south_free $x] && [llength $south_slots] < [llength $south_names]} {
      lappend south_slots $x
    }
  }
}
foreach name $south_names x $south_slots {
  place_pin -pin_name $name -layer $south_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $south_width $pin_length]
}

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
