# ============================================================================
# idle_power_shares.tcl
# Instance power and register clocks of the idle run
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
read_spef $::env(POWER_SPEF)

# The pin activity that the idle power check wrote for the idle run
set activity $::env(POWER_DIR)/idle_pins.saif
if {![file exists $activity]} {
  puts "idle power shares: FAIL no $activity, run the idle power check first"
  exit 1
}
read_saif -scope nisyros_mac_tb/dut $activity

set out $::env(SHARES_DIR)
file mkdir $out
report_power -instances [get_cells *] -digits 9 > $out/instances.txt

set channel [open $out/register_clocks.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  puts $channel "[get_full_name [get_cells -of_objects $pin]] [get_full_name [get_nets -of_objects $pin]]"
}
close $channel
puts "idle power shares: instances and register clocks written to $out"
