# ============================================================================
# spare_input_open.tcl
# One spare flop with its clock pin left open
# ============================================================================

set block [ord::get_db_block]
set spare [$block findInst spare_u_rx_pipeline_0_SDFHx1_0]
[$spare findITerm CLK] disconnect
puts "case: clock pin of [$spare getName] opened"
