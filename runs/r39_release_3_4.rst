#####################################################################
r39 Release 3.4: marker reads for ports with runs of slots
#####################################################################

Release 3.3 cut a transmit frame as an underrun while the rest of the frame
was in the FIFO, where a port with a run of calendar slots met a second
port whose first frame had just reached the FIFO. Release 3.4 mends the
marker read arbitration of the transmit pipeline, adds a transmit run that
fails on release 3.3's RTL, and is laid out anew from RTL with one more
routed repair round. The sign-off command passed on the record run. The
power group window stays open, as in release 3.3.

1 Fault and mend
================

The pipeline granted each marker row to the port with the least slack,
its rows queued or in flight less its slots in this cycle and the next
seven. A word takes four segments in queue order, across row boundaries,
so a port whose frame began inside a row held one row less than its slack
showed. With port 0 on slots 0 to 7 and port 1 on slots 8 to 15, port 0 sat
at a slack of 0 through its run while port 1 sat at -1, so port 1 took
every marker read until port 0's queue ran dry and its frame was ended with
/E/ /T/. Rows that the row rule closes with fewer than four segments
overstated a port in the same way.

The lookahead now keeps a mask of each port's slots, and a counter keeps
its marker rows in flight. A port runs short at the first of its slots
that its queued segments, plus four for each row in flight, cannot fill at
four a slot, and the read goes to the port that runs short soonest. Ports
that run short at the same slot, or not at all, take turns
(specification section 3.2).

The new run ``tx_slot_runs`` gives port 0 the first 8 to 12 slots and port
1 the rest, with 64-row regions and frames of 1 to 1,500 data bytes, and
rounds in which port 1's first row reaches the FIFO while port 0 sends. Its
first errors on release 3.3's RTL (ba9354e) at seed 1 were::

    cycle 24796: ERROR pcs tx port 0: frame 802 (1134 bytes) cut with /E/ after 272 bytes, although the row of its segment 34 was complete 62 cycles before
    cycle 27149: ERROR pcs tx port 0: frame 864 (1222 bytes) cut with /E/ after 1104 bytes, although the row of its segment 138 was complete 93 cycles before

The errors of the run at window depth 6 are given in the table below by
seed and by the slots of port 0 and port 1.

========== ====== ====== ====== ====== ====== ====== ============
RTL        Seed   8/8    9/7    10/6   11/5   12/4   Errors
========== ====== ====== ====== ====== ====== ====== ============
3.3        1      1      4      4      5      9      23
3.3        2      1      2      6      5      7      21
3.3        3      2      3      8      6      7      26
3.3        4      1      4      6      9      4      24
3.3        5      3      3      3      9      8      26
3.3        6      2      6      4      8      5      25
3.3        7      1      5      5      5      1      17
3.3        8      1      4      5      1      6      17
3.4        1 to 8 0      0      0      0      0      0
========== ====== ====== ====== ====== ====== ====== ============

At depth 12 release 3.3's RTL failed at seed 1 too, and release 3.4's
passed. On release 3.4's RTL, ``tx_read_calendars`` and ``tx_read_rate``
passed at seeds 1 to 8, and all 15 transmit runs and the 12 runs of the
sign-off bench at seed 1. ``make sim-tx-fails`` runs the new run on
ba9354e, where it must fail, and passed in the record run.

2 Layout
========

The whole flow from synthesis to the routed block took 4 min 26 s at 8
threads on this machine. ``signoff run --only slack,electrical`` on the
first layout of the new RTL failed::

    fail setup/func/SS: -0.010154 ns (at least 0), u_rx_pipeline.row_marker[9]$_DFF_P_/QN to u_rx_fifo.room[1]$_DFF_P_/D; 1 of 33679 endpoints miss, by 0.01015 ns in all

The layout tool read that path at +13.7 ps after the func setup round
(6_1_eco) and at -16.2 ps on the final database. The func hold round at FF
(6_2_eco_hold) had put a BUFx2 (``hold17913``, 33.7 ps at SS) on the
register's data pin, for a short path from ``u_config.cfg_region_size``. A
round at FF loads only FF, so it cannot see that the path is late at SS.
A last round, 6_5_eco_setup, now takes func setup at SS on the last scan
round's database and is the final stage. On that layout it repaired the
path (-15.9 to +5.6 ps in the layout tool) at no change of area, and the
command's slack and electrical checks passed with +11.6 ps of setup and
+3.4 ps of hold. The RTL then lost a guard on the in-flight count that no
input can reach, and the layout of the final RTL read +12.3 ps and +7.3 ps.

3 Record run
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
1353240 with an empty home folder took 140 min, partly beside CI and a
second bench run, and gave::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed but ``power-groups``, whose window is that of
release 3.3::

    workload_ns                9958.603  10169.387    -2.1%      2%  FAIL
    POWER GROUPS FAIL: 1 figures apart

The figures that moved against release 3.3 (r38) are given in the table
below.

==================================== ================= ================= =================
Figure                               r38               r39               Limit
==================================== ================= ================= =================
Utilization, routed                  52.65%            52.93%            52% +- 1%
Cells and taps                       14,878.9 um2      14,970.2 um2
Synthesized cells                    85,545            85,272
Placed cells without spares          96,748            97,412            estimate
Setup, func, SS                      +13.1 ps          +12.3 ps          met
Setup, func, TT and FF               +276.6, +315.9 ps +257.3, +319.6 ps met
Hold, least                          +8.7 ps (FF)      +7.3 ps (FF)      met
Fabric input setup at the pin, SS    +5.6 ps           +4.7 ps           met
Fabric output hold at the pin, FF    +13.2 ps          +14.4 ps          met
Scan shift hold of ``fab_clk_out``   +17.0 ps          +16.2 ps          met
Insertion delay, core_clk, fab_clk   335.9, 329.7 ps   324.5, 328.0 ps   350, 420 ps
Skew                                 22.7 ps           27.0 ps           80 ps
Gate arrivals, largest change        6.1 ps            5.8 ps            15 ps
Gate enables, least slack            +180.4 ps         +113.2 ps         met
Static drop, VDD and VSS             2.80%, 2.49%      2.76%, 2.49%      3%
Idle power over line_rate            16.94%            17.30%            18%
Power of the workload at TT          131.5 mW          131.7 mW
Wire length                          701,533 um        699,225 um
Spares reach, largest                33.7 um           36.9 um           40 um
View read-back, largest residual     5.8 ps            7.9 ps            18.8 ps
Mutants, main and control            27/30, 15/20      28/30, 14/20      26/30, 14/20
==================================== ================= ================= =================

In the layout tool's logs the func hold round at FF added 89 um2 of
design area, the scan shift round at FF 11 um2 and the last setup round
none, and the arbitration adds 24
flops. Release 3.3's stage logs were not kept on this machine, so the
growth was not split further. The command's mutant draw changed with the RTL. The two
marker mutants that release 3.3 left (1 and 27, ties between ports) are
gone. The new survivor 29 sticks bit 1 of the sum 7 + taken in the arrival
write of port 3's marker queue (entry 7, slot 2), which only a queue of 6
to 9 entries with a row arriving in a word of one or two segments shows,
and no sign-off run made that case. Commit 7086302 ends the random run
with port 3 alone at 200GbE on short frames through a sparse fabric. The
run fails on a copy of the RTL with that change at seeds 1 to 12, and CI
on 7086302 gave 29 of 30. The new control survivor 106 cannot differ at
any port or register (README, open items).

4 Not checked
=============

One layout of the final RTL was built, since the layout repeats exactly at
a fixed thread count. The first layout's RTL differed from the final one
by the unreachable guard alone, and its sign-off slack was read, not its
whole sign-off. CI (``.ci/run``) ran on 1353240 beside the record run and
passed in 79 min 46 s, and on 7086302 beside the release run and passed in
95 min 1 s, so neither time is that of a run alone. The record and release
runs did not run the longer random run of 7086302, which CI ran in its
bench, mutant and coverage checks.

5 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
9046859, which holds the record, with an empty home folder, took 145 min
to its verdict, mostly beside CI on 7086302, and gave::

    SIGNOFF PASS nisyros_mac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its views' manifest is kept as runs/r39_manifest.txt. Its routed DEF has
the record run's checksum, and its views have the record run's digests but
for the GDS, whose digest differs between the two runs; the GDS was not
compared beyond its digest. Every own check passed but ``power-groups``,
as in the record run, and the whole run took 153 min.
