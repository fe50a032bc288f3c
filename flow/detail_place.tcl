# ============================================================================
# detail_place.tcl
# Legal placement and hand-off views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_spares

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

write_db      $build/3_4_detail_place.odb
write_def     $build/3_4_detail_place.def
write_verilog $build/3_4_detail_place.v
