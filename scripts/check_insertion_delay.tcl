# ============================================================================
# check_insertion_delay.tcl
# Clock insertion delay at register and macro pins
# ============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set latency_limits {core_clk 350 fab_clk 420}
apply_case

set sinks [sink_clocks]
set by_clock {}
dict for {pin clocks} $sinks {
  foreach clock $clocks {
    dict lappend by_clock $clock $pin
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Derated first with the constraints as read, then nominal
set arrivals {}
foreach derate {derated nominal} {
  if {$derate eq "nominal"} {
    unset_timing_derate
  }
  dict set arrivals $derate root_max [root_input_arrival max]
  dict set arrivals $derate root_min [root_input_arrival min]
  dict set arrivals $derate max [rise_arrivals [dict keys $sinks] max]
  dict set arrivals $derate min [rise_arrivals [dict keys $sinks] min]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-10s %-9s %-8s %6s %8s %8s %8s %6s  %s" \
  clock derate from sinks latest mean earliest limit "latest pin"]
set misses {}
set worst_figures {}
foreach clock [lsort [dict keys $latency_limits]] {
  if {![dict exists $by_clock $clock]} {
    lappend misses "$clock has no sinks"
    continue
  }
  set pins [dict get $by_clock $clock]
  set limit [dict get $latency_limits $clock]
  foreach derate {nominal derated} {
    foreach from {source root} {
      set offset_max 0.0
      set offset_min 0.0
      if {$from eq "root"} {
        set offset_max [dict get $arrivals $derate root_max]
        set offset_min [dict get $arrivals $derate root_min]
      }
      set latest -1e9
      set earliest 1e9
      set sum 0.0
      set worst_pin ""
      foreach pin $pins {
        set late [expr {[dict get $arrivals $derate max $pin] - $offset_max}]
        set early [expr {[dict get $arrivals $derate min $pin] - $offset_min}]
        set sum [expr {$sum + $late}]
        if {$late > $latest} {
          set latest $late
          set worst_pin $pin
        }
        set earliest [expr {min($earliest, $early)}]
      }
      set mean [expr {$sum / [llength $pins]}]
      puts [format "%-10s %-9s %-8s %6d %8.1f %8.1f %8.1f %6.0f  %s" \
        $clock $derate $from [llength $pins] $latest $mean $earliest $limit $worst_pin]
      if {$derate eq "derated" && $from eq "source"} {
        dict set worst_figures $clock $latest
        if {$latest > $limit} {
          lappend misses [format "%s %.1f > %.0f ps" $clock $latest $limit]
        }
      }
    }
  }
}
foreach derate {nominal derated} {
  puts [format "root multiplexer input (port driver and wire) %-8s late %.1f early %.1f ps" $derate \
    [dict get $arrivals $derate root_max] [dict get $arrivals $derate root_min]]
}

# Forwarded clock at its port buffer against the mean fab_clk register,
# nominal, for the integration notes
if {[dict exists $by_clock fab_clk]} {
  set port_driver [get_pins -of_objects [get_nets -of_objects [get_ports fab_clk_out]] -filter "direction == output"]
  set forwarded [get_property $port_driver arrival_max_rise]
  set fab_pins [dict get $by_clock fab_clk]
  set fab_mean [expr {[tcl::mathop::+ {*}[lmap pin $fab_pins {dict get $arrivals nominal max $pin}]] / [llength $fab_pins]}]
  puts [format "forwarded clock: fab_clk_out at %.1f ps, mean fab_clk register at %.1f ps, lag %+.1f ps" \
    $forwarded $fab_mean [expr {$forwarded - $fab_mean}]]
}

set summary [join [lmap {clock figure} $worst_figures {format "%s %.1f ps" $clock $figure}] ", "]
verdict "insertion delay" $misses "latest derated arrival from the core_clk source: $summary"
