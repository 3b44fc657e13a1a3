# ------------------------------------------------------------------------------
# eco_final.tcl : fill, final database and extracted timing after the ECO
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Only the gaps that the ECO opened are filled, under names of their own, so
# that the start's fill keeps its names and places
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -allow_connection_faults -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach name $corners {
  read_spef -corner $name $build_dir/6_final.spef
}
read_constraints_on_tree
report_stage 6_final
