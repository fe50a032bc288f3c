# ============================================================================
# views_corner.tcl
# Parasitics and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

read_db $build/$::env(FINAL_STAGE).odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's rules hold one model, so every corner is extracted with it.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(DESIGN)_$corner.spef
read_spef $views/$::env(DESIGN)_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The constraints come without their driving cells, because the model would
# otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set model $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $model

# Arcs through the register file rest on its typical view at every corner,
# so the slow and fast models say that they are estimates there.
if {$corner ne "TT"} {
  set file [open $model]
  set text [read $file]
  close $file
  set file [open $model w]
  puts $file "/* Estimate: $macro_master has a typical view only, which stands in at $corner. */"
  puts -nonewline $file $text
  close $file
}
report_checks -path_delay min_max -group_path_count 1 -digits 1
