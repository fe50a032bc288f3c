# ============================================================================
# check_gate_arrivals.tcl
# Routed gate clock arrivals against the trunk plan
# ============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set arrival_tolerance 15

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set plan_file $::env(PLAN_FILE)
set planned {}
set unparsed {}
set channel [open $plan_file r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 9 || ![string is double -strict [lindex $line 6]] || ![string is double -strict [lindex $line 8]]} {
    lappend unparsed $line
    continue
  }
  lassign $line name cell tap x y clock root centre arrival
  dict set planned $name [dict create cell $cell tap $tap x $x y $y clock $clock root $root centre $centre arrival $arrival]
}
close $channel
puts "trunk plan: [dict size $planned] gates read from $plan_file"
apply_case

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

unset_timing_derate
set block [ord::get_db_block]
set misses [lmap line $unparsed {format "unparsed plan line: %s" $line}]
if {![dict size $planned]} {
  lappend misses "no gates in the plan"
}
set measured_names {}
set worst 0.0

# Structure: each gate hangs directly on its trunk cell, and a trunk net
# carries only trunk cells, gates and leaf buffers, so that nothing stands
# in front of a gate that the plan does not hold.
set trunk_point {root root}
foreach {tap fraction_x fraction_y point} $taps {
  dict set trunk_point $tap $point
}
foreach gate [clock_gate_cells] {
  set name [get_full_name $gate]
  set tap [gate_tap $name]
  if {![dict exists $trunk_point $tap]} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]]
  if {[get_full_name $driver] ne "clock_trunk_[dict get $trunk_point $tap]"} {
    lappend misses "$name driven by [get_full_name $driver], not by clock_trunk_[dict get $trunk_point $tap]"
  }
}
foreach net [get_nets clock_trunk_net_*] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    set load_name [get_full_name $load]
    if {![string match clock_trunk_* $load_name] && ![string match clock_leaf_* $load_name] && ![dict exists $planned $load_name]} {
      lappend misses "[get_full_name $net] drives $load_name"
    }
  }
}

# Root stage and trunk to the centre, planned against measured
set root_measured   [get_property [get_pins clock_root_multiplexer/Y] arrival_max_rise]
set centre_measured [get_property [get_pins clock_trunk_centre/Y] arrival_max_rise]
foreach plan [dict values $planned] {
  if {[dict get $plan tap] ne "root"} {
    puts [format "root stage    planned %6.1f measured %6.1f ps" [dict get $plan root] $root_measured]
    puts [format "trunk, centre planned %6.1f measured %6.1f ps" [dict get $plan centre] $centre_measured]
    break
  }
}
puts [format "%-36s %-20s %-8s %-14s %-12s %8s %8s %7s" gate cell tap place clock planned measured change]
foreach gate [clock_gate_cells] {
  set name [get_full_name $gate]
  lappend measured_names $name
  if {![dict exists $planned $name]} {
    lappend misses "$name not in the plan"
    continue
  }
  set plan [dict get $planned $name]
  set location [[$block findInst $name] getLocation]
  set place [format "%.2f,%.2f" [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set change [expr {$arrival - [dict get $plan arrival]}]
  puts [format "%-36s %-20s %-8s %-14s %-12s %8.1f %8.1f %+7.1f" $name [get_property $gate ref_name] \
    [gate_tap $name] $place [gate_clock $name] [dict get $plan arrival] $arrival $change]
  set worst [expr {max($worst, abs($change))}]
  if {abs($change) > $arrival_tolerance} {
    lappend misses [format "%s %+.1f ps" $name $change]
  }
  foreach key {cell tap clock} value [list [get_property $gate ref_name] [gate_tap $name] [gate_clock $name]] {
    if {[dict get $plan $key] ne $value} {
      lappend misses "$name $key [dict get $plan $key] in the plan, $value in the layout"
    }
  }
}
foreach name [dict keys $planned] {
  if {$name ni $measured_names} {
    lappend misses "$name of the plan not in the layout"
  }
}

verdict "gate arrivals" $misses [format "%d gates, largest change from the plan %.1f ps against %d ps" \
  [llength $measured_names] $worst $arrival_tolerance]
