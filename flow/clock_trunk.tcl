# ============================================================================
# clock_trunk.tcl
# Clock trunk from the root to the regional taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_detail_place

source [file join [file dirname [info script]] trunk.tcl]

# ----------------------------------------------------------------------------
# Ungated sinks
# ----------------------------------------------------------------------------

# Each quadrant's ungated registers and macro clock pins move to the leaf
# buffer at its tap. The configuration tap has no leaf buffer, because the
# centre holds no ungated register of its own.
set moved [dict create tx_west 0 tx_east 0 rx_west 0 rx_east 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {$inst in $at_root || [dict exists $tap_of_gate [$inst getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tap [expr {$y >= $centre_y ? "tx" : "rx"}]_[expr {$x >= $centre_x ? "east" : "west"}]
  $iterm disconnect
  $iterm connect [dict get $leaf_nets $tap]
  dict incr moved $tap
}
puts "clock trunk: $gate_count gates at taps, ungated sinks by tap: $moved"

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------

set protected {}
foreach inst [concat [list $clock_port_buffer $multiplexer] [dict values $trunk_cells] [clock_gates $root_gates]] {
  lappend protected [$inst getName]
}
foreach {tap patterns} $tap_gates {
  foreach gate [clock_gates $patterns] {
    lappend protected [$gate getName]
  }
}
set_dont_touch [get_cells $protected]
set_dont_touch [get_nets [lmap net [concat [list $root_net] [dict values $trunk_nets]] {$net getName}]]

# A trunk cell that falls in the configuration region joins its group, or
# legalization would push it out of the region.
foreach name $protected {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      if {[$area xMin] <= [$box xMin] && [$box xMax] <= [$area xMax] && [$area yMin] <= [$box yMin] && [$box yMax] <= [$area yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

detailed_placement
foreach name $protected {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement

foreach name $protected {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts [format "clock trunk: %-36s %-22s %7.2f %7.2f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

write_db $build/4_1_clock_trunk.odb
