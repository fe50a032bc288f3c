# ============================================================================
# slvt_over_limit.sed
# Turns every RVT cell of a DEF into SLVT
# ============================================================================

# Deliberately wrong layout: the SLVT check must fail on the share.
/^COMPONENTS/,/^END COMPONENTS/ s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t\)_R /\1_SL /
