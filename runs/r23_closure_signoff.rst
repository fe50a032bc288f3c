###################################################
r23 Sign-off after the closure review, SIGNOFF PASS
###################################################

A clean checkout of 0e0743f was built with an empty home folder and ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 34 minutes. It carries the
fixes of the closure review: the frozen outline, the trunk plan written from
the trunk design with the balance delay below the gates (r22), the spread
receive fabric pins and the moved marker macro, the power group comparison
(r19), the equal transmit registers removed from the RTL (r20) and the gate
enable bench (r21). The sign-off command gave SIGNOFF PASS with 28 checks,
and every project check passed.

::

    SIGNOFF PASS nisyros_mac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS clock-checks
    PASS check-outline
    PASS check-slvt
    PASS idle-power
    PASS power-groups
    PASS reset-xcheck-netlist
    PASS scan-shift

A working build of the same commit gave the same synthesized netlist
(sha256 5b13f706...), the same final netlist and the same hand-off netlist,
byte for byte. The CI run (``.ci/run`` on a clean checkout of 0e0743f with an
empty home folder, ``THREADS=4``) passed in 14 minutes 25 seconds.

1 Timing
========

The five worst paths of the sign-off command's reports in each mode are
given below, setup at SS and hold at FF, in ps.

::

    func setup SS
         +29.8  u_tx_gearbox.read_index[1] -> u_tx_gearbox.row_select[2][7]
         +33.5  u_tx_gearbox.read_index[1] -> u_tx_gearbox.row_select[2][2]
         +33.8  u_tx_gearbox.read_index[1] -> u_tx_gearbox.row_select[2][1]
         +34.1  u_tx_gearbox.read_index[1] -> u_tx_gearbox.row_select[2][4]
         +34.1  u_tx_gearbox.read_index[1] -> u_tx_gearbox.row_select[2][6]
    func hold FF
          +6.9  u_config.queue_status[13] -> u_config.p2_valid[1]
         +10.1  u_config.dropped_count[0] -> u_config.dropped_pending[0]
         +11.8  u_tx_gearbox.cfg_seg_data[111] -> u_tx_gearbox.entry_data[0][175]
         +11.9  u_config.answer_status[2] -> u_config.execute_valid
         +12.1  u_tx_gearbox.entry_data[1][355] -> u_tx_gearbox.cfg_seg_data[76]
    scan_shift setup SS
        +863.7  pcs_link_up[3] -> u_reset_sync.u_sync_link_up.first_stage[3]
        +867.8  pcs_link_up[0] -> u_reset_sync.u_sync_link_up.first_stage[0]
        +876.1  pcs_link_up[1] -> u_reset_sync.u_sync_link_up.first_stage[1]
        +877.3  fab_rst_n -> u_reset_sync.u_sync_fab_reset.data_out
        +877.3  fab_rst_n -> u_reset_sync.u_sync_fab_reset.first_stage
    scan_shift hold FF
          +5.1  fab_tx_data[250] -> u_tx_gearbox.input_data[250]
          +5.7  fab_tx_data[255] -> u_tx_gearbox.input_data[255]
          +6.4  fab_tx_data[203] -> u_tx_gearbox.input_data[203]
          +6.5  fab_tx_data[30] -> u_tx_gearbox.input_data[30]
          +6.5  fab_tx_data[371] -> u_tx_gearbox.input_data[371]

The reports list the worst paths of each path group, so the scan_shift setup
lines are those of the groups on ``scan_clk`` ports.

2 Clock against the plan
========================

The gate arrival check compared every gate with the committed plan, which
was written from the trunk design in r22 and not written again. The root
stage measured 42.0 ps against 43.7 ps planned and the centre 110.4 ps
against 110.3 ps. The gates are given in the table below, nominal at SS.

================ ========= ========= ========
Gate             Plan (ps) Routed    Change
                           (ps)      (ps)
================ ========= ========= ========
``fab_out``      71.8      65.7      -6.1
``tx_pipe``      145.7     145.0     -0.7
``tx_back``      149.2     151.8     +2.6
``fab_tx``       149.1     151.6     +2.5
``fab_tx_free``  149.2     151.7     +2.5
``rx_pipe``      146.6     146.8     +0.2
``tx_mark``      146.7     146.9     +0.2
``rx_back``      149.2     152.6     +3.4
``fab_rx``       149.1     152.3     +3.2
``fab_rx_free``  149.2     152.4     +3.2
``cfg``          140.0     138.5     -1.5
================ ========= ========= ========

The forwarded clock leaves its port buffer 91.2 ps after the mean fab_clk
register, and every gate enable is met without an exception, the least by
+206.4 ps at the configuration gate.

3 Before and after
==================

The figures of r18 and r23 are compared in the table below.

==================================== ============= ============= ============
Figure                               r18           r23           Limit
==================================== ============= ============= ============
Setup, SS                            +33.7 ps      +29.8 ps      met
Hold, FF, both modes                 +5.9 ps       +5.1 ps       met
Insertion, core_clk, derated         344.4 ps      328.5 ps      350 ps
Insertion, fab_clk, derated          343.1 ps      323.9 ps      420 ps
Skew, every pair with a path         24.8 ps       28.4 ps       80 ps
Gates against the plan               4.5 ps        6.1 ps        15 ps
Gates, earliest to latest            169.3 to      138.5 to      n/a
                                     287.2 ps      152.6 ps
Least enable slack                   +191.1 ps     +206.4 ps     met
Global-route overflow                17 edges      0             0
Router DRC, KLayout DRC, LVS         0, pass, pass 0, pass, pass clean
Static drop, VDD and VSS             2.74%, 2.50%  2.76%, 2.49%  3%
Idle power over line_rate            15.93%        15.86%        18%
Standard cells against the report    n/a           +3.2%         10%
Utilization, routed                  51.49%        51.57%        52% +- 2%
SLVT share                           0.50%         0.49%         35%
Synthesized cells, registers         81,705,       81,835,       n/a
                                     16,176        16,166
Placed cells                         94,892        95,522        n/a
rtl check, next states proved        15,540 of     15,705 of     pass
                                     16,042        16,155
Arrays under ``[[retimed]]``         7             2             none
Mutants, all and control             30/30, 16/20  30/30, 17/20  26/30, 14/20
==================================== ============= ============= ============

The idle figure is now taken with propagated clocks (r19): 5.147 mW at
idle, 32.459 mW at line_rate and 36.759 mW in the workload run. The power
group comparison put the project's standard-cell power at TT over the whole
workload run 3.2% above the report's (43.605 against 42.250 mW), with every
group within its bar. The drop is judged at the 144 VDD and 144 VSS feed
points of the chip's M8 straps. The worst VDD point is at a leaf buffer of
the TX-east tap (121.7, 262.7).

4 Open and not checked
======================

The gearbox open rows stand under ``[[retimed]]`` and in signoff/pending
(r20). The rtl check leaves 450 of 50,787 compare points to random cycles,
in the frame check logic and in counters. Control mutants 97, 106 and 107
survive, and 92 is caught only by the extra bench, so the main bench alone
scores 16 of 20. The register file has a typical view only, so the timing
figures that involve it are estimates. No chip-level tool read the views.
