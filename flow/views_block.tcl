# ============================================================================
# views_block.tcl
# Abstract and netlists of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_DIR)
set views $build/views
set design $::env(DESIGN)

read_db $build/$::env(FINAL_STAGE).odb

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Fillers and taps carry no signal, so the logical netlist leaves them out.
# The second netlist keeps every cell and the supply connections.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views/$design.v
write_verilog -include_pwr_gnd $views/$design.physical.v
