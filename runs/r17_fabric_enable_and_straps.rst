################################################
r17 Fabric load enable, centred straps, sign-off
################################################

The block was rebuilt from a clean checkout of 223de5f and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran the sign-off command in full and the
project's own checks, with an empty home folder (about 90 minutes, beside a
CI run). The routed DEF and netlist equal, byte for byte, those of the
7-thread working build of the same content. The commit adds two fixes to r16.

1 Causes and fixes
==================

The review in r15 showed that the idle figure needed zeros in the fabric
transmit fields between transfers, which the interface leaves free. The
transmit gearbox input register now loads its fields only with
``fab_tx_valid`` (commit eb941dc), and the power runs keep the random
fabric fill of the other runs. A working build gave 15.85% with random
fabric fill, where the layout of d97f21c had given 18.27%.

The VDD drop of r16 (3.17%) came from the east register file column, whose
east half lay 7.6 um from the last M7 strap. The 12 strap pairs are now
centred on the core (commit 223de5f), which puts a VDD strap 3.3 um inside
that column. The sign-off ir check on the working build gave 2.74%.

2 Sign-off
==========

The run gave the lines below (excerpt of ``reports/signoff.txt``).

::

    PASS  equiv        6 of 6 items passed, 580 s
    PASS  slack        42 of 42 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 2421 s
    PASS  ir           2 of 2 items passed, 2494 s
    PASS  mutants      2 of 2 items passed, 2646 s
    PASS  rtl          7 of 7 items passed, 4164 s
    SIGNOFF PASS nisyros_mac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop items read 2.7407% on VDD at a leaf clock buffer near the north
edge and 2.5007% on VSS at a TX FIFO register file. Setup at SS was
+33.7 ps and the worst hold +5.9 ps (at FF, in both modes). Mutants were
30 of 30, and 15 of 20 in control logic. The survivors are 92, which holds
the marker gate open and changes only power, the three that r12 found
unseen at the ports (now 97, 106 and 107), and 105, a carry of the receive
FIFO counters, which has not been analysed. The run was made with
``--record``, which renewed runs/signoff.csv.

3 Own checks
============

The project's checks of the routed block gave the lines below.

::

    PASS clock-checks
    PASS check-outline
    PASS check-slvt
    PASS idle-power
    PASS reset-xcheck-netlist
    PASS scan-shift
    insertion delay: PASS latest derated arrival from the core_clk source: core_clk 344.4 ps, fab_clk 343.1 ps
    clock skew: PASS largest nominal latency difference 24.8 ps against 80 ps over 625541 pairs
    gate arrivals: PASS 11 gates, largest change from the plan 4.5 ps against 15 ps
    gate enables: PASS 11 enables, 3 exceptions in nisyros_mac_func.sdc
    IDLE POWER PASS: idle 5.192 mW is 15.93% of line_rate 32.592 mW (limit 18%) and 14.09% of workload 36.842 mW
    OUTLINE CHECK PASS: die 133.920 x 267.840 um, core 129.600 x 259.200 um, utilization 51.49%
    SLVT CHECK PASS: 0.50% of cells SLVT, limit 35%

Every target is met, so ``make signoff`` passed and signoff/pending is
empty.

4 Before and after
==================

The figures of r16 and r17 are compared in the table below.

==================================== ============== ==============
Figure                               r16            r17
==================================== ============== ==============
Core (um)                            129.1 x 258.1  129.6 x 259.2
Utilization                          51.61%         51.49%
Setup at SS (ps)                     +39.2          +33.7
Worst hold (ps)                      +5.0           +5.9
Static drop, worst rail              3.17% VDD      2.74% VDD
Insertion, core_clk derated (ps)     345.2          344.4
Skew (ps)                            28.1           24.8
Idle over line_rate                  15.23%         15.93%
Fabric fill in the power runs        zeros          random
Sign-off verdict                     FAIL (ir)      PASS
==================================== ============== ==============

The CI run on a clean checkout of e46b1ca, which holds these changes, a
longer time-out for the netlist reset check and the r15 and r16 records,
passed in 28 minutes beside this run. The sign-off command read the views
of this run, and no chip-level tool has read them.
