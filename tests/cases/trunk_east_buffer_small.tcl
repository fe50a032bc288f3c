# ============================================================================
# trunk_east_buffer_small.tcl
# East trunk buffer swapped for a BUFx2
# ============================================================================

unset_dont_touch [get_cells clock_trunk_east]
replace_cell clock_trunk_east BUFx2_ASAP7_75t_SL
puts "case: clock_trunk_east is a BUFx2_ASAP7_75t_SL"
