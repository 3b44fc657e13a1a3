# ------------------------------------------------------------------------------
# grid.tcl : supply nets, rails and lower straps
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] \
    -pitch   [dict get $strap_pitch $layer] \
    -offset  [dict get $strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
