# ============================================================================
# buffer_before_gate.tcl
# One delay buffer in front of the configuration gate
# ============================================================================

set gate_pin [get_pins u_clocks.u_gate_cfg.u_icg/CLK]
unset_dont_touch [get_nets -of_objects $gate_pin]
unset_dont_touch [get_cells u_clocks.u_gate_cfg.u_icg]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $gate_pin -buffer_name case_delay -net_name case_delay_net
puts "case: a BUFx2_ASAP7_75t_SL in front of u_clocks.u_gate_cfg.u_icg"
