# ============================================================================
# detail_route.tcl
# Detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_global_route
read_constraints_with_tree

detailed_route -output_drc $build/reports/5_2_detail_route_drc.rpt -verbose 1
check_antennas

write_db $build/5_2_detail_route.odb
