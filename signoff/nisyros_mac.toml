# The feed points of the chip M8 straps, listed by make power-sources
include = [
  "signoff/nisyros_mac.limits.toml",
  "signoff/nisyros_mac.power_sources.toml",
]
design = "design.json"

[files]
synth = "build/nisyros_mac/synth/nisyros_mac.synth.v"
def   = "build/nisyros_mac/6_5_eco_setup.def"
gds   = "build/nisyros_mac/views/nisyros_mac.gds"

# The block is built from RTL in one flow on release 2.0's footprint, so the
# chip keeps its abstract. The start is release 2.0's routed block, rebuilt
# from its code commit by make release-start.
[frozen]
start  = "build/release-2.0/build/nisyros_mac/6_4_eco_scan_fast.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "new revision from RTL on the released footprint: ports, pins and outline unchanged for the chip's abstract"

# The same runs with a probe bound into each regional gate cell, which
# holds the enables low at idle (specification section 4.4). It reaches
# inside the design, which the main bench may not, so it stands apart.
[[extra_bench]]
top   = "nisyros_mac_tb"
files = [
  "model/mac_model_pkg.sv",
  "model/mac_config_model.sv",
  "model/mac_traffic_model.sv",
  "tb/mac_tb_pkg.sv",
  "tb/mac_gate_probe.sv",
  "tb/nisyros_mac_tb.sv",
]
plusargs = [
  "+test=workload +gate_enables",
  "+test=line_rate +gate_enables",
  "+test=idle +gate_enables",
  "+test=latency +gate_enables",
  "+test=multiport_dense +gate_enables",
  "+test=multiport_mixed +gate_enables",
  "+test=errors +gate_enables",
  "+test=config +gate_enables",
  "+test=resets +gate_enables",
  "+test=stall +gate_enables",
  "+test=random +gate_enables",
  "+test=tagged +gate_enables",
]

[[mode]]
name = "func"
sdc  = ["constraints/nisyros_mac_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/nisyros_mac_scan_shift.sdc"]

# The layout uses a run-time copy of the kit's abstract whose supply rails
# start at the M4 obstruction edge, clear of the signal pins.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/nisyros_mac/macro/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow"

# A chain that passes from core_clk to fab_clk takes a lockup latch, open
# while the launching clock is low, so that the capturing flop may be
# clocked up to half a scan_clk period late.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between core_clk and fab_clk flops on a scan chain"

# The link status enters through two-flop synchronizers, which stay off the
# chains as plain flops, so their first stage drives only the second in
# both modes.
[[crossing]]
scheme = "synchroniser"
from   = ["pcs_link_up"]
reason = "asynchronous link status from the PCS, two-flop synchronizer per bit"

# Each reset is released through a two-flop synchronizer with an
# asynchronous clear. In shift the tester holds both resets high, and the
# synchronizers, which are off the chains, run on scan_clk.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["scan_shift"]
reason = "held high by the tester during shift, reset synchronizers kept off the chains"

# Scan ports in functional mode. The test pins sit beside the PCS corner
# and take its budget. The paths to scan_out are false in this mode, since
# nothing observes it outside test.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

# Functional ports in scan capture. The limits give these ports budgets in
# func only, and the scan_shift constraints time them against scan_clk with
# the tester's budget of the scan ports.
[[timing.port]]
name = "pcs_tx_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pcs_rx_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "fab_tx_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fab_rx_*"
modes = ["scan_shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fab_clk_out"
modes = ["scan_shift"]
output_ns = [0.0, 3.0]
