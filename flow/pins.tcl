# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_macros

set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]
set top [expr {$die_height - 1.0}]

proc stretch {name} {
  switch $name {
    upper  { return "$::middle-$::top" }
    lower  { return "$::corner_span-$::middle" }
    corner { return "1-$::corner_span" }
    test   { return "$::corner_span-[expr {$::corner_span + $::test_span}]" }
  }
}

# Ports of the named buses in the order of their bits
proc bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# PCS ports on the west edge and fabric ports on the east edge, transmit in
# the north half and receive in the south half. Clocks, resets and test pins
# sit on the south edge next to the south-west corner.
foreach {group edge part patterns} $pin_groups {
  set names [bus_ports $patterns]
  set_io_pin_constraint -region $edge:[stretch $part] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# The register files sit flush with the east core edge and block M4 there,
# so the fabric ports are placed on M6 first and held, one group a pass at
# its own pitch. The last pass puts the other ports on both edge layers.
foreach {group pitch} $east_pin_pitches {
  place_pins -hor_layers $pin_layers_east -ver_layers $pin_layers_south -corner_avoidance 0.5 \
    -min_distance $pitch
  foreach {name edge part patterns} $pin_groups {
    if {$name ne $group} continue
    foreach port [bus_ports $patterns] {
      foreach bpin [[[ord::get_db_block] findBTerm $port] getBPins] {
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
place_pins -hor_layers $pin_layers_edge -ver_layers $pin_layers_south -corner_avoidance 0.5

# ----------------------------------------------------------------------------
# Frozen places
# ----------------------------------------------------------------------------

# The chip's abstract holds the pins of release 1.2. The pin placer's result
# follows the netlist, and the folded RTL moved the PCS transmit group by
# 1.248 um, so every signal pin is put back where the map has it.
set block [ord::get_db_block]
set moved 0
set placed 0
set map [open $pin_map]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line port layer x_min y_min x_max y_max
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  if {[ord::dbu_to_microns [$box xMin]] != $x_min || [ord::dbu_to_microns [$box yMin]] != $y_min} { incr moved }

  # The shape is drawn at its own corners, because a centre of half a
  # database unit would be rounded by place_pin
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $map
set signal_pins [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
puts "pins: $placed of $signal_pins signal pins from the map, $moved moved"
if {$placed != $signal_pins} { error "pins: the map covers $placed of $signal_pins signal pins" }

write_db $build/2_4_pins.odb
