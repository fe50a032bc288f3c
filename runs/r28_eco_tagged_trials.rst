#################################################
r28 Tagged length ECO: trials on release 1.1
#################################################

The stage 7_2_eco_tagged adds the tagged receive length limit (interface
specification section 5.2) to release 1.1's routed block. These trials
were run in the working tree between commits 9cef2f9 and 631360b, each from
the same start database (7_1_eco_forwarded, rebuilt by ``make route``).
Timing in the stage's own session is at SS on its own extraction, and the
sign-off command's figures follow in section 4.

1 Matching the patched netlist
==============================

The patched RTL was synthesized with release 1.0's synthesis inputs. The
unpatched RTL synthesized with the same inputs gives release 1.0's netlist
byte for byte, so the synthesis itself is repeatable. A structural
comparison of the two netlists still failed. Synthesis chose other cells and
polarities far from the change (an OAI22 with true inputs became an AO32
with inverted ones in ``u_tx_gearbox.entry_data``), and 12,621 registers
looked changed, with 54,566 gates to copy.

The cones are therefore matched by function. Every net of both netlists gets
768 bits of random patterns, with registers and ports as inputs, and a net
of the start is reused only where its support is the same and the two
functions agree on every input of a support of 16 or fewer, or where Z3
finds no input that tells them apart. That gave 22 changed and 30 added
registers and 204 gates to add.

2 Stage trials
==============

The stage's own session gave the figures in the table below.

===== ================================================= ============ ============ ==========
Trial Change                                            Setup (ps)   Fill removed Fill added
===== ================================================= ============ ============ ==========
1     Legalizer, then the flow's filler in every gap    -110.3       337          528
2     Own placement on runs of fill, chain neighbours   -87.4        354          142
      nearest in the sum of both distances
3     New flops at the chain ends behind the old        -21.2        383          151
      scan output buffers
4     New gates moved to the LVT flavour                +8.6         383          151
===== ================================================= ============ ============ ==========

In trial 1 the legalizer placed the cells well, but the flow's filler
replaced each removed fill cell by one or two smaller ones, and the frozen
check would have counted 762 added cells against the goal of 468. Each new
cell now takes a run of fill cells near the mean of its connections, and a
run that it fills exactly, or with one fill cell left over, is preferred.

The worst path of trial 1 started at ``u_rx_pipeline.inner_tag[0]``, whose
output net ran 195 um to a chain neighbour, with a slew of 420 ps. Every
chain must take new flops to keep the lengths within one, and most chains
pass nowhere near the receive pipeline, so trial 3 joins the new flops at
the chain ends, behind the buffer that drove each scan output, and a new
buffer beside the last of them drives the output. No functional net of the
start carries a scan wire of the change.

The path of trial 3 was the stage 4 compare itself, ``s3_length`` through a
chain of six OA332x1 gates to ``window[2][70]``, which synthesis had left at
its smallest RVT sizes, while the same compare of the start had been
repaired. Since the R, L and SL cells of the kit share their outline and
pins, the new gates move to the L flavour in place, and the stage then finds
no path of a new cell within the 5 ps margin, which would go to SL.

3 First sign-off
================

``make signoff`` on trial 4 failed in four checks.

::

    FAIL  lvs          6 of 7 items passed, 496 s
            fail wells: 1 n-wells reach no tap (fill every row): 64.476,49.8825 um
    FAIL  equiv        5 of 6 items passed, 568 s
            fail registers: 8 of 16198 registers' next states differ from the synthesised netlist: u_rx_pipeline.inner_tag[0], ...
    FAIL  gatesim      22 of 24 items passed, 1041 s
            fail final/test=tagged: ... 1519 bytes delivered with error 0, expected 1519 bytes (length_error)

The sites of the 53 removed gates were left empty, which split an n-well
row. They are now filled, and the stage fails if the flow's filler still
finds an empty site.

``window[0][70]`` and ``window[1][70]`` had changed, but their random
patterns agreed, because the difference needs a rare frame class. A
register whose cone reaches an added register now counts as changed
whatever the patterns show, which gave 24 changed registers. The tag
registers of ports 0, 1 and 3 read a net of the start through the gate
``_108240_``, an inverter in both netlists. In the layout its input had
been moved behind an inserted inverter pair by the repair's rebuffering, so
it drives the other polarity there. The start of the comparison is now the
layout's own netlist (7_1_eco_forwarded.v) rather than its synthesized one,
with the scan outputs and the lockup latch, which only the layout has, left
out. That gave 205 gates to add, 177 reused nets, all of them equal on every
input, and 81 removed gates.

4 Second sign-off
=================

``make signoff`` at 631360b with the documents of 26aaf1d (32 minutes) gave
SIGNOFF PASS with 31 checks, and every project check passed. The first
lines below are from the sign-off report and the rest from the own checks.

::

    PASS  frozen       7 of 7 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  rtl          7 of 7 items passed, 1364 s
    SIGNOFF PASS nisyros_mac: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS: 16 chains, 1140 shift cycles
    IDLE POWER PASS: idle 5.137 mW is 15.80% of line_rate 32.515 mW (limit 18%)

The release run on a clean checkout is recorded in r29.
