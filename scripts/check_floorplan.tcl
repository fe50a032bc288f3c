# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] layout_views.tcl]
source [file join [file dirname [info script]] outline.tcl]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set counts {tx 0 rx 0}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match *tx_fifo* $name]} {
    set direction tx
    set in_half [expr {[$box yMin] >= $middle}]
  } elseif {[string match *rx_fifo* $name]} {
    set direction rx
    set in_half [expr {[$box yMax] <= $middle}]
  } else {
    result 0 macro "$name belongs to neither FIFO"
    continue
  }
  dict incr counts $direction
  set east [expr {[$box xMin] > $centre}]
  result [expr {$in_half && $east}] macro_side "$name at ([um [$box xMin]], [um [$box yMin]]), $direction half, east side"

  # Signal pins must all lie on the west edge of the placed macro
  set west 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$box xMin]} { set west 0 }
  }
  result [expr {$west && [$inst getOrient] eq $macro_orientation}] macro_orientation \
    "$name turned [$inst getOrient], pins facing [expr {$west ? "west" : "elsewhere"}]"
}
result [expr {[dict get $counts tx] == $macros_per_half && [dict get $counts rx] == $macros_per_half}] macro_count \
  "[dict get $counts tx] transmit and [dict get $counts rx] receive macros"

# Two or three columns in each half
foreach direction {tx rx} {
  set columns {}
  foreach inst $macros {
    if {[string match *${direction}_fifo* [$inst getName]]} {
      lappend columns [[$inst getBBox] xMin]
    }
  }
  set columns [llength [lsort -unique $columns]]
  result [expr {$columns >= 2 && $columns <= 3}] macro_columns "$direction half: $columns columns"
}

# Macro grid, M5 straps over the rails of every macro
foreach inst $macros {
  set box [$inst getBBox]
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] &&
            2 * ([$shape yMax] - [$shape yMin]) >= [$box getDY]} {
          incr straps
        }
      }
    }
  }
  result [expr {$straps >= 2}] macro_grid "[$inst getName]: $straps M5 straps across it"
}

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

# Registers that a metal-only change built from spare flops, which stand
# where their group was placed, outside the fence
set from_spares {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set stream [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
      dict set from_spares [lindex $line 1] [lindex $line 0]
    }
  }
  close $stream
}

# The region must be centred on the core and hold every configuration register
set region [$block findRegion config]
if {$region eq "NULL"} {
  result 0 config_region "no region named config"
} else {
  set area [lindex [$region getBoundaries] 0]
  set offset_x [um [expr {abs(([$area xMin] + [$area xMax]) / 2 - $centre)}]]
  set offset_y [um [expr {abs(([$area yMin] + [$area yMax]) / 2 - $middle)}]]
  set outside 0
  set outside_spares 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $config_pattern [$inst getName]]} continue
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] ||
        [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
      if {[dict exists $from_spares [string map {\\ {}} [$inst getName]]]} {
        incr outside_spares
      } else {
        incr outside
      }
    }
  }
  result [expr {$offset_x <= 0.5 && $offset_y <= 0.5 && $count > 0 && !$outside}] config_region \
    [format "%.1f x %.1f um, %.2f um and %.2f um off the core centre, %d of %d registers outside, %d more on used spare flops" \
      [um [$area getDX]] [um [$area getDY]] $offset_x $offset_y $outside $count $outside_spares]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
  set box [$inst getBBox]
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr crossing
    }
  }
  set channel 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMax] == [$box xMin] &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set channel 1
    }
  }
  result [expr {!$crossing && $channel}] keep_out \
    "[$inst getName]: $crossing rows inside the halo, soft channel at the pin edge [expr {$channel ? "present" : "missing"}]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_height [um [$die dy]]
set stretches [dict create \
  upper  [list [expr {$die_height / 2}] $die_height] \
  lower  [list $corner_span [expr {$die_height / 2}]] \
  corner [list 0 $corner_span] \
  test   [list $corner_span [expr {$corner_span + $test_span}]]]

proc pin_place {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return [list left   [um [expr {([$box yMin] + [$box yMax]) / 2}]]] }
  if {[$box xMax] == [$die xMax]} { return [list right  [um [expr {([$box yMin] + [$box yMax]) / 2}]]] }
  if {[$box yMin] == [$die yMin]} { return [list bottom [um [expr {([$box xMin] + [$box xMax]) / 2}]]] }
  if {[$box yMax] == [$die yMax]} { return [list top    [um [expr {([$box xMin] + [$box xMax]) / 2}]]] }
  return [list inside 0]
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [[$shape getTechLayer] getName]
    }
  }
  return none
}

foreach {group edge part patterns} $pin_groups {
  lassign [dict get $stretches $part] low high
  set layers [dict get [dict create bottom $pin_layers_south right $pin_layers_east left $pin_layers_edge] $edge]
  set misplaced {}
  set disordered {}
  set count 0
  foreach pattern $patterns {
    set previous ""
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { dict set bits [$bterm getName] $bterm }
    }
    foreach name [lsort -dictionary [dict keys $bits]] {
      set bterm [dict get $bits $name]
      incr count
      lassign [pin_place $bterm] side position
      if {$side ne $edge || $position < $low || $position > $high || [pin_layer $bterm] ni $layers} {
        lappend misplaced "[$bterm getName] ($side [format %.2f $position] [pin_layer $bterm])"
      }
      if {$previous ne "" && $position < $previous} {
        lappend disordered [$bterm getName]
      }
      set previous $position
    }
  }
  result [expr {$count > 0 && ![llength $misplaced]}] pin_side \
    "$group: $count ports on $edge $part ([format %.1f $low] to [format %.1f $high] um) on $layers, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
  result [expr {![llength $disordered]}] pin_order \
    "$group: [llength $disordered] bits out of bus order [lrange $disordered 0 3]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set stray {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $routing_layers} {
        lappend stray "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  if {$layer ni $routing_layers} { lappend stray "[$bterm getName] $layer" }
}
set power_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [pin_layer $bterm] : [continue]}
}]
set top_layer [lindex [split $signal_layers -] end]
result [expr {![llength $stray] && $top_layer eq [lindex $routing_layers end] && [lsort -unique $power_pins] eq [lindex $routing_layers end]}] \
  routing_layers "grid and pins on $routing_layers, signals on $signal_layers, supply pins on [lsort -unique $power_pins], [llength $stray] shapes elsewhere"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Only synchronizer stages may stay plain flops. Spare flops stay off the
# chains until a metal-only change uses them, and check-spares holds them.
set plain {}
set kept {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "${spare_prefix}_*" [$inst getName]]} {
    incr spare_flops [[$inst getMaster] isSequential]
    continue
  }
  if {[regexp {^DFF[HL]QNx[123]_} $name]} {
    if {[string match $scan_synchronizers [$inst getName]]} {
      lappend kept [$inst getName]
    } else {
      lappend plain [$inst getName]
    }
  }
  if {[regexp {^SDF[HL]x[1-4]_} $name]} { lappend scan_flops $inst }
}
result [expr {![llength $plain] && [llength $scan_flops]}] scan_cells \
  "[llength $scan_flops] scan flops, $spare_flops spare flops apart, [llength $kept] synchronizer flops plain, [llength $plain] other flops left plain [lrange $plain 0 3]"

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The lockup latch in any drive and threshold flavour, since timing repair
# may resize or swap it
set lockup_masters [regsub {x[0-9]+_(.*)_[A-Z]+$} $::scan_lockup_cell {x*_\1_*}]

# Pins that carry the chain on from a net: scan inputs, lockup latch inputs
# and scan outputs, found through buffers and inverters. Each entry holds
# the pin or port and the inversions on the way.
proc chain_loads {net} {
  set found {}
  set pending [list $net 0]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match $::lockup_masters [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $inverted]
      } elseif {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

set on_chain {}
set lengths {}
set lockups 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set inverted 0
  set chain_lockups 0
  set ending ""
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "open after $length flops"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] chain loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inversion
    set inverted [expr {$inverted ^ $inversion}]
    switch $kind {
      port {
        set ending [expr {[$object getName] eq "scan_out\[$chain\]" ? "done" : "reaches [$object getName]"}]
      }
      lockup {
        incr chain_lockups
        set net [output_net $object Q]
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          set ending "meets $name of chain [dict get $on_chain $name] again"
          break
        }
        dict set on_chain $name $chain
        incr length
        set inverted [expr {!$inverted}]
        set net [output_net $object QN]
      }
    }
  }
  incr lockups $chain_lockups
  lappend lengths $length
  if {$ending ne "done"} { lappend chain_faults "chain $chain $ending" }
  puts [format "  chain %2d: %5d flops, %d lockups, scan_out %s" $chain $length $chain_lockups \
    [expr {$inverted ? "inverted" : "true"}]]
}

set missing [llength [lmap inst $scan_flops {
  expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]}
}]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {![llength $chain_faults] && !$missing && $spread <= 1}] scan_chains \
  "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockups, [dict size $on_chain] of [llength $scan_flops] scan flops on a chain, [llength $chain_faults] broken [lrange $chain_faults 0 2]"

# A first stage may drive its own second stage and nothing else
set stray {}
set first_stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $scan_synchronizers $name] || ![string match *first_stage* $name]} continue
  if {![regexp {^S?DFF?} [[$inst getMaster] getName]]} continue
  incr first_stages
  if {[dict exists $on_chain $name]} { lappend stray "$name on chain [dict get $on_chain $name]" }
  set prefix [string range $name 0 [string first first_stage $name]-1]
  set pending [list [output_net $inst QN]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { lappend stray "$name drives a port" }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend pending [$output getNet] }
        }
      } elseif {![string match $prefix* [$load getName]] || [[$iterm getMTerm] getName] ne "D"} {
        lappend stray "$name drives [$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {$first_stages && ![llength $stray]}] scan_synchronizers \
  "$first_stages synchronizer first stages, [llength $stray] off their second stage [lrange $stray 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict "FLOORPLAN CHECK"
