# ============================================================================
# check_global_place.tcl
# Constraint, macro and supply checks after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
read_sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)

# A test case breaks the design or its constraints here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

estimate_parasitics -placement

set faults 0

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The timer lists pins that a set_max_delay alone bounds, and the port of a
# forwarded clock. Both are constrained as sign-off reads them, so only
# pins with no timed path and no clock count.
set report $build/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set listed [lmap line [split [read $file] \n] {
  expr {[string match "  *" $line] ? [string trim $line] : [continue]}
}]
close $file

set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set unconstrained {}
foreach name $listed {
  if {$name in $sources} continue
  set pin [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set paths [find_timing_paths -to $pin]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} continue
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  puts "check: $mode: FAIL [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  incr faults
} else {
  puts "check: $mode: PASS no unconstrained endpoint ([llength $listed] bounded by a delay limit or a clock source)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [concat [fifo_macros tx] [fifo_macros rx]]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr illegal
  }
  if {[$inst getOrient] ne $macro_orientation} {
    puts "check: macro $name is turned [$inst getOrient]"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
if {[llength $macros] != 2 * $macros_per_half || $illegal} {
  puts "check: FAIL [llength $macros] macros, $illegal faults"
  incr faults
} else {
  puts "check: PASS [llength $macros] macros placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check: $message"
    incr grid_faults
  }
}
if {$open_pins || $grid_faults} {
  puts "check: FAIL $open_pins supply pins unconnected, $grid_faults supply nets not joined"
  incr faults
} else {
  puts "check: PASS every supply pin connected"
}

if {$faults} {
  error "check: $faults checks failed after global placement"
}
