# ============================================================================
# views_references.tcl
# Clock arrivals at the port budgets' reference registers
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set design $::env(DESIGN)
read_db $build/$::env(FINAL_STAGE).odb
read_spef $views/${design}_$corner.spef

# The PCS budgets count from the register that the handed-off constraints
# name, and the fabric budgets from fab_clk_out at its pin. The arrivals
# are read as the timing model reads its clock pin, without a driving cell.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set references {}
set constraints [open $views/${design}_func.sdc]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $constraints

set output [open $views/${design}_$corner.references w]
puts $output "# Rising clock arrivals at $corner in ps from the core_clk pin, late and early"
foreach clock {core_clk} {
  if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
    puts "references: FAIL the constraints name no single reference pin for $clock"
    exit 1
  }
  set pin [get_pins [lindex [dict keys [dict get $references $clock]] 0]]
  puts $output [format "reference %-12s %8.1f %8.1f %s" $clock \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
set port [get_ports fab_clk_out]
puts $output [format "reference %-12s %8.1f %8.1f %s" fab_clk_out \
  [get_property $port arrival_max_rise] [get_property $port arrival_min_rise] port]
close $output
puts "references: written at $corner"
