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

# Lockup latches lie on scan paths alone, which scan_en held at 0 leaves
# unread. The checker pairs every register with one of the golden, so each
# latch is bridged from its input to its loads for the comparison.
set lockup_masters [regsub {x[0-9]+_(.*)_[A-Z]+$} $scan_lockup_cell {x*_\1_*}]
foreach inst [$block getInsts] {
  if {![string match $lockup_masters [[$inst getMaster] getName]]} continue
  set input  [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Spare cells have no counterpart in the synthesized netlist, and their
# outputs are open (check-spares), so they leave the compared netlist with
# their tie nets.
set tie_nets [lmap net [$block getNets] {
  expr {[string match "${spare_prefix}_*_tie_net_*" [$net getName]] ? $net : [continue]}
}]
foreach net $tie_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}_*" [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets { odb::dbNet_destroy $net }

write_verilog -remove_cells [list $tap_master] $::env(CHECK_NETLIST)
