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
