# ============================================================================
# views_sdc.tcl
# Constraints of one mode for the block's users
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

read_db $build/$::env(FINAL_STAGE).odb
read_spef $::env(VIEW_SPEF)

# The constraints are read with the tree built, so their port delays refer
# to the register nearest the mean clock arrival. The written file holds the
# resolved objects and times, and sources nothing.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
