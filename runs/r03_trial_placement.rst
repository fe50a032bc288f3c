==========================================
r03: trial placement of the full block
==========================================

The RTL at commit c750b37 (depth 6) was taken through synthesis, floorplan,
scan swap, macros, pins, taps, power grid, global placement with timing
repair and detailed placement (``make timing-place``, 8 threads). The whole
flow took about one minute.

Synthesis gave 78,206 cells, 16,120 of them registers, and 14,528.6 um2,
meeting the synthesizer's layout estimate of 941 ps by 5 ps. The floorplan
sized the core at 126.09 um by 252.18 um (31,797 um2) and placement ended at
52.1% utilization::

  floorplan: core 126.090 x 252.180 um, die 130.410 x 260.820 um, 934 rows of 2335 sites
  [INFO DPL-0007] Movable instances area: 13585.26 um^2
  [INFO DPL-0008] Fixed instances area within core: 2972.96 um^2
  [INFO DPL-0009] Utilization: 52.1%

Placed timing at SS in ``func``, with the scan flops swapped in, the real
clock gates, ideal clocks, 5% derates and the specification's uncertainty,
is given in the table below.

================ ============== ============ =========
Clock            WNS (ps)       TNS (ps)     Limit
================ ============== ============ =========
core_clk         +11.8          0.0          -47
fab_clk          +109.4         0.0          -94
================ ============== ============ =========

Every regional gate enable has positive slack, the least being the
configuration gate at +309.6 ps and the Fabric TX gate at +600.7 ps. The
worst core_clk path runs from the transmit gearbox read index to its pending
end flags, through a 5-bit adder.

The ten macros stood in one column on the east edge, not in the two or three
columns per half of the plan. Not run: hold, the clock tree, and the
equivalence check of this netlist.
