#####################################################################
r36 Release 3.1: shared transmit rows, one layout from RTL
#####################################################################

Release 3.0 began a FIFO row at every transmit frame start, so one 200GbE
port read more rows than it sent words where a frame's last row held one
segment, and stayed below 31.9 bytes a cycle at 18 of 83 sizes. Release 3.1
lets a start that follows an end of its port in the same fabric transfer
join that end's row, in regions of more than 16 rows (design review section
9). A stress run of four ports under six calendars, written apart from the
RTL, also found that a fabric keeping release 3.0's room rule could
overflow a 32-row region with frames of 67 to 76 bytes; the room allowance
now counts the transfer sent on the stale room. A review of the change found
one more fault and one counting fault after an overflow, both mended. The
block was laid out anew from RTL on release 2.0's footprint, and the
sign-off command passed at the release bars. One item of the project's own
stays open: the utilization.

1 Tests before and after
========================

``make sim-tx-fails`` runs each transmit run on RTL that had the fault it
tests, and every one fails (first lines)::

    4ac40e9 tx_cut            ERROR pcs tx port 0 stops: the frame cut by a region overflow did not leave after the frame before it within 300 cycles
    4ac40e9 tx_read_rate      ERROR pcs tx port 0: frame 454 (1398 bytes) cut with /E/ after 1088 bytes, although the row of its segment 136 was complete 441 cycles before
    4ac40e9 tx_sizes          ERROR tx throughput of 29.387 bytes per cycle with 65-byte frames at 200GbE
    4ac40e9 tx_start_room     ERROR fab_tx_room[0] is 0 with an empty region of 16 rows
    4ac40e9 tx_room_16        ERROR fab_tx_room[0] is 0 with an empty region of 16 rows
    4ac40e9 tx_ready_reset    ERROR pcs tx port 0: word carries 1 starts and 2 ends
    4ac40e9 tx_gap_ready      ERROR pcs tx port 0: gap of 44 bytes after /T/ in lane 4 with deficit idle count 0, where XGMII_GAP 0 gives 12 with the next frame ready
    4ac40e9 tx_one_end        ERROR pcs tx port 0: gap of 8 bytes after /T/ in lane 0 with deficit idle count 0, where XGMII_GAP 0 gives 32 with the next frame ready
    4ac40e9 tx_no_start       ERROR fab_tx_room[0] is 0 while only segments without a start were sent
    178ce63 tx_read_calendars ERROR pcs tx port 0: frame 785 (122 bytes) cut with /E/ after 96 bytes, although the row of its segment 12 was complete 56 cycles before (seed 2)
    4effeac tx_shared_rest    ERROR pcs tx port 0: frame of 648 bytes (error 1) with no frame sent by the fabric

On 362ff31 the 12 main runs and the 11 transmit runs pass at seeds 1 to 5
(115 of 115), and on ca93f3a the 22 runs of that tree passed at seeds 1 to
8 (176 of 176). With release 3.0's
room allowance in the testbench, ``tx_read_calendars`` failed on release
3.0's RTL at seeds 1, 2, 4 and 6 of 6, where a 32-row region overflowed; with
the allowance that counts the stale-room transfer, it fails there at seed 2
alone, on a frame cut with its next row stored.

The throughput of one 200GbE port for back-to-back frames of one size, with
``pcs_tx_ready`` held at 1, is given in the table below (``make sim-tx``,
``FIGURE tx_size_*_200g``, seed 1). The least of the 83 sizes is 31.969
bytes a cycle, at 63 bytes.

========== ===================== ===========
Size       Release 3.0 (r35)     Release 3.1
========== ===================== ===========
65         29.737                32.031
97         30.304                32.023
105        32.021                32.021
129        30.644                32.018
134        31.782                32.012
1,514      32.008                32.008
========== ===================== ===========

The sign-off command's mutants of the new RTL first read 25 of 30, under
the bar of 85% (``signoff --only mutants`` on 9a5422b): mutant 27 counted a
row for a segment without a start in slot 4 of one port, and mutant 29 read
port 3's open row into port 1's room. Both sit on one port of the unrolled
loops, so the errors run now checks the room of a 16-row region on every
port, and the count became 27 of 30 (16 of 20 control).

2 Layout trials
===============

The trials that decided the layout are given in the table below, each on
a full build at 8 threads (``make route``, 3 to 4 min), with the
utilization of ``make check-outline`` and the setup at SS of the first ECO
round as the layout tool reads it.

=================================================== =============== =========== ===============================
Trial                                               Cells and taps  Utilization Outcome
=================================================== =============== =========== ===============================
Release 3.0's RTL, hold repair with delay cells     14,918.2 um2    52.77%      ECO resized a BUFx10 on a scan
in every stage                                                                  input into HB1xp67: 0.3318 ns of
                                                                                slew at SS (sign-off electrical)
The same, delay cells before routing only           14,949.8 um2    52.87%      Kept
Shared rows                                         15,178.7 um2    53.55%      +180.6 um2 at synthesis
Shared rows, room of the taken transfer, setup      15,292.5 um2    53.89%      -17.9 ps on fab_tx_room[1]: taken
margin of 0 ps                                                                  back, allowance changed instead
repair_timing -recover_power 100 after the tree     15,128.6 um2    53.40%      +17.9 ps only: not kept
Hold margin of 20 ps before routing                 15,228.6 um2    53.70%      Not kept
Routed repair with -recover                         n/a             n/a         The tool took the round back
Setup margin of 0 ps                                15,108.8 um2    53.34%      Kept: +31.6 ps by sign-off
=================================================== =============== =========== ===============================

Synthesis gave 14,948.4 um2 on release 3.0's RTL and 15,129.0 um2 with
the shared rows. Builds of parts of the change put about 87 um2 in the
gearbox's row count and row builder, 65 um2 in the pipeline's drop of
marked segments, and the rest in the FIFO's slot tracking. Four more tries
of synthesis (``-tries 4``, ``-effort max``, seeds 1 and 2) gave the same
area or more. The utilization stays above 52% +- 1% and is listed; the
die-area limit of 36,200 um2 leaves no outline at 52%.

3 Record run
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
362ff31 with an empty home folder took 55 min and gave::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed. The figures that moved against release 3.0 (r35)
are given in the table below.

==================================== ================= ================= =================
Figure                               r35               r36               Limit
==================================== ================= ================= =================
Setup, func, SS                      +32.3 ps          +31.6 ps          met
Setup, func, TT and FF               +279.0, +330.0 ps +289.6, +321.6 ps met
Hold, least                          +0.7 ps (scan FF) +8.4 ps (FF)      met
Fabric input setup at the pin, SS    +49.4 ps          +48.7 ps          met
Fabric output hold at the pin, FF    +12.9 ps          +16.4 ps          met
Scan shift hold of ``fab_clk_out``   +18.8 ps          +11.0 ps          met
Insertion delay, core_clk, fab_clk   323.5, 324.0 ps   330.6, 331.9 ps   350, 420 ps
Skew                                 36.8 ps           22.0 ps           80 ps
Gate arrivals, largest change        6.1 ps            5.9 ps            15 ps
Gate enables, least slack            +173.5 ps         +186.2 ps         met
Static drop, VDD and VSS             2.75%, 2.49%      2.75%, 2.49%      3%
Utilization, routed                  53.36%            53.34%            52% +- 1% (open)
Idle power over line_rate            16.72%            17.18%            18%
Synthesis cells                      83,525            85,349            estimate
Scan chains                          1,024 to 1,025    1,028 to 1,029    within one
Spares reach, largest                34.6 um           37.0 um           40 um
Coverage, lines and branches         98.3%, 96.2%      98.9%, 97.1%      90%
Mutants, main bench                  27 of 30, 17 of   27 of 30, 16 of   26 of 30, 14 of
                                     20                20                20
View read-back, largest residual     40.8 ps (open)    8.3 ps            18.8 ps
Transmit throughput, each size       29.74             31.969            31.9
==================================== ================= ================= =================

The least hold is now the scan input of a configuration register at FF
(``u_config.p1_echo[21]``), +8.4 ps, in both modes. The layout tool reads
the scan shift hold of ``fab_clk_out`` at FF as -11.6 ps
(``make forwarded-phase``), the command +11.0 ps, for the reasons of
specification section 9.4. The view read-back now compares port by port;
on release 3.0's views it passes with a largest residual of 5.9 ps, so its
miss of 40.8 ps came from comparing one bus's worst flat bit with another
bit of the wrapper. The chip wrapper reads -0.7 ps on the hold of
``pcs_tx_ready[0]`` at FF with a driver of zero delay, which the block meets
with the constraints' driving cell (+11.4 ps flat).

4 Not checked
=============

The review's finding R2 (the discard count) was traced in the RTL and not
simulated, and R5 (the row count at a port enable) was neither demonstrated
nor mended. The worst case of 14 rows for 40 segments of frames of at least
60 bytes comes from a short script over transfer shapes, not from a run.
Mutants 1 and 28 were shown unseen at the ports by comparing every port
output of the runs, not by a proof, and mutant 12 was read as unseen because
its count is only compared with 1.

5 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
150ce68, which holds the record of section 3, with an empty home folder took
58 min and gave::

    SIGNOFF PASS nisyros_mac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the record check matched, and the 23 own checks passed
again. The hand-off views have the digests of the record run's, but for the
GDS, whose merge writes the time of the run into its headers; the LEF is the
file of releases 1.2 to 3.0. runs/r36_manifest.txt lists the release run's
views. CI (``.ci/run`` on a clean checkout of 150ce68 with an empty home
folder) passed beside it in 11 min 26 s.
