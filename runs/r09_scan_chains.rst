==================================
r09: scan chains after placement
==================================

The scan chains were stitched in a new stage between global and detailed
placement (commit 9ee9e6d), and the placed block was taken through the checks
with ``make timing-place ci-flow ci-flow-fails check-floorplan
check-floorplan-fails scan-shift scan-shift-fails equivalence early`` at
4 threads. The stitch stage printed::

  scan stitch: chains 16, flops 16164 (14967 core_clk, 1197 fab_clk)
  scan stitch: lengths min 1010 max 1011
  scan stitch: lockups 1 (DLLx1_ASAP7_75t_R)
  scan stitch: unchained registers 12

Each scan input is now a load on the output of the flop ahead of it, which
costs the critical paths that start at a weak scan flop. The worst path
(``u_tx_gearbox.read_index[0]`` to ``u_tx_gearbox.row_select[1][2]``)
starts at an SDFHx2 whose output carries 5.9 fF. The same RTL placed
without chains gave the timing of r07. The placed timing before and after
the chains is compared in the table below.

================ ============ ============ =========
Figure           No chains    r09          Limit
================ ============ ============ =========
core_clk WNS     -0.6 ps      -9.0 ps      -47 ps
core_clk TNS     -1.0 ps      -78.0 ps     n/a
Failing paths    2            22           n/a
fab_clk WNS      +106.3 ps    +105.0 ps    -94 ps
Least gate       +323.5 ps    +313.9 ps    0 ps
enable slack
Instances        92,028       92,078       n/a
Design area      16,688 um2   16,691 um2   n/a
Utilization      52.1%        52.1%        52%
================ ============ ============ =========

A trial of timing repair in the stitch stage took the slack to +18.8 ps,
but it resized 13,526 cells, 8,676 of them to another threshold voltage,
so it was not kept. The miss is within the placement limit and is left to
the repair after the clock tree.

The first layout equivalence job on the stitched netlist ended without an
answer, because the lockup latch had no partner in the floorplan netlist::

  diagnosis: registers without partner (none found): candidate scan_lockup_14
  Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The latch only feeds a scan input, which is unread with ``scan_en`` at 0,
so the compared netlist now bridges it from its input to its loads. Both
jobs then passed (48 s for the target).

The first early sign-off run failed ``constrained``, because the stitched
scan ports had no delays in ``func``, and then ``sdc`` and
``exceptions``, because the new input delays had no port budget and the
false path to ``scan_out`` had no reason right above it::

  fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
  fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

With the PCS budget on the scan ports in ``func``, a port entry for each in
the sign-off configuration and the reason moved, the run ended
``SIGNOFF PARTIAL`` with lock not applicable and placement, exceptions,
constrained and sdc passed (237 s).

The floorplan check passed with every chain traced, and failed as expected
on the case with one scan input left open. The scan shift passed on all 16
chains in 2 s and failed on chain 3 alone in the copy with one scan input
tied low. Not run: the full sign-off, so ``structure`` and ``crossings``,
which judge the lockup entry and the new crossing entries, are unchecked.
Hold on the shift paths, the clock tree and routing were not run.
