# ============================================================================
# pin_map.tcl
# Signal pin places of a released layout
# ============================================================================

source [file join [file dirname [info script]] layout_views.tcl]

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "pin map: FAIL [$bterm getName] has no single pin shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend lines [format "%-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set file [open $::env(PIN_MAP) w]
puts $file "# Written by make pin-map (scripts/pin_map.tcl) from $::env(CHECK_DEF)"
puts $file "# port                       layer  x min (um) y min     x max     y max"
puts $file [join [lsort -dictionary $lines] \n]
close $file
puts "pin map: [llength $lines] signal pins"
