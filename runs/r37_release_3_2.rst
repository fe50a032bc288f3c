#####################################################################
r37 Release 3.2: segments without a start, one layout from RTL
#####################################################################

Release 3.1 kept transmit segments without a start, while no frame of their
port was open, in the row builder and dropped them in the pipeline. Where
the last of them shared a fabric transfer with the port's next start, they
also shared its first row, and that frame followed the one before it a
word late. Release 3.2 marks such segments at the fabric input and keeps
them out of every row and out of the room count (design review section
10, N2). A review of the change, made apart from its writing, found that a
port enable rising at a ``fab_clk_out`` edge then cut the frame begun in
that edge's transfer (N1). Such a transfer is now judged by the enable of
its own edge, which also closes the row count window of review finding R5.
The room allowance of interface section 4.4 is again 32 segments after the
room is sampled 0, and the interface corrects two statements (the short
frames that move to the next word, and the region that keeps a port at
full rate). The block was laid out anew from RTL on release 2.0's
footprint, with synthesis for area, setup repair before routing stopped
25 ps short, and two mends of the scan shift hold repair. The sign-off
command passed on the record run. Two items of the project's own stay
open: the utilization, and the window of the power group check, which
misses its own tolerance by 0.1%.

1 Tests before and after
========================

``make sim-tx-fails`` runs each transmit run on RTL that had the fault it
tests. The new runs fail there with these first lines::

    150ce68 tx_no_start_gap   ERROR pcs tx port 0: gap of 56 bytes after /T/ in lane 0 with deficit idle count 0, where XGMII_GAP 0 gives 8 with the next frame ready
    150ce68 tx_enable_edge    ERROR fab_tx_room[1] is 1 at the edge of cycle 16358, where 17 closed rows of a region of 32 give 0, port 1 held, region of 32 rows, offset 3, position 1, behind a read
    9ebc2c9 tx_enable_edge    ERROR pcs tx port 0: frame 27 (103 bytes), which the fabric began in the window of an enable, left with /E/ /T/ after 48 bytes

``tx_room_allowance`` drives a fabric that answers every fall of the room
with a whole transfer and 32 segments more, in regions of 17 to 64 rows and
under six calendars, with 9-segment frames whose ends close their
transfers. It passed with ``tx_discards`` at 0 on 9ebc2c9 at seeds 1 to 9,
and passes on release 3.2's RTL at seeds 1 to 5. With the room threshold
lowered by one or two rows in a copy of 9ebc2c9's RTL it still passed, and
it failed from three rows down (a frame of 67 bytes cut
at 64), so the worst case it drives leaves one or two rows in hand. It also
fails on release 2.1's RTL, whose room never rises in a 17-row region. A
count over transfer shapes (a short script, not kept) gives at most 15 new
rows for the 48 segments behind the last edge with room, with frames of at
least 8 segments, against the 16 free rows that the room holds, or 15
beside a row left open. Without shared rows it gives 17.

On 4e907f9, whose RTL is release 3.2's, the 12 main runs and the 14
transmit runs pass at seeds 1 to 5 (130 of 130).

The region that keeps a port at full rate under the room rule (interface
section 4.4) was measured with a copy of the testbench, not kept as a run:
one port, ``pcs_tx_ready`` at 1, a fabric that sends at the first edge that
samples room 1, twelve frames of 1,004 to 1,444 bytes per region. The
frames cut with /E/ are given in the table below. The row of the interface
for a fabric one cycle later is derived from the loop of 14 cycles and was
not run.

======= =========================== ================
Slots   Region (rows): frames cut   Smallest clean
======= =========================== ================
1       16: 12                      17
2       16: 12, 17: 9               18
4       18: 12, 19: 9               20
8       22: 9                       23
16      26: 12, 27: 12, 28: 9,      30
        29: 9
======= =========================== ================

A trace of that copy at 16 slots and 30 rows showed the room rising at the
``fab_clk_out`` edge after the freed row, the fabric's transfer at the next
edge, and its first row written into the FIFO 4 core cycles later.

2 Layout trials
===============

The trials that decided the layout are given in the table below, each a
full build at 8 threads (``make route``, 3 to 5 min), with the utilization
of ``make check-outline``, the layout tool's setup at SS after the first
routed repair (6_1_eco) and, where it was run, ``signoff run --only
slack,electrical`` on the routed block.

=================================================== =============== =========== ================================
Trial                                               Cells and taps  Utilization Outcome
=================================================== =============== =========== ================================
9ebc2c9, balanced synthesis (88,410 cells,          15,275.5 um2    53.84%      A worse draw than release 3.1's
15,242.9 um2)                                                                   RTL (85,359 cells, 15,177.2 um2)
9ebc2c9, synthesis for area (84,433, 15,065.8)      15,184.7 um2    53.56%      -17.0 ps: the repair stopped on
                                                                                the price of area
9ebc2c9, repair that spends slack on area           15,160.9 um2    53.49%      -7.1 ps and 424 hold buffers on
                                                                                ``fab_rx_*``: not kept
Release 3.2's RTL, balanced (86,041, 15,180.4)      15,290.8 um2    53.88%      +33.1 ps
The same, synthesis for area (85,555, 15,138.3)     15,146.1 um2    53.45%      +17.5 ps: kept
Area, best of 4 draws (85,425, 15,116.7)            15,042.5 um2    53.14%      +5.8 ps, a draw that the next
                                                                                trial did not repeat
Area, setup margin -10 ps before routing            15,061.0 um2    53.20%      Sign-off: setup +28.2 ps, shift
                                                                                hold -7.9 ps at FF (77 ends)
Area, setup margin -25 ps before routing            15,023.8 um2    53.09%      Sign-off: setup +17.1 ps, shift
                                                                                hold -6.4 ps at FF (79 ends)
Best of 4 draws, margin -25 ps                      15,147.1 um2    53.45%      +5.2 ps
Margin -25 ps, shift hold mends, input pad of 15 ps 15,203.1 um2    53.62%      Sign-off: setup -11.9 ps on
in every scan shift repair                                                      ``fab_tx_tag[1]``, the pad's
                                                                                buffers after routing
The same, pad after routing only                    15,147.0 um2    53.45%      -13.1 ps on that path
The same, pad before routing only                   15,127.0 um2    53.39%      Sign-off: setup +17.0 ps, shift
                                                                                hold -1.2 ps (1 end)
Pad of 20 ps before routing only                    15,134.8 um2    53.42%      Sign-off: setup +11.1 ps, hold
                                                                                +2.6 ps: kept
=================================================== =============== =========== ================================

Synthesis draws its cells anew at any change of the RTL text, and release
3.2's first RTL (9ebc2c9) drew 65.7 um2 more than release 3.1's at
synthesis and 166.7 um2 more routed. Synthesis for area took 145 um2 off
the routed cells of the same RTL with the layout tool's setup at +17.5 ps,
as release 3.1's. Setup repair before routing now stops 25 ps short of the
clock, since the routed block reads about 15 ps better in the layout tool
and about 13 ps better again at sign-off.

The trials at -10 and -25 ps missed the shift hold of ``fab_tx_data`` at
FF at sign-off, for two reasons that the layout tool's logs and one
session on the routed block showed. The routed repair at FF in scan shift
undid each round (``Round 1 undone``, 704 hold buffers taken back),
because the layout tool's reading of the forwarded clock's shift hold,
which no repair mends, stayed the worst figure. It now leaves that check to
sign-off. And the layout tool read the shift hold of ``fab_tx_data[284]``
at +4.5 ps where the command read -7.9 ps: the command took a register 6.4
ps earlier as the mean arrival, and its extraction gave the input buffer
and the capture clock the rest. The repairs before routing take the data
inputs 20 ps earlier than the constraints. Applied after routing as well,
the pad put hold buffers on the fabric inputs that took 33 ps of their
setup in func, which a scan shift session does not see.

The utilization stays above 52% +- 1% and is listed in signoff/pending.
The trials put it between 53.09% and 53.88% with the timing met or nearly
met, and the spread between synthesis draws of one RTL is as large as any
setting's gain.

3 Record run
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
60b3d7f with an empty home folder took 135 min, beside a separate mutant
run for 48 min and CI for the last 60, and gave::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed but ``power-groups``, besides the listed utilization::

    workload_ns                9958.603  10169.387    -2.1%      2%  FAIL
    POWER GROUPS FAIL: 1 figures apart

The own split runs the workload on the routed netlist in the team's
simulator from registers at seeded random values, the command in its own
from others, and the bench's fabric answers the room as it finds it, so
the two runs take 10,582 and 10,806 core cycles. Release 3.1's runs were
1.1% apart. Every power group lies within its limit, and the item is listed
in signoff/pending. The routed block is the same DEF as the last trial
above (same checksum), so the layout figures of section 2 hold for it. The
figures that moved against release 3.1 (r36) are given in the table below.

==================================== ================= ================= =================
Figure                               r36               r37               Limit
==================================== ================= ================= =================
Setup, func, SS                      +31.6 ps          +11.1 ps          met
Setup, func, TT and FF               +289.6, +321.6 ps +276.8, +332.3 ps met
Hold, least                          +8.4 ps (FF)      +2.6 ps (scan FF) met
Fabric input setup at the pin, SS    +48.7 ps          +24.2 ps          met
Fabric output hold at the pin, FF    +16.4 ps          +13.1 ps          met
Scan shift hold of ``fab_clk_out``   +11.0 ps          +24.9 ps          met
Insertion delay, core_clk, fab_clk   330.6, 331.9 ps   324.8, 326.3 ps   350, 420 ps
Skew                                 22.0 ps           53.5 ps           80 ps
Gate arrivals, largest change        5.9 ps            5.8 ps            15 ps
Gate enables, least slack            +186.2 ps         +209.4 ps         met
Static drop, VDD and VSS             2.75%, 2.49%      2.76%, 2.49%      3%
Utilization, routed                  53.34%            53.42%            52% +- 1% (open)
Idle power over line_rate            17.18%            16.91%            18%
Synthesis cells                      85,349            85,545            estimate
Spares reach, largest                37.0 um           36.0 um           40 um
Coverage, lines and branches         98.9%, 97.1%      98.3%, 96.0%      90%
Mutants, main bench                  27 of 30, 16 of   27 of 30, 15 of   26 of 30, 14 of
                                     20                20                20
View read-back, largest residual     8.3 ps            6.0 ps            18.8 ps
==================================== ================= ================= =================

The least hold is the scan shift hold of ``fab_tx_data[408]`` at FF, the
input that set the pad of 20 ps. The least setup at SS lies on the
transmit pipeline's end state (``end_state_c3`` to ``end_state_f``) and
the FIFO's report line, where the repair before routing stopped short.
The fabric input setup at the pin fell by 24.5 ps, on the row count behind
``fab_tx_room``, which now also follows which segments belong to a frame.
The surviving mutants are 1, 12 and 27 of the main draw (27 is release
3.1's 28 under a new number) and 94, 97, 106 and 107 of the control draw,
of the same lines as release 3.1's.

4 Not checked
=============

The region table of interface section 4.4 rests on a copy of the
testbench at one seed, and its row for a fabric one cycle later on the
loop alone. The count of 15 rows for the room allowance comes from a short
script over transfer shapes, and the stress run drives the worst case that
it names but found one or two rows in hand. The review's harness of the
gearbox was run on its own copy of the enable fix, equal in logic to
37587e6. CI ran on 60b3d7f beside the record and release runs and passed
in 81 min 10 s, so its time is not that of a run alone; a second CI run on
826a7d4 was stopped after 20 minutes to give the release run the cores.

5 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
5f64b66, which holds the record, with an empty home folder, took 114
min beside CI and gave::

    SIGNOFF PASS nisyros_mac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its views have the record run's digests (runs/r37_manifest.txt) but for
the GDS, whose digest differs between the two runs; the GDS was not
compared beyond its digest.
