# ============================================================================
# check_clock_skew.tcl
# Latency difference over register pairs with paths
# ============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set skew_limit 80
apply_case

set started [clock milliseconds]
set sinks [sink_clocks]

# Clock pin of each register and macro
set clock_pin_of {}
foreach pin [dict keys $sinks] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects [get_pins $pin]]] $pin
}

set derated_late [rise_arrivals [dict keys $sinks] max]
set derated_early [rise_arrivals [dict keys $sinks] min]
unset_timing_derate
set nominal [rise_arrivals [dict keys $sinks] max]

# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

# Every timed data pin of a register or macro is walked back to the register
# clock pins that launch into it. A pin without a finite setup slack has no
# path (scan enables held by case analysis, for one).
set endpoints 0
set untimed {}
set timed {}
set port_only 0
set pairs 0
set extremes {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set slack [get_property $pin slack_max]
  set pin_name [get_property $pin lib_pin_name]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    dict incr untimed [regsub {\[[0-9]+\]$} $pin_name {[*]}]
    continue
  }
  set capture [dict get $clock_pin_of [get_full_name [get_cells -of_objects $pin]]]
  set capture_clock [dict get $sinks $capture]
  set launches {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $sinks $name]} {
      lappend launches $name
    }
  }
  incr endpoints
  dict incr timed [regsub {\[[0-9]+\]$} $pin_name {[*]}]
  if {![llength $launches]} {
    incr port_only
    continue
  }
  foreach launch [lsort -unique $launches] {
    set class "[dict get $sinks $launch] to $capture_clock"
    set skew [expr {[dict get $nominal $launch] - [dict get $nominal $capture]}]
    set setup_skew [expr {[dict get $derated_late $launch] - [dict get $derated_early $capture]}]
    incr pairs
    if {![dict exists $extremes $class]} {
      dict set extremes $class [list 0 $skew $skew $launch $capture $launch $capture -1e9]
    }
    lassign [dict get $extremes $class] count low high low_launch low_capture high_launch high_capture setup_high
    incr count
    if {$skew < $low} {
      set low $skew
      set low_launch $launch
      set low_capture $capture
    }
    if {$skew > $high} {
      set high $skew
      set high_launch $launch
      set high_capture $capture
    }
    set setup_high [expr {max($setup_high, $setup_skew)}]
    dict set extremes $class [list $count $low $high $low_launch $low_capture $high_launch $high_capture $setup_high]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "pairs: $pairs register pairs into $endpoints timed data pins, $port_only of them fed from ports only"
puts "timed data pins by pin name: $timed"
puts "untimed data pins by pin name: $untimed"
puts [format "%-22s %8s %9s %9s %12s  %s" class pairs lowest highest setup_derated "pair at the largest magnitude"]
set misses {}
set worst 0.0
foreach class {{core_clk to core_clk} {fab_clk to fab_clk} {core_clk to fab_clk} {fab_clk to core_clk}} {
  if {![dict exists $extremes $class]} {
    lappend misses "no pairs $class"
    continue
  }
  lassign [dict get $extremes $class] count low high low_launch low_capture high_launch high_capture setup_high
  if {abs($low) > abs($high)} {
    set largest $low
    set pair "$low_launch -> $low_capture"
  } else {
    set largest $high
    set pair "$high_launch -> $high_capture"
  }
  puts [format "%-22s %8d %9.1f %9.1f %12.1f  %s" $class $count $low $high $setup_high $pair]
  set worst [expr {max($worst, abs($largest))}]
  if {abs($largest) > $skew_limit} {
    lappend misses [format "%s %.1f ps" $class $largest]
  }
}
puts [format "skew walk: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

verdict "clock skew" $misses [format "largest nominal latency difference %.1f ps against %d ps over %d pairs" $worst $skew_limit $pairs]
