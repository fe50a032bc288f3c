# ============================================================================
# outline.tcl
# Outline ratio and utilization of the layout
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is a whole number of rows tall and of sites wide, so its height
# may miss the ratio by one row plus the ratio times one site. The die
# margins stand in the same ratio, so the die gets the same tolerance.
set site [[lindex [$block getRows] 0] getSite]
set tolerance [expr {[$site getHeight] + $aspect_ratio * [$site getWidth]}]

foreach {item box} [list die $die core $core] {
  set excess [expr {[$box dy] - $aspect_ratio * [$box dx]}]
  set ratio [expr {[$box dx] > 0 ? double([$box dy]) / [$box dx] : 0.0}]
  result [expr {[$box dx] > 0 && abs($excess) <= $tolerance}] outline_$item \
    [format "%.3f x %.3f um, height over width %.4f, height off by %.3f um (tolerance %.3f um)" \
      [um [$box dx]] [um [$box dy]] $ratio [um [expr {round($excess)}]] [um [expr {round($tolerance)}]]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells, taps and macros count. Fill and decap cells do not.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]
result [expr {$core_area > 0 && abs($used - $utilization) <= $utilization_margin}] utilization \
  [format "%.4f of the core (cells and taps %.1f um2, macros %.1f um2, core %.1f um2), target %.2f +- %.2f" \
    $used $cell_area $macro_area $core_area $utilization $utilization_margin]

set outline_figures [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [expr {100.0 * $used}]]
