# ============================================================================
# enable_multicycle.sdc
# A multicycle path onto one gate enable
# ============================================================================

set_multicycle_path 2 -setup -through [get_pins u_clocks.u_gate_rx_pipe.u_icg/ENA]
