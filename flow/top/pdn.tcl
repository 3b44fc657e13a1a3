# ------------------------------------------------------------------------------
# pdn.tcl : top rails and straps, M8 and M9 mesh over the lanes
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

# Cut pitches keep the stacked V6 to V8 cuts apart, as the kit's rules ask
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Lanes and SRAMs
# ------------------------------------------------------------------------------

define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name srams -macro -cells [join $macro_masters |] -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
