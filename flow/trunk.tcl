# ============================================================================
# trunk.tcl
# Root, trunk, taps and gates at their scripted places
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width  [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc instances_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc clock_gates {patterns} {
  set found {}
  foreach inst [instances_matching $patterns] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Place a cell on the nearest legal site and row, in the row's orientation
proc place_at {inst x y} {
  set site [[lindex [$::block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set row_index [expr {int(round(($y - $::core_bottom) / $row_height))}]
  set x [expr {$::core_left + round(($x - $::core_left) / $site_width) * $site_width}]
  set y [expr {$::core_bottom + $row_index * $row_height}]
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status PLACED
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The core_clk pin drives its port buffer, and that buffer drives the root
# multiplexer, whose output net carries every clock sink before the trunk
# is built.
set clock_pin [$block findBTerm core_clk]
set clock_pin_box [$clock_pin getBBox]
set pin_x [ord::dbu_to_microns [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return [lindex [lsort -unique $loads] 0]
}
set clock_port_buffer [only_load [$clock_pin getNet]]
set multiplexer [only_load [[$clock_port_buffer findITerm Y] getNet]]
set root_net ""
foreach iterm [$multiplexer getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
puts "clock trunk: root multiplexer [$multiplexer getName] ([[$multiplexer getMaster] getName]), net [$root_net getName]"

# Synthesis maps the multiplexer to an OA222 with a consensus term, whose
# three-high NMOS stack is slow on the rising edge. An AO22 of the two
# clocks and the select pair does the same with a stack of two. The select
# is static, so the consensus term guards against nothing.
set core_net [[$clock_port_buffer findITerm Y] getNet]
set scan_net [[[only_load [[$block findBTerm scan_clk] getNet]] findITerm Y] getNet]
set select_net [[[only_load [[$block findBTerm scan_mode] getNet]] findITerm Y] getNet]
set select_inverse ""
set inputs {}
foreach iterm [$multiplexer getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  lappend inputs [$net getName]
  foreach other [$net getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && [string match INV* [[$driver getMaster] getName]]
        && [[[$driver findITerm A] getNet] getName] eq [$select_net getName]} {
      set select_inverse $net
    }
  }
}
foreach net [list $core_net $scan_net $select_net] {
  if {[lsearch $inputs [$net getName]] < 0} {
    error "root multiplexer [$multiplexer getName] does not read [$net getName]"
  }
}
if {$select_inverse eq ""} {
  error "root multiplexer [$multiplexer getName] has no inverted select"
}
set location [$multiplexer getLocation]
odb::dbInst_destroy $multiplexer
set multiplexer [odb::dbInst_create $block [$db findMaster $root_multiplexer] clock_root_multiplexer]
[$multiplexer findITerm A1] connect $core_net
[$multiplexer findITerm A2] connect $select_inverse
[$multiplexer findITerm B1] connect $scan_net
[$multiplexer findITerm B2] connect $select_net
[$multiplexer findITerm Y] connect $root_net
$multiplexer setLocation {*}$location
$multiplexer setPlacementStatus PLACED
puts "clock trunk: root multiplexer rebuilt as [$multiplexer getName] ($root_multiplexer)"

set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
puts "clock trunk: [llength $sinks] sinks on the root net"

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

set trunk_cells {}
set trunk_nets {}
foreach {point fraction_x fraction_y master drives} $trunk_points {
  set inst [odb::dbInst_create $block [$db findMaster $master] clock_trunk_$point]
  set net [odb::dbNet_create $block clock_trunk_net_$point]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$fraction_x eq "pin"} {
    set x [expr {$pin_x + 1.0}]
    set y [expr {$core_bottom + 0.3}]
  } else {
    set x [expr {$core_left + $fraction_x * $core_width}]
    set y [expr {$core_bottom + $fraction_y * $core_height}]
  }
  place_at $inst $x $y
  dict set trunk_cells $point $inst
  dict set trunk_nets $point $net
}

foreach {point fraction_x fraction_y master drives} $trunk_points {
  foreach load $drives {
    [[dict get $trunk_cells $load] findITerm A] connect [dict get $trunk_nets $point]
  }
}

# ----------------------------------------------------------------------------
# Sinks at the root
# ----------------------------------------------------------------------------

# Only the root trunk cell stays on the multiplexer output. The forwarded
# clock gate takes the root cell's output, which has the polarity of the
# taps. The gate's phase register is a leaf of the nearest tap, because a
# register clocked at the root would be far earlier than the reset
# synchronizer that drives it.
set root_buffer [dict get $trunk_cells root]
[$root_buffer findITerm A] connect $root_net
set root_x [expr {$pin_x + 3.0}]
foreach inst [clock_gates $root_gates] {
  $inst swapMaster [$db findMaster $gate_master]
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect [dict get $trunk_nets root]
  place_at $inst $root_x [expr {$core_bottom + 1.0}]
  set root_x [expr {$root_x + 2.0}]
}
place_at $clock_port_buffer [expr {$pin_x - 0.5}] [expr {$core_bottom + 0.03}]
place_at $multiplexer [expr {$pin_x - 1.0}] [expr {$core_bottom + 0.3}]
set at_root [concat [clock_gates $root_gates] [list $root_buffer]]


# ----------------------------------------------------------------------------
# Gates and leaf buffers at the taps
# ----------------------------------------------------------------------------

# Every gate at a tap is sized up to the trunk's gate cell, because the
# synthesized one cannot drive the root of a tree of 4,000 registers fast
# enough for the latency budget.
set gate_count 0
set leaf_nets {}
set tap_of_gate {}
foreach {tap fraction_x fraction_y point} $taps {
  set tap_net [dict get $trunk_nets $point]
  set x [expr {$core_left + $fraction_x * $core_width}]
  set y [expr {$core_bottom + $fraction_y * $core_height}]
  set gate_x [expr {$x + 2.0}]
  foreach gate [clock_gates [dict get $tap_gates $tap]] {
    $gate swapMaster [$db findMaster $gate_master]
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $tap_net
    place_at $gate $gate_x $y
    set gate_x [expr {$gate_x + 2.0}]
    dict set tap_of_gate [$gate getName] $tap
    incr gate_count
  }
  if {$tap eq "cfg"} continue

  set leaf [odb::dbInst_create $block [$db findMaster $leaf_buffer] clock_leaf_$tap]
  set net [odb::dbNet_create $block clock_leaf_net_$tap]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $tap_net
  [$leaf findITerm Y] connect $net
  place_at $leaf $x [expr {$y + 0.27}]
  dict set leaf_nets $tap $net
}

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width "$trunk_rule_layers $trunk_width" -spacing "$trunk_rule_layers $trunk_spacing"
foreach net [concat [list $root_net] [dict values $trunk_nets]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Polarity
# ----------------------------------------------------------------------------

# The multiplexer and trunk cells may invert, so every gate must see an even
# number of inversions from the core_clk pin.
proc inversions {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set count [regexp {^(INV|CKINV|AOI|OAI|NAND|NOR)} [[$inst getMaster] getName]]
    if {$inst eq $::multiplexer} {
      return $count
    }
    return [expr {$count + [inversions [[$inst findITerm A] getNet]]}]
  }
  error "clock trunk: net [$net getName] has no driver"
}
foreach gate [clock_gates [concat $root_gates {*}[dict values $tap_gates]]] {
  if {[inversions [[$gate findITerm CLK] getNet]] % 2} {
    error "clock trunk: [$gate getName] sees an inverted clock"
  }
}

