==========================================
r07: placement after the RTL fixes
==========================================

The RTL with the fixes of r06 and the transmit window changes (commit
731e731) was taken through synthesis and placement with ``make
timing-place`` at 8 threads, in about 70 seconds. The synthesizer gave
79,001 cells, 16,176 of them registers, and 14,640.8 um2 with the macros,
meeting its layout estimate of 941 ps by 1 ps::

  floorplan: core 126.630 x 253.260 um, die 130.950 x 261.900 um, 938 rows of 2345 sites
  [INFO DPL-0007] Movable instances area: 13737.17 um^2
  [INFO DPL-0008] Fixed instances area within core: 2971.17 um^2
  [INFO DPL-0009] Utilization: 52.1%

Placed timing at SS in ``func``, with scan flops, the real clock gates,
ideal clocks, 5% derates and the specification's uncertainty, is compared
with r03 in the table below. The register file has a typical view only, so
the figures of paths through it are estimates.

================ ============ ============ =========
Figure           r03          r07          Limit
================ ============ ============ =========
core_clk WNS     +11.8 ps     -0.6 ps      -47 ps
core_clk TNS     0.0 ps       -1.0 ps      n/a
fab_clk WNS      +109.4 ps    +106.3 ps    -94 ps
Least gate       +309.6 ps    +323.5 ps    0 ps
enable slack
Instances        90,664       92,028       n/a
Utilization      52.1%        52.1%        52%
================ ============ ============ =========

Two core_clk paths miss by less than a picosecond::

  u_config.port_event[7]$_DFF_P_ -> u_config.port_counter[255]$_DFF_P_    -0.6
  u_tx_gearbox.read_index[0]$_DFFE_PP_ -> u_tx_gearbox.row_select[1][2]$_DFF_P_ -0.4

The first is a 32-bit counter increment behind a scan flop of the smallest
drive (SDFHx1, 121 ps from clock to output into six loads). Placement may not
resize scan flops, because the flop list that repair may use leaves out the
SDF cells, so the flop stays weak. The second is the row selection of the
transmit gearbox. Both are within the limit and are left to the repair after
the clock tree.

``make timing-place`` in the clean clone of r08 (commit c8993db, the same
RTL) gave the same figures. Not run: hold, the clock tree and routing. The equivalence, early sign-off
and floorplan checks of this commit ran in CI (r08).
