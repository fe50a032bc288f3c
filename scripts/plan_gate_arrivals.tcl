# ============================================================================
# plan_gate_arrivals.tcl
# Trunk plan of clock arrival at every gate
# ============================================================================

set plan_stage 4_2_clock_tree
source [file join [file dirname [info script]] clock_session.tcl]

# Arrivals are nominal, because the plan and the routed check must compare
# like with like and the derate only scales both.
unset_timing_derate

set plan_file $::env(PLAN_FILE)
set database $build/$stage.odb
set database_sum [lindex [exec sha256sum $database] 0]
set block [ord::get_db_block]

set lines {}
foreach gate [clock_gate_cells] {
  set name [get_full_name $gate]
  set inst [$block findInst $name]
  set location [$inst getLocation]
  lappend lines [format "%-36s %-20s %-8s %7.2f %7.2f %-12s %7.1f" $name [get_property $gate ref_name] \
    [gate_tap $name] [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
    [gate_clock $name] [get_property [get_pins $name/CLK] arrival_max_rise]]
}

set channel [open $plan_file w]
puts $channel "# Trunk plan, written by scripts/plan_gate_arrivals.tcl (make trunk-plan)"
puts $channel "# from [file tail $database], sha256 [string range $database_sum 0 15], global routing parasitics"
puts $channel "# Nominal rising arrival at the gate clock pin in ps, SS, from the core_clk source"
puts $channel [format "# %-34s %-20s %-8s %7s %7s %-12s %7s" gate cell tap x_um y_um clock arrival]
foreach line [lsort $lines] {
  puts $channel $line
}
close $channel
puts "trunk plan: [llength $lines] gates written to $plan_file"
