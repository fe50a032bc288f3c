# ============================================================================
# common.tcl
# Libraries, parasitics and shared queries for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_DIR)

set_thread_count 8

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)

# One corner a session, SS unless a stage asks for another. The FF corner
# has two issues of one file, and the older one is read.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The scan twin of a flop master, or an empty string if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Register file instances of one direction, in name order
proc fifo_macros {direction} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    if {[string match "*${direction}_fifo*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The clock and test ports that buffer_ports skips get a buffer each
proc buffer_ports_by_hand {} {
  foreach {port master} $::port_buffers_by_hand {
    set net [get_nets -of_objects [get_ports $port]]
    insert_buffer -net $net -buffer_cell $master -buffer_name port_buffer_$port -net_name port_net_$port
  }
}

proc load_stage {name} {
  read_db $::build/$name.odb
  source $::platform/setRC.tcl
}

# The constraints of a stage behind the clock tree. The port delays count
# from the mean clock arrival at the port registers, which the constraints
# find once the tree is built.
proc read_constraints_with_tree {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::env(FUNC_SDC) }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Scan shift constraints as the repairs take them. Before routing the data
# inputs arrive scan_input_hold_pad earlier. The routed repair keeps the
# constraints' inputs, because its buffers there cost the fabric inputs'
# setup in func, which a scan shift session does not see. It leaves the
# hold of fab_clk_out to sign-off: the layout tool reads it 22 ps below the
# sign-off command (specification 9.4), no repair mends that reading, and
# with it in place the routed repair undoes each of its rounds.
proc scan_repair_constraints {sdc routed} {
  if {$sdc ne $::scan_sdc} {
    return
  }
  if {$routed} {
    set_false_path -hold -to [get_ports fab_clk_out]
  } else {
    set_input_delay {*}$::scan_outside -min [expr {-$::scan_input_hold_pad}] $::data_inputs
  }
}

# Layout tool hooks, from the tool folder
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
proc run_hook {name args} {
  if {[llength [info procs hook_$name]]} {
    hook_$name {*}$args
  }
}
