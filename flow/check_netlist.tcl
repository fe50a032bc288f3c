# ============================================================================
# check_netlist.tcl
# Netlist of one stage for the equivalence check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(CHECK_STAGE)

# The scan outputs are rewired by the chains, which the RTL does not have,
# so they leave the compared netlist. Taps carry no logic.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [list $tap_master] $::env(CHECK_NETLIST)
