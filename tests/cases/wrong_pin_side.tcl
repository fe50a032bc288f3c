# ============================================================================
# wrong_pin_side.tcl
# Expects the PCS transmit pins on the east edge
# ============================================================================

# Deliberately wrong settings: the floorplan check must fail on pin_side.
set pin_groups [lreplace $pin_groups 1 1 right]
