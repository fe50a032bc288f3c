# ============================================================================
# tx_gap_kept_port0.sed
# Keeps port 0's owed gap columns through a disable
# ============================================================================

# Deliberately broken RTL: a core reset still clears the count. Only the
# config rounds that cut port 0's gap with a disable can see it.
s/^\(        tail_columns\[port\]  <= \)'0;$/\1(port == 0 \&\& !core_reset_tx_west) ? tail_columns[port] : 2'd0;/
