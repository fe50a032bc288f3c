###############################################
r18 Repeat on a new machine, control survivors
###############################################

The block was rebuilt twice from clean checkouts with an empty home folder
and ``make signoff THREADS=8``. The first build, of dd2378d (the commit of
r17 with documents only added), ran on a replaced machine to see that the
committed files still give the signed-off block. The second, of 779be36,
adds a testbench check from the mutant survivors of r17 and was made with
``SIGNOFF_FLAGS=--record``.

1 Repeat of r17
===============

The build of dd2378d took 37 minutes and gave SIGNOFF PASS with 29 checks.
Every figure of the report equals that of r17: setup +33.696 ps at SS, hold
+5.901 ps at FF in both modes, a static drop of 2.7407% on VDD, 16,176
registers, 94,892 placed cells and 690,121 um of wire. The project's own
checks gave the same lines as r17, for example:

::

    clock skew: PASS largest nominal latency difference 24.8 ps against 80 ps over 625541 pairs
    IDLE POWER PASS: idle 5.192 mW is 15.93% of line_rate 32.592 mW (limit 18%) and 14.09% of workload 36.842 mW

The record check, which compares the figures with runs/signoff.csv, now
passes where r17, made with ``--record``, had nothing to compare.

2 Control survivors
===================

With this version of the sign-off command, mutant 105 (a carry of the
receive FIFO counters) is set aside by the command's rule, without a proof,
and redrawn, so control logic scores 16 of 20. The other four survivors of
r17 stay. The command's own proof of each stopped at its time limit. Each
mutation was read in the command's mutated netlist, and the reading is given
in the table below.

==== ============================================ ====================================================
No   Mutation                                     Reading
==== ============================================ ====================================================
92   The marker gate's enable is held at 1        The queue entries behind the gate load only under
     (``|markers_held`` stuck at 1)               their own conditions, and every read is qualified
                                                  by the count, so only clock power changes. The idle
                                                  power check measures that gate.
97   The frame check spill registers load with    They are read only by a terminate column in column
     every word of the port, not only with a      0, in the port's next word after the end word that
     word that ends a frame                       loaded them, and no word of that port comes between.
106  Port 0's owed gap columns are written by a   The write enable loses its reset term only. A word
     committed word during a reset                can commit only at the first reset edge, because
                                                  the sampled ready is 0 from then on, and the second
                                                  edge clears the count.
107  The receive window fill is written during a  At the second reset edge no word is in stage 3 and
     reset                                        no window waits, so the write puts 0 into port 0,
                                                  and the reset clears the other ports.
==== ============================================ ====================================================

Every internal core reset lasts at least two edges, because two plain
registers retime the synchronizer's output, so 106 and 107 cannot be seen
after any reset. No input sequence shows 97 at a port, and 92 shows only in
power.

3 Check added
=============

Mutant 106 had first been read as a count of owed gap columns left over by
a reset, which would start the port's first frame after the reset in column
1 or 2. The interface specification now states that a core reset and a
disable clear the owed gap, so the first /S/ after a core reset or an enable
is in column 0, and the transmit checker holds every port to it (commit
779be36). The resets run cuts 12 planned frame ends with a core reset, and
the config run cuts 12 with a disable and an enable, with ``pcs_tx_ready``
holding the port's next word back. Each planned end must leave exactly where
the gap rule puts it, and gaps owing one and two columns must both be cut.
Every run passes, and 106 still survives, as the reading above explains.
The bench's eleven runs take 0.82 s against 0.79 s.

4 Sign-off of 779be36
=====================

The build of 779be36 took 37 minutes and gave the lines below (excerpt of
``reports/signoff.txt``).

::

    PASS  bench        15 of 15 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 745 s
    PASS  gatesim      22 of 22 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  rtl          7 of 7 items passed, 1801 s
    SIGNOFF PASS nisyros_mac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is that of r17, because the commit changes only the testbench
and a document, and every figure of the report is again equal to r17's.
``--record`` wrote runs/signoff.csv with no change. The project's own checks
all passed with the lines of r17, for example:

::

    gate arrivals: PASS 11 gates, largest change from the plan 4.5 ps against 15 ps
    SCAN SHIFT PASS: 16 chains, 1139 shift cycles

The CI run on a clean checkout of 779be36 passed in 13 minutes beside it.

The figures of r17 and of this run are compared in the table below.

==================================== ============== ==============
Figure                               r17            r18
==================================== ============== ==============
Sign-off verdict                     PASS           PASS
Setup at SS (ps)                     +33.7          +33.7
Worst hold (ps)                      +5.9           +5.9
Static drop, worst rail              2.74% VDD      2.74% VDD
Mutants, control logic               15 of 20       16 of 20
Coverage, lines and branches         97.9%, 95.4%   97.9%, 95.4%
Runs of the bench, together          0.79 s         0.82 s
==================================== ============== ==============

5 Not checked
=============

The readings of section 2 rest on the mutated netlist and the RTL. No proof
of them was run beyond the command's own, which ran out of time. The views
were read by the sign-off command only, and no chip-level tool has read
them.
