# ------------------------------------------------------------------------------
# layout_netlist.tcl : netlist and estimated parasitics from a DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs ss] [macro_libs ss]] {
  read_liberty $lib
}
read_def $::env(DEF)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]] \
        || [string match DECAP* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG)

# ------------------------------------------------------------------------------
# Parasitics from placement
# ------------------------------------------------------------------------------

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
