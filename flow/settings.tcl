# ============================================================================
# settings.tcl
# Floorplan, grid and placement settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline of the frozen design. The core leaves 40 sites at each side
# and 16 rows at the top and bottom, and holds 960 rows of 2,400 sites.
set die_width          133.92
set die_height         267.84
set core_margin_x      2.16
set core_margin_y      4.32
set utilization        0.52
set utilization_margin 0.01
set placement_growth   0.09
set aspect_ratio       2.0
set site_name          asap7sc7p5t
set routing_layers     {M1 M2 M3 M4 M5 M6 M7}
set signal_layers      M2-M7
set clock_layers       M4-M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_map            signoff/nisyros_mac.pin_map.txt
set pin_layers_edge    {M4 M6}
set pin_layers_east    {M6}
# The receive fabric group is spread at three M6 tracks, so that it fills
# the south half of the east edge. Packed at the pin placer's own pitch, its
# 593 pins took 20 to 96 um, all behind the two receive macro columns, and
# with the outer column's read data they needed more M6 tracks over the
# inner column than global routing had (run r22). The transmit group stays
# packed, because spread it would reach behind both transmit columns.
#   group    pitch (um)
set east_pin_pitches {
  fab_rx   0.192
  fab_tx   0.128
}
set pin_layers_south   {M5}
set corner_span        20.0
set test_span          20.0
set port_buffer        BUFx2_ASAP7_75t_R
set port_buffers_by_hand {
  core_clk   BUFx3_ASAP7_75t_SL
  scan_clk   BUFx4_ASAP7_75t_SL
  scan_en    BUFx4_ASAP7_75t_R
  scan_mode  BUFx4_ASAP7_75t_R
}

# Stretches: upper runs from the middle of the edge to its far end, lower
# from the corner stretch to the middle, corner is the first corner_span
# from the south-west corner, and test the test_span after it.
#   group    edge    stretch  ports in bus-bit order
set pin_groups {
  pcs_tx   left    upper    {pcs_tx_data* pcs_tx_ctrl* pcs_tx_port* pcs_tx_valid pcs_tx_ready*}
  pcs_rx   left    lower    {pcs_rx_data* pcs_rx_ctrl* pcs_rx_port* pcs_rx_valid}
  link     left    corner   {pcs_link_up*}
  fab_tx   right   upper    {fab_tx_valid fab_tx_data* fab_tx_segment_valid* fab_tx_start* fab_tx_end* fab_tx_empty* fab_tx_error* fab_tx_tag* fab_tx_ready fab_tx_room*}
  fab_rx   right   lower    {fab_rx_valid fab_rx_data* fab_rx_segment_valid* fab_rx_start* fab_rx_end* fab_rx_empty* fab_rx_error* fab_rx_tag*}
  clocks   bottom  corner   {core_clk scan_clk fab_clk_out core_rst_n fab_rst_n}
  test     bottom  test     {scan_mode scan_en scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master       fakeregfile_128x64
set macro_orientation  R0
set macro_halo         0.54
set hold_buffer        BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set hold_density       0.5
set macros_per_half    5
set marker_slot        1

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.300
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_spacing         0.096
set m7_pitch           10.8
set m7_cut_pitch       {0.34 0.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set config_pattern     u_config.*
set config_density     0.55
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
# Hold repair before routing takes the delay cells back from the pattern
# above. They give about twice a buffer's delay for the same area. The
# routed repair keeps them barred, because it also turns port and repair
# buffers that drive long wires into them.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_chains          16
set scan_lane_height     2.16
set scan_lockup_cell     DLLx1_ASAP7_75t_R
set scan_fab_gates       u_clocks.u_gate_fab_*
set scan_synchronizers   u_reset_sync.u_sync_*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group, inputs tied low and outputs open
#   master                  count
set spare_mix {
  SDFHx1_ASAP7_75t_R        3
  INVx1_ASAP7_75t_R         3
  BUFx2_ASAP7_75t_R         1
  NAND2x1_ASAP7_75t_R       4
  NOR2x1_ASAP7_75t_R        3
  AND2x2_ASAP7_75t_R        3
  OR2x2_ASAP7_75t_R         1
  AOI22x1_ASAP7_75t_R       1
  OAI22x1_ASAP7_75t_R       1
  AOI21x1_ASAP7_75t_R       1
  OAI21x1_ASAP7_75t_R       1
  XOR2x1_ASAP7_75t_R        1
  XNOR2x1_ASAP7_75t_R       1
}
set spare_tie            TIELOx1_ASAP7_75t_R
set spare_tie_fanout     24
set spare_prefix         spare
set spare_reach          40.0

# Groups of each unit, spread over its registers
#   unit            groups
set spare_units {
  u_tx_pipeline   10
  u_rx_pipeline   10
  u_tx_gearbox    8
  u_config        5
  u_rx_gearbox    3
  u_tx_fifo       2
  u_rx_fifo       2
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# Trunk points as fractions of the core, from the south-west corner. The
# root sits at the clock pins and every other point drives the ones listed.
# The root and centre cells are sized down from the largest buffers, whose
# input load slowed the multiplexer and the end of the root wire more than
# their drive gained (trunk plan sessions of run r22).
#   point      x      y      master                  drives
set trunk_points {
  root       pin    pin    BUFx16f_ASAP7_75t_SL    {centre}
  centre     0.5    0.5    BUFx12f_ASAP7_75t_SL    {west east cfg}
  west       0.25   0.5    BUFx16f_ASAP7_75t_SL    {}
  east       0.75   0.5    BUFx16f_ASAP7_75t_SL    {}
  cfg        0.5    0.52   BUFx4_ASAP7_75t_SL      {}
}

# Taps are places on a trunk net where the gates and leaf buffers sit.
#   tap        x      y      trunk point
set taps {
  tx_west    0.25   0.75   west
  rx_west    0.25   0.25   west
  tx_east    0.75   0.75   east
  rx_east    0.75   0.25   east
  cfg        0.5    0.54   cfg
}

# Regional gates by tap, found by instance name. Each tap also drives the
# ungated registers of its quadrant through a leaf buffer. The transmit
# marker gate sits at the RX-west tap because the placer puts the marker
# queues in the west strip from 40 to 160 um, nearer that tap (run r15).
#   tap        gates
set tap_gates {
  tx_west    {*u_gate_tx_pipe*}
  tx_east    {*u_gate_tx_back* *u_gate_fab_tx*}
  rx_west    {*u_gate_rx_pipe* *u_gate_tx_mark*}
  rx_east    {*u_gate_rx_back* *u_gate_fab_rx*}
  cfg        {*u_gate_cfg*}
}
set root_gates         {*u_gate_fab_out*}
set root_multiplexer   AO22x2_ASAP7_75t_SL
set leaf_buffer        BUFx12f_ASAP7_75t_SL
set gate_master        ICGx4_ASAP7_75t_SL
set trunk_layers       M6-M7
set trunk_rule_layers  M6:M7
set trunk_width        *2
set trunk_spacing      *2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_estimate_layer M5
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew     30
set clock_max_slew     70
# The sign-off limit is 60 ps at TT on every register clock pin. Clusters
# of 64 sinks, the tree builder's default, let the leaves of the
# configuration gate, whose registers are spread at lower density, reach
# 74 ps at TT, so a cluster takes at most 40 sinks.
set clock_cluster_size 40
set clock_leaf_buffer  BUFx12f_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_balance_tolerance 8
set clock_balance_limit     12
# The lag sets the forwarded clock's phase in the placement estimate. At
# 40 ps the routed block left 0.8 ps of scan shift hold on fab_clk_out at
# FF against 34.8 ps of fabric output hold, so 65 ps adds two buffers and
# sets the edge near the middle of that window.
set forwarded_clock_lag     65
set forwarded_delay_buffer  BUFx2_ASAP7_75t_SL
set forwarded_delay_limit   40

# Setup repair before routing stops 25 ps short of the clock. The routed
# block reads about 15 ps better in the layout tool than its placement
# estimates, and sign-off about 13 ps better again, so the repairs would
# otherwise buy slack that the block already has with cells that count in
# the utilization (trial builds of run r37: +4.1 ps after routing, +17.1 ps
# at sign-off, 53.09% against 53.45% at 0 ps).
set setup_margin       -25

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set hold_margin        10
set scan_sdc           constraints/nisyros_mac_scan_shift.sdc

# The layout tool reads the scan shift hold of the data inputs about 12 ps
# above the sign-off command (run r37: +4.5 against -7.9 ps on
# fab_tx_data[284] at FF), because it takes another register as the mean
# arrival and extracts the wires apart. The scan shift repairs before
# routing take these inputs this much earlier than the constraints, which
# sign-off keeps. Routing then takes a few ps more: at 15 ps one input
# missed by 1.2 ps at sign-off (fab_tx_data[408]).
set scan_input_hold_pad 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustments  {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set filler_cells {}
foreach flavour {R L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
set eco_setup_margin   5
set eco_hold_margin    5
