==========================================
r05: configuration region at the centre
==========================================

The plan places the configuration unit at the centre of the block, between
the four regions that read its calendar and region tables. The first placed
runs left it wherever the placer put it. The run recorded here adds an
inclusive region at the core centre for the unit and holds the placed
design to it in the floorplan check. Every figure below is from placement
at SS with ideal clocks and placement parasitics, on the same netlist.

Only the registers keep the unit's name (``u_config.*``) in the flat
netlist. A square sized for the registers alone at a density of 0.35 kept
them close, but their counter logic stayed outside, and the counter paths
failed::

  Startpoint: u_config.port_event[14]$_DFF_P_
  Endpoint: u_config.port_counter[479]$_DFF_P_
                               -37.5   slack (VIOLATED)

At a density of 0.20 the paths met, but the picture showed the square
mostly empty, since no other cell was placed inside it. The fix that
followed adds to the group every cell whose loads all belong to it (7,112
cells beside the 2,339 registers) and sizes the square for the whole group
at 0.55.

The runs are compared in the table below.

=======================  ========  ==========  ==========  ==========
Figure                   None      Registers   Registers   With logic
=======================  ========  ==========  ==========  ==========
Region side (um)         n/a       49.4        65.3        54.0
Region density           n/a       0.35        0.20        0.55
core_clk WNS (ps)        +13.6     -37.5       +8.2        +7.0
core_clk TNS (ps)        0.0       -164.5      0.0         0.0
fab_clk WNS (ps)         +83.6     +93.5       +95.0       +94.9
Utilization              0.519     n/a         0.521       0.521
=======================  ========  ==========  ==========  ==========

The outline is 130.68 um by 261.36 um with a core of 126.36 um by
252.72 um. The floorplan check passes on the last run. The scan chains are
not stitched yet, so the check reports them as not checked, and timing
after the clock tree and routing has not been run.
