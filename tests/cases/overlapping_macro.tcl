# ============================================================================
# overlapping_macro.tcl
# One transmit macro moved onto its neighbour
# ============================================================================

set moved [lindex [fifo_macros tx] 1]
set neighbour [lindex [fifo_macros tx] 0]
set box [$neighbour getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$box xMin] [expr {[$box yMin] - [$box dy] / 2}]
$moved setPlacementStatus FIRM
puts "case: [$moved getName] moved onto [$neighbour getName]"
