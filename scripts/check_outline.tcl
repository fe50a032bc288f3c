# ============================================================================
# check_outline.tcl
# Final layout against the outline and utilization targets
# ============================================================================

set here [file dirname [info script]]
source $here/layout_views.tcl
source $here/outline.tcl
verdict "OUTLINE CHECK" $outline_figures
