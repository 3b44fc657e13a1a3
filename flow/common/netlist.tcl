# ------------------------------------------------------------------------------
# netlist.tcl : placed netlist for the equivalence check
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

write_verilog $build_dir/4_place.v
