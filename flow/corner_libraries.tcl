# ============================================================================
# corner_libraries.tcl
# Liberty of one corner for the hand-off views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_DIR)
set corner   $::env(VIEW_CORNER)
set views    $build/views

# The FF corner also ships a newer SIMPLE file for RVT, so every file is
# named by its datecode rather than found by a pattern.
set datecodes {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour {R L SL} {
  foreach {group datecode} $datecodes {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${datecode}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}

# The register file has a typical view only, which stands in at every corner.
read_liberty $platform/lib/NLDM/$macro_master.lib
