# ============================================================================
# fill.tcl
# Filler cells in the free sites
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_detail_route

filler_placement $filler_cells
global_connect
check_placement

write_db $build/5_3_fill.odb
