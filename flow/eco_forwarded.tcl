# ============================================================================
# eco_forwarded.tcl
# Metal-only retap of the forwarded clock chain
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)
source $platform/setRC.tcl
read_constraints_with_tree

proc eco_fail {message} {
  puts "forwarded eco: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------

# From the port buffer back through the delay buffers to the root gate
set block [ord::get_db_block]
set port_buffer [[[[$block findBTerm fab_clk_out] getNet] getFirstOutput] getInst]
set port_input [$port_buffer findITerm A]
set nodes {}
set net [$port_input getNet]
while {1} {
  set nodes [linsert $nodes 0 $net]
  set driver [[$net getFirstOutput] getInst]
  if {![string match clock_delay_fab_clk_out_* [$driver getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
puts [format "forwarded eco: port buffer %s on %s, %d delay buffers" [$port_buffer getName] \
  [[$port_input getNet] getName] [expr {[llength $nodes] - 1}]]
if {[llength $nodes] != $forwarded_start_buffers + 1} {
  eco_fail "the start has [expr {[llength $nodes] - 1}] delay buffers, not $forwarded_start_buffers"
}

# ----------------------------------------------------------------------------
# Retap
# ----------------------------------------------------------------------------

# The port buffer takes the node that many buffers earlier. The buffers
# behind it stay in place on the chain, and the last of them drives nothing.
set old_net [$port_input getNet]
set new_net [lindex $nodes end-$forwarded_retap]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
$port_input disconnect
$port_input connect $new_net
foreach net [list $old_net $new_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "forwarded eco: port buffer moved from %s to %s" [$old_net getName] [$new_net getName]]

detailed_route -output_drc $build/reports/7_1_eco_forwarded_drc.rpt -verbose 1
check_antennas

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build/7_1_eco_forwarded.odb
write_def     $build/7_1_eco_forwarded.def
write_verilog $build/7_1_eco_forwarded.v
