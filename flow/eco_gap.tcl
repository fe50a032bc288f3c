# ============================================================================
# eco_gap.tcl
# Clause 46 gap rule on spare cells, metal only
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)
source $platform/setRC.tcl
read_constraints_with_tree
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_reports

proc eco_fail {message} {
  puts "gap eco: FAIL $message"
  exit 1
}

# Layout names escape the bus brackets of register names
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A net by name, made when the change names a new one
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match $::eco_prefix* $name]} {
      eco_fail "no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set eco_prefix gap46_
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Every start cell with its master and place, to show afterwards that none
# was added, removed, resized or moved
array set start_cells {}
foreach inst [$block getInsts] {
  set start_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "gap eco: start instances [array size start_cells]"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Each spare leaves its tie, takes the change's nets and the change's name.
# Spares and their tie nets are dont_touch against repair, which also bars
# these edits, so the flag is lifted here and set again on the used cell.
proc take_spare {spare name output_pin output_net inputs} {
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  foreach {pin net_name} $inputs {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [eco_net $output_net]
  [$inst findITerm $output_pin] connect $net
  touch $net
  $inst rename [layout_name $name]
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  return $inst
}

set used {}
foreach gate $eco_gates {
  lassign $gate spare name output_pin output_net inputs
  lappend used [list $spare $name]
  take_spare $spare $name $output_pin $output_net $inputs
}

foreach rewire $eco_rewires {
  lassign $rewire name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Flops: clock, scan enable and chain
# ----------------------------------------------------------------------------

proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# The clock gate at the root of a clock net, through its buffers
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc leaf_driver_centre {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    eco_fail "clock leaf [$net getName] has no driver"
  }
  return [inst_centre $driver]
}

proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Chains, traced from each scan input through buffers and inverters to the
# scan output. Each chain keeps its flops in order and the buffer that
# drives the scan output.
proc chain_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list lockup $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return ""
}

proc trace_chain {chain} {
  set bterm [$::block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next [chain_next $net]
    if {$next eq ""} {
      eco_fail "chain $chain ends after [llength $flops] flops"
    }
    lassign $next kind object
    if {$kind eq "port"} break
    if {$kind eq "flop"} {
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  return $flops
}

# Lockups and inverters on a chain's path, from scan input to scan output
proc chain_path {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set lockups 0
  while {1} {
    set queue [list [list $net 0]]
    set seen {}
    set found ""
    while {[llength $queue] && $found eq ""} {
      lassign [lindex $queue 0] current parity
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set found [list port "" $parity]
        }
      }
      foreach iterm [$current getITerms] {
        if {$found ne "" || [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set found [list flop $inst $parity]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
          set found [list lockup $inst $parity]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]]
          }
        }
      }
    }
    lassign $found kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} break
    if {$kind eq "flop"} {
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$object findITerm Q] getNet]
    }
  }
  return [list $lockups $inverted]
}

array set chain_flops {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set chain_flops($chain) [trace_chain $chain]
}
set chain_count $chain
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength $chain_flops($chain)]
}
puts "gap eco: chains $chain_count, lengths [lsort -integer -unique $lengths]"

proc clock_domain {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  return [expr {[string match *fab* $root] ? "fab" : "core"}]
}

set stitched {}
foreach flop $eco_flops {
  lassign $flop spare name output_pin output_net inputs neighbour scan_net
  set inst [take_spare $spare $name $output_pin $output_net $inputs]

  # Nearest leaf of the neighbour register's clock gate. A register on the
  # free-running clock has no gate, and the flop then takes its leaf.
  set neighbour_clock [[[find_inst $neighbour] findITerm CLK] getNet]
  set gate [clock_root $neighbour_clock]
  set best ""
  if {$gate eq ""} {
    set best $neighbour_clock
    set best_cost [distance [inst_centre $inst] [leaf_driver_centre $best]]
  }
  foreach leaf [expr {$gate eq "" ? {} : [$block getNets]}] {
    if {[$leaf getSigType] ne "CLOCK" && ![string match clknet* [$leaf getName]]} continue
    if {[leaf_sinks $leaf] == 0 || [clock_root $leaf] ne $gate} continue
    set sequential 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set sequential 1
        break
      }
    }
    if {!$sequential} continue
    set cost [distance [inst_centre $inst] [leaf_driver_centre $leaf]]
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    eco_fail "no clock leaf for $name"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "gap eco: %s on %s (%s), %.1f um from its driver, %d sinks" $name [$best getName] \
    [expr {$gate eq "" ? "free-running clock" : $gate}] \
    [expr {$best_cost / 1000.0}] [leaf_sinks $best]]

  # Scan enable of the nearest flop on that leaf
  set enable ""
  foreach iterm [$best getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other findITerm SE] eq "NULL"} continue
    set cost [distance [inst_centre $inst] [inst_centre $other]]
    if {$enable eq "" || $cost < $enable_cost} {
      set enable [[$other findITerm SE] getNet]
      set enable_cost $cost
    }
  }
  if {$enable eq ""} {
    eco_fail "no scan enable beside $name"
  }
  [$inst findITerm SE] connect $enable
  touch $enable

  # The shortest chain, at its end, through the flop's scan buffer. A core
  # flop may follow a fab_clk flop, which captures on the same edge of the
  # same tree, but not the other way round.
  set chain ""
  for {set index 0} {$index < $chain_count} {incr index} {
    if {$chain eq "" || [llength $chain_flops($index)] < [llength $chain_flops($chain)]} {
      set chain $index
    }
  }
  set last [lindex $chain_flops($chain) end]
  if {[clock_domain $inst] eq "fab" && [clock_domain $last] ne "fab"} {
    eco_fail "$name is a fab_clk flop behind a core flop on chain $chain"
  }
  set out_buffer [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out_buffer eq ""} {
    eco_fail "scan output $chain has no driver"
  }
  set tail [[$out_buffer findITerm A] getNet]
  [$inst findITerm SI] connect $tail
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect [eco_net $scan_net]
  touch $tail
  lappend chain_flops($chain) $inst
  lappend stitched [list $name $chain [llength $chain_flops($chain)] [$last getName]]
  set best_cost [distance [inst_centre $inst] [inst_centre $out_buffer]]
  puts [format "gap eco: %s joins chain %d behind %s, %.1f um from the scan-out buffer, length %d" $name $chain [$last getName] \
    [expr {$best_cost / 1000.0}] [llength $chain_flops($chain)]]
}

# ----------------------------------------------------------------------------
# Deficit register leaves
# ----------------------------------------------------------------------------

# Release 2.0's tree put port 0's deficit registers on leaves of two trunk
# taps, while the unread-row count that launches their worst paths sits on
# one of them. Pessimism removal then stops at the west trunk buffer, which
# cost about 21 ps of setup at SS. A port whose deficit registers hang from
# more than one tap moves them onto the leaf of its unread-row count, on
# the same free-running clock, by wiring alone. Leaves under one tap are
# left as they are, since a moved sink slows the leaf that it joins.
proc trunk_tap {net} {
  while {![string match clock_leaf_net_* [$net getName]]} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set moved_clock_pins 0
for {set port 0} {[$block findInst [layout_name "u_tx_pipeline.deficit\[$port\]\[0\]\$_DFFE_PP_"]] ne "NULL"} {incr port} {
  set registers {}
  set taps {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set register [find_inst "u_tx_pipeline.deficit\[$port\]\[$bit\]\$_DFFE_PP_"]
    lappend registers $register
    lappend taps [trunk_tap [[$register findITerm CLK] getNet]]
  }
  if {"" in $taps} {
    eco_fail "deficit registers of port $port without a trunk tap"
  }
  if {[llength [lsort -unique $taps]] == 1} continue
  set count_leaf [[[find_inst "u_tx_pipeline.unread_rows\[$port\]\[0\]\$_DFF_P_"] findITerm CLK] getNet]
  if {[clock_root $count_leaf] ne [clock_root [[[lindex $registers 0] findITerm CLK] getNet]]} {
    eco_fail "deficit registers of port $port and their count are on other clock gates"
  }
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {[$clock_pin getNet] eq $count_leaf} continue
    touch [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $count_leaf
    incr moved_clock_pins
    puts "gap eco: [$register getName] to [$count_leaf getName]"
  }
  touch $count_leaf
}
puts "gap eco: deficit clock pins moved $moved_clock_pins"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "gap eco: nets rerouted [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $eco_reports/drc.rpt -verbose 1
check_antennas

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# No cell added, removed, resized or moved; only names of used spares change
set renamed {}
foreach pair $used {
  dict set renamed [layout_name [lindex $pair 1]] [lindex $pair 0]
}
foreach flop $eco_flops {
  dict set renamed [layout_name [lindex $flop 1]] [lindex $flop 0]
}
set changes 0
set seen 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![info exists start_cells($name)]} {
    puts "gap eco: added [$inst getName]"
    incr changes
    continue
  }
  incr seen
  if {$start_cells($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "gap eco: changed $name"
    incr changes
  }
}
if {$seen != [array size start_cells]} {
  puts "gap eco: removed [expr {[array size start_cells] - $seen}]"
  incr changes
}
if {$changes} {
  eco_fail "$changes cells added, removed, resized or moved"
}

set stream [open $eco_reports/spares_used.txt w]
foreach pair $used {
  puts $stream [join $pair "  "]
}
foreach flop $eco_flops {
  puts $stream "[lindex $flop 0]  [lindex $flop 1]"
}
close $stream
# Chains in the scan stitch report's columns, which the scan shift
# simulation reads
set stream [open $eco_reports/scan_chains.txt w]
puts $stream "Scan chains after the gap rule change\n"
puts $stream "chain   flops  lockups  inverted clocks       wire um  first flop / last flop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chain_flops($chain)
  set clocks {}
  foreach flop $flops {
    set domain [clock_domain $flop]
    if {[lindex $clocks end] ne $domain} {
      lappend clocks $domain
    }
  }
  lassign [chain_path $chain] lockups inverted
  puts $stream [format "%-8d%5d%9d%10d %-12s%8s  %s / %s" $chain [llength $flops] $lockups $inverted \
    [join $clocks >] - [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $stream "\nFlops added at chain ends\n"
foreach entry $stitched {
  puts $stream [join $entry "  "]
}
close $stream
set stream [open $eco_reports/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db      $build/$::env(ECO_TO).odb
write_def     $build/$::env(ECO_TO).def
write_verilog $build/$::env(ECO_TO).v
puts "gap eco: done, [llength $used] gates and [llength $eco_flops] flops"
