# ------------------------------------------------------------------------------
# anchors.tcl : registers beside their pins, density limits lifted
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set die        [$block getDieArea]

# Starts a register at a point; the legalizer that follows finds its site.
proc anchor {inst x y} {
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Reset copies under the lanes
# ------------------------------------------------------------------------------

# rst_lane_q[k] drives lane k alone; it sits in the spine under that lane's
# reset pin, so the copy reaches the lane within its 0.3 ns input budget.
for {set lane 0} {$lane < 4} {incr lane} {
  set pin [[$block findInst u_lane$lane] findITerm rst_n]
  lassign [$pin getAvgXY] found pin_x pin_y
  # Database names keep the netlist's escapes before the brackets
  set registers [lmap inst [$block getInsts] {
    expr {[string first "rst_lane_q\[$lane\]" [string map {\\ {}} [$inst getName]]] == 0 ? $inst : [continue]}
  }]
  if {[llength $registers] != 1} {
    error "[llength $registers] registers rst_lane_q\[$lane\]"
  }
  set x [microns $pin_x]
  set y [expr {[microns $pin_y] - 2 * $row_height}]
  anchor [lindex $registers 0] $x $y
  puts [format "%s at %.2f %.2f, under u_lane%d/rst_n" [[lindex $registers 0] getName] $x $y $lane]
}

# ------------------------------------------------------------------------------
# Slice port registers on the north edge
# ------------------------------------------------------------------------------

# Address, data and byte-enable registers only. The valid and credit
# registers fan out across the centre, and north they missed by 0.13 ns.

# Registers reached from a net through buffers and inverters, towards the
# loads (inputs) or the driver (outputs)
proc registers_through {net toward} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$toward eq "loads"} {
      set pins [lmap pin [$current getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    } else {
      set pins [expr {[$current getFirstOutput] eq "NULL" ? {} : [list [$current getFirstOutput]]}]
    }
    foreach pin $pins {
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"
              && ($toward eq "loads" ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set north_y  [expr {[microns [$die yMax]] - 2 * $row_height}]
set anchored {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(srd|swr)_.*(data|addr|be)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set toward [expr {[$bterm getIoType] eq "INPUT" ? "loads" : "driver"}]
  foreach inst [registers_through [$bterm getNet] $toward] {
    lassign [$inst getLocation] x y
    anchor $inst [microns $x] $north_y
    lappend anchored $inst
  }
}
puts "slice port registers moved north: [llength [lsort -unique $anchored]]"

# ------------------------------------------------------------------------------
# Density limits
# ------------------------------------------------------------------------------

# The spine and channel limits only steer global placement. The legalizer
# counts the fixed taps under them as faults, so they are removed here.
set lifted 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "density limits lifted: $lifted"
