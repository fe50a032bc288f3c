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

set design $::env(DESIGN)
set model $build/models/${design}_$corner.nominal.lib
file mkdir $build/models
write_timing_model -library_name ${design}_$corner -cell_name $design $model
report_checks -path_delay min_max -group_path_count 1 -digits 1

# ----------------------------------------------------------------------------
# Port figures for the model's calibration
# ----------------------------------------------------------------------------

# The model writer leaves the timing derates out and folds the clock
# uncertainty into its checks, so its arcs are moved afterwards to this
# session's timing. Each input is driven as the constraints drive it, at
# zero delay from core_clk, and the outputs keep their loads.
set inputs  [get_ports -filter "direction == input" [lsearch -all -inline -not [lmap port [get_ports *] {get_name $port}] core_clk]]
set outputs [get_ports -filter "direction == output" *]
unset_input_delay $inputs
set_input_delay 0 -clock core_clk $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

source [file join [file dirname [info script]] port_figures.tcl]

set figures [open $build/models/${design}_$corner.flat w]
puts $figures "# Derated port figures at $corner in ps"
foreach port [concat $inputs $outputs] {
  set line [list [get_name $port]]
  foreach key [port_keys $port] {
    lappend line $key [port_figure $port $key]
  }
  puts $figures $line
}
close $figures

# ----------------------------------------------------------------------------
# Arcs through the register file
# ----------------------------------------------------------------------------

# An arc that meets a register file rests on its typical view at every
# corner. Such ports are listed for the model's estimate note.
set macros [get_cells -filter "ref_name == $macro_master" *]
set through [concat \
  [find_timing_paths -from $inputs -to [get_pins -of_objects $macros -filter "direction == input"] -group_path_count 1] \
  [find_timing_paths -from $macros -to $outputs -group_path_count 1]]
set estimate_ports {}
foreach port [concat $inputs $outputs] {
  if {![llength $through]} break
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set other [expr {$side eq "-from" ? "-to" : "-from"}]
  set target [expr {$side eq "-from" ? [get_pins -of_objects $macros -filter "direction == input"] : $macros}]
  if {[llength [find_timing_paths $side $port $other $target -group_path_count 1]]} {
    lappend estimate_ports [get_name $port]
  }
}
set estimates [open $build/models/${design}_$corner.estimates w]
puts $estimates $estimate_ports
close $estimates
puts "model: [llength $estimate_ports] ports with an arc through $macro_master"
