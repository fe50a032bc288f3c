# ============================================================================
# global_route.tcl
# Global routing and setup repair on its wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_5_hold_scan_fast
read_constraints_with_tree
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
run_hook trunk_layers $trunk_nets $trunk_layers

# ----------------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------------

# The router writes its congestion report only when an edge overflows, so
# a report left from an earlier run is removed first.
set congestion_report $build/reports/5_1_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
set overflows 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report r]
  set overflows [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "global route: $overflows overflowing edges"
estimate_parasitics -global_routing
report_worst_slack -max

run_hook area_aims
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_design_area

write_db $build/5_1_global_route.odb
write_guides $build/5_1_global_route.guide
