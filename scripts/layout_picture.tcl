# ============================================================================
# layout_picture.tcl
# PNG picture of the placed block
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The supply nets are left out, because their rails and straps would hide
# the cells, the macros and the configuration region.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PICTURE_FILE)
