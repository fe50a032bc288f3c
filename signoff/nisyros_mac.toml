# The feed points of the chip M8 straps, listed by make power-sources
include = ["signoff/nisyros_mac.limits.toml", "signoff/nisyros_mac.power_sources.toml"]
design = "design.json"

[files]
synth = "build/nisyros_mac/synth/nisyros_mac.synth.v"
def   = "build/nisyros_mac/6_4_eco_scan_fast.def"
gds   = "build/nisyros_mac/views/nisyros_mac.gds"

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

# These 83 registers of the transmit gearbox and pipeline have no partner of
# their name in the netlist: synthesis merged or renamed them (r11, the rtl
# check's list of registers without a partner). The equiv check proves the
# final netlist against the synthesized one register by register; what these
# registers feed rests here on the random runs.
[[retimed]]
registers = [
  "u_tx_gearbox.open_data[0][1]",
  "u_tx_gearbox.open_data[0][106]",
  "u_tx_gearbox.open_data[0][140]",
  "u_tx_gearbox.open_data[1][39]",
  "u_tx_gearbox.open_data[1][110]",
  "u_tx_gearbox.open_data[1][116]",
  "u_tx_gearbox.open_data[1][139]",
  "u_tx_gearbox.open_data[1][185]",
  "u_tx_gearbox.open_data[3][26]",
  "u_tx_gearbox.open_data[3][46]",
  "u_tx_gearbox.open_data[3][167]",
  "u_tx_gearbox.open_marker[2][10]",
  "u_tx_pipeline.data_c2[1]",
  "u_tx_pipeline.data_c2[65]",
  "u_tx_pipeline.data_c2[129]",
  "u_tx_pipeline.data_c2[193]",
  "u_tx_pipeline.data_c3[1]",
  "u_tx_pipeline.data_c3[65]",
  "u_tx_pipeline.data_c3[129]",
  "u_tx_pipeline.data_c3[193]",
  "u_tx_pipeline.data_f[1]",
  "u_tx_pipeline.data_f[65]",
  "u_tx_pipeline.data_f[129]",
  "u_tx_pipeline.data_f[193]",
  "u_tx_pipeline.term_c2[0]",
  "u_tx_pipeline.term_c2[2]",
  "u_tx_pipeline.term_c2[3]",
  "u_tx_pipeline.term_c2[4]",
  "u_tx_pipeline.term_c2[5]",
  "u_tx_pipeline.term_c2[6]",
  "u_tx_pipeline.term_c2[8]",
  "u_tx_pipeline.term_c2[9]",
  "u_tx_pipeline.term_c2[10]",
  "u_tx_pipeline.term_c2[16]",
  "u_tx_pipeline.term_c2[18]",
  "u_tx_pipeline.term_c2[21]",
  "u_tx_pipeline.term_c2[25]",
  "u_tx_pipeline.term_c2[30]",
  "u_tx_pipeline.term_c2[32]",
  "u_tx_pipeline.term_c2[33]",
  "u_tx_pipeline.term_c2[37]",
  "u_tx_pipeline.term_c2[38]",
  "u_tx_pipeline.term_c2[40]",
  "u_tx_pipeline.term_c2[42]",
  "u_tx_pipeline.term_c2[45]",
  "u_tx_pipeline.term_c2[53]",
  "u_tx_pipeline.term_c2[55]",
  "u_tx_pipeline.term_c2[56]",
  "u_tx_pipeline.term_c2[57]",
  "u_tx_pipeline.term_c2[58]",
  "u_tx_pipeline.term_c2[63]",
  "u_tx_pipeline.term_c2[64]",
  "u_tx_pipeline.term_c2[65]",
  "u_tx_pipeline.term_c2[66]",
  "u_tx_pipeline.term_c2[67]",
  "u_tx_pipeline.term_c2[74]",
  "u_tx_pipeline.term_c2[75]",
  "u_tx_pipeline.term_c2[78]",
  "u_tx_pipeline.term_c2[79]",
  "u_tx_pipeline.term_c2[80]",
  "u_tx_pipeline.term_c2[81]",
  "u_tx_pipeline.term_c2[83]",
  "u_tx_pipeline.term_c2[84]",
  "u_tx_pipeline.term_c2[85]",
  "u_tx_pipeline.term_c2[88]",
  "u_tx_pipeline.term_c2[91]",
  "u_tx_pipeline.term_c2[92]",
  "u_tx_pipeline.term_c2[94]",
  "u_tx_pipeline.term_c2[95]",
  "u_tx_pipeline.term_c2[96]",
  "u_tx_pipeline.term_c2[98]",
  "u_tx_pipeline.term_c2[100]",
  "u_tx_pipeline.term_c2[104]",
  "u_tx_pipeline.term_c2[106]",
  "u_tx_pipeline.term_c2[107]",
  "u_tx_pipeline.term_c2[112]",
  "u_tx_pipeline.term_c2[114]",
  "u_tx_pipeline.term_c2[118]",
  "u_tx_pipeline.term_c2[119]",
  "u_tx_pipeline.term_c2[123]",
  "u_tx_pipeline.term_c2[124]",
  "u_tx_pipeline.term_c2[125]",
  "u_tx_pipeline.window_data[0][321]",
]
reason = "synthesis merges or renames these transmit gearbox and pipeline registers, so they have no partner of their name"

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
