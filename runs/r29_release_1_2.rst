###########################################################
r29 Release 1.2: tagged receive length limit by an ECO
###########################################################

Interface specification section 5.2 made a received frame good only up to
``MAX_FRAME`` bytes, so a good frame with an IEEE 802.1Q tag of 1,519 to
1,522 bytes was delivered with error 1 and counted in ``rx_length_errors``
at the reset value. Release 1.2 allows a frame 4 bytes more for a tag in
bytes 12 and 13 and 8 more with a second tag in bytes 16 and 17. The change
was made as a functional ECO on release 1.1's routed block: the patches in
eco/ change the RTL, the model and the testbench in a copy, and the stage
7_2_eco_tagged copies the changed cones into release 1.1's database. The
trials that shaped the stage are in r28.

1 Failing case
==============

``make sim-fails-tagged`` runs the tagged run of the patched testbench and
model on release 1.1's RTL. In CI on a clean checkout of 631360b it failed
as below, at its first single-tagged frame of 1,522 bytes (1,518 bytes are
delivered once the FCS is removed).

::

    cycle 184: ERROR fabric rx port 0: frame 1: 1518 bytes delivered with error 1, expected 1518 bytes (good), first difference at byte -1
    cycle 448: ERROR fabric rx port 0: frame 5: 1518 bytes delivered with error 1, expected 1518 bytes (good), first difference at byte -1
    cycle 712: ERROR fabric rx port 0: frame 9: 1522 bytes delivered with error 1, expected 1522 bytes (good), first difference at byte -1
    BENCH FAIL: 195 errors

With the RTL patch the run passes, on the RTL, on the patched synthesized
netlist and on the final netlist, from three random starts and from all
ones (the sign-off command's bench and gatesim checks below), and so do the
eleven runs that the testbench kept. ``make sim-fails-tag-kept`` shows the
run failing on a copy of the patched RTL whose new frame keeps the last
frame's tag bits.

2 Cones and frozen figures
==========================

``scripts/eco_cones.py`` compared the patched synthesis with the layout's
own netlist of 7_1_eco_forwarded and gave the lines below
(``reports/7_2_eco_cones.txt``).

::

    eco cones: changed sinks 24, added 30, removed 0
    eco cones: gates to add 205, start nets reused 177
    eco cones: start nets of equal random values equal on every input 177, other support 35
    eco cones: start cells 223434, changed design gates 66651

The 30 added registers are the tag compares of stage 2
(``s2_outer_hit``, ``s2_inner_hit``), the tag bits of stage 3
(``outer_tag``, ``inner_tag``) and the limit register ``s3_limit``. The 24
changed registers are the error and counter bits of the stage 4 window
(``window[0..3][69..71]``) and of the row (``row_kind``,
``row_marker[6,13,20,27]``). The estimate from the patched synthesis is
therefore 235 cells, and the goal allows twice that. The sign-off
command's frozen check (ports, pins, pin order, outline, placement and
clock tree kept, with the 81 removed gates and the 30 added registers
excepted) gave the figures in the table below.

=================== ======= ==========
Figure              Value   Goal
=================== ======= ==========
Cells added         251     470 at most
Cells removed       81      n/a
Cells resized       0       n/a
Cells moved         0       0 at most
Nets rerouted       687     n/a
=================== ======= ==========

The 251 added cells are the 205 gates, the 30 registers and one scan
output buffer on each of the 16 chains. The stage also removed 385 fill
cells where the new cells stand and added 287 to fill the rest of those
runs and the sites of the removed gates, which the command does not count.
The new flops joined the chain ends, which gave lengths of 1,011 and 1,012.
The two delay buffers that release 1.1 left behind its retap stay, with
the reason given in the README.

3 Boundary
==========

The fabric port slacks at the pin are given in the table below in ps, as
r27 / r29. They moved by 0.3 ps at most.

====== ============= ============= ============= ============= ============
Corner Output hold   Input hold    Output setup  Input setup   Shift hold
====== ============= ============= ============= ============= ============
SS     18.0 / 18.1   123.5 / 123.2 598.8 / 598.6 419.1 / 419.3 55.0 / 55.4
TT     17.1 / 17.3   68.1 / 67.9   680.4 / 680.2 571.8 / 572.0 25.4 / 25.2
FF     17.8 / 17.9   33.8 / 33.6   721.2 / 721.0 654.7 / 654.9 6.8 / 6.6
====== ============= ============= ============= ============= ============

4 Worst paths
=============

The five worst paths of each mode over the three corners are listed below
from the run's timing reports, with slack in ps, corner, check, endpoint
and start point, followed by the worst endpoints of the receive pipeline's
stages 3 and 4 and of the registers that the ECO added or changed. The
tagged limit's worst endpoint, ``s3_limit[13]``, has 119.0 ps, and the
changed stage 4 bits 158.3 ps.

::

    func setup
         16.5 SS setup         u_tx_gearbox.row_select[11]$_DFF_P_/D <- u_tx_gearbox.read_index[0]$_DFFE_PP_/QN
         17.6 SS setup         u_tx_gearbox.row_select[13]$_DFF_P_/D <- u_tx_gearbox.read_index[1]$_DFFE_PP_/QN
         17.7 SS setup         u_tx_gearbox.open_select[0]$_DFF_P_/D <- u_tx_gearbox.read_index[0]$_DFFE_PP_/QN
         18.4 SS setup         u_tx_gearbox.row_select[21]$_DFF_P_/D <- u_tx_gearbox.read_index[0]$_DFFE_PP_/QN
         18.4 SS setup         u_tx_gearbox.row_select[29]$_DFF_P_/D <- u_tx_gearbox.read_index[0]$_DFFE_PP_/QN
    func hold
         10.0 FF hold          u_tx_gearbox.open_data[0][22]$_DFF_P_/SI <- u_tx_gearbox.open_data[2][22]$_DFF_P_/QN
         11.0 FF hold          u_config.evaluate_read_data[3]$_DFF_P_/SI <- u_config.evaluate_read_data[0]$_DFF_P_/QN
         11.1 FF hold          u_tx_gearbox.entry_data[3][26]$_DFFE_PP_/SI <- u_tx_gearbox.entry_data[2][218]$_DFFE_PP_/QN
         11.2 FF hold          u_tx_gearbox.entry_data[0][473]$_DFFE_PP_/SI <- u_tx_gearbox.entry_data[3][345]$_DFFE_PP_/QN
         11.3 FF hold          u_config.gated_state[736]$_DFF_P_/SI <- u_config.port_event[12]$_DFF_P_/QN
    scan_shift setup and recovery
        827.4 SS recovery      u_reset_sync.u_sync_fab_reset.data_out$_DFF_PN0_/RESETN <- fab_rst_n
        827.4 SS recovery      u_reset_sync.u_sync_fab_reset.first_stage$_DFF_PN0_/RESETN <- fab_rst_n
        847.3 SS setup         u_reset_sync.u_sync_link_up.first_stage[3]$_DFF_P_/D <- pcs_link_up[3]
        850.2 SS setup         u_reset_sync.u_sync_link_up.first_stage[1]$_DFF_P_/D <- pcs_link_up[1]
        862.9 TT recovery      u_reset_sync.u_sync_fab_reset.data_out$_DFF_PN0_/RESETN <- fab_rst_n
    scan_shift hold
          6.6 FF output hold   fab_clk_out <- scan_clk
         10.0 FF hold          u_tx_gearbox.open_data[0][22]$_DFF_P_/SI <- u_tx_gearbox.open_data[2][22]$_DFF_P_/QN
         11.0 FF hold          u_config.evaluate_read_data[3]$_DFF_P_/SI <- u_config.evaluate_read_data[0]$_DFF_P_/QN
         11.1 FF hold          u_tx_gearbox.entry_data[3][26]$_DFFE_PP_/SI <- u_tx_gearbox.entry_data[2][218]$_DFFE_PP_/QN
         11.2 FF hold          u_tx_gearbox.entry_data[0][473]$_DFFE_PP_/SI <- u_tx_gearbox.entry_data[3][345]$_DFFE_PP_/QN
    func setup, receive stage 3 endpoints
         52.1 SS setup         u_rx_pipeline.s3_crc_match$_DFF_P_/D <- u_rx_pipeline.s2_port[0]$_DFF_P_/QN
        119.0 SS setup         u_rx_pipeline.s3_limit[13]$_DFF_P_/D <- u_rx_pipeline.s2_port[0]$_DFF_P_/QN
        125.4 SS setup         u_rx_pipeline.s3_length[13]$_DFF_P_/D <- u_rx_pipeline.s2_port[0]$_DFF_P_/QN
    func setup, receive stage 4 endpoints
         90.9 SS setup         u_rx_pipeline.window[0][10]$_DFFE_PP_/D <- u_rx_pipeline.window_waiting[2]$_DFFE_PP_/QN
         91.2 SS setup         u_rx_pipeline.window[0][30]$_DFFE_PP_/D <- u_rx_pipeline.window_waiting[2]$_DFFE_PP_/QN
         91.5 SS setup         u_rx_pipeline.window[0][44]$_DFFE_PP_/D <- u_rx_pipeline.window_waiting[2]$_DFFE_PP_/QN
    func setup, changed stage 4 registers
        158.3 SS setup         u_rx_pipeline.window[2][70]$_DFFE_PP_/D <- u_rx_pipeline.window_waiting[2]$_DFFE_PP_/QN
        162.0 SS setup         u_rx_pipeline.window[3][70]$_DFFE_PP_/D <- u_rx_pipeline.window_waiting[2]$_DFFE_PP_/QN
        162.6 SS setup         u_rx_pipeline.window[0][70]$_DFFE_PP_/D <- u_rx_pipeline.window_waiting[2]$_DFFE_PP_/QN
    func hold, added and changed registers
         21.6 FF hold          u_rx_pipeline.row_kind[0]$_DFF_P_/SI <- u_rx_pipeline.row_kind[3]$_DFF_P_/QN
         22.1 FF hold          u_rx_pipeline.row_kind[7]$_DFF_P_/SI <- u_rx_pipeline.row_valid$_DFF_P_/QN
         22.7 FF hold          u_rx_pipeline.row_marker[6]$_DFF_P_/SI <- u_rx_pipeline.row_marker[4]$_DFF_P_/QN

5 Sign-off
==========

A clean checkout of 26aaf1d with an empty home folder ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in 35 minutes, with SIGNOFF PASS and
every own check passing, and renewed runs/signoff.csv (e0f5a1b). A clean
checkout of eb26c7f then ran ``SIGNOFF_FLAGS=--release`` in 34 minutes.
The release run gave the lines below (excerpt of ``reports/signoff.txt``
and ``reports/own_checks.txt``).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 173 s
    PASS  crossings    7 of 7 items passed, 191 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  frozen       7 of 7 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 237 s
    PASS  electrical   13 of 13 items passed, 238 s
    PASS  slack        42 of 42 items passed, 247 s
    PASS  corners      11 of 11 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  macros       7 of 7 items passed, 398 s
    PASS  bench        16 of 16 items passed, 655 s
    PASS  routing      6 of 6 items passed, 869 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  power        3 of 3 items passed, 887 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  rtl          7 of 7 items passed, 1342 s
    PASS  exceptions   3 of 3 items passed, 1565 s
    PASS  clocks       13 of 13 items passed, 1565 s
    PASS  constrained  19 of 19 items passed, 1566 s
    PASS  sdc          21 of 21 items passed, 1567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nisyros_mac: 31 passed; not applicable: antenna, levels, faults
    PASS release-start
    PASS release-start-fails
    PASS clock-checks
    PASS check-outline
    PASS check-slvt
    PASS idle-power
    PASS power-groups
    PASS reset-xcheck-netlist
    PASS scan-shift
    PASS views-readback
    PASS views-route

Every figure of sections 2 to 4 and of the table below came out the same in
the record run and the release run, and of the views only the GDS digest
differs between them. The run is compared with r27 in the table below.

==================================== ============== ============== ============
Figure                               r27            r29            Limit
==================================== ============== ============== ============
Sign-off, release bars               PASS           PASS           PASS
Tagged frame of 1,522 bytes          error 1        good           good
Bench runs, RTL and netlists         11             12             12 at most
Setup, worst (SS)                    +16.5 ps       +16.5 ps       0 ps
Hold, worst (FF)                     +6.8 ps        +6.6 ps        0 ps
Fabric output hold at the pin, TT    +17.1 ps       +17.3 ps       0 ps
Insertion delay, core_clk / fab_clk  329.2 / 327.2  329.3 / 327.2  350 / 420
Skew, nominal                        20.6 ps        20.7 ps        80 ps
Gate arrivals against the plan       5.7 ps         5.7 ps         15 ps
Gate enables, least                  +176.1 ps      +176.1 ps      0 ps
Scan chain lengths                   1,009-1,010    1,011-1,012    within one
Idle power over line_rate            15.83%         15.80%         18%
Static drop, VDD / VSS               2.67%, 2.49%   2.67%, 2.49%   3%
Synthesized cells                    82,382         82,858         n/a
Placed cells                         95,335         95,505         n/a
Utilization                          51.62%         51.69%         52% +- 2%
Coverage, lines and branches         97.9%, 95.4%   98.2%, 95.7%   90%
Mutants, all and control             30/30, 16/20   30/30, 15/20   26/30, 14/20
Views read back, largest residual    16.0 ps        16.1 ps        18.8 ps
Abstract routed from outside         0 violations   0 violations   none
==================================== ============== ============== ============

The views of the run, from its ``manifest.txt``, are listed below with
size in bytes and SHA-256 digest.

::

       137442670  9d709f6e9bf11c5059c8aa24445ada22187308f668089154764798d09be79c73  nisyros_mac.gds
          296545  498ebc913230f7ac2719cb35d6584fa59dd6f5c315d8fa7dfa11cd803f3a0afb  nisyros_mac.lef
        12542508  d46410bd13e7e09aa89863dc7ea5275a6e178a24065f3a9f28cebbafe58ca4f3  nisyros_mac.v
        23781949  e3860913d10773642c622671acf770e911b3552bb86f45490423dc891d05d0e3  nisyros_mac.physical.v
         5049171  b225ae329871b6faaaa6d451e42e8080dd84c1807b8549b4d49c2a401546a874  nisyros_mac_SS.lib
         4891595  e8962d005c3ac04d875b112b83e0659fa4a4956566bc7a52794d1f2cde10cd0a  nisyros_mac_TT.lib
         4864980  73d5c12a3f2bb1325573c0bc87270e1b025329db0dc7ce46ad98abd73a4df7a0  nisyros_mac_FF.lib
       123508607  d495778c85dae17e8b04d812813ec8da744039b1724aaa4ce3bef22fd1846b43  nisyros_mac_SS.spef
       123508602  b5a5f38219ae2c89a7d672bdfa2f405617db199f0052b287e7a07dbc31d19222  nisyros_mac_TT.spef
       123508643  9f145f43f2fba0f877dffa1672962ac0cda58c7a268998f6c2a7eef5281c660a  nisyros_mac_FF.spef
          636617  db9562a3fa0e285ee1e8ac88022b865b21cfa72846d620dc1bd9a07244a64dfc  nisyros_mac_func.sdc
          819127  8b2af21152c4d8f2514bb08445bafee65abbfce33decd4f24b00c79642b057be  nisyros_mac_scan_shift.sdc
             197  e34dfea52e3cb75d84c561fbe4bd0e982c4fd53bd86fcb7a24a70489ae533732  nisyros_mac_SS.references
             197  36b59f6ac5fa73a1258e5bf35b201c1595e68da428eeb43deae74ac2f31838fc  nisyros_mac_TT.references
             197  0f3d32ff51b53e92dc4900e72d2a181915ce886538eaa8d39f52d5dd8b75ab78  nisyros_mac_FF.references

6 Failed and not checked
========================

The first sign-off of the stage failed LVS, equivalence and the netlist
runs, as r28 records. Control mutant 105, which the command classed as
equivalent in r27, survived in r28 and in both runs here. It holds at 1 an assignment
that already runs in every cycle out of reset, and no input can show it.
No mutant of the command's sample falls in the new logic. A ``MAX_FRAME``
write during a tagged frame and a fabric reset in the middle of one are not
run. The ECO's timing in its own session is at SS only, and every corner is
judged by the sign-off command. The full build of this commit does not
include the tagged length patch.
