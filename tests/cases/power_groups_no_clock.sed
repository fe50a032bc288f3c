# ============================================================================
# power_groups_no_clock.sed
# Drops the clock group from the own power figures
# ============================================================================

# Deliberately wrong figures: the comparison must fail on the clock group.
s/^clock_power_mw .*/clock_power_mw 0.0000/
