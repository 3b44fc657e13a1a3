# ------------------------------------------------------------------------------
# settings.tcl : top floorplan, grid, scan and placement targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Strip
# ------------------------------------------------------------------------------

# Scan netlist's cells over the centre less its SRAMs, the centre counted at
# lane height. The centre then holds 55% at placement and 64% once the tree
# and hold cells stand; at 0.61 and 0.64 placement missed by 0.4 to 0.5 ns.
set core_utilization   0.58
# Spine, channels and edge margins sit on the lane pins' track grid. The
# outer lanes' unused feedthrough inputs are tied off in the outer channels
# and edge margins, whose rows keep about 4.6 um inside the lane halos.
set spine_height       8.64
set channel_width      8.64
set edge_margin        8.64
# Placement density limits (%) in the spine under the lanes and in the
# channels; only reset, scan and clock cells, port buffers and ties belong there
set spine_density      10
set channel_density    30
set lane_master        nce_lane
set lane_orientations  {u_lane0 R0 u_lane1 R0 u_lane2 MY u_lane3 MY}

# ------------------------------------------------------------------------------
# Centre SRAMs
# ------------------------------------------------------------------------------

set macro_masters      {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set macro_count        4
set macro_orientation  R0
# Pin-access channel on the pin edge (west in R0) of each SRAM, as wide as
# the lane's; at 10 um the register files' pin edges held most of 479
# router violations
set macro_channel      18.0
set macro_halo         2.0

set macro_lefs         [concat [lmap master $macro_masters {file join $lef_dir $master.lef}] \
                         [list $::env(LANE_BUILD)/nce_lane.lef]]
proc macro_libs {corner} {
  set libs [lmap master $::macro_masters {file join $::lib_dir $master.lib}]
  lappend libs $::env(LANE_BUILD)/nce_lane_$corner.lib
  return $libs
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set north_ports        {srd_* swr_*}
set lane_scan_span     40.0
set pin_layers         {M5 M7}
set pin_tracks         2
set strap_clearance    0.300

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M7 straps stand in for the wide pads that a direct M6 to M9 stack would
# leave on M7, which break its 640 nm width limit.
set mesh_layers        {M7 M8 M9}
set mesh_width         {M7 0.544  M8 1.600  M9 1.600}
set mesh_spacing       {M7 1.000  M8 1.000  M9 1.000}
set mesh_pitch         {M7 10.00  M8 6.000  M9 6.000}
set mesh_offset        {M7 2.000  M8 4.000  M9 4.000}
# The generator's V6 and V7 arrays stand 34 nm apart, and the rules ask for
# 45 nm
set via_cut_pitch      {0.078 0.078}
set v8_cut_pitch       {0.114 0.114}
# Narrow register files see one or two core straps, so a finer M5 grid
# covers every SRAM, clear of the pins on its west edge
set sram_strap_width   0.120
set sram_strap_pitch   1.080
set sram_strap_offset  1.000
set supply_pin_layer   M9

# ------------------------------------------------------------------------------
# Routing, scan and placement
# ------------------------------------------------------------------------------

set bottom_routing_layer M2
set top_routing_layer    M7
set scan_chains          8
set scan_clock_groups    1
set place_density        0.62
set place_setup_margin   10
set port_buffer_cell     BUFx4_ASAP7_75t_R
set case_free_ports      {scan_en}
set tap_distance         25

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder reads the lanes' insertion delay from their timing views,
# so the lane clock pins come out that much ahead of the top's registers.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_wire_layer     M5
set clock_max_skew       40
set sram_clock_pins      {fakeram7_64x256 clk fakeregfile_128x64 {rclk wclk} fakeregfile_64x64 {rclk wclk}}
set hold_margin          5

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set clock_bottom_layer   M4
set route_adjustment     0.25
set route_time_limit     3000
