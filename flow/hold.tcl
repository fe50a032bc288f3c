# ============================================================================
# hold.tcl
# Hold repair, one corner and mode a session
# ============================================================================

# Each session loads one corner's libraries and one mode's constraints, so
# that no clock latency mixes the corners. Functional hold is repaired at
# FF, and scan shift hold at SS and then at FF.
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(HOLD_FROM)
read_constraints_with_tree $::env(HOLD_SDC)
scan_repair_constraints $::env(HOLD_SDC) 0
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_worst_slack -min
report_design_area

write_db $build/$::env(HOLD_TO).odb
write_def $build/$::env(HOLD_TO).def
