# ============================================================================
# idle_power.tcl
# Idle against full-load standard-cell power at SS
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] activity.tcl]

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_def $::env(POWER_DEF)
source $platform/setRC.tcl

# With extracted parasitics the clocks are propagated, so that the register
# clock pins take the slews of the routed tree. An ideal clock has zero slew,
# which gave the registers 0.5 mW more at SS.
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  read_spef $spef
  read_constraints_with_tree $::env(POWER_SDC)
  set parasitics "extracted ($spef), propagated clocks"
} else {
  read_sdc $::env(POWER_SDC)
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

set power_dir $::env(POWER_DIR)
set runs $::env(POWER_RUNS)
lassign $::env(POWER_WINDOW_PS) window_from window_to
set limit $::env(POWER_LIMIT)

set activity_files {}
foreach run $runs {
  dict set activity_files $run $power_dir/$run.saif
}
if {$::env(POWER_CASE) ne ""} {
  source $::env(POWER_CASE)
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# The whole runs passed, or the figure file would not exist. The idle and
# line_rate runs print where their steady state starts and ends.
set figures {}
set file [open $power_dir/figures.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 4} { dict set figures [lindex $line 2] [lindex $line 3] }
}
close $file
foreach run {idle line_rate} {
  set start [expr {[dict exists $figures ${run}_start_ns] ? 1000 * [dict get $figures ${run}_start_ns] : "none"}]
  set end   [expr {[dict exists $figures ${run}_end_ns] ? 1000 * [dict get $figures ${run}_end_ns] : "none"}]
  result [expr {$start ne "none" && $end ne "none" && $start <= $window_from && $end >= $window_to}] window_$run \
    "steady from $start to $end ps, window $window_from to $window_to ps"
}

# ----------------------------------------------------------------------------
# Power by run
# ----------------------------------------------------------------------------

# At least this share of the signal pins must get activity from the run
set least_annotated 0.99
set window [expr {$window_to - $window_from}]
set clock_ports {core_clk core_clk fab_clk_out fab_clk_out}

set cell_power {}
set table [list [format "%-10s %10s %10s %10s %10s %10s %10s %8s %9s %11s" run "cells" "clock" "sequential" \
  "combin." "leakage" "macros" "pins (%)" "core (ps)" "fab_out (ps)"]]
foreach run $runs {
  set path [dict get $activity_files $run]
  if {![file exists $path]} {
    result 0 activity_$run "no activity file $path"
    continue
  }
  lassign [read_net_activity $path] duration unit nets
  result [expr {abs($duration - $window) <= 0.01 * $window}] window_length_$run \
    [format "%.0f ps of activity against a window of %.0f ps" $duration $window]

  # Both clocks must toggle at the periods of the constraints
  set periods {}
  foreach {clock port} $clock_ports {
    set expected [get_property [get_clocks $clock] period]
    set toggles [expr {[dict exists $nets $port] ? [lindex [dict get $nets $port] 3] : 0}]
    set period [expr {$toggles ? 2.0 * $duration / $toggles : 0.0}]
    lappend periods [format %.1f $period]
    result [expr {$toggles > 0 && abs($period - $expected) <= 0.005 * $expected}] clock_$run \
      [format "%s toggles %d times, period %.1f ps against %.1f ps" $port $toggles $period $expected]
  }

  lassign [write_pin_activity $nets $unit $duration $power_dir/${run}_pins.saif] found pins
  read_saif -scope nisyros_mac_tb/dut $power_dir/${run}_pins.saif
  set share [expr {$pins ? double($found) / $pins : 0.0}]
  result [expr {$share >= $least_annotated}] annotation_$run \
    [format "%d of %d signal pins with activity (%.2f%%), at least %.0f%%" $found $pins \
      [expr {100.0 * $share}] [expr {100.0 * $least_annotated}]]

  # Groups in the order total, sequential, combinational, clock, macro and
  # pad, each as internal, switching, leakage and total
  set groups [sta::design_power]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad   [lindex $groups 23]
  set leakage [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
  dict set cell_power $run [expr {$total - $macro - $pad}]
  set figures_mw {}
  foreach value [list [expr {$total - $macro - $pad}] [lindex $groups 15] [lindex $groups 7] [lindex $groups 11] \
    $leakage $macro] {
    lappend figures_mw [format %.3f [expr {1000.0 * $value}]]
  }
  lappend table [format "%-10s %10s %10s %10s %10s %10s %10s %8.2f %9s %11s" $run {*}$figures_mw \
    [expr {100.0 * $share}] {*}$periods]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts "Power in mW at corner $corner, func constraints, parasitics: $parasitics"
puts "Cells are every group but the macros, and leakage is that of the cells."
puts [join $table \n]
puts ""
if {$spef eq ""} {
  puts "note: clocks are ideal and the netlist has no clock tree, so the tree's power is missing from every run"
}

foreach run {idle line_rate workload} {
  if {![dict exists $cell_power $run]} {
    result 0 power_$run "no power figure for the $run run"
    dict set cell_power $run 0.0
  }
}
set idle [dict get $cell_power idle]
set full [dict get $cell_power line_rate]
set workload [dict get $cell_power workload]
set ratio [expr {$full > 0 ? $idle / $full : 1.0}]
set workload_ratio [expr {$workload > 0 ? $idle / $workload : 1.0}]
puts [format "idle over line_rate  %6.2f%%, limit %.0f%%" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
puts [format "idle over workload   %6.2f%%" [expr {100.0 * $workload_ratio}]]
result [expr {$full > 0 && $ratio <= $limit}] idle_power \
  [format "idle %.3f mW, line_rate %.3f mW" [expr {1000.0 * $idle}] [expr {1000.0 * $full}]]

set figures [format "idle %.3f mW is %.2f%% of line_rate %.3f mW (limit %.0f%%) and %.2f%% of workload %.3f mW" \
  [expr {1000.0 * $idle}] [expr {100.0 * $ratio}] [expr {1000.0 * $full}] [expr {100.0 * $limit}] \
  [expr {100.0 * $workload_ratio}] [expr {1000.0 * $workload}]]
verdict "IDLE POWER" $figures
