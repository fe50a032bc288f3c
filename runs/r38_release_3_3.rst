#####################################################################
r38 Release 3.3: spare setup slack given to area
#####################################################################

Release 3.2's routed block used 53.42% of its core against the outline's
52% +- 1%. Release 3.3 keeps its RTL, constraints and floorplan and lays
the block out anew with one change of the flow: timing-driven placement,
the setup repairs after the clock tree and on global routes, and the
routed repair give the setup slack beyond their target to area
(``hook_area_aims``, tools/README.rst). The routed block uses 52.65% of the
core, and the sign-off command passed on the record run with more setup
and hold slack than release 3.2. The interface specification also names
runs of calendar slots at the window depth of 6 among the cases of a
longer transmit gap (section 3.4), a change of the document alone. One
item of the project's own stays open: the window of the power group check,
which misses its own tolerance by 0.1%.

1 Layout trials
===============

Release 3.2's routed block used 53.42% of the core against 52% +- 1%. Its
growth from synthesis to the routed block was read stage by stage from the
layout tool's logs of r37 (design area, macros included, in um2): the
timing buffers of placement 491, the spare cells 131, the clock tree and
the repair behind it 277, hold repair before routing 174, the repair on
global routes 70, and the routed repairs 110. The setup repairs before
routing size all cells together, most of them on paths that meet, and the
placement's timing buffers stay whatever slack their paths end with.

The trials below start from release 3.2's synthesized netlist and
floorplan, each a build to the routed block at 8 threads (``make route``,
about 6 min). The setup figure is the layout tool's at SS after the first
routed repair (6_1_eco), and the utilization that of ``make
check-outline``.

=============================================== =============== =========== ===============
Trial                                           Cells and taps  Utilization Setup, 6_1_eco
=============================================== =============== =========== ===============
Release 3.2 (r37)                               15,134.8 um2    53.42%      +5.5 ps
Slack beyond the target given to area           14,878.9 um2    52.65%      +5.6 ps
(``hook_area_aims``)
Placement without timing buffers                15,030 um2      53.10%      +12.1 ps
Both                                            14,881 um2      52.66%      +6.8 ps
A lower price of speed in sizing                15,072 um2      53.23%      +5.9 ps
=============================================== =============== =========== ===============

Giving slack to area took 256 um2 off the routed block against release
3.2: 31 at placement, 112 in the repair behind the clock tree, 17 in hold
repair, 63 in the repair on global routes and 33 in the routed repairs.
``signoff run --only slack,electrical`` on that trial read setup +13.1 ps
at SS and hold +8.7 ps, against +11.1 and +2.6 for release 3.2, so it was
kept alone. Placement without timing buffers saved 196 um2 at placement,
and the repair behind the clock tree spent 266 um2 more than release 3.2's.

2 Record run
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
2477120 with an empty home folder took 167 min, the last 81 beside CI, and
gave::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its routed DEF has the same checksum as the kept trial above. Every own
check passed but ``power-groups``, whose figures are those of release 3.2::

    workload_ns                9958.603  10169.387    -2.1%      2%  FAIL
    POWER GROUPS FAIL: 1 figures apart

The item stays listed in signoff/pending. The figures that moved against
release 3.2 (r37) are given in the table below.

==================================== ================= ================= =================
Figure                               r37               r38               Limit
==================================== ================= ================= =================
Utilization, routed                  53.42%            52.65%            52% +- 1%
Cells and taps                       15,134.8 um2      14,878.9 um2
Placed cells without spares          99,752            96,748            estimate
Setup, func, SS                      +11.1 ps          +13.1 ps          met
Setup, func, TT and FF               +276.8, +332.3 ps +276.6, +315.9 ps met
Hold, least                          +2.6 ps (scan FF) +8.7 ps (scan FF) met
Fabric input setup at the pin, SS    +24.2 ps          +5.6 ps           met
Fabric output hold at the pin, FF    +13.1 ps          +13.2 ps          met
Scan shift hold of ``fab_clk_out``   +24.9 ps          +17.0 ps          met
Insertion delay, core_clk, fab_clk   324.8, 326.3 ps   335.9, 329.7 ps   350, 420 ps
Skew                                 53.5 ps           22.7 ps           80 ps
Gate arrivals, largest change        5.8 ps            6.1 ps            15 ps
Gate enables, least slack            +209.4 ps         +180.4 ps         met
Static drop, VDD and VSS             2.76%, 2.49%      2.80%, 2.49%      3%
Idle power over line_rate            16.91%            16.94%            18%
Power of the workload at TT          131.8 mW          131.5 mW
Wire length                          709,809 um        701,533 um
Spares reach, largest                36.0 um           33.7 um           40 um
View read-back, largest residual     6.0 ps            5.8 ps            18.8 ps
==================================== ================= ================= =================

The fabric input setup at the pin fell by 18.6 ps. Its path runs from
``fab_tx_tag[5]`` to the row count behind ``fab_tx_room``
(``u_tx_gearbox.row_tail[3][1]``). It was not traced stage by stage. The
repairs before routing stop 25 ps short of the clock and now give slack
beyond that target to area, which is the likely cause. It stays met at
every corner, and in the chip's wrapper it reads +2.9 ps. The layout tool
reads the scan shift hold of ``fab_clk_out`` at -5.4 ps, where the command
reads +17.0 ps, the difference that specification section 9.4 explains.
Synthesis, the bench, coverage, mutants (27 of 30, 16 of 20 with the gate
probe's run) and the RTL check give release 3.2's figures, since the RTL
and the synthesized netlist are the same.

3 Not checked
=============

Only one draw of each trial setting was built, because the layout repeats
exactly at a fixed thread count and the synthesized netlist was release
3.2's. The setting was not tried on other RTL. CI (``.ci/run``) ran on 2477120 beside the record and release runs and
passed in 88 min 45 s, so its time is not that of a run alone.

4 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
1766ca0, which holds the record, with an empty home folder, took 144
min to its verdict, the first minutes beside the end of CI, and gave::

    SIGNOFF PASS nisyros_mac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its views' manifest is kept as runs/r38_manifest.txt. Its routed DEF has
the record run's checksum, and its views have the record run's digests but
for the GDS, whose digest differs between the two runs; the GDS was not
compared beyond its digest.
