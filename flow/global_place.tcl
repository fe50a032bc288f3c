# ============================================================================
# global_place.tcl
# Timing-driven global placement and electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_pdn
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The ports that buffer_ports skips, the clocks and the inputs under case
# analysis, get a buffer of their own. The clock buffers are SLVT, because
# the root latency budget rests on SLVT figures.
buffer_ports_by_hand

# ----------------------------------------------------------------------------
# Configuration region
# ----------------------------------------------------------------------------

# The configuration registers and the logic that feeds only them go to a
# square at the core centre, between the four regions that read its tables.
# Synthesis names only the registers, so a cell joins when every load of its
# output is already a member, until no more cells join.
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
  if {[string match $config_pattern [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set registers [dict size $members]

set candidates [dict values $members]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[dict exists $members [$cell getName]] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
        set owned 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} { set owned 0 }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set owned 0 }
          }
        }
        if {$owned} {
          dict set members [$cell getName] $cell
          lappend next $cell
        }
      }
    }
  }
  set candidates $next
}

set config_area 0.0
foreach inst [dict values $members] {
  set master [$inst getMaster]
  set config_area [expr {$config_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set side [ord::microns_to_dbu [expr {sqrt($config_area / $config_density)}]]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set region [odb::dbRegion_create $block config]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $side / 2}] [expr {$centre_y - $side / 2}] \
  [expr {$centre_x + $side / 2}] [expr {$centre_y + $side / 2}]
set group [odb::dbGroup_create $region config]
foreach inst [dict values $members] {
  $group addInst $inst
}
puts [format "config region: %d registers and %d other cells, %.1f um2, square of %.2f um" \
  $registers [expr {[dict size $members] - $registers}] $config_area [ord::dbu_to_microns $side]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

run_hook area_aims
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_design_area

write_db $build/3_1_global_place.odb
