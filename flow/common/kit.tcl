# ------------------------------------------------------------------------------
# kit.tcl : ASAP7 views, sites and layers
# ------------------------------------------------------------------------------

set platform_dir  $::env(PLATFORM_DIR)
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set site_name     asap7sc7p5t
set threshold_vts {R L SL}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $threshold_vts {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------

# Corner letters as in the kit's file names
set corner_tags {ss SS tt TT ff FF}

proc corner_libs {corner} {
  set tag [dict get $::corner_tags $corner]
  set libs {}
  foreach vt $::threshold_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      # A later SIMPLE FF release sits beside the first; take the first only
      lappend libs [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]] 0]
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $libs
}

# ------------------------------------------------------------------------------
# Cells the flow picks by name
# ------------------------------------------------------------------------------

set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set scan_pairs    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ------------------------------------------------------------------------------
# Lower power grid of both levels
# ------------------------------------------------------------------------------

set rail_width    0.018
set rail_pitch    0.54
set strap_layers  {M5 M6}
set strap_width   {M5 0.120 M6 0.288}
set strap_spacing {M5 0.072 M6 0.096}
set strap_pitch   {M5 5.400 M6 5.400}
set strap_offset  {M5 0.300 M6 0.513}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

proc microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Standard-cell area, flops counted at the size of their scan twins
proc scan_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach {plain scan} $::scan_pairs {
      if {[string match ${plain}_* [$master getName]]} {
        set master [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
      }
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
