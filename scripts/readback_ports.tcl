# ============================================================================
# readback_ports.tcl
# Port buses that the chip wrapper registers
# ============================================================================

# PCS buses go to chip registers on core_clk, fabric buses to chip registers
# on fab_clk_out. Clocks, resets, link status, test pins and supplies do not.
set readback_skip {fab_clk_out fab_rst_n pcs_link_up}

# Port budgets outside the block, by the clock of the chip registers
set readback_budgets {core_clk 380 fab_clk_out 940}

# Buses of the block's ports or of the block instance's pins, each with its
# direction and the chip clock of its registers
proc readback_buses {objects} {
  set buses {}
  foreach object $objects {
    regsub {^.*/} [get_full_name $object] {} name
    regsub {\[\d+\]$} $name {} bus
    if {![regexp {^(pcs|fab)_} $bus] || $bus in $::readback_skip || [dict exists $buses $bus]} continue
    set clock [expr {[string match pcs_* $bus] ? "core_clk" : "fab_clk_out"}]
    dict set buses $bus [list [get_property $object direction] $clock]
  }
  set flat {}
  foreach bus [lsort [dict keys $buses]] {
    lappend flat $bus {*}[dict get $buses $bus]
  }
  return $flat
}

proc readback_ports {direction clock} {
  set ports {}
  foreach {bus bus_direction bus_clock} [readback_buses [get_ports *]] {
    if {$bus_direction eq $direction && $bus_clock eq $clock} {
      lappend ports {*}[get_ports $bus*]
    }
  }
  return $ports
}
