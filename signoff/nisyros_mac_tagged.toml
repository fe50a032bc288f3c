# Release 1.2 is release 1.1's routed block with the receive length limit
# of tagged frames added by a functional ECO. The RTL, model and testbench
# changes are the patches in eco/, applied to a copy under build/. Its
# frozen table is written by make from the ECO stage's reports.
name = "nisyros_mac"
include = [
  "signoff/nisyros_mac.limits.toml",
  "signoff/nisyros_mac.power_sources.toml",
  "signoff/nisyros_mac.common.toml",
  "signoff/nisyros_mac_tagged.frozen.toml",
]
design = "build/eco-tagged/design.signoff.json"

[files]
synth = "build/eco-tagged/build/nisyros_mac/synth/nisyros_mac.synth.v"
def   = "build/nisyros_mac/7_2_eco_tagged.def"
gds   = "build/nisyros_mac/views/nisyros_mac.gds"

# Estimate from the patched synthesis: 205 gates and 30 registers in the
# cones of the changed registers
[[goal]]
figure = "cells_added"
max = 470

[[goal]]
figure = "cells_moved"
max = 0

[[rebuilt]]
committed = "signoff/nisyros_mac_tagged.frozen.toml"
built = "build/nisyros_mac/reports/7_2_eco_tagged/frozen.toml"
