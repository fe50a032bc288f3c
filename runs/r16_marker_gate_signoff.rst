############################################
r16 Full run with the marker gate, drop miss
############################################

The block was rebuilt from a clean checkout of 720f1df, with the marker
queue gate at the RX-west tap and the 9% core growth of r15, and ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the sign-off command in full
and the project's own checks (92 minutes with an empty home folder, while
trial builds ran beside it). Every own-check figure equals that of the
7-thread trial build of r15.

1 Sign-off
==========

The run gave the lines below (excerpt of ``reports/signoff.txt``).

::

    PASS  slack        42 of 42 items passed, 779 s
    PASS  equiv        6 of 6 items passed, 1504 s
    FAIL  ir           1 of 2 items passed, 2876 s
            fail drop/VDD: 3.1709 % (at most 3), 22.2 mV at u_tx_fifo.g_data[0].u_data.u_macro (127.056, 245.76)
    PASS  mutants      2 of 2 items passed, 2988 s
            note: survivor 92 (control): rtl/mac_tx_pipeline.sv:895: '|markers_held' stuck at 1 in '(|markers_held) || marker_row_valid', in the logic of u_clocks.en_tx_mark
    PASS  rtl          7 of 7 items passed, 4609 s
    SIGNOFF FAIL nisyros_mac (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS was +39.2 ps and the worst hold +5.0 ps (scan shift at FF).
Mutants were 30 of 30 and 16 of 20 in control logic. Survivor 92 holds the
marker gate open, which changes only power, and the idle power check would
see it, but the mutant check runs no power analysis.

2 Cause of the drop
===================

The worst VDD node lies on the TX FIFO register file that sits flush with
the east core edge (x = 122.85 to 131.21 um). The M7 straps started at a
fixed 2.0 um from the core's west edge, so on the wider core the last VDD
strap (x = 123.6 um) ran 0.75 um inside the column and its east half was
7.6 um from any M7 strap. In r14, on a core 2.4 um narrower, the same strap
crossed the column 3.2 um inside it and the drop was 2.36%. The M7 strap
pairs are now centred on the core (r17).

3 Own checks
============

The project's checks of the routed block passed.

::

    insertion delay: PASS latest derated arrival from the core_clk source: core_clk 345.2 ps, fab_clk 340.1 ps
    clock skew: PASS largest nominal latency difference 28.1 ps against 80 ps over 621598 pairs
    gate arrivals: PASS 11 gates, largest change from the plan 3.1 ps against 15 ps
    gate enables: PASS 11 enables, 3 exceptions in nisyros_mac_func.sdc
    IDLE POWER PASS: idle 4.986 mW is 15.23% of line_rate 32.743 mW (limit 18%) and 13.45% of workload 37.060 mW
    OUTLINE CHECK PASS: die 133.380 x 266.760 um, core 129.060 x 258.120 um, utilization 51.61%
    SLVT CHECK PASS: 0.52% of cells SLVT, limit 35%

The idle figure rests on zeros in the fabric fields between transfers,
which the review of r15 showed to be an assumption that the interface does
not make. Commit eb941dc removes it (r17).
