# ============================================================================
# eco_tagged.tcl
# Tagged receive length limit on the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)
source $platform/setRC.tcl
read_constraints_with_tree
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_reports

proc eco_fail {message} {
  puts "tagged eco: FAIL $message"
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

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    eco_fail "no master $name"
  }
  return $master
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set start_insts [$block getInsts]
set start_count [llength $start_insts]
array set start_status {}
foreach inst $start_insts {
  set start_status([$inst getName]) [$inst getPlacementStatus]
}
puts "tagged eco: start instances $start_count"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells and nets of the new cones
# ----------------------------------------------------------------------------

set added_insts {}
set touched_nets {}

foreach gate $eco_gates {
  lassign $gate name master outputs connections
  set inst [odb::dbInst_create $block [find_master $master] $name]
  lappend added_insts $inst
  foreach pin $outputs {
    set net [odb::dbNet_create $block ${name}_$pin]
    [$inst findITerm $pin] connect $net
  }
}

# Added registers take the scan twin of their master, as the floorplan
# stage gave every register
set added_registers {}
foreach register $eco_registers_added {
  lassign $register name master connections
  set twin [scan_twin $master]
  if {$twin eq ""} {
    eco_fail "no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [find_master $twin] [layout_name $name]]
  lappend added_insts $inst
  lappend added_registers $inst
  set net [odb::dbNet_create $block [layout_name $name]_QN]
  [$inst findITerm QN] connect $net
}

proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    port {
      set bterm [$::block findBTerm [layout_name $name]]
      if {$bterm eq "NULL"} {
        eco_fail "no port $name"
      }
      set net [$bterm getNet]
    }
    new {
      set net [[[$::block findInst $name] findITerm $pin] getNet]
    }
    default {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    eco_fail "no net on $reference"
  }
  return $net
}

foreach gate $eco_gates {
  lassign $gate name master outputs connections
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    lappend touched_nets [$net getName]
  }
}

# Clock pins wait for their placement, to take a leaf near them
array set register_clock_gate {}
foreach register $eco_registers_added {
  lassign $register name master connections
  set inst [find_inst $name]
  foreach {pin reference} $connections {
    if {$pin eq "CLK"} {
      set register_clock_gate([$inst getName]) [lindex $reference 1]
      continue
    }
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    lappend touched_nets [$net getName]
  }
}

# Changed registers move their data pin to the new cone. The nets that they
# leave are swept below.
set left_nets {}
foreach register $eco_registers_changed {
  lassign $register name connections
  set inst [find_inst $name]
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    lappend left_nets [$iterm getNet]
    $iterm disconnect
    set net [reference_net $reference]
    $iterm connect $net
    lappend touched_nets [$net getName]
  }
}
puts [format "tagged eco: %d gates and %d registers added, %d registers changed" \
  [llength $eco_gates] [llength $eco_registers_added] [llength $eco_registers_changed]]

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A start gate whose outputs drive nothing any more goes, and the gates
# behind it are looked at in turn. Registers, macros, clock gates, ports and
# physical cells stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  if {[regexp {^(ICG|TAPCELL|DECAP|FILLER|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        return 0
      }
    }
  }
  return 1
}

set removed_gates {}
set removed_spans {}
set candidates {}
foreach net $left_nets {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    lappend candidates [[[lindex [$net getITerms] 0] getInst] getName]
  } else {
    lappend touched_nets [$net getName]
  }
}
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || ![removable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed_gates [$inst getName]
  set box [$inst getBBox]
  lappend removed_spans [list [$box xMin] [$box yMin] [$box xMax]]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    lappend touched_nets [$net getName]
    lappend candidates {*}$drivers
  }
}
puts "tagged eco: dead gates removed [llength $removed_gates]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains, traced from each scan input through buffers to the scan output.
# An element is a flop, a lockup latch or the port, with the pin that the
# chain enters it by and the parity of inverters on the way.
proc chain_target {net} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $iterm $parity]
      }
      if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list lockup $iterm $parity]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return ""
}

proc chain_length {elements} {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr count
    }
  }
  return $count
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {1} {incr chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} break
    set elements {}
    set net [$bterm getNet]
    while {1} {
      set target [chain_target $net]
      if {$target eq ""} {
        eco_fail "chain $chain ends after [llength $elements] elements"
      }
      lassign $target kind object parity
      lappend elements [list $kind $object $parity]
      if {$kind eq "port"} break
      set inst [$object getInst]
      set output [expr {$kind eq "flop" ? [$inst findITerm QN] : [$inst findITerm Q]}]
      set net [$output getNet]
    }
    lappend chains $elements
  }
  return $chains
}

set chain_lengths {}
foreach elements [trace_chains] {
  lappend chain_lengths [chain_length $elements]
}
puts "tagged eco: chains traced [llength $chain_lengths], lengths [lsort -integer -unique $chain_lengths]"

# New flops join the chains at their ends, behind the buffer that drove the
# scan output, and a new buffer beside the last of them drives the output.
# The functional nets of the chains are left as they were. Each flop goes
# to the shortest chain, which keeps the lengths within one.
array set chain_buffer {}
set stitched {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added_registers] {
  set chain 0
  for {set index 1} {$index < [llength $chain_lengths]} {incr index} {
    if {[lindex $chain_lengths $index] < [lindex $chain_lengths $chain]} {
      set chain $index
    }
  }
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  set qn [[$inst findITerm QN] getNet]
  if {![info exists chain_buffer($chain)]} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set tail_net [odb::dbNet_create $block eco_tagged_scan_tail_$chain]
    $driver disconnect
    $driver connect $tail_net
    [$inst findITerm SI] connect $tail_net
    set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] eco_tagged_scan_out_$chain]
    [$buffer findITerm A] connect $qn
    [$buffer findITerm Y] connect $port_net
    set chain_buffer($chain) $buffer
    lappend added_insts $buffer
    lappend touched_nets [$port_net getName] [$tail_net getName]
  } else {
    set input [$chain_buffer($chain) findITerm A]
    set tail_net [$input getNet]
    [$inst findITerm SI] connect $tail_net
    $input disconnect
    $input connect $qn
    lappend touched_nets [$tail_net getName]
  }
  lappend touched_nets [$qn getName]
  lappend stitched [list [$inst getName] $chain]
  puts "tagged eco: [$inst getName] joins chain $chain"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects
# to, in a few rounds so that cells between new cells find their place too.
array set position {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$other isOutputSignal] == $output} continue
        if {[info exists position($neighbour)]} {
          lappend points $position($neighbour)
        } elseif {[$neighbour isPlaced] && [lsearch -exact $added_insts $neighbour] < 0} {
          lappend points [inst_centre $neighbour]
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set position($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $added_insts {
  if {![info exists position($inst)]} {
    eco_fail "no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}$position($inst)
  $inst setPlacementStatus PLACED
}

# Start cells are locked while the new ones are placed. Every free site
# holds fill, so each new cell takes the place of a run of fill cells near
# its start point, and the rest of that run is filled again. A run that the
# cell fills exactly, or with one fill cell left over, is preferred, which
# keeps the added fill small.
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_orient {}
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Fill widths in sites, widest first, and the fill of each row by place
set fill_sizes {}
foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [find_master ${filler}_ASAP7_75t_R]
  lappend fill_sizes [list [expr {[$master getWidth] / $site_width}] $master]
}
array set row_fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  lappend row_fill($y) [list $x [expr {[[$inst getMaster] getWidth] / $site_width}] [$inst getName]]
}
foreach y [array names row_fill] {
  set row_fill($y) [lsort -integer -index 0 $row_fill($y)]
}

proc fill_count {sites} {
  set count 0
  foreach size $::fill_sizes {
    set width [lindex $size 0]
    while {$sites >= $width} {
      set sites [expr {$sites - $width}]
      incr count
    }
  }
  return $count
}

# Fills a span of a row, widest fill first
proc fill_span {x y sites} {
  set placed {}
  foreach size $::fill_sizes {
    lassign $size width master
    while {$sites >= $width} {
      set name eco_tagged_fill_$::fill_added
      set fill [odb::dbInst_create $::block $master $name]
      $fill setOrient $::row_orient($y)
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      lappend placed [list $x $width $name]
      set x [expr {$x + $width * $::site_width}]
      set sites [expr {$sites - $width}]
      incr ::fill_added
    }
  }
  return $placed
}

set search_x      [expr {12 * 1000}]
set search_rows   30
set fill_penalty  1000
set removed_fill  {}
set fill_added    0
foreach inst $added_insts {
  lassign $position($inst) target_x target_y
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set best ""
  foreach y [array names row_fill] {
    if {abs($y - $target_y) > $search_rows * $row_height} continue
    set fills $row_fill($y)
    set count [llength $fills]
    set from [expr {max(0, [lsearch -bisect -integer -index 0 $fills [expr {$target_x - $search_x}]])}]
    for {set first $from} {$first < $count} {incr first} {
      set x [lindex $fills $first 0]
      if {$x > $target_x + $search_x} break
      set cost [expr {abs($x + $width * $site_width / 2 - $target_x) + abs($y - $target_y)}]
      if {abs($x - $target_x) > $search_x || ($best ne "" && $cost >= $best_cost)} continue
      set sites 0
      set end $x
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fills $last] fill_x fill_sites
        if {$fill_x != $end} break
        incr sites $fill_sites
        set end [expr {$fill_x + $fill_sites * $site_width}]
        if {$sites >= $width} break
      }
      if {$sites < $width} continue
      set cost [expr {$cost + $fill_penalty * [fill_count [expr {$sites - $width}]]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $y $first $last $x [expr {$sites - $width}]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no room near [$inst getName]"
  }
  lassign $best y first last x rest
  set fills $row_fill($y)
  foreach fill [lrange $fills $first $last] {
    set name [lindex $fill 2]
    lappend removed_fill $name
    odb::dbInst_destroy [$block findInst $name]
  }
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set refill [fill_span [expr {$x + $width * $site_width}] $y $rest]
  set row_fill($y) [concat [lrange $fills 0 [expr {$first - 1}]] $refill [lrange $fills [expr {$last + 1}] end]]
}

# The sites of the removed gates are filled too
foreach span $removed_spans {
  lassign $span x y end
  fill_span $x $y [expr {($end - $x) / $site_width}]
}

# Every site is taken again, so the flow's filler finds nothing to fill
set before [llength [$block getInsts]]
filler_placement $filler_cells
if {[llength [$block getInsts]] != $before} {
  eco_fail "[expr {[llength [$block getInsts]] - $before}] sites were left empty"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $start_status($name)
  }
}
global_connect
check_placement
puts [format "tagged eco: fill removed %d, fill added %d" [llength $removed_fill] $fill_added]

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# The clock gate at the root of a clock net, through its buffers
array set net_root {}
proc clock_root {net} {
  set start $net
  set path {}
  while {1} {
    if {[info exists ::net_root($net)]} {
      set root $::net_root($net)
      break
    }
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set root ""
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set root ""
      break
    }
    set net [$input getNet]
  }
  foreach visited $path {
    set ::net_root($visited) $root
  }
  return $root
}

# Leaves of each clock gate, from the registers that it clocks
array set gate_leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [lsearch -exact $added_registers $inst] >= 0} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  set root [clock_root $net]
  if {$root ne "" && ![info exists leaf_seen($net)]} {
    set leaf_seen($net) 1
    lappend gate_leaves($root) $net
  }
}

proc leaf_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  eco_fail "clock leaf [$net getName] has no driver"
}

foreach inst $added_registers {
  set gate $register_clock_gate([$inst getName])
  if {![info exists gate_leaves($gate)]} {
    eco_fail "no clock leaves under $gate"
  }
  set best ""
  foreach net $gate_leaves($gate) {
    set cost [distance [inst_centre $inst] [leaf_driver_centre $net]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  [$inst findITerm CLK] connect $best
  lappend touched_nets [$best getName]
  puts [format "tagged eco: %s clocked from %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_cost / 1000.0}]]
}

# The scan enable of the nearest start flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $added_registers $inst] < 0} {
    lappend scan_flops [list {*}[inst_centre $inst] [[$inst findITerm SE] getNet]]
  }
}
foreach inst $added_registers {
  set centre [inst_centre $inst]
  set best ""
  foreach flop $scan_flops {
    set cost [distance $centre [lrange $flop 0 1]]
    if {$best eq "" || $cost < $best_cost} {
      set best [lindex $flop 2]
      set best_cost $cost
    }
  }
  [$inst findITerm SE] connect $best
  lappend touched_nets [$best getName]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set touched {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "tagged eco: nets rerouted [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build/reports/7_2_eco_tagged_drc.rpt -verbose 1
check_antennas

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set stream [open $eco_reports/removed_gates.txt w]
foreach name [lsort $removed_gates] {
  puts $stream $name
}
close $stream
set stream [open $eco_reports/removed_fill.txt w]
foreach name [lsort $removed_fill] {
  puts $stream $name
}
close $stream
set stream [open $eco_reports/added_registers.txt w]
foreach inst $added_registers {
  puts $stream [$inst getName]
}
close $stream

proc element_domain {element} {
  lassign $element kind object
  set root [clock_root [[[$object getInst] findITerm CLK] getNet]]
  return [expr {[string match *u_gate_fab* $root] ? "fab" : "core"}]
}

# Chain table in the stitch report's layout, traced again
set stream [open $eco_reports/scan_chains.txt w]
puts $stream "chain   flops  lockups  inverted clocks       wire um  first flop / last flop"
set chain 0
foreach elements [trace_chains] {
  set flops {}
  set lockups 0
  set domains {}
  set inverted 0
  foreach element $elements {
    lassign $element kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "flop"} {
      lappend flops [[$object getInst] getName]
      set inverted [expr {$inverted ^ 1}]
      set domain [element_domain $element]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
    } elseif {$kind eq "lockup"} {
      incr lockups
    }
  }
  puts $stream [format "%-6d %6d %8d %9d %-13s %4d  %s / %s" $chain [llength $flops] $lockups $inverted \
    [join $domains >] 0 [lindex $flops 0] [lindex $flops end]]
  incr chain
}
close $stream

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# The new cones come from synthesis at its own sizes, without the repair
# that the start had. Their cells take a faster threshold voltage, whose
# cells have the same outline and pins, so that nothing moves or reroutes:
# every new gate first, then the new cells on paths still short of the
# margin.
proc swap_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base]} {
    return 0
  }
  if {$name eq "$base$flavour"} {
    return 0
  }
  $inst swapMaster [find_master $base$flavour]
  return 1
}

set swapped 0
foreach inst $added_insts {
  if {![[$inst getMaster] isSequential]} {
    incr swapped [swap_flavour $inst L]
  }
}
for {set round 0} {$round < 2} {incr round} {
  set paths $eco_reports/setup_paths_$round.txt
  report_checks -path_delay max -group_path_count 200 -slack_max $eco_setup_margin -format full > $paths
  set stream [open $paths]
  set text [read $stream]
  close $stream
  foreach name [lsort -unique [regexp -all -inline {eco_tagged_[A-Za-z0-9_]+} $text]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      incr swapped [swap_flavour $inst SL]
    }
  }
  foreach inst $added_registers {
    if {[string first [string map {\\ {}} [$inst getName]] $text] >= 0} {
      incr swapped [swap_flavour $inst SL]
    }
  }
}
puts "tagged eco: new cells moved to a faster threshold voltage $swapped"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build/7_2_eco_tagged.odb
write_def     $build/7_2_eco_tagged.def
write_verilog $build/7_2_eco_tagged.v
puts [format "tagged eco: instances %d, start %d" [llength [$block getInsts]] $start_count]
