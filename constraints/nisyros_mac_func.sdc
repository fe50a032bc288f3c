# ============================================================================
# nisyros_mac_func.sdc
# Functional mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the test controls low, so the root multiplexer passes
# core_clk and every scan flop loads its functional data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock is held low in functional operation. It could only pass
# the root multiplexer in test mode anyway.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fab_clk and fab_clk_out
# ----------------------------------------------------------------------------

# fab_clk is made by the fabric clock gates, which pass every second core_clk
# pulse. One generated clock covers the outputs of all four gates, so the
# 2:1 paths are timed against core_clk in both directions.
set fab_gates [get_cells -filter "ref_name =~ ICG*" {u_clocks.*fab_tx* u_clocks.*fab_rx*}]
create_generated_clock -name fab_clk -source [get_ports core_clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins -of_objects $fab_gates -filter "direction == output"]
set_clock_uncertainty -setup 56 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# No exception names a gate enable. The fabric TX gate takes the phase and
# the registered fab_tx_ready, so its enable is an ordinary fab_clk to
# core_clk path of one core period.

# The forwarded clock leaves through the root gate, which has the same cell
# and phase as the fabric gates.
create_generated_clock -name fab_clk_out -source [get_ports core_clk] -master_clock core_clk \
  -edges {1 2 5} [get_ports fab_clk_out]
set_clock_uncertainty -setup 56 [get_clocks fab_clk_out]
set_clock_uncertainty -hold 8 [get_clocks fab_clk_out]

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
set core_outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# PCS interface
# ----------------------------------------------------------------------------

set pcs_inputs  [get_ports {pcs_rx_data* pcs_rx_ctrl* pcs_rx_port* pcs_rx_valid pcs_tx_ready*}]
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_ctrl* pcs_tx_port* pcs_tx_valid}]

set_input_delay  {*}$core_outside -max 380 $pcs_inputs
set_input_delay  {*}$core_outside -min 0   $pcs_inputs
set_output_delay {*}$core_outside -max 380 $pcs_outputs
set_output_delay {*}$core_outside -min 0   $pcs_outputs

# ----------------------------------------------------------------------------
# Fabric interface
# ----------------------------------------------------------------------------

set fab_inputs  [get_ports {fab_tx_valid fab_tx_data* fab_tx_segment_valid* fab_tx_start* fab_tx_end* fab_tx_empty* fab_tx_error* fab_tx_tag*}]
set fab_outputs [get_ports {fab_tx_ready fab_tx_room* fab_rx_*}]

# The fabric clocks its registers from the forwarded clock, so its budgets
# count from fab_clk_out at the block's pin.
set_input_delay  -clock fab_clk_out -max 940 $fab_inputs
set_input_delay  -clock fab_clk_out -min 0   $fab_inputs
set_output_delay -clock fab_clk_out -max 940 $fab_outputs
set_output_delay -clock fab_clk_out -min 0   $fab_outputs

# ----------------------------------------------------------------------------
# Resets and link status
# ----------------------------------------------------------------------------

# These inputs are asynchronous and enter through two-flop synchronizers.
# Their delay is bounded to one core_clk period so that a change reaches the
# first stage within a cycle, and they have no hold relation to any clock.
set async_inputs [get_ports {core_rst_n fab_rst_n pcs_link_up*}]
set_max_delay 941 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are idle in this mode. The test pins sit beside the PCS corner
# and take its budget, so that every port is constrained.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 380 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 380 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# The last flop of each chain still toggles scan_out, which nothing observes
# outside test mode. Those paths are timed in scan_shift instead.
set_false_path -to $scan_outputs
