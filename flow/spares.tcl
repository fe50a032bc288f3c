# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc spares_fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { spares_fail "no master $name" }
  return $master
}

# Signal inputs of a master, clock pins included
proc signal_inputs {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend found [$mterm getName]
  }
  return $found
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# The groups of a unit follow its registers: a fixed number of rounds of
# k-means over their placed centres, started from even steps along the
# registers sorted by x, and each group then stands at the register nearest
# its centre, which is always clear of the macros.
proc unit_registers {unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match "${unit}.*" [$inst getName]]} continue
    lappend found [inst_centre $inst]
  }
  return [lsort -integer -index 0 $found]
}

proc group_places {points count} {
  set total [llength $points]
  if {$total < $count} { spares_fail "$total registers for $count groups" }
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $points [expr {($total * (2 * $group + 1)) / (2 * $count)}]]
  }

  for {set round 0} {$round < 20} {incr round} {
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set sizes [lrepeat $count 0]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set group 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
      lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
      lset sizes $best [expr {[lindex $sizes $best] + 1}]
    }
    set moved {}
    for {set group 0} {$group < $count} {incr group} {
      set size [lindex $sizes $group]
      if {$size == 0} {
        lappend moved [lindex $centres $group]
      } else {
        lappend moved [list [expr {round([lindex $sum_x $group] / $size)}] [expr {round([lindex $sum_y $group] / $size)}]]
      }
    }
    set centres $moved
  }

  set places {}
  foreach centre $centres {
    set best ""
    set best_distance inf
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend places $best
  }
  return $places
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set core       [$block getCoreArea]
set first_row  [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

proc snap_row {y} {
  set core_y [$::core yMin]
  set row [expr {int(($y - $core_y) / $::row_height)}]
  return [expr {$core_y + $row * $::row_height}]
}

proc snap_site {x} {
  set core_x [$::core xMin]
  return [expr {$core_x + int(($x - $core_x) / $::site_width) * $::site_width}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The cells of a group stand in two rows, centred on its place, and the
# detailed placement that follows makes them legal.
set group_masters {}
dict for {master_name count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_masters [find_master $master_name]
  }
}
set tie_master [find_master $spare_tie]

set report {}
set cell_count 0
set tie_count  0
set flop_count 0

foreach {unit count} $spare_units {
  set places [group_places [unit_registers $unit] $count]
  set group 0
  foreach place $places {
    set prefix ${spare_prefix}_${unit}_$group
    set instances {}
    foreach master $group_masters {
      set kind [lindex [split [$master getName] _] 0]
      set index 0
      while {[$block findInst ${prefix}_${kind}_$index] ne "NULL"} { incr index }
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      lappend instances $inst
      incr cell_count
      if {[$master isSequential]} { incr flop_count }
    }

    # Ties, each serving at most spare_tie_fanout inputs of the group
    set pins {}
    foreach inst $instances {
      foreach name [signal_inputs [$inst getMaster]] {
        lappend pins [$inst findITerm $name]
      }
    }
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie_index [llength $ties]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
      set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_index]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
      incr tie_count
    }

    # Two rows of equal width, ties first
    set cells [concat $ties $instances]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    lassign $place x y
    set rows [list [snap_row $y] [expr {[snap_row $y] + $row_height}]]
    set row 0
    set start [snap_site [expr {$x - $width / 4}]]
    set cursor $start
    foreach inst $cells {
      if {$row == 0 && $cursor - $start >= $width / 2} {
        set row 1
        set cursor $start
      }
      set row_y [lindex $rows $row]
      $inst setOrient $row_orient($row_y)
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }

    # Gates and ties keep out of repair. Flops stay free, because the tree
    # builder stops on a register that cannot be touched.
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }

    lappend report [format "%-24s %8.2f %8.2f %3d %2d" $prefix \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $instances] [llength $ties]]
    incr group
  }
}

global_connect

# Every spare input must sit on a tie net
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}_*" [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq $spare_tie} continue
  foreach name [signal_inputs [$inst getMaster]] {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL" || ![string match "${spare_prefix}_*_tie_net_*" [$net getName]]} {
      spares_fail "[$inst getName]/$name is not tied"
    }
  }
}

set file [open $::env(SPARES_REPORT) w]
puts $file "# group                           x (um)   y (um) cells ties"
puts $file [join $report \n]
close $file

puts "spares: groups [expr {[llength $report]}], cells $cell_count, flops $flop_count, ties $tie_count"
report_design_area

write_db $build/3_3_spares.odb
