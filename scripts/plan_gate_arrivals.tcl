# ============================================================================
# plan_gate_arrivals.tcl
# Trunk plan from the trunk design on the floorplan
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# The trunk is built on the floorplan, where no standard cell is placed yet,
# with the same script and settings as the clock stage. What the leaf trees
# need is added below the gates later, so it takes no part here.
load_stage 2_6_pdn
buffer_ports_by_hand
source [file join [file dirname [info script]] .. flow trunk.tcl]

# ----------------------------------------------------------------------------
# Trunk alone
# ----------------------------------------------------------------------------

# Every cell that the trunk script did not place goes, and with it every
# sink still on the root net. The macros stay as routing obstructions, with
# their signal pins cut loose. Each tap then drives its gates and its leaf
# buffer and nothing else.
set removed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}
puts "trunk plan: $removed unplaced cells removed"

foreach {tap fraction_x fraction_y point} $taps {
  set loads {}
  foreach iterm [[dict get $trunk_nets $point] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  puts "trunk plan: tap $tap on [[dict get $trunk_nets $point] getName], loads [lsort $loads]"
}

# ----------------------------------------------------------------------------
# Routing and timing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  }
}
run_hook trunk_layers $rule_nets $trunk_layers
global_route
estimate_parasitics -global_routing

# The functional clock as the constraints define it. Arrivals are nominal,
# because the routed check compares like with like and a derate only scales
# both.
create_clock -name core_clk -period 941 [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

proc rise_at {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set root_arrival   [rise_at [$multiplexer getName]/Y]
set centre_arrival [rise_at [[dict get $trunk_cells centre] getName]/Y]

set lines {}
foreach {tap patterns} [concat [list root $root_gates] $tap_gates] {
  foreach gate [clock_gates $patterns] {
    set name [$gate getName]
    set location [$gate getLocation]
    set clock [expr {$tap eq "root" ? "fab_clk_out" : ([string match *u_gate_fab_* $name] ? "fab_clk" : "core_clk")}]
    set centre [expr {$tap eq "root" ? "-" : [format %.1f $centre_arrival]}]
    lappend lines [format "%-36s %-20s %-8s %7.2f %7.2f %-12s %7.1f %7s %7.1f" $name [[$gate getMaster] getName] \
      $tap [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
      $clock $root_arrival $centre [rise_at $name/CLK]]
  }
}

set plan_file $::env(PLAN_FILE)
set channel [open $plan_file w]
puts $channel "# Trunk plan, written by scripts/plan_gate_arrivals.tcl (make trunk-plan) from the"
puts $channel "# trunk design alone: root, trunk and tap cells and the gates at the places of"
puts $channel "# flow/settings.tcl on the floorplan, with globally routed double-width wires."
puts $channel "# Nominal rising arrivals in ps at SS from the core_clk source: root at the"
puts $channel "# multiplexer output, centre at the centre buffer output, arrival at the gate."
puts $channel [format "# %-34s %-20s %-8s %7s %7s %-12s %7s %7s %7s" gate cell tap x_um y_um clock root centre arrival]
foreach line [lsort $lines] {
  puts $channel $line
}
close $channel
puts "trunk plan: [llength $lines] gates written to $plan_file"
