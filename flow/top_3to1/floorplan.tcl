# ------------------------------------------------------------------------------
# floorplan.tcl : derivative strip, lanes, centre SRAM rows and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc snap_up {start pitch {residue 0.0}} {
  set steps [expr {ceil(($start - $residue) / $pitch - 1e-9)}]
  return [expr {round(($steps * $pitch + $residue) * 1000) / 1000.0}]
}
proc snap_down {start pitch {residue 0.0}} {
  set steps [expr {floor(($start - $residue) / $pitch + 1e-9)}]
  return [expr {round(($steps * $pitch + $residue) * 1000) / 1000.0}]
}

# ------------------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------------------

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
if {[llength $lanes] != 4 || [llength $srams] != $macro_count} {
  error "expected 4 lanes and $macro_count SRAMs, found [llength $lanes] and [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set lane        [$db findMaster $lane_master]
set lane_width  [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
if {$spine_height + $lane_height > $die_height + 1e-6} {
  error "lanes of $lane_height um and the spine exceed the die height $die_height um"
}

# ------------------------------------------------------------------------------
# Strip outline
# ------------------------------------------------------------------------------

# Lane origins sit on the M4, M5 and M6 tracks; mirrored lanes are offset by
# half an M5 pitch so that their south pins stay on the top's M5 tracks.
set m5_pitch 0.048
set lane_y   $spine_height
set mirror_residue  [expr {fmod(0.024 - $lane_width + 100 * $m5_pitch, $m5_pitch)}]
set lane_x(u_lane0) [snap_up $edge_margin $m5_pitch]
set lane_x(u_lane1) [snap_up [expr {$lane_x(u_lane0) + $lane_width + $channel_width}] $m5_pitch]
set lane_x(u_lane3) [snap_down [expr {$die_width - $edge_margin - $lane_width}] $m5_pitch $mirror_residue]
set lane_x(u_lane2) [snap_down [expr {$lane_x(u_lane3) - $channel_width - $lane_width}] $m5_pitch $mirror_residue]
set centre_x0       [expr {$lane_x(u_lane1) + $lane_width + $channel_width}]
set centre_x1       [expr {$lane_x(u_lane2) - $channel_width}]
puts [format "lanes %.3f x %.3f um, centre %.2f to %.2f um (%.2f um), die %.3f x %.3f um (%.1f to 1)" \
  $lane_width $lane_height $centre_x0 $centre_x1 [expr {$centre_x1 - $centre_x0}] \
  $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Lanes and centre SRAM rows
# ------------------------------------------------------------------------------

foreach inst $lanes {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $lane_x($name) $lane_y] \
    -orientation [dict get $lane_orientations $name] -exact
  $inst setPlacementStatus FIRM
}

# On the site grid, 42 nm past an M5 track. With the origin on a track the
# router stacked its vias on the pins and left 600 violations there. Rows
# start on a 2.16 um step, which is both the row and the M4 track pitch.
set row_y $spine_height
set placed 0
foreach row $macro_rows {
  set macro_x $centre_x0
  set row_top $row_y
  foreach master $row {
    foreach inst $srams {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set x [snap_up [expr {$macro_x + $macro_channel}] 0.432 0.378]
      place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $macro_orientation -exact
      $inst setPlacementStatus FIRM
      set macro_x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
      set row_top [expr {max($row_top, $row_y + [microns [[$inst getMaster] getHeight]])}]
      incr placed
    }
  }
  if {$macro_x + $macro_halo > $centre_x1} {
    error "SRAM row $row ends at $macro_x um, past the centre's edge $centre_x1 um"
  }
  set row_y [snap_up [expr {$row_top + $macro_row_gap}] 2.16]
}
if {$placed != [llength $srams]} {
  error "$placed of [llength $srams] SRAMs placed by the rows $macro_rows"
}

# Channels and edge margins are kept sparse. They carry the lane buses, and
# the outer lanes' unused feedthrough inputs are tied off there.
foreach {west east} [list \
    0.0 $lane_x(u_lane0) \
    [expr {$lane_x(u_lane0) + $lane_width}] $lane_x(u_lane1) \
    [expr {$lane_x(u_lane1) + $lane_width}] $centre_x0 \
    $centre_x1 $lane_x(u_lane2) \
    [expr {$lane_x(u_lane2) + $lane_width}] $lane_x(u_lane3) \
    [expr {$lane_x(u_lane3) + $lane_width}] $die_width] {
  create_blockage -max_density $channel_density -region [list $west $lane_y $east $die_height]
}

# Spine under the lanes, kept sparse so that the centre's logic stays home
foreach {west east} [list 0.0 $centre_x0 $centre_x1 $die_width] {
  create_blockage -max_density $spine_density -region [list $west 0.0 $east $spine_height]
}

tapcell \
  -row_min_width  [expr {$channel_width - 2 * $macro_halo - 0.5}] \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Slice ports over the centre on the north edge, each lane's scan ports
# under the lane's own scan pins, the rest at the centre of the south edge
set north_names {}
set south_names {}
foreach inst $lanes {
  set lane_scan([$inst getName]) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set net   [$bterm getNet]
  set owner ""
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && $net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[[$pin getInst] getMaster] eq $lane} {
        set owner [[$pin getInst] getName]
      }
    }
  }
  if {$owner ne ""} {
    lappend lane_scan($owner) [$bterm getName]
    continue
  }
  set north 0
  foreach pattern $north_ports {
    if {[string match $pattern [$bterm getName]]} {
      set north 1
    }
  }
  if {$north} {
    lappend north_names [$bterm getName]
  } else {
    lappend south_names [$bterm getName]
  }
}

# Pins keep clear of the M5 and M7 supply straps
set strap_excludes {}
set strap_spans {}
foreach {layer width spacing pitch offset} [list \
    M5 [dict get $strap_width M5] [dict get $strap_spacing M5] [dict get $strap_pitch M5] [dict get $strap_offset M5] \
    M7 [dict get $mesh_width M7] [dict get $mesh_spacing M7] [dict get $mesh_pitch M7] [dict get $mesh_offset M7]] {
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    set west [expr {max(0.0, $x - $strap_clearance)}]
    set east [expr {min($die_width, $x + 2 * $width + $spacing + $strap_clearance)}]
    lappend strap_excludes -exclude top:$west-$east -exclude bottom:$west-$east
    if {$layer eq "M5"} {
      lappend strap_spans [list $west $east]
    }
  }
}

# The clock enters at the middle of the south edge, on the nearest M5 track
# clear of the straps
set m5_grid   [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_origin [microns [lindex [$m5_grid getGridX] 0]]
set clock_x   [expr {$m5_origin + round(($die_width / 2 - $m5_origin) / $m5_pitch) * $m5_pitch}]
for {set step 0} {$step < 200} {incr step} {
  set candidate [expr {$clock_x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $m5_pitch}]
  set free 1
  foreach span $strap_spans {
    if {$candidate > [lindex $span 0] && $candidate < [lindex $span 1]} {
      set free 0
    }
  }
  if {$free} {
    set clock_x $candidate
    break
  }
}
set m5_width [microns [[[$db getTech] findLayer M5] getWidth]]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.12] -pin_size [list $m5_width 0.240]
puts [format "clk at x %.3f um, die middle %.3f um" $clock_x [expr {$die_width / 2}]]

set_io_pin_constraint -pin_names $north_names -region top:$centre_x0-$centre_x1
set_io_pin_constraint -pin_names $south_names -region bottom:$centre_x0-$centre_x1
foreach inst $lanes {
  set name [$inst getName]
  set west [expr {$lane_x($name) + $lane_width / 2 - $lane_scan_span / 2}]
  set east [expr {$lane_x($name) + $lane_width / 2 + $lane_scan_span / 2}]
  set_io_pin_constraint -pin_names $lane_scan($name) -region bottom:$west-$east
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_tracks -min_distance_in_tracks {*}$strap_excludes

# Settings of the router that the database keeps
if {[info exists ::env(ROUTER_SETTINGS)]} {
  eval $::env(ROUTER_SETTINGS)
}

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
