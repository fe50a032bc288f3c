# ============================================================================
# unmatched_constraint.tcl
# An output load on a misspelt fabric port
# ============================================================================

set_load 5 [get_ports fab_rx_segment_vaild*]
