##############################
r14 Sign-off pass, clean build
##############################

The block was rebuilt from a clean checkout of 64972bc, which lists the
merged transmit arrays under ``[[retimed]]``, and ``make signoff
THREADS=8`` ran the sign-off command in full and the project's own checks
(54 minutes, with an empty home folder). The routed DEF equals that of r13
byte for byte.

1 Sign-off
==========

The sign-off command passed every check (excerpt of ``reports/signoff.txt``).

::

    PASS  slack        42 of 42 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 464 s
    PASS  ir           2 of 2 items passed, 1517 s
    PASS  mutants      2 of 2 items passed, 1562 s
    PASS  rtl          7 of 7 items passed, 2578 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of r13 (setup +36.9 ps at SS, worst hold +6.8 ps in
scan shift at FF, drop 2.50% at the feed points), and the record check
found them within 2% of runs/signoff.csv.

2 Own checks
============

The project's checks of the routed block gave the lines below.

::

    PASS clock-checks
    PASS check-outline
    PASS check-slvt
    FAIL idle-power
    PASS reset-xcheck-netlist
    PASS scan-shift
    insertion delay: PASS latest derated arrival from the core_clk source: core_clk 342.2 ps, fab_clk 335.5 ps
    clock skew: PASS largest nominal latency difference 22.1 ps against 80 ps over 626856 pairs
    gate arrivals: PASS 10 gates, largest change from the plan 5.8 ps against 15 ps
    gate enables: PASS 10 enables, 3 exceptions in nisyros_mac_func.sdc
    IDLE POWER FAIL: idle 7.748 mW is 23.57% of line_rate 32.877 mW (limit 18%) and 20.97% of workload 36.952 mW

Idle power is the one miss, with the causes that r13 gives, and it stands
in signoff/pending. ``make signoff`` therefore exits with an error.
