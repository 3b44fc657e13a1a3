# ------------------------------------------------------------------------------
# nce_lane_1250.sdc : lane constraints of the 1.25 GHz grade
# ------------------------------------------------------------------------------

# Mode, func unless sign-off or the flow sets SIGNOFF_MODE
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "nce_lane_1250.sdc: unknown mode $timing_mode"
}

# Driver cells, left out (PORT_DRIVERS=0) when the block's timing views are written
set port_drivers 1
if {[info exists ::env(PORT_DRIVERS)]} {
  set port_drivers $::env(PORT_DRIVERS)
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set clock_period [dict get {func 800 shift 10000} $timing_mode]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan enable
# scan_en is held at 0 in func, so that scan muxes and the clock gates' test
# enables are not timed there, and at 1 in shift, where only the chains are live.
set_case_analysis [expr {$timing_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Staging SRAM
# The macro has a typical view only, so its cell delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the lane's port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set bus_inputs         [get_ports {lcmd_* lin_* lrel_* lout_credit}]
set bus_outputs        [get_ports {lout_valid lout_data* lout_be* lout_backlog lres_*}]
set through_inputs     [get_ports {fti_lcmd_* fti_lin_* fti_lrel_* fti_lout_credit}]
set through_outputs    [get_ports {fto_lcmd_* fto_lin_* fto_lrel_* fto_lout_credit}]
set return_inputs      [get_ports {fto_lout_valid fto_lout_data* fto_lout_be* fto_lout_backlog fto_lres_*}]
set return_outputs     [get_ports {fti_lout_valid fti_lout_data* fti_lout_be* fti_lout_backlog fti_lres_*}]
set spine_inputs       [get_ports {rst_n scan_en scan_in*}]
set spine_outputs      [get_ports {scan_out*}]

if {$timing_mode eq "func"} {

  # Own bus ports
  # The lane is budgeted in the outer position, where its inputs have crossed
  # the inner lane's feedthrough (0.15 top, 0.24 feedthrough, 0.02 channel),
  # plus 0.12 ns held back for flat clock skew and OCV between the centre and
  # the outer lane, which the block-level budgets cannot see.
  set_input_delay  {*}$outside -max 530 $bus_inputs
  set_output_delay {*}$outside -max 523 $bus_outputs

  # Feedthrough towards the outer lane, 0.24 ns left for its buffers
  set_input_delay  {*}$outside -max 150 $through_inputs
  set_output_delay {*}$outside -max 383 $through_outputs

  # Feedthrough back from the outer lane, 0.24 ns left for its buffers
  set_input_delay  {*}$outside -max 270 $return_inputs
  set_output_delay {*}$outside -max 263 $return_outputs

  # Reset and scan from the south spine
  # scan_out leaves through the top's port buffer within the top's 0.48 ns
  # functional budget, so the lane delivers it 0.213 ns after its clock. The
  # top's scan ports count from the lanes' chain-end registers themselves, so
  # no flat skew is held back on them.
  set_input_delay  {*}$outside -max 300 $spine_inputs
  set_output_delay {*}$outside -max 560 $spine_outputs

} else {

  # Shift at 100 MHz
  set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]

}

# Hold side
set_input_delay  {*}$outside -min 20 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0  [all_outputs]
