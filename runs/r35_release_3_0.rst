#####################################################################
r35 Release 3.0: transmit rules mended, one layout from RTL
#####################################################################

Release 2.1's transmit side was driven at its ports against the interface
specification, and eight faults were found (design review section 8, X1
to X8): frames cut at the fabric side held their port, FIFO reads went in
turn and cut frames whose rows were stored, the start and room rules could
stop a port, ``fab_tx_room`` never rose for a 16-row region,
``fab_tx_ready`` took transfers that a fabric reset then lost, held frames
got long gaps, a word could carry two ends, and segments without a start
took the region. Each was mended at its cause in the RTL, each has a run
of ``make sim-tx`` that fails on release 2.1's RTL, and the interface
specification states the rules as built. A review of the changed rules
from the documents alone then found seven more points (V1 to V7), one of
them a hang of a 16 to 21-row region that the RTL now avoids. The block was
laid out anew from RTL on release 2.0's footprint, so release 2.1's
metal-only stage no longer runs. The sign-off command passed at the
release bars. Four items of the project's own stay open.

1 Tests before and after
========================

``make sim-tx-fails`` runs the nine transmit runs on the RTL of 4ac40e9,
and every one fails (first lines, seed 1)::

    tx_cut         ERROR pcs tx port 0 stops: the frame cut by a region overflow did not leave after the frame before it within 300 cycles
    tx_read_rate   ERROR pcs tx port 0: frame 455 (1430 bytes) cut with /E/ after 96 bytes, although the row of its segment 12 was complete 393 cycles before
    tx_sizes       ERROR tx throughput of 29.387 bytes per cycle with 65-byte frames at 200GbE
    tx_start_room  ERROR pcs tx port 0 stops: a 1,000-byte frame after one of 9 rows in a region of 20 rows did not leave within 3000 cycles
    tx_room_16     ERROR fab_tx_room[0] is 0 with an empty region of 16 rows
    tx_ready_reset ERROR pcs tx port 0: frames 46 to 49, taken from cycle 86 on, never left; frame 50 follows
    tx_gap_ready   ERROR pcs tx port 0: gap of 44 bytes after /T/ in lane 4 with deficit idle count 0, where XGMII_GAP 0 gives 12 with the next frame ready
    tx_one_end     ERROR pcs tx port 0: word carries 1 starts and 2 ends
    tx_no_start    ERROR fab_tx_room[0] is 0 while only segments without a start were sent

On the RTL of release 3.0 eight pass and ``tx_sizes`` fails on throughput
alone, which signoff/pending lists. The 12 sign-off runs and the eight
passing transmit runs pass at seeds 1 to 20 on the RTL of release 3.0 (400
of 420 runs, the 20 failures all ``tx_sizes``), and passed at seeds 7 to
40 on the RTL before 168e57c (680 of 714, the 34 failures all
``tx_sizes``). The case of V1 (a
16-row region, a first transfer of 1 to 3 segments, the fabric strictly on
the room rule) stopped the port for good on the RTL before 168e57c::

    ERROR pcs tx port 0 stops for good: the 60-byte frame after a 1,500-byte one did not leave, region of 16 rows, first transfer with 1 of its segments

The throughput of one 200GbE port for back-to-back frames of one size, with
``pcs_tx_ready`` held at 1, is given in the table below (FIGURE
``tx_size_*_200g``), both from the project's testbench. The start rule's
change took the sizes between the row-bound ones to 31.9 or more. A frame whose last row holds one segment
still takes a row more than its words, since one data row is read a cycle.

========== ========================= ===========
Size       Release 2.1 (bytes/cycle) Release 3.0
========== ========================= ===========
65         29.387                    29.737
97         29.824                    30.304
105        31.796                    32.021
129        30.084                    30.644
134        31.199                    31.782
1,514      32.008                    32.008
========== ========================= ===========

Of the 83 sizes at 200GbE, 18 stay below 31.9 on release 3.0 (65 to 70,
97 to 102 and 129 to 134 bytes).

2 Layout trials
===============

The flow was first run on release 2.1's RTL from scratch (e514880, ``make
route THREADS=8``, 3.5 min): the layout tool read +12.2 ps of setup at SS,
and the sign-off command's run reported that nothing failed under either
pending row of release 2.1 (setup at SS, equivalence on six CRC
registers), so both rows were removed. The transmit RTL then gave +25.4 ps
and, after the review's fix, +29.0 ps with the layout tool.

A trial ``make signoff`` of 827f03a failed two checks. The command's RTL
check found 37 registers without a match, because synthesis flattened the
unpacked delay line ``report_line`` of the FIFO's ready reports into one
vector named ``report_line[0]``, so the pipeline's ready counts behind it
could not be paired; the line is now a packed array (c4b51ba), and the
check passes. The floorplan check reported chain 14 broken after 823
flops, because timing repair had upsized the lockup latch to DLLx2 and the
check matched DLLx1 only; both chain checks now take any drive (ef6773b).

The routed utilization then read 53.36% against the tolerance of 52% +- 1%
that this release sets (it was 2 points before). The transmit changes add
209 flops and about 270 um2 of gates to release 2.0's 52.81%. A build of
the previous RTL state read 52.76% routed, and the packed delay line moved
synthesis and repair enough to add 200 um2, so the figure sits about half
a point either side of the limit with small changes. The check before
routing read 53.09% where the routed one read 52.76%, because the routed
ECO rounds take out repair buffers, so the floorplan and outline checks now
read the routed block, and CI routes it for them. The utilization items of
both checks are listed misses.

3 Record and release runs
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
1af5323 with an empty home folder took 70 min and gave::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks passed but for ``views-readback-fails``, whose failing case
looked for exactly one miss. The comparison behind ``views-readback`` had
reported FAIL, 2 of 162 figures beyond their limit, while the target passed
on the status of ``tee``; both targets are mended (84b398b, 9931cd5), and
the miss is listed. The release run on 178ce63 is given in section 5.

The figures that moved against release 2.1 (r33) are given in the table
below.

==================================== ================= ================= =================
Figure                               r33               r35               Limit
==================================== ================= ================= =================
Setup, func, SS                      -42.0 ps          +32.3 ps          met
Setup, func, TT and FF               +259.7, +319.3 ps +279.0, +330.0 ps met
Hold, least (scan shift, FF)         +3.0 ps           +0.7 ps           met
Hold, func, FF                       not tabled        +10.3 ps          met
Fabric input setup at the pin, SS    +306.3 ps         +49.4 ps          met
Fabric output hold at the pin, FF    +15.7 ps          +12.9 ps          met
Scan shift hold of ``fab_clk_out``   +17.8 ps          +18.8 ps          met
Insertion delay, core_clk, fab_clk   322.4, 321.9 ps   323.5, 324.0 ps   350, 420 ps
Skew                                 27.0 ps           36.8 ps           80 ps
Gate arrivals, largest change        6.3 ps            6.1 ps            15 ps
Gate enables, least slack            +126.8 ps         +173.5 ps         met
Static drop, VDD and VSS             2.74%, 2.49%      2.75%, 2.49%      3%
Utilization, routed                  52.81%            53.36%            52% +- 1% (open)
Idle power over line_rate            15.81%            16.72%            18%
Synthesis cells                      83,050            83,525            estimate
Scan chains                          1,011 to 1,012    1,024 to 1,025    within one
Spares used, reach                   56, 39.2 um       0, 34.6 um        40 um
Mutants, main bench                  30 of 30, 16 of   27 of 30, 17 of   26 of 30, 14 of
                                     20                20                20
View read-back, largest residual     17.5 ps           40.8 ps (open)    18.8 ps
Transmit throughput, workload        31.99             31.999            31.9
==================================== ================= ================= =================

The least hold slack is now on the scan shift hold of ``fab_tx_data[384]``
into its input register at FF, +0.7 ps, where the fabric input's hold in
shift mode meets the scan clock. The fabric input setup fell because the
inputs now feed the count of the rows that each transfer adds for
``fab_tx_room``; the worst path ends at ``input_rows[8]``. The three new
mutant survivors (1, 12 and 29) sit in the marker read's slack, a gearbox
row-close count and the calendar lookahead, which change when rows are read
or closed; no run of the 12 sees that yet, and a better test is not written.

4 Not checked
=============

The hang check of V1 was not run on release 2.1's RTL (the 16-row region
raised no room there). The RTL's fabric reset bound of 45 cycles and the
57-cycle bound for frames without an end are derived in the specification
and not measured by a run. Case A of the read-rate report with the 92-cycle
cut was not reproduced as reported; the uneven calendars of ``tx_read_rate``
show the same mechanism. Eight of the nine transmit runs are outside the
sign-off bench, which takes 12 runs, so the sign-off command's coverage and
mutants do not see them.

5 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
178ce63, which holds the record of section 3, with an empty home folder took
66 min and gave::

    SIGNOFF PASS nisyros_mac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the record check matched. The own checks gave the same
verdicts as the record run's, since 178ce63 predates the mended read-back
targets. With the Makefile of 9931cd5 on the same build, ``make
views-readback`` fails on the two misses of fab_tx_data, as it must, and
``make views-readback-fails`` passes. The hand-off views have the digests of
the record run's, but for the GDS, whose merge writes the time of the run into its library and
cell headers (1,326 bytes differ);
runs/r35_manifest.txt lists the release run's.
