# ------------------------------------------------------------------------------
# settings.tcl : top settings of the 3 to 1 derivative
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top_1250lp/settings.tcl

# ------------------------------------------------------------------------------
# Strip
# ------------------------------------------------------------------------------

# The slice's strip: 10,056 sites by 670 rows. Lanes, channels and margins
# are set from both ends, and the centre takes what is left.
set die_width          543.024
set die_height         180.900

# The centre is a tenth smaller than release 1.3's and holds its cells at
# about 60% before repair. At a density of 0.62 the placer spread the ordering
# check and the translator into the channels and the spine, up to 260 um away.
set place_density      0.70

# ------------------------------------------------------------------------------
# Centre SRAMs
# ------------------------------------------------------------------------------

# Two rows from the south, the second clear of the first by a routing band.
# Copies of one macro share a row, as the grid's macro halos require.
set macro_rows         {{fakeram7_64x256 fakeregfile_64x64} {fakeregfile_128x64}}
set macro_row_gap      10.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The centre's north edge is 96 um wide, so the 1,173 slice pins stand one
# track apart on M5 and M7
set pin_tracks         1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The ordering check's replay paths (24 cells deep) missed by 3.8 ps after
# detailed routing with no margin at the global repair
set route_setup_margin    10
set route_extracted_setup 1

# Setup margin that the clock-gate delays of the routed top aim for
set eco_setup_margin      4

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The tree and hold repair add about a tenth to the placed cells
set spare_share        0.011
set spare_reach        24.0
