#####################################
r19 Power groups against the sign-off
#####################################

The sign-off report of r18 gives 130.772 mW for the workload run, while
the idle power check of the same build gives 36.842 mW of standard-cell
power for that run. This run sets the two side by side on the routed block
of r18 (the r18 build of dd2378d, whose layout equals that of 779be36),
copied into a working build of aceb032. Every session was bound to four
cores. The power check of the sign-off command was run once more on the
same block with ``--only power`` (582 s, PASS with 3 of 3 items), and every
power figure of its report equals that of r18.

1 Cause
=======

The two figures differ in what they count, in corner and in window. The
report's macro group holds the Liberty power of the ten register files
and, on top of it, ``power.macro_mw`` of the limits (3.0 mW each). The
Liberty view of ``fakeregfile_128x64`` alone gives 5.88 mW a macro, most of
it internal power of the clock pin, and it has one typical view, which
every corner reads. The standard cells of the report therefore come to
41.984 mW at TT, not about 100.8 mW. The report's lines are given below.

::

    "clock_power_mw": 7.971296864980104,
    "sequential_power_mw": 21.181093775588522,
    "combinational_power_mw": 12.831510591735148,
    "macro_power_mw": 88.78768069669606,
    total: 130.8 mW on the run test=workload, mode func, corner TT
    note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The sum of the macros in ``power/instances.tsv`` is 58.788 mW, so the
added part is exactly 30.000 mW. The idle power check of r18 gave the line
below, at SS over 0.5 to 3.2 us of the run, with the power runs' quiet
fill.

::

    workload           36.842       58.827     100.00          940.9           1881.4

The sign-off command takes the whole run, 0 to 10,372.6 ns, with the
bench's own fill, and computes it at TT with its own extraction of the
routed block. The idle power check took the steady window at SS with the
SPEF of the views.

2 Steps from one figure to the other
====================================

The workload run was computed again with one setting of the check changed
at a time, as the table below shows. Each row keeps the changes above it.
The whole runs were simulated with ``+test=workload +seed=1`` and no fill
options, the sign-off's plusargs. They end at 10,348.2 ns, because the two
simulators draw other random frames from one seed.

=============================================== ============ ===========
Setting                                         Cells (mW)   Change (mW)
=============================================== ============ ===========
Idle power check of r18 (SS, 0.5 to 3.2 us)     36.842
TT instead of SS                                45.529       +8.687
Bench fill instead of quiet fill, same window   45.537       +0.008
Whole run, 0 to 10.35 us                        43.725       -1.812
Propagated clocks                               43.337       -0.388
SPEF of the sign-off extraction                 42.862       -0.475
Sign-off report of r18                          41.984       -0.878
=============================================== ============ ===========

Most of the standard-cell gap is the corner (0.63 V and 100 C against
0.7 V and 25 C). The whole run holds reset and the last frames, so it
averages 4% below the steady window. The SPEF of the views holds 120.15 pF
of net capacitance against 110.30 pF in the sign-off's extraction of the
same block, which puts the switching power 4.8% higher. The activity of the
two runs differs by about 1% at the register clock pins and by up to 2.5%
at some gate inputs.

3 Groups side by side
=====================

``make power-groups`` now computes the whole run at TT with propagated
clocks and compares each group with the report. Its lines are given below
(``reports/power_groups.txt``, against the report of r18).

::

    clock_power_mw                8.371      7.971    +5.0%     10%  PASS
    sequential_power_mw          21.805     21.181    +2.9%     10%  PASS
    combinational_power_mw       13.161     12.832    +2.6%     10%  PASS
    cell_power_mw                43.337     41.984    +3.2%     10%  PASS
    macro_power_mw               58.803     58.788    +0.0%      1%  PASS
    POWER GROUPS PASS: standard cells 43.337 mW against 41.984 mW

The groups are compared in the table below, in mW. The last column reads
the sign-off's extraction in place of the SPEF of the views.

======================== ============ ============ ===================
Group                    Sign-off r18 Own, r19     Own, sign-off SPEF
======================== ============ ============ ===================
Clock                    7.971        8.371        8.232
Sequential               21.181       21.805       21.712
Combinational            12.832       13.161       12.918
Standard cells           41.984       43.337       42.862
Macros, Liberty          58.788       58.803       58.791
Macros, power.macro_mw   30.000       not counted  not counted
Leakage, all cells       1.345        1.345        1.345
Switching                15.543       16.291       15.795
Total                    130.772      102.140      101.653
======================== ============ ============ ===================

The groups match once the corner, window and activity are the same. The
own power of each of the 223,289 instances, summed over the groups that the
sign-off lists in ``power/clocks.log``, gives the own group totals above,
so both sides group the instances alike. With the same SPEF, 0.88 mW (2.1%)
is left, of which 0.52 mW is in the ``SDFHx1`` registers and 0.21 mW in the
``BUFx12f`` clock buffers.

4 Idle share
============

The idle power check missed no power. Its clock group held the routed tree
(7.033 mW of the workload at SS), every one of the 410,140 signal pins had
activity, and the macros are left out because the target is on standard
cells. It did time the clocks as ideal, which gave the register clock pins
zero slew. With the clocks propagated (commit 5e97c68) the idle figures at
SS are those of the table below.

============================ ============ ============ ============
Figure                       r18          r19          Limit
============================ ============ ============ ============
Idle (mW)                    5.192        5.156
line_rate (mW)               32.592       32.319
workload (mW)                36.842       36.535
Idle over line_rate          15.93%       15.95%       18%
============================ ============ ============ ============

At TT the same check gives 5.581 against 39.832 mW (14.01%). The target
stays met at SS.

5 Not checked
=============

The 0.88 mW left after the same SPEF was not split further, and the
sign-off's activity was only compared with the own by pin sums, not read
into a session. No other seed was run. The Liberty power of the register
file is a typical-only model, so every macro figure above is an estimate.
Note that the report's IR drop uses the same macro power, 8.88 mW a macro
rather than the 3 mW assumed for the IR target. The power runs of ``make
idle-power`` are remade by date, so a build folder that has simulated
another stage's netlist must have them deleted before a check of the
routed block.
