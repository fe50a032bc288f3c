# ============================================================================
# views_calibrate.tcl
# Arc shifts of the timing model against the routed block
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

source [file join [file dirname [info script]] port_figures.tcl]

set design $::env(DESIGN)
set models $build/models

read_liberty $models/${design}_$corner.nominal.lib
read_verilog $::env(BARE_NETLIST)
link_design ${design}_chip

# The model is timed as the routed block was in its own session: every input
# driven by the constraints' cell at zero delay from core_clk, the outputs
# loaded as the constraints load them and timed at zero delay, and no clock
# uncertainty.
create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [all_clocks]
set inputs [get_ports -filter "direction == input" [lsearch -all -inline -not [lmap port [get_ports *] {get_name $port}] core_clk]]
set_input_delay 0 -clock core_clk $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" [lsearch -all -inline -not [lmap port [get_ports *] {get_name $port}] fab_clk_out]]
set_load 3 [get_ports {pcs_tx_* fab_clk_out}]
set_load 5 [get_ports {fab_tx_ready fab_tx_room* fab_rx_* scan_out*}]

# ----------------------------------------------------------------------------
# Shifts
# ----------------------------------------------------------------------------

# An input's check moves by the slack that the model has over the block, an
# output's delay by the arrival that the block has over the model.
set flat [open $models/${design}_$corner.flat]
set shifts [open $models/${design}_$corner.shifts w]
puts $shifts "# Routed block less model at $corner, in ps"
set count 0
foreach line [split [read $flat] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set values [lassign $line name]
  set port [get_ports $name]
  if {![llength $port]} {
    puts "calibration: FAIL the model has no port $name"
    exit 1
  }
  set shift_line [list $name]
  foreach {key block_value} $values {
    set model_value [port_figure $port $key]
    # An arc that the block leaves untimed, as the scan outputs in this
    # mode, keeps the model's value.
    if {$block_value eq "INF"} continue
    if {$model_value eq "INF"} {
      puts "calibration: FAIL $name $key is $block_value in the block and $model_value in the model"
      exit 1
    }
    set shift [expr {[string match slack* $key] ? $model_value - $block_value : $block_value - $model_value}]
    lappend shift_line $key [format %.2f $shift]
    incr count
  }
  puts $shifts $shift_line
}
close $flat
close $shifts
puts "calibration: $count figures compared at $corner"
