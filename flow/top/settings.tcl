# ------------------------------------------------------------------------------
# settings.tcl : top floorplan, grid, scan and placement targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Strip
# ------------------------------------------------------------------------------

# Cells over the centre less its SRAMs
set core_utilization   0.50
# Spine and channels sit on the lane pins' track grid
set spine_height       8.64
set channel_width      4.32
set lane_master        nce_lane
set lane_orientations  {u_lane0 R0 u_lane1 R0 u_lane2 MY u_lane3 MY}

# ------------------------------------------------------------------------------
# Centre SRAMs
# ------------------------------------------------------------------------------

set macro_masters      {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set macro_count        4
set macro_orientation  R0
set macro_channel      10.0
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
set pin_layers         {M5 M7}
set pin_tracks         2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set mesh_layers        {M8 M9}
set mesh_width         {M8 1.600 M9 1.600}
set mesh_spacing       {M8 1.000 M9 1.000}
set mesh_pitch         {M8 20.00 M9 20.00}
set mesh_offset        {M8 4.000 M9 4.000}
set supply_pin_layer   M9

# ------------------------------------------------------------------------------
# Routing, scan and placement
# ------------------------------------------------------------------------------

set bottom_routing_layer M2
set top_routing_layer    M7
set scan_chains          8
set place_density        0.60
set place_setup_margin   10
set port_buffer_cell     BUFx4_ASAP7_75t_R
set case_free_ports      {scan_en}
set tap_distance         25
