#####################################################
r24 Sign-off with every register paired, SIGNOFF PASS
#####################################################

Run r23 signed off with the transmit gearbox open rows under
``[[retimed]]``. Synthesis now names the bits of unpacked register arrays
as the sign-off command's reading of the RTL does (9a1fc75, r20), and the
entry is gone (dec1d4f). A clean checkout of dec1d4f was built with an empty
home folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 42
minutes. The sign-off command gave SIGNOFF PASS with 28 checks, and every
project check passed.

::

    SIGNOFF PASS nisyros_mac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed, 1712 s
            pass 15910 of 16168 registers' next states proved equal to the RTL
    PASS clock-checks
    PASS check-outline
    PASS check-slvt
    PASS idle-power
    PASS power-groups
    PASS reset-xcheck-netlist
    PASS scan-shift

The rtl check found no unpaired register, and 258 of 50,850 compare points
(frame check logic and counters) rest on its random cycles. A working build
of the same commit gave the same synthesized netlist (sha256
e4a3feb3...), the same final netlist and the same hand-off netlist, byte for
byte. The CI run (``.ci/run`` on a clean checkout of dec1d4f with an empty
home folder, ``THREADS=4``, beside the sign-off run) passed in 18 minutes.

1 Timing
========

The five worst paths of the sign-off command's reports in each mode are
given below, setup at SS and hold at FF, in ps. The reports list the worst
paths of each path group.

::

    func setup SS
         +16.5  u_tx_gearbox.read_index[0] -> u_tx_gearbox.row_select[11]
         +17.6  u_tx_gearbox.read_index[1] -> u_tx_gearbox.row_select[13]
         +17.7  u_tx_gearbox.read_index[0] -> u_tx_gearbox.open_select[0]
         +18.4  u_tx_gearbox.read_index[0] -> u_tx_gearbox.row_select[21]
         +18.4  u_tx_gearbox.read_index[0] -> u_tx_gearbox.row_select[29]
    func hold FF
         +10.0  u_tx_gearbox.open_data[2][22] -> u_tx_gearbox.open_data[0][22]
         +11.0  u_config.evaluate_read_data[0] -> u_config.evaluate_read_data[3]
         +11.1  u_tx_gearbox.entry_data[2][218] -> u_tx_gearbox.entry_data[3][26]
         +11.2  u_tx_gearbox.entry_data[3][345] -> u_tx_gearbox.entry_data[0][473]
         +11.3  u_config.port_event[12] -> u_config.gated_state[736]
    scan_shift setup SS
        +828.3  fab_rst_n -> u_reset_sync.u_sync_fab_reset.data_out
        +828.3  fab_rst_n -> u_reset_sync.u_sync_fab_reset.first_stage
        +849.9  pcs_link_up[3] -> u_reset_sync.u_sync_link_up.first_stage[3]
        +850.2  pcs_link_up[1] -> u_reset_sync.u_sync_link_up.first_stage[1]
        +873.2  pcs_link_up[0] -> u_reset_sync.u_sync_link_up.first_stage[0]
    scan_shift hold FF
         +10.0  u_tx_gearbox.open_data[2][22] -> u_tx_gearbox.open_data[0][22]
         +11.0  u_config.evaluate_read_data[0] -> u_config.evaluate_read_data[3]
         +11.1  u_tx_gearbox.entry_data[2][218] -> u_tx_gearbox.entry_data[3][26]
         +11.2  u_tx_gearbox.entry_data[3][345] -> u_tx_gearbox.entry_data[0][473]
         +11.3  u_config.port_event[12] -> u_config.gated_state[736]

Setup at SS fell from +29.8 ps in r23 to +16.5 ps, on the same read index
to row select paths of the transmit gearbox, because the netlist that the
new names gave was placed anew.

2 Clock against the plan
========================

The plan is that of r22, not written again. The root stage measured 42.1 ps
against 43.7 ps planned, the centre 110.2 ps against 110.3 ps, and the gates
from -1.5 to +3.0 ps off their plans, the forwarded clock gate -5.7 ps
(specification section 4.2.1 gives every gate). The forwarded clock leaves
its port buffer 84.2 ps after the mean fab_clk register, and every gate
enable is met without an exception, the least by +176.1 ps.

3 Before and after
==================

The figures of r18, r23 and r24 are compared in the table below.

==================================== ============ ============ ============ ============
Figure                               r18          r23          r24          Limit
==================================== ============ ============ ============ ============
Setup, SS                            +33.7 ps     +29.8 ps     +16.5 ps     met
Hold, FF, both modes                 +5.9 ps      +5.1 ps      +10.0 ps     met
Insertion, core_clk, derated         344.4 ps     328.5 ps     329.2 ps     350 ps
Insertion, fab_clk, derated          343.1 ps     323.9 ps     327.2 ps     420 ps
Skew, every pair with a path         24.8 ps      28.4 ps      20.6 ps      80 ps
Gates against the plan               4.5 ps       6.1 ps       5.7 ps       15 ps
Least enable slack                   +191.1 ps    +206.4 ps    +176.1 ps    met
Global-route overflow                17 edges     0            0            0
Router DRC, KLayout DRC, LVS         clean        clean        clean        clean
Static drop, VDD and VSS             2.74%, 2.50% 2.76%, 2.49% 2.67%, 2.49% 3%
Idle power over line_rate            15.93%       15.86%       15.83%       18%
Standard cells against the report    n/a          +3.2%        +3.2%        10%
Utilization, routed                  51.49%       51.57%       51.62%       52% +- 2%
SLVT share                           0.50%        0.49%        0.48%        35%
Synthesized cells                    81,705       81,835       82,382       n/a
Placed cells                         94,892       95,522       95,335       n/a
Registers paired by the rtl check    15,540 of    all but 9,   all          all
                                     16,042       retimed
Arrays under ``[[retimed]]``         7            2            0            none
Mutants, all and control             30/30, 16/20 30/30, 17/20 30/30, 17/20 26/30, 14/20
==================================== ============ ============ ============ ============

Idle power was 5.135 mW at idle, 32.437 mW at line_rate and 36.744 mW in
the workload run, at SS with extracted parasitics. The drop is judged at the
144 VDD and 144 VSS feed points of the chip's M8 straps.

4 Open and not checked
======================

Control mutants 97, 106 and 107 survive, and 92 is caught only by the extra
bench, so the main bench alone scores 16 of 20. The register file has a
typical view only, so the timing figures that involve it are estimates. No
chip-level tool read the views.
