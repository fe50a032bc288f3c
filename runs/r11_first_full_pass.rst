###############################
r11 First full pass to GDS
###############################

The block was taken from a clean build through scan stitching, the clock
trunk and trees, hold repair in func at FF and in scan shift at SS, routing
on M1 to M7, fill, three ECO rounds on the routed database and the hand-off
views, and the sign-off command then ran in full on the routed DEF and the
merged GDS (``make signoff``, 6 threads).

1 Findings on the way
=====================

The first detailed route left 1,729 violations, nearly all on M4 at the pin
edges of the register files. The kit's abstract starts its M4 supply rails
24 nm beside the signal pins, inside the spacing that wide metal and the
end-of-line keep-out need. A run-time copy of the abstract starts the rails
at the M4 obstruction edge (``scripts/macro_lef.py``), and the route then
closed with no violation.

The first full sign-off stopped its netlist checks because trunk nets had
the names of their buffers, and it failed port buffers on ``core_clk``,
``scan_clk`` and ``scan_en``, output hold at ``fab_clk_out`` in scan shift
(-120.7 ps) and scan enable hold (-37.5 ps). The nets were renamed, the
ports got buffers, the forwarded clock was delayed to 50 ps after the mean
register arrival, and hold got separate sessions by corner and mode.

2 Sign-off
==========

The second full run gave the lines below (excerpt of ``reports/signoff.txt``).

::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        40 of 42 items passed
            fail output_hold/scan_shift/FF: -0.021618 ns, scan_clk to fab_clk_out
            fail hold/scan_shift/FF: -0.004831 ns, scan_en to u_rx_pipeline.s2_data[1]$_DFF_P_/SE
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 166 of 16091 registers' next states differ from the RTL

Setup is met at every corner in both modes. The two hold misses are in scan
shift at FF, which no repair session covers yet, because scan shift hold is
repaired at SS only. The rtl check compares registers by name, and 83
registers that synthesis merged or renamed in the transmit gearbox and
pipeline have no partner. The equivalence checks (the sign-off's and the
project's) prove the netlist, so the next step is a ``[[retimed]]`` entry
for those modules. The checks that were still running when this record was
written (mutants and the project's own checks of the routed block) are not
reported here. IR drop was judged over the block's M7 pins, because the
chip's feed points are not yet named in ``[power] sources``.

3 Not done
==========

The feed points of the integration notes, the ``[[retimed]]`` entry, scan
shift hold at FF, the insertion delay (357.1 ps derated against 350 in r10)
and the trunk plan (gates 15 to 18 ps early in r10) remain open, with the
rows in signoff/pending.
