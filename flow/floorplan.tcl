# ============================================================================
# floorplan.tcl
# Frozen outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design nisyros_mac

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL and handed to the chip, so it is taken
# from the settings and never sized from the netlist. Later growth must fit
# in it, which the outline check holds to the utilization band.
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

# Estimate of the placed utilization, for the log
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
set cell_area [expr {$cell_area * (1 + $placement_growth)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2 with growth, macros %.1f um2, estimated utilization %.4f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
