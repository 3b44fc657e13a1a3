# ------------------------------------------------------------------------------
# scan_stitch.tcl : stitch the scan chains by location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [list $inst {*}[$inst getLocation] [[[$inst findITerm CLK] getNet] getName]]
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Each chain runs north up one strip and back south down its neighbour, so
# that both its ends lie near the scan pins on the south edge.
set strips    [expr {2 * $scan_chains}]
set by_x      [lsort -integer -index 1 $scan_flops]
set count     [llength $by_x]
set chains    {}
# Where a level asks for it, each strip takes the registers of one clock net
# together, in order of the nets' mean height. Registers behind a clock gate
# are clocked about 50 ps after the free ones, so every step between the two
# needed several hold buffers.
proc strip_order {flops direction} {
  set flops [lsort -integer -$direction -index 2 $flops]
  if {!$::scan_clock_groups} {
    return $flops
  }
  set nets {}
  foreach flop $flops {
    dict lappend nets [lindex $flop 3] $flop
  }
  set heights {}
  dict for {net members} $nets {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    lappend heights [list $net [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  foreach entry [lsort -integer -$direction -index 1 $heights] {
    lappend ordered {*}[dict get $nets [lindex $entry 0]]
  }
  return $ordered
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set up_first   [expr {(2 * $chain) * $count / $strips}]
  set down_first [expr {(2 * $chain + 1) * $count / $strips}]
  set down_end   [expr {(2 * $chain + 2) * $count / $strips}]
  set up   [strip_order [lrange $by_x $up_first [expr {$down_first - 1}]] increasing]
  set down [strip_order [lrange $by_x $down_first [expr {$down_end - 1}]] decreasing]
  lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The last flop may drive logic too, so the chain leaves through a buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] scan_out_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  set_dont_touch [get_cells scan_out_buffer_$chain]

  # Drop the constant that held the scan output in the netlist
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $buffered
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next_net "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next_net [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
