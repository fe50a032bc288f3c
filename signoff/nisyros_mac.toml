include = "signoff/nisyros_mac.limits.toml"
design = "design.json"

[files]
synth = "build/nisyros_mac/synth/nisyros_mac.synth.v"
def   = "build/nisyros_mac/place/nisyros_mac.placed.def"

[[mode]]
name = "func"
sdc  = ["constraints/nisyros_mac_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/nisyros_mac_scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow"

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
