# ============================================================================
# layout_hooks.tcl
# Layout tool commands that OpenROAD lacks
# ============================================================================

# Trunk nets keep to their layers in both routers
proc hook_trunk_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Repair on extracted wires, with routing and extraction between rounds
proc hook_routed_repair {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# Slack beyond the repair target goes to area
proc hook_area_aims {} {
  set_opt_config -spend_slack 1
}
