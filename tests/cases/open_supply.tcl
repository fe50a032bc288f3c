# ============================================================================
# open_supply.tcl
# One receive macro with its power pin left open
# ============================================================================

set macro [lindex [fifo_macros rx] 0]
foreach iterm [$macro getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
puts "case: power pins of [$macro getName] opened"
