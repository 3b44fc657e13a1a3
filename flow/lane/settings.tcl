# ------------------------------------------------------------------------------
# settings.tcl : lane floorplan, grid, scan and placement targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Standard cells, taps and SRAMs over the core, as the plan sizes the lane
set core_utilization   0.53
# Routed cells and taps over the scan netlist's cell area, from the last
# routed lane (3215 um2 grew to 3734 um2 with buffers, hold cells and taps)
set cell_growth        0.16
# Height over width, so that the core is as narrow as its SRAM row and the
# engine's strip about six times as long as high
set aspect_ratio       0.84
# Keeps the SRAM pins on the M4 tracks and the rows on the site grid
set core_margin        2.16

# ------------------------------------------------------------------------------
# Staging SRAMs
# ------------------------------------------------------------------------------

set macro_master       fakeram7_64x256
set macro_count        3
set macro_orientation  R0
# Pin-access channel on the pin edge (west in R0) of every SRAM. About 530
# nets leave each one. 10 um overflowed, and 12 um routed clean.
set macro_channel      12.0
set macro_halo         2.0

set macro_lefs         [list $lef_dir/fakeram7_64x256.lef]
proc macro_libs {corner} {
  return [list $::lib_dir/fakeram7_64x256.lib]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Own bus ports and outer-edge twins share one layer and height, inner-edge
# twins lie on the other horizontal layer beside them.
set bus_layer          M4
set twin_layer         M6
set south_layer        M5
set inner_edge         east
set outer_edge         west
set bus_prefixes       {lcmd_ lin_ lrel_ lout_ lres_}
set south_ports        {clk rst_n scan_en scan_in scan_out}
set pin_length         0.240
# Least spacing of bus pins, in tracks of the bus layer
set bus_pin_tracks     2
set south_pin_tracks   4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer   M6

# ------------------------------------------------------------------------------
# Routing, scan and placement
# ------------------------------------------------------------------------------

set bottom_routing_layer M2
set top_routing_layer    M6
set scan_chains          8
set scan_clock_groups    0
set place_density        0.50
set place_setup_margin   10
set port_buffer_cell     BUFx4_ASAP7_75t_R
set case_free_ports      {scan_en}
set tap_distance         25

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_wire_layer     M5
set clock_max_skew       20
set sram_clock_pins      {fakeram7_64x256 clk}
set hold_margin          5

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set clock_bottom_layer   M4
set route_adjustment     0.25
set route_time_limit     3000
