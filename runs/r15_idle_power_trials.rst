####################################################
r15 Idle power: fill, marker gate and core growth
####################################################

These are trial builds in working copies, each rebuilt from synthesis to
the views and followed by the project's clock, outline, SLVT and idle power
checks. The sign-off command did not run on them, and timing was judged on
the clean build of r16. Thread counts are given with each build, and the
6- and 8-thread builds of commit d97f21c gave the same figures.

1 Cause
=======

In r14 the idle run drew 7.748 mW against 32.877 mW at line_rate (23.57%).
``make idle-power-shares`` put 3.03 mW in ungated registers, of which the
896 transmit marker queue entries took 0.95 mW and the PCS input and output
registers 0.75 mW, 1.70 mW in the ungated leaf trees and 0.75 mW in the
fabric transmit data registers. The bench filled every cycle without a
valid PCS word, and every fabric field without a valid segment, with random
values, which the ungated PCS input register passed on every cycle.

2 Fill of the power runs
========================

The idle, line_rate and workload activity runs took ``+quiet_fill
+split_random`` (commit 0e1a7cd), with idle columns in empty PCS cycles and
zeros in empty fabric fields. On the layout of 1f325c2, rebuilt at 8
threads, idle power fell to 19.01% (6.192 against 32.579 mW).

3 Marker queue gate
===================

The marker entries were first put behind the TX pipeline gate, whose enable
took the marker counts and the marker row valid as well (6 threads). Idle
power fell to 14.92%, but the derated ``core_clk`` insertion delay rose to
361.8 ps against 350 ps. The TX pipeline tree's mean arrival went from 341.4
to 379.6 ps, and the tree balance delayed every other tree to match it. The
placer puts the marker entries in the west strip of the block, far from the
TX-west tap at y = 194 um, as the count by place below shows.

=============== ============ ============
x (um)          y (um)       Entries
=============== ============ ============
0 to 40         40 to 80     163
0 to 40         80 to 120    339
0 to 40         120 to 160   344
0 to 40         160 to 200   50
=============== ============ ============

The entries then got a gate of their own, ``u_gate_tx_mark``, at the RX-west
tap (commit d97f21c). That build gave the figures below (6 and 8 threads
alike).

::

    insertion delay: PASS latest derated arrival from the core_clk source: core_clk 344.8 ps, fab_clk 344.1 ps
    clock skew: PASS largest nominal latency difference 23.1 ps against 80 ps over 621594 pairs
    IDLE POWER PASS: idle 5.009 mW is 15.20% of line_rate 32.964 mW (limit 18%) and 13.42% of workload 37.327 mW
    FAIL utilization: 0.5410 of the core (cells and taps 14540.7 um2, macros 2809.0 um2, core 32070.3 um2), target 0.52 +- 0.02

4 Core growth
=============

The core allowed 4% of growth from the synthesized cells (13,184 um2), and
the routed cells came to 14,404 um2, 9.25% more, so the utilization missed
its band by 0.1 point. Two allowances were built at 7 threads, with the
trunk plan written from each build, as the table below shows.

============================ ============== ============== ==============
Figure                       4% (d97f21c)   6%             9% (720f1df)
============================ ============== ============== ==============
Core (um)                    126.6 x 253.3  127.4 x 254.9  129.1 x 258.1
Utilization                  54.10%         53.54%         51.61%
Insertion, derated (ps)      344.8          341.9          345.2
Skew (ps)                    23.1           20.5           28.1
Gate arrivals, largest (ps)  6.9            5.8            3.1
Idle over line_rate          15.20%         15.22%         15.23%
============================ ============== ============== ==============

The 9% allowance is the measured growth and lands nearest 52%, and it
keeps 4.8 ps of the insertion limit, so commit 720f1df takes it.

5 Review of the change
======================

A separate review of both commits found no write to a marker entry while
its gate is closed, other than the clear of a disabled port with an empty
queue, in a monitor over every bench run at seeds 1 to 30 (330 runs). The port traces of the two RTL versions were equal
in all 330 runs. It found one fault. The interface makes the fields of an
invalid segment don't care, while the idle figure relied on zeros there. On
the d97f21c layout, idle columns on the PCS and random fabric fill gave
18.27% (6.028 against 33.001 mW), and random fill on both sides 19.70%. The
fix follows in r17.

6 Before and after
==================

The idle figures of the builds are compared in the table below.

=============================================== ========= ============== ===========
Build                                           Idle (mW) line_rate (mW) Idle share
=============================================== ========= ============== ===========
r14, random fill                                7.748     32.877         23.57%
1f325c2, power runs quiet                       6.192     32.579         19.01%
Marker entries on the TX pipeline gate          4.986     33.418         14.92%
d97f21c, own gate at RX-west                    5.009     32.964         15.20%
720f1df, 9% growth                              4.986     32.743         15.23%
d97f21c, PCS quiet, fabric random (review)      6.028     33.001         18.27%
=============================================== ========= ============== ===========

Not run on these builds: the sign-off command, the scan shift and reset
checks of the netlist (the review ran both on d97f21c and they passed), and
the window depth regression.
