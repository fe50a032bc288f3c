# ============================================================================
# clock_session.tcl
# Timing session and queries of the clock checks
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# The trunk plan is made on the placed clock tree, globally routed in the
# session, and the checks run on a routed stage with extracted wires. The
# placement estimate takes the trunk's double-width wires as single ones
# and put every gate 15 to 20 ps late.
if {[info exists plan_stage]} {
  set stage $plan_stage
  load_stage $stage
} else {
  set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_1_eco"}]
  read_db $build/$stage.odb
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $build/clock
  write_spef $build/clock/$stage.spef
  read_spef $build/clock/$stage.spef
}

if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set ::env(FUNC_SDC) $::env(CHECK_SDC)
}
read_constraints_with_tree
if {[info exists plan_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets [$net getName]
    }
  }
  run_hook trunk_layers $trunk_nets $trunk_layers
  global_route
  estimate_parasitics -global_routing
}
puts "clock session: stage $stage, corner $corner, constraints $::env(FUNC_SDC)"

# A case file, if given, breaks the plan, a limit or the design
proc apply_case {} {
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    uplevel #0 [list source $::env(CHECK_CASE)]
  }
}

# A check ends with one verdict line and a non-zero exit on a miss
proc verdict {name misses summary} {
  if {[llength $misses]} {
    puts "$name: FAIL $summary ([join $misses {, }])"
    exit 1
  }
  puts "$name: PASS $summary"
  exit 0
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Register and macro clock pins, each with the one clock that reaches it
proc sink_clocks {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set found [get_full_name $pin] $names
  }
  return $found
}

proc rise_arrivals {pins kind} {
  set found {}
  foreach name $pins {
    dict set found $name [get_property [get_pins $name] arrival_${kind}_rise]
  }
  return $found
}

# The root multiplexer input that core_clk reaches, latest or earliest
proc root_input_arrival {kind} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_${kind}_rise]
  }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
}

proc clock_gate_cells {} {
  return [get_cells -filter "ref_name =~ ICG*" *]
}

# Tap of a gate from the trunk settings, or root
proc gate_tap {name} {
  foreach pattern $::root_gates {
    if {[string match $pattern $name]} { return root }
  }
  foreach {tap patterns} $::tap_gates {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $tap }
    }
  }
  return none
}

# The clock that a gate makes. The root gate drives the fab_clk_out port,
# whose clock is defined on the port and not on the gate.
proc gate_clock {name} {
  if {[gate_tap $name] eq "root"} { return fab_clk_out }
  set clocks [lmap clock [get_property [get_pins $name/GCLK] clocks] {get_name $clock}]
  return [expr {"fab_clk" in $clocks ? "fab_clk" : "core_clk"}]
}
