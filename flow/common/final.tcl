# ------------------------------------------------------------------------------
# final.tcl : fill, final database, netlist and extracted timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the file serves every corner.
# Router faults only warn here, since the router's own report lists them.
extract_parasitics -allow_connection_faults -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach name $corners {
  read_spef -corner $name $build_dir/6_final.spef
}
read_constraints_on_tree
report_stage 6_final

