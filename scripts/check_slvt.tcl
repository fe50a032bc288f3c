# ============================================================================
# check_slvt.tcl
# Share of SLVT cells in the final layout
# ============================================================================

source [file join [file dirname [info script]] layout_views.tcl]

# Every standard cell with a function counts, tie cells included. Taps,
# endcaps, fill and decap cells are left out of both counts, because the
# flow adds them by area and they would dilute the share. Macros are not
# standard cells.
set slvt 0
set counted 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[physical_only $master]} {
    incr left_out
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set limit $::env(SLVT_LIMIT)
set share [expr {$counted ? double($slvt) / $counted : 1.0}]
result [expr {$counted > 0 && $share <= $limit}] slvt_share \
  [format "%d of %d cells SLVT, %d taps, endcaps, fill and decap cells left out" $slvt $counted $left_out]
verdict "SLVT CHECK" [format "%.2f%% of cells SLVT, limit %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $limit}]]
