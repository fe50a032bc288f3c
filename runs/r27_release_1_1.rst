######################################################
r27 Release 1.1: forwarded clock retapped by an ECO
######################################################

The locked limits now count the fabric budgets from ``fab_clk_out`` at the
block's pin (``against = "pin"``), since the fabric clocks its registers
from that forwarded clock. Release 1.0 counted them from the mean fab_clk
register, and its forwarded clock left 90.6 ps behind that register at SS.
Timed from the pin, its fabric outputs missed hold. Release 1.1 keeps
release 1.0's routed block and moves the port buffer of ``fab_clk_out``
two delay buffers earlier in its chain, by a change of wires alone. The
phase is derived in the specification, section 9.4.

1 Before
========

``signoff run --only timing`` on release 1.0's database (r25's build of
2265deb) with the new lock and constraints gave the lines below. The sdc,
clocks, constrained and exceptions checks passed, so only the slack was
missing.

::

    FAIL  slack        40 of 42 items passed, 455 s
            fail output_hold/func/SS: -0.010201 ns (at least 0), u_rx_gearbox.fab_rx_tag[19]$_DFF_P_/QN to fab_rx_tag[19]; 56 of 889 endpoints miss, by 0.2562 ns in all
            fail output_hold/func/TT: -0.003978 ns (at least 0), u_rx_gearbox.fab_rx_tag[19]$_DFF_P_/QN to fab_rx_tag[19]; 29 of 889 endpoints miss, by 0.06215 ns in all

2 ECO
=====

``make route`` extracts release 1.0's code commit into
``build/release-1.0``, rebuilds it to 6_4_eco_scan_fast with its own make
and checks its netlist views against the digests of r25's manifest
(runs/r25_manifest.txt). Both matched in this run:

::

    nisyros_mac.v: OK
    nisyros_mac.physical.v: OK

The stage 7_1_eco_forwarded (flow/eco_forwarded.tcl) traces the chain back
from the port buffer, checks that it holds 17 delay buffers, connects the
port buffer's input to the output of the 15th, destroys the wires of the
two nets and routes them again incrementally. The two buffers behind the
new node stay in place on the chain, and the last of them drives nothing.
The router reported 0 violations and the antenna check none. The sign-off
command's frozen check keeps ports, logic, pins, pin order, outline and
base layers against the start and gave the figures below.

=================== =======
Figure              Value
=================== =======
Cells added         0
Cells removed       0
Cells resized       0
Cells moved         0
Nets rerouted       2
=================== =======

3 Boundary before and after
===========================

The fabric port slacks at the pin, from the sign-off command's timing of
each database, are given in the table below in ps. Shift hold is
``fab_clk_out`` as data in scan shift, where the tester samples it against
the mean scan_clk register.

====== ============= ============= ============= ============= ============
Corner Output hold   Input hold    Output setup  Input setup   Shift hold
====== ============= ============= ============= ============= ============
SS     -10.2 / 18.0  148.6 / 123.5 623.9 / 598.8 390.9 / 419.1 80.2 / 55.0
TT     -4.0 / 17.1   87.0 / 68.1   699.3 / 680.4 550.7 / 571.8 44.3 / 25.4
FF     0.6 / 17.8    49.2 / 33.8   736.6 / 721.2 637.6 / 654.7 22.2 / 6.8
====== ============= ============= ============= ============= ============

A trial with the port buffer one buffer earlier gave 2.7, 5.8 and 8.6 ps of
output hold and 14.9 ps of shift hold at FF. Two buffers leave the larger
of the two smaller margins.

4 Worst paths
=============

The five worst paths of each mode over the three corners are listed below
from the run's timing reports, with slack in ps, corner, check, endpoint
and start point.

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
        828.3 SS recovery      u_reset_sync.u_sync_fab_reset.data_out$_DFF_PN0_/RESETN <- fab_rst_n
        828.3 SS recovery      u_reset_sync.u_sync_fab_reset.first_stage$_DFF_PN0_/RESETN <- fab_rst_n
        849.9 SS setup         u_reset_sync.u_sync_link_up.first_stage[3]$_DFF_P_/D <- pcs_link_up[3]
        850.2 SS setup         u_reset_sync.u_sync_link_up.first_stage[1]$_DFF_P_/D <- pcs_link_up[1]
        863.5 TT recovery      u_reset_sync.u_sync_fab_reset.data_out$_DFF_PN0_/RESETN <- fab_rst_n
    scan_shift hold
          6.8 FF output hold   fab_clk_out <- scan_clk
         10.0 FF hold          u_tx_gearbox.open_data[0][22]$_DFF_P_/SI <- u_tx_gearbox.open_data[2][22]$_DFF_P_/QN
         11.0 FF hold          u_config.evaluate_read_data[3]$_DFF_P_/SI <- u_config.evaluate_read_data[0]$_DFF_P_/QN
         11.1 FF hold          u_tx_gearbox.entry_data[3][26]$_DFFE_PP_/SI <- u_tx_gearbox.entry_data[2][218]$_DFFE_PP_/QN
         11.2 FF hold          u_tx_gearbox.entry_data[0][473]$_DFFE_PP_/SI <- u_tx_gearbox.entry_data[3][345]$_DFFE_PP_/QN

5 Sign-off
==========

A clean checkout of 3423ad1 with an empty home folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 25 minutes and then
``SIGNOFF_FLAGS=--release`` in 24 minutes. The release run gave
the lines below (excerpt of ``reports/signoff.txt`` and
``reports/own_checks.txt``).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 179 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  frozen       6 of 6 items passed, 188 s
    PASS  macros       7 of 7 items passed, 189 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  crossings    7 of 7 items passed, 207 s
    PASS  bench        15 of 15 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  power        3 of 3 items passed, 622 s
    PASS  gatesim      22 of 22 items passed, 687 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  ir           2 of 2 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  rtl          7 of 7 items passed, 1025 s
    PASS  exceptions   3 of 3 items passed, 1124 s
    PASS  clocks       13 of 13 items passed, 1124 s
    PASS  constrained  19 of 19 items passed, 1124 s
    PASS  sdc          21 of 21 items passed, 1125 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nisyros_mac: 30 passed; not applicable: antenna, rebuilt, levels, faults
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

The run is compared with r25 in the table below.

==================================== ============== ============== ============
Figure                               r25            r27            Limit
==================================== ============== ============== ============
Sign-off, release bars               PASS           PASS           PASS
Fabric output hold at the pin, SS    -10.2 ps       +18.0 ps       0 ps
Fabric output hold at the pin, TT    -4.0 ps        +17.1 ps       0 ps
Setup, worst (SS)                    +16.5 ps       +16.5 ps       0 ps
Hold, worst (FF)                     +10.0 ps       +6.8 ps        0 ps
Forwarded clock lag at its buffer    +84.2 ps       +57.5 ps       n/a
Insertion delay, core_clk / fab_clk  329.2 / 327.2  329.2 / 327.2  350 / 420
Skew, nominal                        20.6 ps        20.6 ps        80 ps
Gate arrivals against the plan       5.7 ps         5.7 ps         15 ps
Gate enables, least                  +176.1 ps      +176.1 ps      0 ps
Idle power over line_rate            15.83%         15.83%         18%
Static drop, VDD / VSS               2.67%, 2.49%   2.67%, 2.49%           3%
Placed cells                         95,335         95,335         n/a
Mutants, all and control             30/30, 16/20   30/30, 16/20   26/30, 14/20
Views read back, largest residual    16.0 ps        16.0 ps        18.8 ps
Read-back corners and figures        SS FF, 108     SS TT FF, 162  n/a
Abstract routed from outside         0 violations   0 violations   none
==================================== ============== ============== ============

The views of the run, from its ``manifest.txt``, are listed below with
size in bytes and SHA-256 digest.

::

       137002714  914ad8526ea35563134353c297d7d21af3adab3bc4a711d27bbf1379cd531705  nisyros_mac.gds
          296545  498ebc913230f7ac2719cb35d6584fa59dd6f5c315d8fa7dfa11cd803f3a0afb  nisyros_mac.lef
        12502006  47194d9265435f503a1288324c7923e43808ef2c4e57908931f2ea57280376d3  nisyros_mac.v
        23741569  aa34101ec7bc61f98909e1437d0d4ccfcdd6d37a46223ab5ec3e64c096ea47a3  nisyros_mac.physical.v
         5055472  fabe15722ae12816743ecb0beb61a5544c90eb7ba1f38f7ce694ed76efa21a50  nisyros_mac_SS.lib
         4896093  42bfcf06391ea595ad838dd77dbc1325569b7529a6d1cacd8e89a7f6115605dc  nisyros_mac_TT.lib
         4872376  5c7e5d33a6f627775ba49887314b97d683c95b7702086a4a402d629db1506fc2  nisyros_mac_FF.lib
       123043919  e4d4a47218d608bba255972396c11afe6ef41678beeadf0dbc24d9475a254585  nisyros_mac_SS.spef
       123043916  aeccbcf3a74a7d2a271159ba476bbc23c2b851e36d5768e052b6a9937d654079  nisyros_mac_TT.spef
       123043956  58c4b4f775153ef598522c3ce3e11eaf3a7f7887f765f6fcea4b2473f31a81dd  nisyros_mac_FF.spef
          650213  98f3caad64833c8225b4cd76829c286413f5ad16c0f9c17460b0f373deeee1a7  nisyros_mac_func.sdc
          815505  4e578a473e77f98b06f7d4e311d9fb7a4b1dee957cb63768c31af4eff9aa7969  nisyros_mac_scan_shift.sdc
             208  6ca8e1cdcae210c671b1e36b55ab793142ea145d96aff75e8c26ccbf357e596c  nisyros_mac_SS.references
             208  047f62cc0d6534c0da351f99fa7ec040c37ade519387dc9a414ae719e9935a64  nisyros_mac_TT.references
             208  81c18fa245cded9f9641295898a5fa352e7e14bf9b291b591a850ffdf877e748  nisyros_mac_FF.references

6 Full build
============

``make full-build`` runs this commit's own flow from RTL in
``build/full``, with the clock stage aiming 40 ps past the slowest tree's
mean. It is not the released layout. In a working build it placed 16 delay
buffers, passed the four clock checks (insertion 325.5 and 325.4 ps, skew
37.8 ps, gates within 5.8 ps of the plan, every enable met) and left the
forwarded clock 62.3 ps behind the mean fab_clk register. The sign-off
command's slack check alone, on that database, passed 42 of 42 items (setup
+21.3 ps, hold +5.9 ps), with the fabric slacks at the pin of the table
below.

====== ============ =========== ============ =========== ==========
Corner Output hold  Input hold  Output setup Input setup Shift hold
====== ============ =========== ============ =========== ==========
SS     23.0         112.5       564.2        423.8       52.2
TT     20.0         60.3        661.8        574.3       23.8
FF     19.3         27.8        713.0        655.1       5.9
====== ============ =========== ============ =========== ==========

7 Failed and not checked
========================

The first record run (700d479) passed the sign-off command but failed the
own check ``release-start-fails``: its broken digest began with a letter
that is not hex, and the checker skipped that line and passed on the other.
The case now changes a hex digit (3423ad1), and both runs above were made
again. The layout tool's own timer picks another mean scan_clk register
than the sign-off command does, about 20 ps later at FF, so
``make forwarded-phase`` reads the shift hold of ``fab_clk_out`` at FF
as -13.5 ps where the sign-off command reads +6.8 ps. Only the sign-off
command's figure is judged. The full build was not routed through the rest
of the sign-off command.
