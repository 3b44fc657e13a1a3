# ------------------------------------------------------------------------------
# clock_leaves.tcl : interface leaf buffers swapped in flavour, routed top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Leaf buffers by interface
# ------------------------------------------------------------------------------

# Each entry of clock_leaf_flavours names the ports of one interface and the
# flavour that the leaf buffers of its port registers take. A swap keeps the
# cell's footprint and pins, so the routed wires stand as they are.
set swapped 0
foreach {ports flavour} $clock_leaf_flavours {
  set ports [get_ports $ports]
  set cells [concat [get_fanout -from $ports -endpoints_only -only_cells -flat] \
                    [get_fanin -to $ports -startpoints_only -only_cells -flat]]
  set leaves [dict create]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] $driver
    }
  }
  if {[dict size $leaves] == 0} {
    error "no leaf buffer behind the ports of [lindex $ports 0]"
  }
  dict for {name inst} $leaves {
    set from   [[$inst getMaster] getName]
    set master [[ord::get_db] findMaster [regsub {_75t_[A-Z]+$} $from _75t_$flavour]]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "$from of $name has no $flavour twin of its width"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "leaf buffers of [get_full_name [lindex $ports 0]] and others to $flavour: [dict size $leaves]"
}
puts "leaf buffers swapped: $swapped"

write_db $build_dir/6_clock.odb
