# Modes, macros, scan and crossings, shared by the configurations of
# releases 1.1 and 1.2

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
