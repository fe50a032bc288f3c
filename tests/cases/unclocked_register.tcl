# ============================================================================
# unclocked_register.tcl
# One register with its clock pin left open
# ============================================================================

# The first scan flop of the receive gearbox loses its clock, so its data
# input is an endpoint without a clock.
set victim [lindex [get_cells -filter "ref_name =~ SDFH*" u_rx_gearbox.*] 0]
puts "case: clock pin of [get_full_name $victim] opened"
[[[ord::get_db_block] findInst [get_full_name $victim]] findITerm CLK] disconnect
