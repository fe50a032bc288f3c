# ============================================================================
# fab_latency_limit_300.tcl
# fab_clk insertion delay limit lowered to 300 ps
# ============================================================================

dict set latency_limits fab_clk 300
puts "case: fab_clk limit 300 ps"
