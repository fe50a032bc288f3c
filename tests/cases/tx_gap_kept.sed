# ============================================================================
# tx_gap_kept.sed
# Keeps owed gap columns through a reset or a disable
# ============================================================================

# Deliberately broken RTL: tail_columns takes its run update in every cycle,
# so a port's first /S/ after an enable lands behind the old gap.
s/^\(        tail_columns\[port\]  <= \)'0;$/\1commit ? plan[port].next_tail : tail_columns[port];/
