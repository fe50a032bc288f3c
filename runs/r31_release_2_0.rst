#######################################################
r31 Release 2.0: one flow from RTL, with spare cells
#######################################################

Release 2.0 has the function of release 1.2 and is built from RTL in one
flow: the tagged length change is part of rtl/, model/ and tb/, the layout
is no longer an ECO on release 1.0's database, and 960 spare cells stand in
40 groups for later metal-only changes (specification section 6.5). The
floorplan, macro places, grid, trunk plan, ports, pins, pin order and
outline are those of release 1.2, which the sign-off configuration holds
under ``[frozen]`` against release 1.2's routed DEF, rebuilt from its code
commit by ``make release-start``. The trials that set the clock and spare
settings are in r30.

Clean checkouts with an empty home folder ran ``make signoff THREADS=8``
with ``SIGNOFF_FLAGS=--record`` at 9797494 (40 min), which renewed
runs/signoff.csv (f7746d3), and with ``SIGNOFF_FLAGS=--release`` at
f7746d3 (42 min). The record run gave the figures below, and the release
run the same figures, with the GDS digest the only difference among the
views and 30 checks passed, the record check among them.

::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS release-start ... PASS power-sources-fails   (22 of 22 project checks)

1 First record run
==================

The first record run, on a clean checkout of 3320614, failed one item of
the sign-off command and one project check::

    FAIL  frozen  fail pins: 295 changes: pcs_tx_ctrl[0] (was M4 0.0 225.888 0.084 225.912,
                  is M4 0.0 227.136 0.084 227.16) ... and 290 more
    FAIL clock-latency-fails

The pin placer places each group from the netlist, and the folded RTL moved
the PCS transmit group 1.248 um north. The pin stage now draws every signal
pin at the corners that ``make pin-map`` took from release 1.2's routed DEF
(aba8ad0). The insertion delay case lowered the fab_clk limit to 340 ps,
above the full build's 331.4 ps, so it no longer failed, and it now lowers
the limit to 300 ps (9797494). Everything else of that run passed.

2 Fold-back
===========

The RTL of release 2.0 equals the patched copy of release 1.2 in
``build/release-1.2/build/eco-tagged`` line for line (``make
release-diff``). The model and the testbench differ only by the two tagged
cases that release 1.2 left unrun, listed in the table below with their
reason.

============================== ======================================================
File                           Difference and reason
============================== ======================================================
``model/mac_model_pkg.sv``     A frame that ends while a ``MAX_FRAME`` write is
                               outstanding carries both possible verdicts, as
                               interface section 5.2 now allows
``model/mac_traffic_model.sv`` Tagged frames around a ``MAX_FRAME`` write, and tag
                               values at ten offsets where no tag is read
``tb/mac_tb_pkg.sv``           Counts of frames that took the old or the new limit
``tb/nisyros_mac_tb.sv``       The write during tagged frames at both limits, the
                               fabric reset in a tagged frame at each fab_clk phase,
                               and the counter check after each
============================== ======================================================

With the new cases the tagged run passes on RTL (seeds 1 to 8), on the
synthesized and final netlists (the sign-off command's gatesim, 24 of 24),
and fails as required on a copy whose limit ignores the tags
(``make sim-fails-tagged``) and on one whose new frame keeps the last
frame's tag bits (``make sim-fails-tag-kept``). Each ``MAX_FRAME`` write had
7 to 15 frames end while it was outstanding, 3 to 7 of them between the two
limits. Mutants: 30 of 30, and 16 of 20 in control logic with the gate
probe bench in the record run, 15 of 20 at the release bars, where the main
bench alone counts and 92 (the marker gate held open) survives, as in r29
(bars 26 and 14). The other survivors are 97 (transmit spill
bytes written on every valid word), 105 (the receive counter carry stuck at
1), 106 (``tail_columns`` not cleared by a reset or a disable) and 107 (a
reset constant of ``window_fill`` with bit 0 inverted). None falls in the
tagged length logic, so none got a new test here. Coverage 98.2% of lines
and 95.7% of branches.

3 Before and after
==================

The main figures are set against release 1.2 (r29) in the table below.

================================== ================= ================= =========
Figure                             r29 (1.2)         r31 (2.0)         Limit
================================== ================= ================= =========
Sign-off command                   SIGNOFF PASS      SIGNOFF PASS      PASS
Setup, func, SS                    +16.5 ps          +20.7 ps          met
Hold, every mode and corner        +6.6 ps FF        +10.2 ps FF       met
Scan shift hold of ``fab_clk_out`` +6.6 ps FF        +17.9 ps FF       met
Fabric output hold at the pin      18.1/17.3/17.9    19.4/16.5/15.6    met
Fabric input hold from the pin     123.2/67.9/33.6   176.3/103.1/58.2  met
Fabric output setup at the pin     598.6/680.2/721.0 536.9/645.7/704.9 met
Fabric input setup from the pin    419.3/572.0/654.9 306.2/495.6/598.4 met
Insertion delay, core_clk, derated 329.3 ps          322.2 ps          350 ps
Insertion delay, fab_clk, derated  327.2 ps          321.8 ps          420 ps
Skew, register pairs               20.7 ps           28.8 ps           80 ps
Gate arrivals against the plan     5.7 ps            6.3 ps            15 ps
Least gate enable slack            +176.1 ps         +173.4 ps         met
Forwarded clock delay buffers      15 (17 placed)    16                n/a
Forwarded clock lag, SS            57.5 ps           79.4 ps           n/a
Idle over line_rate power          15.80%            15.81%            18%
Sign-off power, workload at TT     131.1 mW          132.8 mW          n/a
Static drop, VDD and VSS           2.67%, 2.49%      2.74%, 2.49%      3%
SLVT share                         0.48%             0.61%             35%
Placed cells                       95,505            99,255            n/a
Spare cells and their ties         none              960 and 120       n/a
Cell area                          14,411 um2        14,786 um2        n/a
Utilization                        51.69%            52.81%            52% +- 2%
Synthesized cells                  82,858            82,858            n/a
RTL compare points proved          50,682 of 50,940  50,685 of 50,940  n/a
Views read back, largest residual  16.1 ps           17.5 ps           18.8 ps
Abstract (LEF) digest              498ebc91...       498ebc91...       unchanged
================================== ================= ================= =========

The fabric pairs are SS/TT/FF in ps. The full build puts its setup margin
back from +16.5 to +20.7 ps, and the worst path is still
``u_tx_gearbox.row_select`` from ``read_index``. The worst hold is 3.6 ps
wider, on scan inputs of configuration registers at FF. The forwarded clock now leaves the
scan shift hold at FF and the output hold within about 2 ps of each other,
at 17.9 and 15.6 ps, where release 1.2 had 6.6 and 17.9 ps. Input setup at
SS fell by 113 ps, of which about 31 ps are the later edge (two buffers of
15.4 ps). The rest was not traced, and 306 ps of the 940 ps budget are
left.

Placed cells rose by 3,750: 960 spares and 120 ties, and the rest is the
flow's own tree, repair and hold buffers on the new netlist, which also
raised the utilization by about 0.7 points on top of the spares' 0.39. The
hand-off abstract is byte for byte that of release 1.2.

4 Spares
========

``make check-spares`` on the routed block::

    PASS spare_groups: 40 groups of 40, 0 with another mix
    PASS spare_inputs: 960 spare cells, 0 inputs not on a spare tie
    PASS spare_outputs: 0 spare outputs with a load
    PASS spare_ties: 120 ties, fanout 8 to 24, limit 24
    PASS spare_reach: every pipeline register within 39.2 um of each spare master, limit 40.0 um
    spares: 960 cells and 120 ties, 130.6 um2, 0.97% of 99255 placed cells

The mean distance from a pipeline register to the nearest spare of one type
is 10.2 um (NAND2x1) to 12.8 um (BUFx2, XNOR2x1), and the largest 33.3 um
(NOR2x1) to 39.2 um (XNOR2x1), over 7,249 registers. The sign-off command
timed the 16,197 register clock pins and took the 120 spare clock pins as
tied, and its structure, electrical, equivalence and rtl checks passed with
the spares in. The clock slew at TT is 35.4 ps against 60 ps.

5 Worst paths
=============

The five worst paths of each mode over the three corners, from the run's
timing reports, with slack in ps::

    func setup
         20.7 SS setup   u_tx_gearbox.row_select[31]$_DFF_P_/D <- u_tx_gearbox.read_index[1]$_DFFE_PP_/QN
         20.9 SS setup   u_tx_gearbox.row_select[33]$_DFF_P_/D <- u_tx_gearbox.read_index[1]$_DFFE_PP_/QN
         20.9 SS setup   u_tx_gearbox.row_select[16]$_DFF_P_/D <- u_tx_gearbox.read_index[1]$_DFFE_PP_/QN
         21.2 SS setup   u_tx_gearbox.row_select[27]$_DFF_P_/D <- u_tx_gearbox.read_index[1]$_DFFE_PP_/QN
         21.2 SS setup   u_tx_gearbox.row_select[23]$_DFF_P_/D <- u_tx_gearbox.read_index[1]$_DFFE_PP_/QN
    func hold
         10.2 FF hold    u_config.gated_state[137]$_DFF_P_/SI <- u_config.gated_state[715]$_DFF_P_/QN
         10.4 FF hold    u_config.answer_data[6]$_DFF_P_/SI <- u_config.evaluate_read_data[14]$_DFF_P_/QN
         10.7 FF hold    u_config.dropped_pending[1]$_DFF_P_/SI <- u_config.gated_state[1617]$_DFFE_PP_/QN
         11.1 FF hold    u_config.evaluate_read_data[9]$_DFF_P_/SI <- u_config.gated_state[455]$_DFF_P_/QN
         11.2 FF hold    u_config.gated_state[1551]$_DFFE_PP_/SI <- u_config.gated_state[1519]$_DFFE_PP_/QN
    scan_shift setup and recovery
        830.4 SS recovery u_reset_sync.u_sync_fab_reset.data_out$_DFF_PN0_/RESETN <- fab_rst_n
        830.4 SS recovery u_reset_sync.u_sync_fab_reset.first_stage$_DFF_PN0_/RESETN <- fab_rst_n
        841.8 SS recovery u_reset_sync.u_sync_core_reset.data_out$_DFF_PN0_/RESETN <- core_rst_n
        841.8 SS recovery u_reset_sync.u_sync_core_reset.first_stage$_DFF_PN0_/RESETN <- core_rst_n
        854.4 SS setup   u_reset_sync.u_sync_link_up.first_stage[0]$_DFF_P_/D <- pcs_link_up[0]
    scan_shift hold
         10.2 FF hold    u_config.gated_state[137]$_DFF_P_/SI <- u_config.gated_state[715]$_DFF_P_/QN
         10.4 FF hold    u_config.answer_data[6]$_DFF_P_/SI <- u_config.evaluate_read_data[14]$_DFF_P_/QN
         10.7 FF hold    u_config.dropped_pending[1]$_DFF_P_/SI <- u_config.gated_state[1617]$_DFFE_PP_/QN
         11.1 FF hold    u_config.evaluate_read_data[9]$_DFF_P_/SI <- u_config.gated_state[455]$_DFF_P_/QN
         11.2 FF hold    u_config.gated_state[1551]$_DFFE_PP_/SI <- u_config.gated_state[1519]$_DFFE_PP_/QN

The worst endpoints of the tagged length logic in func at SS are given
below: stage 3 (``s3_crc_match`` is the worst of that stage, and
``s3_length`` and ``s3_limit`` follow it), stage 4, the stage 4 bits that
the change widened and the registers it added.

::

    receive stage 3       71.5 SS  u_rx_pipeline.s3_crc_match <- u_rx_pipeline.s2_port[0]
    receive stage 4      118.4 SS  u_rx_pipeline.row_data[3] <- u_rx_pipeline.window_waiting[1]
    widened stage 4 bits 152.1 SS  u_rx_pipeline.window[1][71] <- u_rx_pipeline.window_waiting[1]
    added registers      182.0 SS  u_rx_pipeline.outer_tag[0] <- u_rx_pipeline.s2_port[0]
    added, hold           14.8 FF  u_rx_pipeline.s3_limit[4]/SI <- u_rx_pipeline.s3_limit[5]

6 Views
=======

The views of the record run, from its ``manifest.txt``, with size in bytes
and SHA-256 digest. The release run's GDS has the digest
``6e2045846a9e8e0f...``, and every other view the digest listed::

       139665188  6738da9bb2c3b9d72ed4771d6d744e902d9835fab93ebb9c473e8867366f0d89  nisyros_mac.gds
          296545  498ebc913230f7ac2719cb35d6584fa59dd6f5c315d8fa7dfa11cd803f3a0afb  nisyros_mac.lef
        12907030  72290d88658ea44011f1fab60ad4e3cdff593092b734cc00e85fff6663ca254b  nisyros_mac.v
        24373199  e26d3c225b8e44f7146d698041bfee57162969ae1b1f77296184e26e6447b5c3  nisyros_mac.physical.v
         5066365  833533592f46cc4b47dff88e3db57b66b3fcf3892efee5dc85145c993d633a6a  nisyros_mac_SS.lib
         4889553  941ad01ca68a08f848b0bde5c22aa5cf3c9508d189a87bc1b4624f248e36d4a8  nisyros_mac_TT.lib
         4874954  88f1c991e95e052ca300921e2cdb0b5cd65fa0a7b1ca5443622f976f15ff7ec1  nisyros_mac_FF.lib
       124989994  96c9a857e949267f74eb204b4c6502220d07bd27402e5acaf35b8d44837efaa6  nisyros_mac_SS.spef
       124990041  a5f09957787eca8d6797e14b014cff8880ef4987b090ee88bcfbccdfef17cb0c  nisyros_mac_TT.spef
       124990220  dddcad137432b099625f56528fbf477e49a700a8a2543881c3e3baa13b4362c0  nisyros_mac_FF.spef
          650213  d84de29d4ef4ec0d74eb397441e0c88abe2b8199bef1e05fd967709502b4ce2a  nisyros_mac_func.sdc
          819127  e64cabb89280577e7836643ce7f19505f9b0b729536473d84db0996a28b4ee9b  nisyros_mac_scan_shift.sdc
             208  348f08dce37f9c645fcb4a0310b1ba7e2f3953293951d4d36d7905ba657d0936  nisyros_mac_SS.references
             208  502b7671eb76db327d608b4247ee39bd1d2e58d41049913490c8829214d56e6f  nisyros_mac_TT.references
             208  caa2ec823171ae6b7bb652ee4f47fcb9cfcb0276485c63483a404649b842f3c0  nisyros_mac_FF.references

Both read-backs passed: 162 figures with the largest residual 17.5 ps,
and the abstract routed from outside to all 1,820 pins with 0 violations.

7 Failed and not checked
========================

The first record run failed as section 1 says. Of the 113 ps by which
input setup at SS fell, the 82 ps beyond the later edge were not traced. The layout tool's own timer
reads the scan shift hold of ``fab_clk_out`` at FF as -2.6 ps
(``make forwarded-phase``), where the sign-off command reads +17.9 ps, and
only the command's figure is judged. The same difference undid the flow's
last hold round in scan shift at FF. The spare reach is 39.2 um against
the plan's 40 um. No metal-only change has yet used a spare, so the rename
that the plan asks of such a change (design review P2) is untested. The
sizing of the spare set against release 1.2's change rests on the review's
mapping of that change onto the spare cell types, which is not part of the
flow. The register file has a typical view only, so every figure that
involves it is an estimate.
