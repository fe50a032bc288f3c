# ============================================================================
# trunk_plan_late_gate.tcl
# One gate planned 30 ps later
# ============================================================================

set late_gate u_clocks.u_gate_fab_rx_free.u_icg
dict set planned $late_gate arrival [expr {[dict get $planned $late_gate arrival] + 30.0}]
puts "case: $late_gate planned 30 ps later"
