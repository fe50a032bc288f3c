####################################
r13 Latency, scan hold and full run
####################################

The block was rebuilt from a clean checkout of 7c6d389 through synthesis,
layout, four ECO rounds and the views, and the sign-off command and the
project's own checks then ran in full (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 35 minutes). The routed DEF equals, byte for byte,
the one of the working build at the same thread count.

1 Causes and fixes
==================

Scan shift hold at FF failed in r11 on the forwarded clock (-21.6 ps) and on
``scan_en`` (-4.8 ps). Global routing loaded the functional hold stage, so
the scan shift hold buffers never reached the layout, and no session
repaired scan shift hold at FF. Routing now loads a new stage 4_5, which
repairs scan shift hold at FF, and a fourth ECO round does the same on the
routed database with 5 ps of margin. The forwarded clock's delay chain was
RVT behind an RVT gate while the trees are SLVT, so it sped up more at FF
than the registers did. It now takes SLVT buffers behind an ICGx4 SLVT gate
and a lag of 90 ps over the slowest tree.

The ``core_clk`` insertion delay was 372.5 ps derated on the routed r11
block. The synthesized root multiplexer, an OA222 with a three-high stack,
took 47 ps and is rebuilt as an AO22 (31 ps). The tree builder now drives
the register clusters with BUFx12f, which took the slowest trees down by
about 10 ps at the placement estimate. Driving them with BUFx16f gave
344.9 ps against 342.2 ps with BUFx12f in two side runs from the same
build.

The trunk plan came from the placement estimate, which put every gate 15
to 20 ps late, because it takes the double-width trunk wires as single
ones. A side run showed that the clock estimate layer did not change the
estimate at all. The plan is now made on the placed tree globally routed in
the planning session, and the gates then land within 5.8 ps of it.

The rtl check paired registers by name, and synthesis had merged registers
of the transmit gearbox and pipeline under other names. The 83 names of
r11 (synthesized at 6 threads) went into a ``[[retimed]]`` entry, which
passed on the r11 layout, but the clean build at 8 threads merged 24 other
registers of the same arrays. The entry now lists the arrays. The rtl check
of this record was run again with that entry on the same build (section 2).

2 Sign-off
==========

The run gave the lines below (excerpt of ``reports/signoff.txt``).

::

    PASS  lvs          7 of 7 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 277 s
    PASS  slack        42 of 42 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  routing      6 of 6 items passed, 914 s
    PASS  power        3 of 3 items passed, 967 s
    PASS  gatesim      22 of 22 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1247 s
    FAIL  rtl          5 of 6 items passed, 1378 s
            fail registers: 22 of 16150 registers' next states differ from the RTL
    N/A   record       20 figures were written to runs/signoff.csv, not compared

The rtl check was then run alone on the same build with the arrays under
``[[retimed]]`` (``--only rtl``, 30 minutes) and passed:

::

    PASS  rtl          7 of 7 items passed, 1790 s
            note: not a full proof: 482 of 50772 compare points rest on 20000 random cycles

The main figures are given in the table below against r11.

=================================== ================ ================
Figure                              r11              r13
=================================== ================ ================
Setup slack, func, SS               +34.6 ps         +36.9 ps
Hold slack, func, FF                +9.8 ps          +9.0 ps
Hold slack, scan shift, FF          -4.8 ps          +6.8 ps
Forwarded clock hold, scan, FF      -21.6 ps         +33.7 ps
IR drop, worst rail                 1.22% (pins)     2.50% (feed points)
Insertion delay, core_clk, derated  372.5 ps         342.2 ps
Insertion delay, fab_clk, derated   364.8 ps         335.5 ps
Skew, largest                       24.0 ps (r10)    22.1 ps
Gate arrivals, largest change       24.4 ps          5.8 ps
Idle power over line_rate           23.69%           23.57%
Utilization                         54.1%            53.9%
=================================== ================ ================

The r11 insertion delay, gate arrivals and idle power were measured on the
r11 layout during this work, the r11 idle figure on its routed netlist and
extracted parasitics. IR drop is now judged with the 288 feed points of the
chip's M8 straps (``signoff/nisyros_mac.power_sources.toml``), no longer
over the block pins, so the two figures differ in kind.

3 Own checks
============

The project's checks of the routed block gave the lines below
(``reports/own_checks.txt`` and the reports of each).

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
    SLVT CHECK PASS: 0.48% of cells SLVT, limit 35%
    OUTLINE CHECK PASS: die 130.950 x 261.900 um, core 126.630 x 253.260 um, utilization 53.87%
    IDLE POWER FAIL: idle 7.748 mW is 23.57% of line_rate 32.877 mW (limit 18%)

The scan shift simulation first stopped on the filler and decap cells of
the routed netlist. The signoff target now simulates the hand-off netlist,
which has none.

4 Idle power
============

Idle power misses its limit by 1.83 mW. ``make idle-power-shares``, added
after this run, splits the idle activity of the routed netlist by part and
by register array. It gave the figures below on the working build, whose
DEF and idle power equal this run's.

::

    part                                                cells       mW
    Ungated registers                                    2704    3.026
    Tree buffers of the ungated registers                  93    1.703
    Logic, hold and port buffers, fill                 197814    1.539
    Registers behind gates                              13472    0.848
    Other tree buffers, gates and trunk                   355    0.632
    total, macros excluded                                       7.748

    register array                                      cells       mW
    u_tx_pipeline.marker_entry                            896    0.953
    u_tx_gearbox.input_data                               512    0.643
    u_rx_pipeline.input_data                              256    0.395
    u_tx_pipeline.pcs_tx_data                             256    0.272
    u_tx_pipeline.unread_size                              96    0.103

The transmit marker queues are ungated by design, as are the PCS input and
output registers. The fabric TX data registers sit behind the ``fab_tx``
gate, which the registered ``fab_tx_ready`` keeps open while the fabric is
idle.

The bench fills the data of invalid words and transfers with random values,
which drive 1.1 mW of this through the port buffers, the hold buffers and
the input registers. A side run, not committed, that held those inputs at
zero in the three power runs gave 20.37%. Closing the limit needs both
quiet inputs in idle and a gate on the transmit marker queues, whose
registers are written only when a marker row arrives or the window takes
segments. Both change what is measured or the RTL, so neither was done in
this run.

5 Not done
==========

The four control mutants that survive (96, 105, 106 and 110) stay within
the bars; r12 gives the reasons why no port sees them. The timing views
and the constraints written for hand-off were not read at a chip level.
