# ============================================================================
# hold.tcl
# Hold repair at the FF corner
# ============================================================================

# The session loads the FF libraries alone, so that no clock latency mixes
# the corners.
source [file join [file dirname [info script]] common.tcl]

load_stage 4_2_clock_tree
read_constraints_with_tree
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_worst_slack -min
report_design_area

write_db $build/4_3_hold.odb
