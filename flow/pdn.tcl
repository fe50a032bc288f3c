# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M7 pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_taps

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# The M7 strap pairs are centred on the core. From a fixed offset the east
# edge, where a register file column sits flush, was left 8 um without a
# strap, and the drop at that column reached 3.2% (run r16).
set core [ord::get_db_core]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set m7_pairs [expr {int(($core_width - $pair_width) / $m7_pitch) + 1}]
set m7_offset [expr {round(50.0 * ($core_width - ($m7_pairs - 1) * $m7_pitch - $pair_width)) / 100.0}]
puts [format "pdn: %d M7 strap pairs from %.2f um" $m7_pairs $m7_offset]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between the M6 and M7 straps puts its cuts 34 nm
# apart, closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross the M4 supply rails of each register file and meet the
# core M6 straps above it.
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macro -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$m5_pitch / 2}] -offset $m5_offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_6_pdn.odb
