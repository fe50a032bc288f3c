# ============================================================================
# power_groups.tcl
# Power by group of one whole simulation run
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] activity.tcl]

# ----------------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------------

read_def $::env(POWER_DEF)
source $platform/setRC.tcl
read_spef $::env(POWER_SPEF)
read_constraints_with_tree $::env(POWER_SDC)

set activity $::env(POWER_ACTIVITY)
set pin_activity [file rootname $activity]_pins.saif
lassign [read_net_activity $activity] duration unit nets
lassign [write_pin_activity $nets $unit $duration $pin_activity] found pins
read_saif -scope nisyros_mac_tb/dut $pin_activity

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { incr macros }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Groups in the order total, sequential, combinational, clock, macro and
# pad, each as internal, switching, leakage and total. The names are those
# of the sign-off report.
set groups [sta::design_power]
set lines [list "corner $corner" [format "workload_ns %.3f" [expr {$duration / 1000.0}]] \
  "annotated_pins $found $pins" "macro $macro_master $macros"]
foreach {name index} {internal_power_mw 0 switching_power_mw 1 leakage_power_mw 2 power_mw 3
                      sequential_power_mw 7 combinational_power_mw 11 clock_power_mw 15
                      macro_power_mw 19 pad_power_mw 23} {
  lappend lines [format "%s %.4f" $name [expr {1000.0 * [lindex $groups $index]}]]
}

set file [open $::env(POWER_GROUPS) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "power groups: written to $::env(POWER_GROUPS)"
