# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Single-input cells that pass a signal on, such as buffers and inverters
proc repeater_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return ""
}

# A flop belongs to fab_clk when its clock pin traces back to a fabric gate.
# Every other gate, and the ungated root, is core_clk.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return core }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return [expr {[string match $::scan_fab_gates [$cell getName]] ? "fab" : "core"}]
    }
    set input [repeater_input $cell]
    if {$input eq ""} { return core }
    set net [$input getNet]
  }
  return core
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Lanes of scan_lane_height across the bounding box of the flops, taken
# from the bottom or from the top, with the direction reversed every lane.
proc serpentine {insts from} {
  if {![llength $insts]} { return {} }
  set points [lmap inst $insts {list $inst {*}[centre $inst]}]
  set y_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]]
  set lane [ord::microns_to_dbu $::scan_lane_height]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {$from eq "bottom" ? ($y - $y_min) / $lane : ($y_max - $y) / $lane}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# ----------------------------------------------------------------------------
# Synchronizers off the chains
# ----------------------------------------------------------------------------

# Both stages of every two-flop synchronizer go back to plain flops. The
# first stage then drives only the second, as the crossing rules ask, and no
# scan multiplexer eats into the time that the stage has to resolve.
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {![string match $scan_synchronizers [$inst getName]]} continue
  set name [$inst getName]
  if {![regexp {^SDF([HL])x([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavour]} {
    lappend unchained [list $name [$master getName] "synchronizer stage, asynchronous clear, no scan twin"]
    continue
  }
  set plain_name DFF${edge}QNx${drive}_ASAP7_75t_$flavour
  set connections {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {D CLK QN} && [$iterm getNet] ne "NULL"} {
      dict set connections $pin [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set plain [odb::dbInst_create $block [$db findMaster $plain_name] $name]
  dict for {pin net} $connections {
    [$plain findITerm $pin] connect $net
  }
  $plain setLocation {*}$location
  $plain setOrient $orient
  $plain setPlacementStatus PLACED
  lappend unchained [list $name $plain_name "synchronizer stage, returned to a plain flop"]
}

# ----------------------------------------------------------------------------
# Order by clock and location
# ----------------------------------------------------------------------------

set flops {core {} fab {}}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x[1-4]_} [[$inst getMaster] getName]]} {
    dict lappend flops [clock_domain $inst] $inst
  }
}

# The core_clk flops run up the core and the fab_clk flops down the east
# side, so the only chain that holds both domains changes clock once, near
# the top, and the last chain ends near the scan pins.
set order [concat [serpentine [dict get $flops core] bottom] [serpentine [dict get $flops fab] top]]
set total [llength $order]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# DLLx1 is open while its clock is low. Clocked like the launching flop, it
# holds the shifted bit through the high phase, so the capturing flop on the
# other clock can see its edge up to half a scan_clk period late.
set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $port_buffer]
set core [$block getCoreArea]

set rows {}
set lockups 0
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Input buffer beside the scan_in pin. Port buffering skips inputs that
  # drive nothing, which the scan inputs did until now.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 1 && [repeater_input [[lindex $loads 0] getInst]] ne ""} {
    set buffer [[lindex $loads 0] getInst]
    set previous [[driver_of_inst $buffer] getNet]
  } else {
    set pin_box [$port getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    [repeater_input $buffer] connect [$port getNet]
    set previous [odb::dbNet_create $block scan_chain_${chain}_in]
    [$buffer findITerm Y] connect $previous
  }
  set point [centre $buffer]
  set wire 0

  set domain ""
  set order_text {}
  set chain_lockups 0
  foreach inst $members {
    set this_domain [clock_domain $inst]
    if {$domain ne "" && $this_domain ne $domain} {
      set launch [lindex $members [expr {[lsearch -exact $members $inst] - 1}]]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    if {$this_domain ne $domain} { lappend order_text $this_domain }
    set domain $this_domain

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + [distance $point [centre $inst]]}]
    set point [centre $inst]
  }
  incr lockups $chain_lockups

  # The port buffer that placement put on scan_out leaves its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output_buffer [[driver_of [$port getNet]] getInst]
  set input [repeater_input $output_buffer]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  set wire [expr {$wire + [distance $point [centre $output_buffer]]}]
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }

  lappend rows [list $chain $length $chain_lockups [expr {$length % 2}] [join $order_text ">"] \
    [format %.0f [ord::dbu_to_microns $wire]] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The first and last links of each chain run from the scan pins at the south
# edge to its band, up to the full core height, and get buffers here.
estimate_parasitics -placement
repair_design
report_design_area

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lengths [lmap row $rows {lindex $row 1}]
set summary [list \
  "scan stitch: chains $scan_chains, flops $total ([llength [dict get $flops core]] core_clk, [llength [dict get $flops fab]] fab_clk)" \
  "scan stitch: lengths min [tcl::mathfunc::min {*}$lengths] max [tcl::mathfunc::max {*}$lengths]" \
  "scan stitch: lockups $lockups ($scan_lockup_cell)" \
  "scan stitch: unchained registers [llength $unchained]"]

set file [open $build/reports/3_2_scan_stitch.txt w]
puts $file "Scan chains stitched after global placement"
puts $file ""
puts $file [join $summary \n]
puts $file ""
puts $file "Chains (inverted: scan_out gives the complement of the bit shifted in)"
puts $file ""
puts $file [format "%-6s %6s %8s %9s %-10s %9s  %-s" chain flops lockups inverted clocks "wire um" "first flop / last flop"]
foreach row $rows {
  lassign $row chain length chain_lockups inverted clocks wire first last
  puts $file [format "%-6d %6d %8d %9d %-10s %9s  %s / %s" $chain $length $chain_lockups $inverted $clocks $wire $first $last]
}
puts $file ""
puts $file "Unchained registers"
puts $file ""
foreach item $unchained {
  lassign $item name master reason
  puts $file [format "%-52s %-24s %s" $name $master $reason]
}
close $file
puts [join $summary \n]

write_db $build/3_2_scan_stitch.odb
