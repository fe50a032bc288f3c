# ============================================================================
# macros.tcl
# FIFO register files at the east edge of each half
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set half [expr {($core_top - $core_bottom) / 2}]

set master [[ord::get_db] findMaster $macro_master]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Each direction's macros stack in columns from the east edge of its half,
# the first column flush with the core edge so that no short row is left
# without a tap. A half takes as many macros per column as fit in its height.
set per_column [expr {int(($half - $macro_halo) / $macro_height)}]
set columns [expr {int(ceil(double($macros_per_half) / $per_column))}]
puts "macros: $per_column per column, $columns columns in each half"

# ----------------------------------------------------------------------------
# Pin-side channel
# ----------------------------------------------------------------------------

# Every macro input needs about five hold buffers at every corner. The strip
# beside each pin edge holds them at half density, between the halos of the
# two columns. Inputs tied to a constant (the write mask) need none.
proc timed_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tied 0
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} { incr count }
  }
  return $count
}

set buffer [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set inputs [timed_inputs [lindex [fifo_macros tx] 0]]
set strip [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($macro_height * $hold_density)}]
set site_width 0.054
set macro_channel [expr {ceil(($strip + 2 * $macro_halo) / $site_width) * $site_width}]
puts [format "macros: %d timed inputs, hold strip %.2f um, channel %.3f um" $inputs $strip $macro_channel]

set column_pitch [expr {$macro_width + $macro_channel}]

# Corners are kept on the site grid across and on the M4 tracks up, so the
# macro pins line up with the routing tracks.
set track_pitch 0.048
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

foreach direction {tx rx} {
  set macros [fifo_macros $direction]
  if {[llength $macros] != $macros_per_half} {
    error "macros: found [llength $macros] $direction macros, expected $macros_per_half"
  }

  # The marker macro has half the signal pins of a data macro. It takes the
  # outer column's second place, where every wire to the outer column
  # crosses the inner column on M6, the only free horizontal layer there.
  set marker [lsearch -exact [lmap inst $macros {string match *u_marker* [$inst getName]}] 1]
  set macros [linsert [lreplace $macros $marker $marker] $marker_slot [lindex $macros $marker]]
  dict set placed_order $direction $macros
  set index 0
  foreach inst $macros {
    set column [expr {$index / $per_column}]
    set level [expr {$index % $per_column}]
    set x [expr {$core_right - $macro_width - $column * $column_pitch}]
    if {$direction eq "tx"} {
      set y [expr {$core_top - ($level + 1) * $macro_height}]
    } else {
      set y [expr {$core_bottom + $level * $macro_height}]
    }
    set x [snap $x $core_left $site_width]
    set y [snap $y 0.0 $track_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation
    $inst setPlacementStatus FIRM
    incr index
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channel west of each column faces the pin edge of that column. A soft
# blockage keeps global placement out of it, so the hold buffers of the
# macro inputs and the repair buffers find room beside the pins.
foreach direction {tx rx} {
  set macros [dict get $placed_order $direction]
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $macros [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set x_max [[[lindex $members 0] getBBox] xMin]
    set y_min [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    set x_min [expr {$x_max - [ord::microns_to_dbu $macro_channel]}]
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $blockage setSoft
  }
}

write_db $build/2_3_macros.odb
