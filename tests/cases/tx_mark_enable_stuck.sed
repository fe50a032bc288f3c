# ============================================================================
# tx_mark_enable_stuck.sed
# Holds the transmit marker gate enable at 1
# ============================================================================

# Deliberately broken RTL: the marker gate stays open with no markers queued.
# No port shows it, so only the bench's gate enable check can fail.
s/^\(  assign en_tx_mark = \).*;$/\11'b1;/
