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

# ----------------------------------------------------------------------------
# Configuration region
# ----------------------------------------------------------------------------

# The configuration registers go to a square at the core centre, between the
# four regions that read its tables. The square is sized for their area at
# config_density, so that their logic finds room beside them, and other
# cells may use it too.
set block [ord::get_db_block]
set config_registers {}
set config_area 0.0
foreach inst [$block getInsts] {
  if {[string match $config_pattern [$inst getName]]} {
    lappend config_registers $inst
    set master [$inst getMaster]
    set config_area [expr {$config_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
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
foreach inst $config_registers {
  $group addInst $inst
}
puts [format "config region: %d registers, %.1f um2, square of %.2f um" \
  [llength $config_registers] $config_area [ord::dbu_to_microns $side]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_design_area

write_db $build/3_1_global_place.odb
