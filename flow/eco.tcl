# ============================================================================
# eco.tcl
# Last repairs on extracted parasitics of the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(ECO_FROM)
read_constraints_with_tree $::env(ECO_SDC)
scan_repair_constraints $::env(ECO_SDC) 1
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each round holds one corner and one mode, as the hold stages do: setup
# and hold in func at SS, hold in func at FF, then hold in scan shift at SS
# and at FF. A last round takes func setup at SS again, because a round at
# FF does not see the slow corner and can put a hold buffer on a path that
# is then late there. The extraction is loaded for timing at once: without
# -for_timing the rounds timed the routed block with no wires at all.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

remove_fillers
run_hook area_aims
run_hook routed_repair $eco_setup_margin $eco_hold_margin
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build/$::env(ECO_TO).odb
write_def     $build/$::env(ECO_TO).def
write_verilog $build/$::env(ECO_TO).v
