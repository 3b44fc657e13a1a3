# ------------------------------------------------------------------------------
# settings.tcl : lane settings of the 1.25 GHz low-power revision
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane_1250/settings.tcl

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

# Each SRAM is clocked through a clock gate of its own. The gate stands at the
# macro's clock pin, and the tree stage hangs its clock input on the nearest register
# leaf's input in place of the copied leaf buffer of the grade.
set macro_gated_pins $sram_clock_pins
set macro_gate_cell  ICGx5_ASAP7_75t_L
