# ============================================================================
# synth.tcl
# Synthesis of nisyros_mac with gatesyn
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set build      $::env(SYNTH_DIR)
set flavours   $::env(SYNTH_VT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit (ps), so the macro view, which is in
# ns, is read last.
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Scan flops are swapped in after the floorplan. DFFHQx4 and DFFLQx4 have no
# scan twin, and the small xp cells crowd pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and stored polarity so that the reset check and
# the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_layout_estimate -wire_capacitance 0.173 -wire_resistance 0.0323

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Bits of unpacked arrays are named as the sign-off command's reading of the
# RTL names them, so that its register-to-register proof pairs every one.
read_rtl -top nisyros_mac -arrays bits {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# The block must fit its frozen outline at 52% +- 1%, so the build weighs
# area first. On release 3.2's RTL that took 145 um2 off the routed cells
# against the balanced build, with setup after routing as before (run r37).
synthesize -effort high -goal area -stages $build/stages
report_results
report_estimate -path_count 4 > $build/estimate.txt
report_cell_usage -flat > $build/cell_usage.txt
write_register_record -flat $build/registers.tsv
write_netlist -flat $build/nisyros_mac.synth.v
