# ============================================================================
# cut_scan_input.sed
# Ties the first scan input of a netlist low
# ============================================================================

# Deliberately broken netlist: one chain must fail the scan shift.
0,/\.SI([^)]*)/s//.SI(1'b0)/
