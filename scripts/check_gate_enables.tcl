# ============================================================================
# check_gate_enables.tcl
# Gate enable setup slack and timing exceptions
# ============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set enable_slack_floor 0.0
apply_case
set misses {}

# ----------------------------------------------------------------------------
# Enable paths
# ----------------------------------------------------------------------------

# Each enable is described by the pins, nets and cells of its fan-in cone,
# its launching register clocks and the clock at the gate.
set cone_pins {}
set cone_nets {}
set cone_cells {}
set cone_lib_cells {}
set launch_clocks {}
set capture_clocks {}
puts [format "%-36s %-20s %-8s %9s %9s %8s" gate cell tap slack data_at starts]
foreach gate [clock_gate_cells] {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set slack [get_property $enable slack_max]
  set starts [get_fanin -to $enable -startpoints_only -flat]
  puts [format "%-36s %-20s %-8s %9s %9.1f %8d" $name [get_property $gate ref_name] [gate_tap $name] \
    [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}] \
    [get_property $enable arrival_max_rise] [llength $starts]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend misses "$name/ENA untimed"
  } elseif {$slack < $enable_slack_floor} {
    lappend misses [format "%s/ENA slack %.1f ps" $name $slack]
  }
  foreach pin [get_fanin -to $enable -flat] {
    dict set cone_pins [get_full_name $pin] $name
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set cone_nets [get_full_name $net] $name
    }
  }
  foreach cell [concat [list $gate] [get_fanin -to $enable -flat -only_cells]] {
    if {[get_full_name $cell] eq ""} continue
    dict set cone_cells [get_full_name $cell] $name
    dict set cone_lib_cells [get_property $cell ref_name] $name
  }
  foreach start $starts {
    foreach clock [get_property $start clocks] {
      dict set launch_clocks [get_name $clock] $name
    }
  }
  foreach clock [get_property [get_pins $name/CLK] clocks] {
    dict set capture_clocks [get_name $clock] $name
  }
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The constraint file is walked command by command. Variable settings are
# run again so that the exceptions see the same objects, and each exception
# is split into its from, through and to parts. An exception touches an
# enable when each of its parts names a clock, pin, port, net or cell of
# that enable path.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}

proc object_kind {object} {
  if {[regexp {_p_([A-Za-z]+)$} $object -> kind]} {
    return $kind
  }
  return String
}

proc part_touches {objects part} {
  foreach object $objects {
    set kind [object_kind $object]
    switch $kind {
      Clock {
        set clocks [expr {$part eq "from" ? $::launch_clocks : $::capture_clocks}]
        if {$part eq "through"} { set clocks {} }
        if {[dict exists $clocks [get_name $object]]} { return [get_name $object] }
      }
      Pin - Port {
        if {[dict exists $::cone_pins [get_full_name $object]]} { return [get_full_name $object] }
      }
      Net {
        if {[dict exists $::cone_nets [get_full_name $object]]} { return [get_full_name $object] }
      }
      Instance {
        if {[dict exists $::cone_cells [get_full_name $object]]} { return [get_full_name $object] }
      }
      LibertyCell {
        if {[dict exists $::cone_lib_cells [get_name $object]]} { return [get_name $object] }
      }
      String {
        if {[dict exists $::cone_cells $object] || [dict exists $::cone_pins $object]} { return $object }
      }
    }
  }
  return ""
}

proc record_exception {command args} {
  set parts {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge part]} {
      incr index
      dict lappend parts $part [lindex $args $index]
    } elseif {$word in {-group -physically_exclusive -logically_exclusive -asynchronous -name}} {
      if {$word in {-group -name}} {
        incr index
        if {$word eq "-group"} { dict lappend parts group [lindex $args $index] }
      }
    } elseif {[string match -* $word]} {
      continue
    } else {
      lappend positional $word
    }
  }
  set touched {}
  if {$command eq "set_disable_timing"} {
    foreach objects $positional {
      set hit [part_touches $objects through]
      if {$hit ne ""} { lappend touched $hit }
    }
  } elseif {$command eq "set_clock_groups"} {
    foreach objects [expr {[dict exists $parts group] ? [dict get $parts group] : {}}] {
      foreach part {from to} {
        set hit [part_touches $objects $part]
        if {$hit ne ""} { lappend touched $hit }
      }
    }
  } else {
    set all_parts 1
    foreach part {from through to} {
      if {![dict exists $parts $part]} continue
      foreach objects [dict get $parts $part] {
        set hit [part_touches [concat {*}$objects] $part]
        if {$hit eq ""} {
          set all_parts 0
        } else {
          lappend touched $hit
        }
      }
    }
    if {!$all_parts || ![dict size $parts]} { set touched {} }
  }
  lappend ::exceptions [list $command [lsort -unique $touched]]
}

set sdc_file $::env(FUNC_SDC)
set channel [open $sdc_file r]
set text [read $channel]
close $channel
set ::exceptions {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set command ""
    continue
  }
  regexp {^(\S+)} $command -> verb
  if {$verb eq "set"} {
    uplevel #0 $command
  } elseif {$verb in $exception_commands} {
    uplevel #0 "record_exception $command"
  }
  set command ""
}

foreach exception $::exceptions {
  lassign $exception verb touched
  if {[llength $touched]} {
    puts "exception $verb touches an enable path at: [join $touched {, }]"
    lappend misses "$verb on an enable path"
  } else {
    puts "exception $verb: clear of every enable path"
  }
}

verdict "gate enables" $misses [format "%d enables, %d exceptions in %s" \
  [llength [clock_gate_cells]] [llength $::exceptions] [file tail $sdc_file]]
