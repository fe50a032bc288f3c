##############################################################
r33 Release 2.1: deficit register clock leaves and skew trials
##############################################################

Release 2.1 (r32) missed setup at SS on the deficit registers of ports 0 to
2 by up to 50.0 ps. This run tried the one lever that r32 left untried, a
later clock edge at those registers, and took the part of it that needs
no spare cell: port 0's deficit registers now hang from the leaf of port
0's unread-row count (7f94e56). The worst setup slack at SS goes from
-50.0 to -42.0 ps, on port 1, which the change does not reach, and the
item stays open.

Clean checkouts with an empty home folder ran ``make signoff THREADS=8``
with ``SIGNOFF_FLAGS=--record`` at 7f94e56 (105 min), which renewed
runs/signoff.csv (34a38c6), and with ``SIGNOFF_FLAGS=--release`` at
34a38c6 (91 min). The record run gave::

    SIGNOFF OPEN nisyros_mac (not signed off): 27 passed; open: equiv, slack;
        not applicable: antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.042031 ns (at least 0), u_tx_pipeline.unread_size[1][23]$_DFFE_PP_/QN
        to u_tx_pipeline.deficit[1][0]$_DFFE_PP_/D; 7 of 33101 endpoints miss, by 0.1587 ns in all
    PASS release-start ... PASS power-sources-fails   (26 of 26 project checks)

The release run gave::

    SIGNOFF FAIL nisyros_mac (not signed off): 28 passed; failed: equiv, slack;
        not applicable: antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed
    PASS release-start ... PASS power-sources-fails   (26 of 26 project checks)

The release bars take no open item, so the two listed items fail there.
Its record check passed, every figure equal to the record run's, and
every view has the record run's digest but the GDS (runs/r33_manifest.txt).
The abstract (LEF) is the same file as releases 1.2, 2.0 and r32's.

1 Paths read
============

The layout tool timed the r32 database at SS with its extracted wires. The
deficit registers of each port, the leaves that clock them and the worst
setup slack of the registers that launch into them are given in the table
below, in ps.

================= ========================== ==============================================
Registers         Leaf (trunk tap)           Worst launches and their leaves
================= ========================== ==============================================
Port 0, bit 0     leaf 28 (receive west)     unread_rows[0][*] -41.0, leaf 30 (receive west)
Port 0, bits 1, 2 leaf 14 (transmit west)    unread_rows[0][*] -62.1, leaf 30 (receive west)
Port 1, bits 0, 1 leaf 25 (receive west)     unread_size[1][*] -48.1, leaf 25
Port 1, bit 2     leaf 27 (receive west)     unread_size[1][*] -19.1, leaf 25
Port 2            leaf 27 (receive west)     unread_rows[2][*] -25.7, leaf 25
Port 3            leaf 27 (receive west)     met, +1.6
================= ========================== ==============================================

Port 0's bit 1 and bit 0 see the same launch registers through the same
kind of logic and differ by 21 ps, which is the pessimism removed on the
common clock path: it ends at the west trunk buffer for a capture on the
transmit tap and at the receive tap's third-level buffer for one on the
receive tap.

2 Trials
========

Each trial edited the r32 routed database in a scratch session, rerouted
the touched nets incrementally and timed the result with the layout tool
at SS. Worst setup slack per port (ps) and the other limits that each trial
met or missed are given in the table below.

======================================== =============================== ==========================================
Trial                                    Ports 0, 1, 2, 3                Other limits
======================================== =============================== ==========================================
r32 as built                             -62.1, -48.1, -25.7, +1.6       met
Spare BUFx2 from leaf 28, all 12         +28.4, +16.7, +45.4, +80.8      worst hold -44.7 ps at SS; insertion
registers                                                                not measured
Spare BUFx2 from leaf 28, the 4 worst    -23.3, -6.7, -25.5, +1.4        core_clk insertion 362.6 ps, limit 350
Spare BUFx2 and OR2 one level higher,    -31.1, -42.7, -28.2, +1.2       insertion 336.7 ps; spare reach 57.2 um,
ports 0 and 1                                                            limit 40
The same with port 2 on the BUFx2        -14.5, -42.7, +1.3, +0.2        insertion 338.8 ps; spare reach 57.2 um
Port 0's bits 1, 2 to leaf 28            -40.6, -48.1, -25.7, +0.6       met
Port 0 to leaf 30, port 2 to leaf 25     -37.1, -48.2, -28.2, +0.8       met
Port 0 to leaf 30, port 1's bit 2 to 25  -37.1, -47.9, -27.4, +1.6       met
Port 0 to leaf 30 (the stage, 7f94e56)   -37.5, -46.7, -26.3, +3.9       met
======================================== =============================== ==========================================

The spare buffer drives a 0.6 fF clock pin per register over up to 20 um of
wire, and its delay (about 55 ps for four registers, 65 ps for twelve)
overshoots the 350 ps insertion limit from any leaf, since every leaf under
the west taps arrives at 300 to 313 ps. Fed from a leaf's parent net it
stays under the limit, but the only BUFx2 and OR2 within 10 um of the
deficit registers are also the only ones of their types within 40 um of
some pipeline registers, so ``make check-spares`` failed. Moving port 1's
bit 2 or port 2's registers onto their counts' leaves slowed the leaves
that they joined and cost port 2 up to 2.5 ps. The sign-off command's
timing of the row with port 1's bit 2 moved (``--only
slack,clocks,electrical``) gave that register +5.5 ps and port 2 -16.2 ps
against -2.3 and -10.8 ps in r32, 6 endpoints and -169.0 ps in all, so
only port 0 is moved.

3 The change
============

flow/eco_gap.tcl now moves the clock pins of any port whose three deficit
registers hang from more than one trunk tap onto the leaf of that port's
``unread_rows[port][0]``, after checking that both trace to the same clock
gate (here the free-running ``core_clk``). Only port 0 qualifies. The stage
log gives::

    gap eco: u_tx_pipeline.deficit\[0\]\[0\]$_DFFE_PP_ to clknet_leaf_30_clock_leaf_net_rx_west
    gap eco: u_tx_pipeline.deficit\[0\]\[1\]$_DFFE_PP_ to clknet_leaf_30_clock_leaf_net_rx_west
    gap eco: u_tx_pipeline.deficit\[0\]\[2\]$_DFFE_PP_ to clknet_leaf_30_clock_leaf_net_rx_west
    gap eco: deficit clock pins moved 3
    gap eco: nets rerouted 131

No cell is added or taken, and the three leaf nets are rerouted with the
rest of the change's nets. The frozen check's figures are::

    cells_added 56, cells_removed 56, cells_resized 0, cells_moved 0, nets_rerouted 138

The 56 added and removed are the used spares under their new names, as in
r32, and the router moved 7 neighbouring nets besides the 131 that the
stage touched. ``make check-spares`` passes with 904 unused spares and the
same reach (39.2 um), and ``make clock-checks`` gives::

    insertion delay: PASS latest derated arrival from the core_clk source: core_clk 322.4 ps, fab_clk 321.9 ps
    clock skew: PASS largest nominal latency difference 27.0 ps against 80 ps over 627998 pairs
    gate arrivals: PASS 11 gates, largest change from the plan 6.3 ps against 15 ps
    gate enables: PASS 11 enables, 3 exceptions in nisyros_mac_func.sdc

4 Before and after
==================

The figures that moved are set against r32 in the table below. Every
figure not listed is within 0.2 ps of r32 or equal to it.

================================== ================= ================= =========
Figure                             r32               r33               Limit
================================== ================= ================= =========
Setup, func, SS                    -50.0 ps          -42.0 ps          met
Endpoints that miss, total         8, -194.9 ps      7, -158.7 ps      0
Deficit registers, port 0          -50.0 ps          -27.2 ps          met
Deficit registers, port 1          -43.2 ps          -42.0 ps          met
Deficit registers, port 2          -10.8 ps          -11.3 ps          met
Setup, func, TT and FF             +245.4, +319.4 ps +259.7, +319.3 ps met
Hold, every mode and corner        +10.2 ps FF       +3.0 ps FF        met
Scan shift hold of ``fab_clk_out`` +17.9 ps FF       +17.8 ps FF       met
Fabric input hold from the pin, FF +58.2 ps          +58.1 ps          met
Skew, register pairs               27.8 ps           27.0 ps           80 ps
Least gate enable slack            +129.6 ps         +126.8 ps         met
Nets rerouted                      135               138               n/a
Wire length                        694,310 um        694,323 um        n/a
Abstract (LEF) digest              498ebc91...       498ebc91...       unchanged
================================== ================= ================= =========

The worst hold now lies on the scan path into ``deficit[0][2]``, whose
previous flop on its chain, ``u_tx_pipeline.word_a[12]``, stays on the
transmit tap's leaf 14: the moved register's capture clock shares less of
its path with that launch, so pessimism removal credits less. It holds by
3.0 ps at FF, with the 8 ps hold uncertainty already taken.

5 Worst paths
=============

The five worst setup paths at SS and the five worst hold paths, from the
record run's timing reports, with slack in ps::

    func setup
        -42.0 SS setup     u_tx_pipeline.deficit[1][0]$_DFFE_PP_/D <- u_tx_pipeline.unread_size[1][23]$_DFFE_PP_/QN
        -41.5 SS setup     u_tx_pipeline.deficit[1][1]$_DFFE_PP_/D <- u_tx_pipeline.unread_size[1][23]$_DFFE_PP_/QN
        -27.2 SS setup     u_tx_pipeline.deficit[0][0]$_DFFE_PP_/D <- u_tx_pipeline.unread_rows[0][1]$_DFF_P_/QN
        -26.0 SS setup     u_tx_pipeline.deficit[0][1]$_DFFE_PP_/D <- u_tx_pipeline.unread_rows[0][1]$_DFF_P_/QN
        -11.3 SS setup     u_tx_pipeline.deficit[2][0]$_DFFE_PP_/D <- u_tx_pipeline.unread_rows[2][1]$_DFF_P_/QN
    func hold, and the same in scan_shift
          3.0 FF hold      u_tx_pipeline.deficit[0][2]$_DFFE_PP_/SI <- u_tx_pipeline.word_a[12]$_DFF_P_/QN
         10.0 FF hold      u_config.gated_state[137]$_DFF_P_/SI <- u_config.gated_state[715]$_DFF_P_/QN
         10.4 FF hold      u_config.answer_data[6]$_DFF_P_/SI <- u_config.evaluate_read_data[14]$_DFF_P_/QN
         10.9 FF hold      u_config.evaluate_read_data[9]$_DFF_P_/SI <- u_config.gated_state[455]$_DFF_P_/QN
         11.2 FF hold      u_config.gated_state[1551]$_DFFE_PP_/SI <- u_config.gated_state[1519]$_DFFE_PP_/QN

The setup paths of scan_shift and its recovery checks are those of r32
(830.4 ps and more).

6 Failed and not checked
========================

Setup at SS stays open on 7 endpoints and the command's equivalence check
still leaves the same six CRC registers undecided (the retry of this
record run, with the same command version 1.6d). The trials of section 2
were timed by the layout tool only, in scratch sessions, and none of them
but the last was run through the sign-off command; the spare buffer trials
were not checked for clock-pin slew. The register file has a typical view
only, so every figure that involves it is an estimate.
