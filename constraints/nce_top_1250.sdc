# ------------------------------------------------------------------------------
# nce_top_1250.sdc : engine constraints of the 1.25 GHz grade
# ------------------------------------------------------------------------------

# Mode, func unless sign-off or the flow sets SIGNOFF_MODE
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "nce_top_1250.sdc: unknown mode $timing_mode"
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

# TLB SRAM, descriptor and record register files
# These macros have a typical view only, so their cell delays get 10% either way.
set typical_macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

set slice_inputs       [get_ports {srd_credit srd_rsp_* swr_credit}]
set slice_outputs      [get_ports {srd_req_* swr_valid swr_addr* swr_data* swr_be*}]
set coherence_inputs   [get_ports {cwr_*}]
set mesh_inputs        [get_ports {reg_req reg_we reg_addr* reg_wdata* ptw_req_ready ptw_rsp_valid ptw_rsp_ppn* ptw_rsp_writable ptw_rsp_fault cpl_ready}]
set mesh_outputs       [get_ports {reg_ack reg_rdata* ptw_req_valid ptw_req_vpn* ptw_req_write ptw_rsp_ready cpl_valid cpl_record*}]
set spine_inputs       [get_ports {rst_n scan_en scan_in*}]
set spine_outputs      [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

if {$timing_mode eq "func"} {
  set_load 5  $slice_outputs
  set_load 10 $mesh_outputs
  set_load 10 $spine_outputs
} else {
  set_load 10 [all_outputs]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$timing_mode eq "func"} {

  # Slice read and write channels, adjacent arrays
  set_input_delay  {*}$outside -max 360 $slice_inputs
  set_output_delay {*}$outside -max 360 $slice_outputs

  # Coherent-write reports from the tag pipeline
  set_input_delay  {*}$outside -max 400 $coherence_inputs

  # Register, walker and completion ports, distant mesh stop
  set_input_delay  {*}$outside -max 480 $mesh_inputs
  set_output_delay {*}$outside -max 480 $mesh_outputs

  # Reset and scan from the south edge
  set_input_delay  {*}$outside -max 480 $spine_inputs
  set_output_delay {*}$outside -max 480 $spine_outputs

} else {

  # Shift at 100 MHz
  set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]

}

# Hold side
set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# ------------------------------------------------------------------------------
# Scan enable in the flow
# ------------------------------------------------------------------------------

# The layout flow lifts the case analysis on scan_en (case_free_ports in its
# settings), so that the enable's buffer tree and the shift paths' hold get
# repaired. It would then time the enable against the 0.800 ns clock, which
# no mode does, and spend its setup repair on some 5,000 enable pins. The
# enable switches at the 10 ns shift rate, so the flow alone times it over the
# 12 functional cycles of a shift period. Sign-off holds scan_en constant in
# both modes and never reads this.
if {[info exists ::case_free_ports] && ![info exists ::constraints_as_written]} {
  set_multicycle_path -setup 12 -from [get_ports scan_en]
  set_multicycle_path -hold  11 -from [get_ports scan_en]
}
