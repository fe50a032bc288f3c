# The feed points of the chip M8 straps, listed by make power-sources
include = [
  "signoff/nisyros_mac.limits.toml",
  "signoff/nisyros_mac.power_sources.toml",
  "signoff/nisyros_mac.common.toml",
]
design = "design.json"

[files]
synth = "build/release-1.0/build/nisyros_mac/synth/nisyros_mac.synth.v"
def   = "build/nisyros_mac/7_1_eco_forwarded.def"
gds   = "build/nisyros_mac/views/nisyros_mac.gds"

# Release 1.1 is release 1.0's routed block with the forwarded clock's port
# buffer moved two delay buffers earlier, by wires alone.
[frozen]
start  = "build/release-1.0/build/nisyros_mac/6_4_eco_scan_fast.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "base_layers"]
reason = "metal-only ECO of the forwarded clock on the released layout"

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
]
