# ============================================================================
# square_die.sed
# Makes the die of a DEF as wide as it is tall
# ============================================================================

# Deliberately wrong layout: the outline check must fail on the die.
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 \1 ) ;/
