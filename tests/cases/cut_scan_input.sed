# ============================================================================
# cut_scan_input.sed
# Ties the first scan input of a netlist low
# ============================================================================

# Deliberately broken netlist: one chain must fail the scan shift. The first
# scan input on a flop's output net is cut, since the spare flops come first
# and sit on tie nets.
0,/\.SI(_[^)]*)/s//.SI(1'b0)/
