=====================================
r10: clock checks on the routed block
=====================================

The four clock checks were run on the routed, filled and repaired database
6_1_eco, built from commit 11af21a, with ``make clock-checks`` at 4 threads
(31 s for all four). Each check reads the stage with the SS libraries,
extracts its wires with the kit's rules, and reads the functional
constraints behind the tree. The trunk plan was written before, by ``make
trunk-plan`` on stage 4_2_clock_tree with placement parasitics. The four
verdicts were::

  insertion delay: FAIL latest derated arrival from the core_clk source: core_clk 357.1 ps, fab_clk 363.1 ps (core_clk 357.1 > 350 ps)
  clock skew: PASS largest nominal latency difference 24.0 ps against 80 ps over 626856 pairs
  gate arrivals: FAIL 10 gates, largest change from the plan 18.1 ps against 15 ps (u_clocks.u_gate_fab_tx.u_icg -15.4 ps, u_clocks.u_gate_rx_pipe.u_icg -17.9 ps, u_clocks.u_gate_tx_back.u_icg -15.5 ps, u_clocks.u_gate_tx_pipe.u_icg -18.1 ps)
  gate enables: PASS 10 enables, 3 exceptions in nisyros_mac_func.sdc

In the same session the routed stage gave a worst setup slack of +26.5 ps
(``core_clk``, fab_clk +96.5 ps), no negative slack in total and a worst
hold slack of +5.7 ps, all at SS. Hold at FF was not measured in this run.

Each failing case of ``tests/cases`` made its check fail as expected
(``make clock-latency-fails clock-skew-fails gate-arrivals-fails
gate-enables-fails``, about 8 s each).

1 Insertion delay
=================

The arrivals at the 14,987 ``core_clk`` and 1,199 fab_clk register and
macro clock pins are given in the table below. "Source" counts from the
clock edge at the port and includes the port's driving cell (BUFx2, 5.8 ps
nominal). "Root" counts from the input of the root multiplexer and leaves
out the driver and the 0.2 ps wire to the multiplexer. "Derated" has the 5%
late and early derates of the constraints, and "nominal" has none.

========== ========= ======= ======== ======== ========== =======
Clock      Derate    From    Latest   Mean     Earliest   Limit
                             (ps)     (ps)     (ps)       (ps)
========== ========= ======= ======== ======== ========== =======
core_clk   nominal   source  340.1    330.2    295.0      350
core_clk   nominal   root    334.3    324.5    289.8      350
core_clk   derated   source  357.1    346.7    280.2      350
core_clk   derated   root    351.1    340.7    275.3      350
fab_clk    nominal   source  345.8    329.9    298.6      420
fab_clk    nominal   root    340.1    324.2    293.4      420
fab_clk    derated   source  363.1    346.4    283.7      420
fab_clk    derated   root    357.1    340.4    278.8      420
========== ========= ======= ======== ======== ========== =======

The verdict is taken on the derated figure from the source. ``core_clk``
meets 350 ps nominally but misses it by 7.1 ps with the derate. The latest
pin (``u_config.queue_echo[19]``) sits below the configuration gate. The
root multiplexer (OA222x2) takes 45 ps where the budget of section 9.2 of
the specification allows 25 ps. The tree balance then brings every tree up
to the slowest one, the transmit back end below ``u_gate_tx_back``, so the
mean of every tree lands near 330 ps. The trunk itself is within its
budget (158 ps at the tap outputs, against 175 ps with the multiplexer).
No fix was made in this run, because the layout stages were not rerun.

2 Skew
======

Every timed data pin of a register or macro (33,045 pins with a finite
setup slack) was walked back through the timing arcs to the register clock
pins that feed it, which gave 626,856 launch and capture pairs in 2.7 s.
The figure is the nominal latency difference of the two clock pins,
without uncertainty or pessimism removal. The largest differences are
listed in the table below. The last column is the setup-style difference
with the derate (late launch less early capture, no pessimism removal),
which the limit does not apply to and which is given for reference.

===================== ======== ========== ========== ===============
Pairs                 Count    Lowest     Highest    Derated setup
                                 (ps)       (ps)       (ps)
===================== ======== ========== ========== ===============
core_clk to core_clk  602,280  -19.7      19.4       75.4
fab_clk to fab_clk    1,211    -23.3      20.3       74.2
core_clk to fab_clk   6,823    -24.0      11.0       64.7
fab_clk to core_clk   16,542   -12.1      14.0       68.6
===================== ======== ========== ========== ===============

The pairs cover the D pins (16,150), scan inputs (16,164), the four
asynchronous reset pins (recovery) and the macro address, data and enable
pins. The scan input pairs are chain neighbours, which the timer still
times in ``func``. The following were not covered:

- 907 data pins fed only from input ports, and every path to an output
  port, because they are not register pairs
- 16,164 scan enable pins, 640 macro write mask pins, 73 macro write data
  pins, 26 D pins and 4 set pins, which have no timed path (case analysis
  or tied inputs)
- the scan lockup latch ``scan_lockup_14``, which is not an edge-triggered
  register
- the gate enable paths, which end at the gates and are checked in section 4

The walk follows the timer's arcs without asking whether a constant blocks
them, so a pair reached only through such an arc would be counted too.

3 Gate arrivals
===============

The planned and routed arrivals are tabulated in section 4.2 of the
specification. Four gates arrive 15.4 to 18.1 ps before their plan. The
arrivals along the trunk of the TX-west tap compare as follows.

============================== ========== ========== ========
Pin                            Plan (ps)  Routed     Change
                                          (ps)       (ps)
============================== ========== ========== ========
Root multiplexer output        53.8       51.2       -2.6
``clock_trunk_root/Y``         83.5       79.5       -4.0
``clock_trunk_centre/A``       111.2      100.0      -11.2
``clock_trunk_west/Y``         174.3      158.3      -16.0
``u_gate_tx_pipe.u_icg/CLK``   203.3      185.2      -18.1
============================== ========== ========== ========

The estimate prices the long wire from the root to the centre 7 ps slower
than the extracted double-width route on M6 and M7, and the trunk buffers
behind it are slower in the estimate by a few more picoseconds. The miss is
a pessimistic plan, not a late gate. It was left open, because the plan is
defined on the placed trunk and a plan written after routing would not be
a plan.

4 Gate enables
==============

The setup slack at every ENA pin in ``func`` at SS, with the derates, is
given in the table below. The least is 157.4 ps at the configuration gate,
whose enable is computed from 49 registers.

==================== ========== ============ ===========
Gate                 Tap        Slack (ps)   Launching
                                             registers
==================== ========== ============ ===========
``cfg``              Centre     157.4        49
``fab_out``          Root       344.5        1
``fab_rx``           RX-east    296.7        5
``fab_rx_free``      RX-east    678.9        1
``fab_tx``           TX-east    457.3        3
``fab_tx_free``      TX-east    534.1        1
``rx_back``          RX-east    439.9        4
``rx_pipe``          RX-west    418.3        4
``tx_back``          TX-east    263.4        6
``tx_pipe``          TX-west    339.0        7
==================== ========== ============ ===========

The check walks the constraint file and evaluates every exception command
(false path, multicycle path, maximum and minimum delay, disabled timing
and clock groups) on the loaded design. An exception touches an enable
when each of its from, through and to parts names a clock, port, pin, net
or cell of an enable path. The one maximum delay and the two false paths of
``func`` touch none. Only the mode's own file is walked, so an exception
made inside a sourced file would not be seen.
