# ============================================================================
# idle_as_line_rate.tcl
# Takes the line_rate activity for the idle run
# ============================================================================

# Deliberately wrong activity: the idle power check must fail on the ratio.
dict set activity_files idle [dict get $activity_files line_rate]
