# ============================================================================
# taps.tcl
# Row cuts around macros, endcaps and well taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_pins

# The halo keeps rows clear of every macro edge. The channels west of the
# macro columns are wide enough that their rows get taps of their own.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "taps: $taps cells in [llength [[ord::get_db_block] getRows]] rows"

write_db $build/2_5_taps.odb
