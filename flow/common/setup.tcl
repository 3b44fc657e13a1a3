# ------------------------------------------------------------------------------
# setup.tcl : views, design and constraints of one level
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set build_dir $::env(BUILD_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corners   [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Several corners are loaded for repair, one for views and reports
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat [corner_libs $name] [macro_libs $name]] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
    read_liberty $lib
  }
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# On-chip variation, unless the constraints set their own
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Queries that match nothing are collected while the constraints are read,
# because the reader only warns about them and the placement gate must fail.
set sdc_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [format {
    set found [sdc_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::sdc_unmatched [concat %1$s $args]
    }
    return $found
  } $query]
}

# Behind a built tree the port budgets count from the mean register arrival
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}

# The constraints hold the scan enable constant in each mode, which hides its
# buffer tree from repair, and area recovery then shrinks that tree past the
# slew limit. The flow lets it switch and times it against its input budget.
# Block views keep the constraints as written.
proc free_case_ports {} {
  if {[info exists ::constraints_as_written]} {
    return
  }
  foreach port $::case_free_ports {
    unset_case_analysis [get_ports $port]
  }
}
free_case_ports

foreach unmatched $sdc_unmatched {
  puts "unmatched constraint object: $unmatched"
}

# Port budgets behind a tree follow the mean register arrival, so the
# constraints are read again once the clock wires have parasitics.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  free_case_ports
}

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The kit leaves M8 and M9 without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
