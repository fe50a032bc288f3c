# ============================================================================
# readback_route.tcl
# Block abstract routed from a chip-side wrapper
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN)
set output   $::env(ROUTE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(ROUTE_LEF)
read_verilog $::env(BARE_NETLIST)
link_design ${design}_chip

# ----------------------------------------------------------------------------
# Wrapper floorplan
# ----------------------------------------------------------------------------

# The block sits with a margin on every side, and each wrapper port faces
# its block pin on the same layer at the wrapper's edge. The margin is a
# whole multiple of every track pitch (8.64 um), so that the block's pins
# stay on the wrapper's tracks.
set margin 17.28
set master [[ord::get_db] findMaster $design]
set block_width  [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set width  [expr {$block_width + 2 * $margin}]
set height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

set block [ord::get_db_block]
set instance [$block findInst u_block]
set origin_x [ord::dbu_to_microns [lindex [$instance getOrigin] 0]]
set origin_y [ord::dbu_to_microns [lindex [$instance getOrigin] 1]]
set ports 0
foreach term [$instance getITerms] {
  set mterm [$term getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set x [expr {$origin_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {$origin_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  if {$x < $origin_x + 1.0} {
    set location [list 0.5 $y]
  } elseif {$x > $origin_x + $block_width - 1.0} {
    set location [list [expr {$width - 0.5}] $y]
  } else {
    set location [list $x 0.5]
  }
  place_pin -pin_name [$net getName] -layer [$layer getName] -location $location -force_to_die_boundary
  incr ports
}
puts "route: $ports wrapper ports face their block pins"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
global_route -congestion_report_file $output/congestion.rpt
detailed_route -output_drc $output/drc.rpt -droute_end_iter 20 -verbose 0

# Every net must be routed, and the router's own check must find nothing,
# which a wire through the obstructions would break.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $output/drc.rpt]} {
  set report [open $output/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
write_db $output/wrapper_routed.odb
if {[llength $unrouted] || $violations} {
  puts "route: FAIL [llength $unrouted] nets unrouted ([join [lrange $unrouted 0 4] {, }]), $violations violations"
  exit 1
}
puts "route: PASS $ports nets routed from the wrapper's edge to the block's pins, 0 violations"
