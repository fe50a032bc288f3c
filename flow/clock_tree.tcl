# ============================================================================
# clock_tree.tcl
# Leaf trees below the taps and setup repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_1_clock_trunk
read_sdc $::env(FUNC_SDC)
set_wire_rc -clock -layer $clock_estimate_layer

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# Trees are built only on the leaf buffers' nets and the gated clocks. The
# trunk above them is already placed and stays as it is.
set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clock_leaf_net_* [$net getName]]} {
    lappend leaf_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set at_root 0
  foreach pattern $root_gates {
    if {[string match $pattern [$inst getName]]} { set at_root 1 }
  }
  if {$at_root} continue
  set net [[$inst findITerm GCLK] getNet]
  lappend leaf_nets [$net getName]
}
puts "clock tree: [llength $leaf_nets] leaf nets"

clock_tree_synthesis -clk_nets $leaf_nets \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_buffer $clock_leaf_buffer
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance between trees
# ----------------------------------------------------------------------------

# Each tree is balanced in itself, but a small tree is faster than a large
# one. Buffers go below the gate or leaf buffer of each faster tree until
# the mean arrival at its registers is within the tolerance of the slowest
# tree's. Nothing goes in front of a gate, so every gate keeps the arrival
# of its tap that the trunk plan gives.
estimate_parasitics -placement

proc tree_root {iterm} {
  while 1 {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match clock_leaf_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set driver ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set iterm $driver
  }
}

proc tree_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc tree_means {} {
  set sums {}
  set sinks [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "name =~ *clk"]]
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    set root [tree_root $driver]
    if {$root eq ""} continue
    dict lappend sums [$root getName] [get_property $pin arrival_max_rise]
  }
  set figures {}
  dict for {name arrivals} $sums {
    dict set figures $name mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $name latest [tcl::mathfunc::max {*}$arrivals]
  }
  return $figures
}

# A tree is brought up to the slowest tree's mean, but its latest register
# never past the slowest tree's latest one. A tree with far sinks, such as
# the receive macros on the RX-east leaf buffer, would otherwise set the
# insertion delay of the block.
set figures [tree_means]
set slowest_tree ""
set slowest 0.0
dict for {name tree} $figures {
  if {[dict get $tree mean] > $slowest} {
    set slowest [dict get $tree mean]
    set slowest_tree $name
  }
}
set slowest_latest [dict get $figures $slowest_tree latest]
set added 0
dict for {name tree} $figures {
  set inst [$block findInst $name]
  set mean [dict get $tree mean]
  set shortfall [expr {min($slowest - $mean, $slowest_latest - [dict get $tree latest])}]
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set location [$inst getLocation]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]

  # The tree's first load keeps its place below the chain of delay buffers
  set tree_net [[tree_output $inst] getNet]
  set first_load ""
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal]} {
      set first_load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  set count 0
  while {$first_load ne "" && $shortfall > $clock_balance_tolerance && $count < $clock_balance_limit} {
    set before [get_property $first_load arrival_max_rise]
    set chain [lmap cell [get_cells -quiet clock_delay_${label}_*] {get_full_name $cell}]
    set output [tree_output $inst]
    unset_dont_touch [get_cells $name]
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [[$output getNet] getName]] \
      -buffer_name clock_delay_${label}_$count -net_name clock_delay_net_${label}_$count -location $location
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
    set after [get_property $first_load arrival_max_rise]

    # A buffer that leaves the tree more than half the tolerance past the
    # slowest comes out again, because a late tree adds to the insertion
    # delay while an early one only adds skew, and skew has the larger
    # margin. The insertion adds a number to the name, so the new buffer is
    # found by difference. The removal names exactly that one buffer,
    # because an empty name list would remove every buffer.
    if {$shortfall - ($after - $before) < -$clock_balance_tolerance / 2.0} {
      set new_buffer {}
      foreach cell [get_cells clock_delay_${label}_*] {
        if {[get_full_name $cell] ni $chain} {
          lappend new_buffer [get_full_name $cell]
        }
      }
      if {[llength $new_buffer] != 1} {
        error "clock balance: no single new buffer below $name"
      }
      remove_buffers $new_buffer
      estimate_parasitics -placement
      break
    }
    set shortfall [expr {$shortfall - ($after - $before)}]
    incr count
    incr added
  }
  puts [format "clock balance: %-40s mean %7.1f ps, %d buffers, left %6.1f ps" $name $mean $count $shortfall]
}
puts [format "clock balance: slowest tree %s, mean %.1f ps, latest %.1f ps, %d delay buffers" $slowest_tree $slowest $slowest_latest $added]

# The forwarded clock leaves through the root gate far earlier than the
# registers see the clock. Delay buffers ahead of its port buffer bring it
# past the slowest tree's mean by the lag. The trees' wires do not speed up
# at FF as the buffers do, so the registers come relatively later there,
# and the lag keeps the forwarded edge behind them for the tester's hold in
# scan shift. A longer lag costs the fabric outputs' hold at the pin at SS.
set port_driver [get_pins -of_objects [get_nets -of_objects [get_ports fab_clk_out]] -filter "direction == output"]
set port_buffer [get_cells -of_objects $port_driver]
set port_input [get_pins -of_objects $port_buffer -filter "direction == input"]
set target [expr {$slowest + $forwarded_clock_lag}]
set count 0
while {[get_property $port_driver arrival_max_rise] < $target && $count < $forwarded_delay_limit} {
  insert_buffer -buffer_cell $forwarded_delay_buffer -load_pins $port_input \
    -buffer_name clock_delay_fab_clk_out_$count -net_name clock_delay_net_fab_clk_out_$count
  estimate_parasitics -placement
  incr count
}
puts [format "clock balance: fab_clk_out at %.1f ps against %.1f ps, %d buffers" \
  [get_property $port_driver arrival_max_rise] $target $count]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

read_constraints_with_tree
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# SLVT is kept for the clock network, which is built above.
set_dont_use $dont_use_cells
run_hook area_aims
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
report_design_area

write_db $build/4_2_clock_tree.odb
