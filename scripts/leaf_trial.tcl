# ------------------------------------------------------------------------------
# leaf_trial.tcl : port-register arrivals with the leaf buffers swapped in place
# ------------------------------------------------------------------------------

# A report, not a check: on a routed top loaded as for flat timing, it swaps
# the flavour of the top's leaf buffers that clock each interface's port
# registers, one step after another, and prints each interface's mean arrival
# after every step. The steps follow one another, so each line holds all the
# swaps above it. make leaf-trial runs it at SS.

set flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set interfaces {slice_inputs slice_outputs coherence_inputs mesh_inputs mesh_outputs spine_inputs spine_outputs}
proc latency {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}
set regs [dict create]
set leaves [dict create]
foreach group $interfaces {
  set cells [port_registers $group]
  set pins {}
  set lv {}
  foreach cell $cells {
    set ck [get_pins -quiet [get_full_name $cell]/CLK]
    if {$ck eq ""} continue
    lappend pins $ck
    set net [get_nets -of_objects $ck]
    foreach d [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $d]
      if {[string match BUF* [get_property $inst ref_name]] && ![string match u_lane* [get_full_name $inst]]} {
        dict set lv [get_full_name $inst] 1
      }
    }
  }
  dict set regs $group $pins
  dict set leaves $group [dict keys $lv]
  puts "$group: [llength $pins] registers, [llength [dict keys $lv]] top leaf buffers"
}
proc report {label} {
  worst_slack -max
  set line [format "%-28s" $label]
  foreach group $::interfaces {
    set times [lmap p [dict get $::regs $group] {latency $p}]
    append line [format " %7.1f" [expr {[tcl::mathop::+ {*}$times]/[llength $times]}]]
  }
  puts "MEANS $::corner $line"
}
proc flavour {groups fl} {
  foreach g $groups {
    foreach name [dict get $::leaves $g] {
      set inst [get_cells $name]
      set from [get_property $inst ref_name]
      set to [regsub {_75t_[A-Z]+$} $from _75t_$fl]
      if {$to ne $from} { replace_cell $inst [get_lib_cells */$to] }
    }
  }
}
puts "GROUPS $interfaces"
report base
set slice {slice_inputs slice_outputs}
flavour $slice L; report slice_L
flavour coherence_inputs L; report slice_L_coh_L
flavour {mesh_inputs mesh_outputs} SL; report slice_L_coh_L_mesh_SL
flavour coherence_inputs SL; report +coh_SL
flavour $slice SL; report +slice_SL
flavour {mesh_inputs mesh_outputs} L; report slice_SL_coh_SL_mesh_L
flavour {mesh_inputs mesh_outputs} R; report slice_SL_coh_SL_mesh_R
