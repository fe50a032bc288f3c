# ============================================================================
# readback_flat.tcl
# Port slacks of the routed block with its hand-off views
# ============================================================================

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
source [file join [file dirname [info script]] readback_ports.tcl]

set design $::env(DESIGN)
set output $::env(READBACK_FILE)

read_db $build/$::env(FINAL_STAGE).odb
read_spef $views/${design}_$corner.spef
read_sdc $views/${design}_func.sdc

set figures [open $output w]
puts $figures "# Flat block at $corner: stage $::env(FINAL_STAGE), $views/${design}_$corner.spef, $views/${design}_func.sdc"

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# The PCS budgets count from the clock pin that the handed-off constraints
# name, and the fabric budgets from fab_clk_out at its pin. The arrivals
# hold the clock port's driving cell, which the timing model leaves out.
set sdc_file [open $views/${design}_func.sdc]
set references {}
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $sdc_file

if {![dict exists $references core_clk] || [dict size [dict get $references core_clk]] != 1} {
  puts "readback: FAIL the constraints name no single reference pin for core_clk"
  exit 1
}
if {[dict exists $references fab_clk] || [dict exists $references fab_clk_out]} {
  puts "readback: FAIL the fabric budgets count from a register, not from fab_clk_out at its pin"
  exit 1
}

set pin [get_pins [lindex [dict keys [dict get $references core_clk]] 0]]
set arrivals [dict create core_clk \
  [dict create late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]]
set port [get_ports fab_clk_out]
dict set arrivals fab_clk_out \
  [dict create late [get_property $port arrival_max_rise] early [get_property $port arrival_min_rise]]

# ----------------------------------------------------------------------------
# Fabric ports against fab_clk only
# ----------------------------------------------------------------------------

# The timing model relates every port to core_clk. The wrapper times the
# fabric ports as two-cycle paths to and from fab_clk_out, which holds only
# while no core_clk register meets a fabric port.
set fab_inputs  [readback_ports input fab_clk_out]
set fab_outputs [readback_ports output fab_clk_out]
set crossings [concat \
  [find_timing_paths -from $fab_inputs -to [get_clocks core_clk] -path_delay min_max] \
  [find_timing_paths -from [get_clocks core_clk] -to $fab_outputs -path_delay min_max]]
if {[llength $crossings]} {
  foreach path $crossings {
    puts "readback: FAIL a fabric port path meets core_clk at [get_full_name [get_property $path endpoint]]"
  }
  exit 1
}
puts $figures "fabric ports: every path stays on fab_clk"

# ----------------------------------------------------------------------------
# Worst slack by port
# ----------------------------------------------------------------------------

# Beside each slack stand the two parts that a chip-side reading has not:
# the pessimism removed between the launch and reference clock paths, and
# the driving cell's delay at an input port. Ports are taken one at a time,
# because the driving cell's delay differs by bit and the wrapper's worst
# bit need not be the flat block's.
foreach {bus direction clock} [readback_buses [get_ports *]] {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set budget [dict get $readback_budgets $clock]
  foreach port [get_ports $bus*] {
    set name [get_full_name $port]
    foreach {check kind} {setup max hold min} {
      set paths [find_timing_paths $side $port -path_delay $kind -group_path_count 1]
      if {![llength $paths]} {
        puts "readback: FAIL no $check path at $name"
        exit 1
      }
      set worst [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
      set slack [get_property $worst slack]
      set crpr [sta::time_sta_ui [$worst crpr]]
      set drive 0.0
      if {$direction eq "input"} {
        set start [get_property [lindex [$worst points] 0] arrival]
        set edge [expr {$kind eq "max" ? [dict get $arrivals $clock late] + $budget : [dict get $arrivals $clock early]}]
        set drive [expr {$start - $edge}]
      }
      puts $figures [format "slack %-24s %-6s %-5s %8.1f %8.1f %8.1f" $name $direction $check $slack $crpr $drive]
    }
  }
}
close $figures
puts "readback: flat figures at $corner in $output"
