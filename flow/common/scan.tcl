# ------------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Registers the chains cannot take
# ------------------------------------------------------------------------------

# Twins exist only for rising-edge flops without asynchronous pins
set registers {}
set refused   {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    set twin ""
    foreach {plain scan} $scan_pairs {
      if {[string match ${plain}_* $master_name]} {
        set twin [string map [list $plain $scan] $master_name]
      }
    }
    if {$twin eq ""} {
      lappend refused "[$inst getName] ($master_name)"
    } else {
      lappend registers [list $inst $twin]
    }
  }
}
if {[llength $refused] > 0} {
  error "[llength $refused] registers without a scan twin: [lrange $refused 0 9]"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The twin takes the flop's name, so the old instance is renamed first
foreach register $registers {
  lassign $register inst twin
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}
puts "scan flops: [llength $registers]"

global_connect

write_db  $build_dir/3_scan.odb
write_def $build_dir/3_scan.def
