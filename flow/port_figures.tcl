# ============================================================================
# port_figures.tcl
# Port figures that calibrate the timing model
# ============================================================================

# An input's slack is read at its port. An output's arrival is read at the
# end of its worst path, because the port's own arrival leaves out the wire
# to the pin.
proc port_keys {port} {
  if {[get_property $port direction] eq "input"} {
    return {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  }
  return {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
}

proc port_figure {port key} {
  lassign [split $key _] kind delay edge
  if {$kind eq "slack" || [get_name $port] eq "fab_clk_out"} {
    return [get_property $port $key]
  }
  set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return INF
  }
  set arrivals [lmap path $paths {get_property [lindex [$path points] end] arrival}]
  return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
}

