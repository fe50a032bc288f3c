# ============================================================================
# timing_place.tcl
# Placed timing at SS with ideal clocks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_detail_place
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)

# ----------------------------------------------------------------------------
# Summary by clock
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Placed timing, func mode, SS 0.63 V 100 C, ideal clocks, placement parasitics"
lappend lines ""
lappend lines [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {core_clk fab_clk fab_clk_out} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    lappend lines [format "%-12s %10s %12s %10s" $clock - - -]
  } else {
    lappend lines [format "%-12s %10.1f %12.1f %10d" $clock $worst $total $failing]
  }
}

# Clock gate enables are timed without exceptions, as every other path
lappend lines ""
lappend lines [format "%-44s %10s" "clock gate enable" "slack (ps)"]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $gate -filter "direction == input && name == ENA"]
  set paths [find_timing_paths -to $pin -path_delay max]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
  lappend lines [format "%-44s %10s" [get_full_name $pin] $slack]
}

set instances [llength [[ord::get_db_block] getInsts]]
lappend lines ""
lappend lines "instances $instances"

set file [open $report w]
puts $file [join $lines \n]
puts $file ""
close $file

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach clock {core_clk fab_clk} {
  report_checks -path_group $clock -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [join $lines \n]
