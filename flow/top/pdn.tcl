# ------------------------------------------------------------------------------
# pdn.tcl : top rails and straps, M7 to M9 mesh over the lanes
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

# ------------------------------------------------------------------------------
# Core grid and mesh
# ------------------------------------------------------------------------------

# The M5 and M6 straps stop at the lanes, whose own straps take their place
# under the mesh.
source $::env(FLOW_DIR)/common/grid.tcl
foreach layer $mesh_layers {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $mesh_width $layer] \
    -spacing [dict get $mesh_spacing $layer] \
    -pitch   [dict get $mesh_pitch $layer] \
    -offset  [dict get $mesh_offset $layer]
}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ------------------------------------------------------------------------------
# Lanes and SRAMs
# ------------------------------------------------------------------------------

# The drop analysis draws a block's current at its centre on each of its
# supply straps, so one more pair of M7 straps straddles the middle of every
# lane and SRAM.
proc centre_straps {grid master} {
  set width  [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  set offset [expr {$width / 2 - [dict get $::mesh_spacing M7] / 2 - [dict get $::mesh_width M7]}]
  add_pdn_stripe -grid $grid -layer M7 \
    -width   [dict get $::mesh_width M7] \
    -spacing [dict get $::mesh_spacing M7] \
    -pitch   $width \
    -offset  $offset
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $::via_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $::via_cut_pitch
}

define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
centre_straps lanes $lane_master

# The core's straps end at a grid's halo, and where that end falls within a
# via's reach of the next rail the generator drops the via, so the rail is fed
# from its ends only (43 um of VDD rail above the TLB SRAM in run r14). The
# halo above and below each SRAM is narrowed to the nearest point midway
# between two rails, since the rows end at the full halo.
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($dbu)}]
proc row_halo {edge direction} {
  set cut  [expr {$edge + $direction * $::macro_halo}]
  set rows [expr {$cut / $::row_height - 0.5}]
  set rows [expr {$direction > 0 ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
  return [expr {abs(($rows + 0.5) * $::row_height - $edge)}]
}

foreach master $macro_masters {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength [lsort -unique $edges]] != 1} {
    error "pdn: the $master copies do not share one row span: $edges"
  }
  lassign [lindex $edges 0] south north
  set halo [list $macro_halo [row_halo $south -1] $macro_halo [row_halo $north 1]]
  puts [format "pdn: %s halo %s" $master [lmap value $halo {format %.3f $value}]]

  define_pdn_grid -name $master -macro -cells $master -halo $halo -voltage_domains CORE
  add_pdn_stripe -grid $master -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  centre_straps $master $master
}

pdngen

# The generator also makes pin shapes where rails and the lanes' straps meet
# the die edge. Only the mesh is offered to the package.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
