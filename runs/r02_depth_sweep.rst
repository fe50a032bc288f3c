==========================================
r02: synthesis at three window depths
==========================================

After the long transmit paths of r01 were cut, the block was synthesized at
``ALIGN_SEGMENTS`` 6, 8 and 12 with the same settings as r01 (SS, RVT and
LVT cells, 941 ps). Each depth met the synthesizer's layout estimate of the
941 ps clock. The sizes are given in the table below.

=============== ========== =========================
Depth           Cells      Area with macros (um2)
=============== ========== =========================
6               78,595     14,585
8               82,295     15,119
12              88,904     16,148
=============== ========== =========================

Every depth is above the 50,000 cells that the fabric floorplan reserves, so
depth 6 is the one nearest it, and the RTL default was set to 6 (commit
6584313). The depth changes the transmit windows only, at about 1,650 to
1,850 cells per entry.

Not run at the time: placement at each depth. The regression that runs the
testbench at depths 6 and 12 is ``make regress-align``.
