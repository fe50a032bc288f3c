# ============================================================================
# floorplan.tcl
# Outline, rows and tracks sized from the netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design nisyros_mac

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them in
# the next stage.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Every port but the clocks and the constant outputs gets a buffer in
# placement, which is counted here too.
set buffer [$db findMaster $port_buffer]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set clock_ports [get_ports {core_clk scan_clk}]
set buffered [expr {[llength [all_inputs]] + [llength [all_outputs]] - [llength $clock_ports]}]
set cell_area [expr {$cell_area + $buffered * $buffer_area}]

# Timing-driven placement resizes and buffers cells. The core is sized for
# the placed area, so an allowance for that growth is added here.
set cell_area [expr {$cell_area * (1 + $placement_growth)}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap [$db findMaster $tap_master]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]

# Each row holds an endcap at both ends and a tap every two tap distances,
# staggered between rows. The tap area depends on the core, so the size is
# solved twice.
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio)}]
for {set pass 0} {$pass < 2} {incr pass} {
  set rows [expr {round($aspect_ratio * $core_width / $row_height)}]
  set taps_per_row [expr {2 + ceil($core_width / (2.0 * $tap_distance))}]
  set taps_area [expr {$rows * $taps_per_row * $tap_area}]
  set core_width [expr {sqrt(($cell_area + $macro_area + $taps_area) / $utilization / $aspect_ratio)}]
}

# The die is exactly twice as tall as wide. With margins of 40 sites at the
# sides and 16 rows at the top and bottom, an even row count gives a whole
# number of sites and a core of the same ratio.
set margin_sites 40
set margin_rows  16
set rows [expr {2 * round($aspect_ratio * $core_width / $row_height / 2.0)}]
set sites [expr {round(($rows + 2 * $margin_rows) * $row_height / $aspect_ratio / $site_width) - 2 * $margin_sites}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_margin_x [expr {$margin_sites * $site_width}]
set core_margin_y [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $taps_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d rows of %d sites" \
  $core_width $core_height $die_width $die_height $rows $sites]
puts [format "floorplan: utilization %.4f" \
  [expr {($cell_area + $macro_area + $taps_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build/2_1_floorplan.odb
