# ============================================================================
# nisyros_mac_scan_shift.sdc
# Scan shift and capture constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects scan_clk at the root multiplexer and opens every clock
# gate, so scan_clk clocks every scan register.
set_case_analysis 1 [get_ports scan_mode]

# The PCS clock is held low during test. The root multiplexer blocks it in
# this mode in any case.
set_case_analysis 0 [get_ports core_clk]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so it takes 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {pcs_tx_* fab_clk_out}]
set_load 5 [get_ports {fab_tx_ready fab_tx_room* fab_rx_* scan_out*}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$scan_outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports in capture
# ----------------------------------------------------------------------------

# The tester drives and strobes the functional ports on scan_clk during
# capture, with the same budget as the scan ports.
set data_inputs  [get_ports {pcs_rx_* pcs_tx_ready* fab_tx_valid fab_tx_data* fab_tx_segment_valid* fab_tx_start* fab_tx_end* fab_tx_empty* fab_tx_error* fab_tx_tag*}]
set data_outputs [get_ports {pcs_tx_data* pcs_tx_ctrl* pcs_tx_port* pcs_tx_valid fab_tx_ready fab_tx_room* fab_rx_*}]

set_input_delay  {*}$scan_outside -max 3000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 3000 $data_outputs
set_output_delay {*}$scan_outside -min 0    $data_outputs

# In test mode the root gate passes scan_clk to the forwarded clock pin,
# where the tester samples it like the other outputs.
set_output_delay {*}$scan_outside -max 3000 [get_ports fab_clk_out]
set_output_delay {*}$scan_outside -min 0    [get_ports fab_clk_out]

# ----------------------------------------------------------------------------
# Resets and link status
# ----------------------------------------------------------------------------

# These inputs are asynchronous and enter through two-flop synchronizers.
# Their delay is bounded to one core_clk period as in the functional mode,
# and they have no hold relation to scan_clk.
set async_inputs [get_ports {core_rst_n fab_rst_n pcs_link_up*}]
set_max_delay 941 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
