# ------------------------------------------------------------------------------
# pdn.tcl : lane rails, straps and M6 supply pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/grid.tcl

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars, reached from the M5 straps above them
define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
