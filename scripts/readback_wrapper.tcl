# ============================================================================
# readback_wrapper.tcl
# Port slacks of the chip wrapper on the timing model
# ============================================================================

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
source [file join [file dirname [info script]] readback_ports.tcl]

set design $::env(DESIGN)
set output $::env(READBACK_FILE)

read_liberty $views/${design}_$corner.lib
read_verilog $::env(WRAPPER_NETLIST)
link_design ${design}_chip

# ----------------------------------------------------------------------------
# Block references
# ----------------------------------------------------------------------------

set references {}
set reference_file [open $::env(REFERENCE_FILE)]
foreach line [split [read $reference_file] "\n"] {
  if {[regexp {^reference\s+(\S+)\s+(\S+)\s+(\S+)} $line -> clock late early]} {
    dict set references $clock [list $late $early]
  }
}
close $reference_file
foreach clock {core_clk fab_clk_out} {
  if {![dict exists $references $clock]} {
    puts "readback: FAIL $::env(REFERENCE_FILE) gives no reference arrival of $clock"
    exit 1
  }
}

# The PCS budgets count from the block's reference register, so the chip's
# PCS registers are clocked at its arrival. The fabric registers take the
# forwarded clock as it leaves the model.
lassign [dict get $references core_clk] tree_late tree_early

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports {chip_core_clk chip_core_clk_tree}]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_generated_clock -name fab_clk_out -source [get_ports chip_core_clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins u_block/fab_clk_out]
set_clock_uncertainty -setup 56 [get_clocks fab_clk_out]
set_clock_uncertainty -hold 8 [get_clocks fab_clk_out]
set_propagated_clock [all_clocks]

# The model relates the fabric ports to core_clk, although only fab_clk
# registers meet them inside (the flat session fails otherwise). A fabric
# port changes and is sampled on the phase edges alone, so each path is a
# fab_clk path of two core periods with fab_clk's uncertainty.
set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to [get_clocks fab_clk_out]
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks fab_clk_out]
set_multicycle_path -setup 2 -end -from [get_clocks fab_clk_out] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -end -from [get_clocks fab_clk_out] -to [get_clocks core_clk]
set_clock_uncertainty -setup 56 -from [get_clocks core_clk] -to [get_clocks fab_clk_out]
set_clock_uncertainty -setup 56 -from [get_clocks fab_clk_out] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# The block's outputs carry the loads of its own constraints beside the
# chip register or root buffer that they drive.
foreach {pattern load} {pcs_tx_* 3 fab_clk_out 3 fab_tx_ready 5 fab_tx_room* 5 fab_rx_* 5} {
  set_load $load [get_nets -of_objects [get_pins u_block/$pattern]]
}

# ----------------------------------------------------------------------------
# Budgets outside the block
# ----------------------------------------------------------------------------

# A chip register launches at its budget after its clock and captures with
# its budget as setup time, so the outside takes exactly the budgets of the
# PCS (380 ps) and fabric (940 ps) ports. The delays go in as SDF. Each
# input is driven through the constraints' driving cell at no delay, so
# that the block's pin sees the slew that the constraints give it.
set sdf_file $output.sdf
set sdf [open $sdf_file w]
puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"${design}_chip\") (TIMESCALE 1ps)"
set buses [readback_buses [get_pins u_block/*]]
foreach {bus direction clock} $buses {
  set budget [dict get $readback_budgets $clock]
  foreach pin [get_pins u_block/$bus*] {
    regsub {^.*/} [get_full_name $pin] {} name
    regsub {\[(\d+)\]$} $name {_\1} stem
    set register ${stem}_reg
    if {![llength [get_cells $register]]} {
      puts "readback: FAIL $name has no chip register"
      exit 1
    }
    puts $sdf "(CELL (CELLTYPE \"[get_property [get_cells $register] ref_name]\") (INSTANCE $register)"
    if {$direction eq "input"} {
      puts $sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (0::${budget}) (0::${budget})))))"
      puts $sdf "(CELL (CELLTYPE \"[get_property [get_cells ${stem}_drive] ref_name]\") (INSTANCE ${stem}_drive)"
      puts $sdf "  (DELAY (ABSOLUTE (IOPATH A Y (0) (0)))))"
    } else {
      puts $sdf "  (TIMINGCHECK (SETUP D (posedge CLK) ($budget)) (HOLD D (posedge CLK) (0))))"
    }
    if {$clock eq "core_clk"} {
      puts $sdf "(CELL (CELLTYPE \"${design}_chip\") (INSTANCE)"
      puts $sdf "  (DELAY (ABSOLUTE (INTERCONNECT chip_core_clk_tree $register/CLK (${tree_early}::${tree_late})))))"
    }
  }
}
puts $sdf "(CELL (CELLTYPE \"[get_property [get_cells fab_clk_root] ref_name]\") (INSTANCE fab_clk_root)"
puts $sdf "  (DELAY (ABSOLUTE (IOPATH A Y (0) (0)))))"
puts $sdf ")"
close $sdf
read_sdf $sdf_file

# ----------------------------------------------------------------------------
# Worst slack by port
# ----------------------------------------------------------------------------

set figures [open $output w]
puts $figures "# Chip wrapper at $corner: $views/${design}_$corner.lib, $::env(WRAPPER_NETLIST)"
puts $figures [format "reference %-12s %8.1f %8.1f %s" core_clk $tree_late $tree_early "chip PCS registers"]
set forwarded [get_pins u_block/fab_clk_out]
puts $figures [format "reference %-12s %8.1f %8.1f %s" fab_clk_out [get_property $forwarded arrival_max_rise] \
  [get_property $forwarded arrival_min_rise] "model arc"]

foreach {bus direction clock} $buses {
  set side [expr {$direction eq "input" ? "-to" : "-through"}]
  foreach pin [get_pins u_block/$bus*] {
    regsub {^.*/} [get_full_name $pin] {} name
    foreach {check kind} {setup max hold min} {
      set paths [find_timing_paths $side $pin -path_delay $kind -group_path_count 1]
      if {![llength $paths]} {
        puts "readback: FAIL no $check path at $name"
        exit 1
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts $figures [format "slack %-24s %-6s %-5s %8.1f" $name $direction $check $slack]
    }
  }
}

close $figures
puts "readback: wrapper figures at $corner in $output"
