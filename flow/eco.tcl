# ============================================================================
# eco.tcl
# Last repairs on extracted parasitics of the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_3_fill
read_constraints_with_tree
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired here at SS. Hold was repaired at FF before routing, and
# this session holds the SS libraries alone, so its hold repair only keeps
# the SS hold that it sees.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

remove_fillers
run_hook routed_repair $eco_setup_margin
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build/6_1_eco.odb
write_def     $build/6_1_eco.def
write_verilog $build/6_1_eco.v
