# ============================================================================
# cut_core_reset_sync.sed
# Disconnects the core reset synchronizer output in a netlist
# ============================================================================

# Deliberately broken netlist: the second stage of the core reset
# synchronizer drives nothing, so the four-state check must see unknowns.
/u_sync_core_reset\.data_out\$_DFF_PN0_ /,/;/ s/\.QN([^)]*)/.QN()/
