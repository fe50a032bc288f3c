# ============================================================================
# fab_latency_limit_340.tcl
# fab_clk insertion delay limit lowered to 340 ps
# ============================================================================

dict set latency_limits fab_clk 340
puts "case: fab_clk limit 340 ps"
