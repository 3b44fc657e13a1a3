# ------------------------------------------------------------------------------
# floorplan.tcl : lane outline, SRAM row, taps and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ------------------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------------------

set cell_area  [scan_cell_area $block]
set macro_area 0.0
set macros     {}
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

set sram       [$db findMaster $macro_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_area  [expr {($cell_area * (1.0 + $cell_growth) + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]

# Least width holds the SRAM row with its channels
set row_width  [expr {$macro_count * ($macro_channel + $sram_width) + $macro_halo}]
if {$core_width < $row_width} {
  set core_width $row_width
}
set core_height [expr {$core_area / $core_width}]

# Least height holds the bus pin pairs beside the strap rows
set bus_ports {}
foreach bterm [$block getBTerms] {
  foreach prefix $bus_prefixes {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend bus_ports [$bterm getName]
    }
  }
}
set bus_pitch  [expr {$bus_pin_tracks * [microns [[$tech findLayer $bus_layer] getPitch]]}]
set m6_share   [expr {1.0 - (2 * [dict get $strap_width M6] + [dict get $strap_spacing M6] + 0.2) / [dict get $strap_pitch M6]}]
set pin_height [expr {[llength $bus_ports] * $bus_pitch / $m6_share}]
if {$core_height < $pin_height} {
  puts "core height raised from [format %.1f $core_height] to [format %.1f $pin_height] um for [llength $bus_ports] bus pin pairs"
  set core_height $pin_height
}

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, expected utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area * (1.0 + $cell_growth) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAM row on the south edge
# ------------------------------------------------------------------------------

set macro_x [expr {$core_margin + $macro_channel}]
foreach inst $macros {
  set x [expr {ceil($macro_x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] \
    -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM

  # Pin-access channel, kept sparse; the row ends with their endcaps stay out
  create_blockage -max_density 30 -region [list \
    [expr {$x - $macro_channel + $macro_halo + 1.0}] $core_margin \
    [expr {$x - $macro_halo - 1.0}] [expr {$core_margin + $sram_height}]]
  set macro_x [expr {$x + $sram_width + $macro_channel}]
}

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

proc track_y {layer index} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  return [microns [expr {[lindex [$grid getGridY] 0] + $index * [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
}

set bus_grid   [$block findTrackGrid [$tech findLayer $bus_layer]]
set twin_grid  [$block findTrackGrid [$tech findLayer $twin_layer]]
set bus_y0     [microns [lindex [$bus_grid getGridY] 0]]
set bus_step   [microns [expr {[lindex [$bus_grid getGridY] 1] - [lindex [$bus_grid getGridY] 0]}]]
set twin_y0    [microns [lindex [$twin_grid getGridY] 0]]
set twin_step  [microns [expr {[lindex [$twin_grid getGridY] 1] - [lindex [$twin_grid getGridY] 0]}]]

# M6 strap rows, with room for a pin beside them
set twin_clear [expr {[microns [[$tech findLayer $twin_layer] getSpacing]] + [microns [[$tech findLayer $twin_layer] getWidth]]}]
set strap_rows {}
for {set y [expr {$core_margin + [dict get $strap_offset M6]}]} {$y < $die_height} {set y [expr {$y + [dict get $strap_pitch M6]}]} {
  set top [expr {$y + 2 * [dict get $strap_width M6] + [dict get $strap_spacing M6]}]
  lappend strap_rows [list [expr {$y - $twin_clear}] [expr {$top + $twin_clear}]]
}

set slots {}
set used_twins {}
for {set y $bus_y0} {$y < $core_margin + $core_height} {set y [expr {$y + $bus_pin_tracks * $bus_step}]} {
  if {$y < $core_margin} {
    continue
  }
  set twin [expr {$twin_y0 + round(($y - $twin_y0) / $twin_step) * $twin_step}]
  set free [expr {[lsearch -exact $used_twins $twin] < 0}]
  foreach row $strap_rows {
    if {$twin > [lindex $row 0] && $twin < [lindex $row 1]} {
      set free 0
    }
  }
  if {$free} {
    lappend slots [list $y $twin]
    lappend used_twins $twin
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
set bus_layer_width  [microns [[$tech findLayer $bus_layer] getWidth]]
set twin_layer_width [microns [[$tech findLayer $twin_layer] getWidth]]
set inner_x [expr {$die_width - $pin_length / 2}]
set outer_x [expr {$pin_length / 2}]
set count [llength $pin_order]
for {set index 0} {$index < $count} {incr index} {
  set slot [lindex $slots [expr {int($index * [llength $slots] / $count)}]]
  set name [lindex $pin_order $index]
  place_pin -pin_name $name -layer $bus_layer -location [list $inner_x [lindex $slot 0]] \
    -pin_size [list $pin_length $bus_layer_width]
  place_pin -pin_name fto_$name -layer $bus_layer -location [list $outer_x [lindex $slot 0]] \
    -pin_size [list $pin_length $bus_layer_width]
  place_pin -pin_name fti_$name -layer $twin_layer -location [list $inner_x [lindex $slot 1]] \
    -pin_size [list $pin_length $twin_layer_width]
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
  foreach bterm [lsort -command bit_order [lmap bterm [$block getBTerms] {
    expr {[string match "${port}" [$bterm getName]] || [string match "${port}\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]] {
    lappend south_names $bterm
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
