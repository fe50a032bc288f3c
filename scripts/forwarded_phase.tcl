# ============================================================================
# forwarded_phase.tcl
# Forwarded clock chain and its boundary slacks
# ============================================================================

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

set mode   $::env(PHASE_MODE)
set output $::env(PHASE_FILE)

read_db $::env(PHASE_DB)
if {[info exists ::env(PHASE_SPEF)] && $::env(PHASE_SPEF) ne ""} {
  read_spef $::env(PHASE_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc $::env(PHASE_SDC)
set_propagated_clock [all_clocks]

set figures [open $output w]
puts $figures "# $mode at $corner: $::env(PHASE_DB)"

proc phase_fail {message} {
  puts "phase: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Chain nodes
# ----------------------------------------------------------------------------

# From the port buffer back to the root gate. Node 0 is the root gate's
# output and node N the delay buffer that the port buffer takes now.
set port_net [get_nets -of_objects [get_ports fab_clk_out]]
set port_driver [get_pins -of_objects $port_net -filter "direction == output"]
set port_buffer [get_cells -of_objects $port_driver]
set node_pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == input"]] \
  -filter "direction == output"]
set nodes {}
while {1} {
  set nodes [linsert $nodes 0 $node_pin]
  set cell [get_cells -of_objects $node_pin]
  if {![string match clock_delay_fab_clk_out_* [get_name $cell]]} {
    break
  }
  set node_pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] \
    -filter "direction == output"]
  if {[llength $nodes] > 64} {
    phase_fail "no root gate found behind the delay buffers"
  }
}
if {[llength $nodes] < 2} {
  phase_fail "the port buffer has no delay buffer in front of it"
}

# Each node's arrival, and how much earlier it is than the node in use
set last [lindex $nodes end]
set index 0
foreach pin $nodes {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late == 0} {
    phase_fail "no clock arrival at [get_full_name $pin]"
  }
  puts $figures [format "node %2d %-48s %8.1f %8.1f %8.1f %8.1f" $index [get_full_name $pin] \
    $late $early [expr {[get_property $last arrival_max_rise] - $late}] [expr {[get_property $last arrival_min_rise] - $early}]]
  incr index
}
puts $figures [format "port %-51s %8.1f %8.1f" [get_full_name $port_driver] \
  [get_property $port_driver arrival_max_rise] [get_property $port_driver arrival_min_rise]]

# ----------------------------------------------------------------------------
# Boundary slacks
# ----------------------------------------------------------------------------

proc boundary {figures name side ports kind} {
  set paths [find_timing_paths $side $ports -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    phase_fail "no $kind path at $name"
  }
  set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
  set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set misses [llength [lmap slack $slacks {if {$slack >= 0} continue; set slack}]]
  puts $figures [format "slack %-16s %-5s %8.1f %5d of %5d  %s" $name [expr {$kind eq "min" ? "hold" : "setup"}] \
    [lindex $slacks 0] $misses [llength $slacks] $endpoint]
}

if {$mode eq "func"} {
  set fab_inputs  [get_ports {fab_tx_valid fab_tx_data* fab_tx_segment_valid* fab_tx_start* fab_tx_end* fab_tx_empty* fab_tx_error* fab_tx_tag*}]
  set fab_outputs [get_ports {fab_tx_ready fab_tx_room* fab_rx_*}]
  foreach kind {min max} {
    boundary $figures fabric_outputs -to $fab_outputs $kind
    boundary $figures fabric_inputs -from $fab_inputs $kind
  }
} else {
  foreach kind {min max} {
    boundary $figures fab_clk_out -to [get_ports fab_clk_out] $kind
  }
}
close $figures
puts "phase: figures of $mode at $corner in $output"
