# ============================================================================
# layout_views.tcl
# Views and verdict helpers of the layout checks
# ============================================================================

set platform $::env(PLATFORM_DIR)
source $::env(CHECK_SETTINGS)
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
  source $::env(CHECK_OVERRIDE)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

# A test case breaks the placed design here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

source [file join [file dirname [info script]] verdict.tcl]

set block [ord::get_db_block]

proc um {value} { ord::dbu_to_microns $value }

# Cells with no function: taps and endcaps (WELLTAP), and fill and decap
# cells, which the kit classes as SPACER
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}
