# ============================================================================
# cut_scan_chain.tcl
# Leaves the scan input of one flop open
# ============================================================================

# Deliberately broken layout: the floorplan check must fail on scan_chains.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq "NULL"} continue
  puts "case: scan input of [$inst getName] left open"
  $scan_input disconnect
  break
}
