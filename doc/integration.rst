##########################
Nisyros-MAC Integration
##########################

==========
1 Block
==========

Nisyros-MAC is handed to chip integration as one hard block, ``nisyros_mac``,
of 133.92 um by 267.84 um in ASAP7. It routes on M1 to M7 and leaves M8 and
above to the chip. The PCS pins lie on the west edge on M4 and M6, the fabric
pins on the east edge on M6, and the clock, reset and test pins at the
southwest corner of the south edge on M5. On the east edge the fabric
receive pins are spread at 0.192 um from 20 um to 134 um above the south
edge, and the fabric transmit pins are packed at 0.128 um from 134 um to
210 um, each group in bus-bit order. The supplies VDD and VSS enter
through M7 straps that are also the block's power pins.

The views are built from the final routed database by ``make views``, which
takes the stage from the make variable ``FINAL_STAGE`` and reads
``build/nisyros_mac/FINAL_STAGE.odb`` and ``.def``. Every view lands in
``build/nisyros_mac/views/``. The tools behind each step are listed in
tools/README.rst.

==========
2 Views
==========

The views handed over are given in the table below.

=============================== ==================================================================
File                            Content
=============================== ==================================================================
``nisyros_mac.gds``             Layout with the standard-cell layouts merged
``nisyros_mac.lef``             Abstract, with every layer in use obstructed over the die
``nisyros_mac.v``               Netlist without fillers, taps and decaps
``nisyros_mac.physical.v``      Netlist of every cell, with the supply connections
``nisyros_mac_SS.lib``          Timing model at SS
``nisyros_mac_TT.lib``          Timing model at TT
``nisyros_mac_FF.lib``          Timing model at FF
``nisyros_mac_SS.spef``         Parasitics for the SS session
``nisyros_mac_TT.spef``         Parasitics for the TT session
``nisyros_mac_FF.spef``         Parasitics for the FF session
``nisyros_mac_func.sdc``        Functional constraints, standing alone
``nisyros_mac_scan_shift.sdc``  Scan shift constraints, standing alone
=============================== ==================================================================

2.1 Layout
----------

The GDS is streamed from the final DEF with the platform's KLayout
technology and layer map, and the cell layouts come from the platform's GDS
of the R, L and SL cells. The register file ``fakeregfile_128x64`` has no
layout, so each of its cells holds only its LEF outline (8.36 um by 33.6 um)
on the boundary layer 100/0. The sign-off LVS takes it as a black box, and
the DRC sees no shape of it but the outline.

The DEF reader draws the block's pins on the pin datatype 251 only, which the
DRC deck does not read. Every pin shape is therefore copied to the drawn
datatype 0 of its metal, so that a chip wire which stops short of a pin is
seen at the chip's DRC. The merge fails on a cell without a layout (other
than the register file), on a via count that differs from the DEF's, and on
any warning of the reader except the note that the DEF unit (1 nm) is finer
than the kit's GDS unit (0.25 nm).

2.2 Constraints
---------------

The block's own constraints source a helper of the sign-off command and name
objects by pattern. The handed-off SDC of each mode is written by the layout
tool after the constraints are read on the routed block with the clock tree
built. It lists every object by name and holds numbers only, so it sources
nothing and needs no Tcl variable. Each port delay refers to the clock pin
of the register nearest the mean clock arrival at SS (``-reference_pin``),
as the block's budgets are defined. That pin belongs to the final routing,
so the SDC must be written again whenever the block is routed again.
Clocks are propagated, and the derates, case analysis, driving cells and
loads are those of the block's constraints.

==========
3 Corners
==========

Each corner is extracted and modelled in a session of its own with only that
corner's libraries loaded, because with several corners in one session the
fast model takes the slow delays. The timing models come from the functional
constraints with the ``set_driving_cell`` lines removed, because the model
would otherwise count the driver of the clock port into every arc. No model
is written for scan shift, which only the tester uses. What each corner rests
on is given in the table below.

====== =========================================== ====================== ============
Corner Standard cells                              Register file          Model
====== =========================================== ====================== ============
SS     ASAP7 SS Liberty of RVT, LVT and SLVT       Typical view           Estimate
TT     ASAP7 TT Liberty of RVT, LVT and SLVT       Typical view           As given
FF     ASAP7 FF Liberty of RVT, LVT and SLVT       Typical view           Estimate
====== =========================================== ====================== ============

The SS and FF models carry a first line that names them estimates. Any arc
that passes through a register file rests on its typical view, which the
constraints widen by a 10% cell derate. The platform's extraction rules hold
one model only, so the three parasitic files carry the same resistance and
capacitance and differ only in the session that wrote them.

====================
4 Integration Notes
====================

4.1 Power Straps
----------------

The block's power pins are vertical M7 straps, 0.544 um wide, with 12 for
each net at a pitch of 10.8 um, centred on the core. Each VSS strap lies
0.64 um west of a VDD strap, with the centre lines of VDD at x = 7.61 +
10.8 *k* um and of VSS at x = 6.97 + 10.8 *k* um (*k* from 0 to 11). They
run from y = 4.311 um to 263.529 um.

The chip's M8 straps cross the block horizontally at a pitch of 21.6 um for
each net. This is twice the M7 pitch, so every M8 strap meets the same
pattern of M7 straps wherever the block is placed on the chip's grid. VDD and
VSS alternate 10.8 um apart. In block coordinates the VDD straps lie at
y = 5.4 + 21.6 *k* um and the VSS straps at y = 16.2 + 21.6 *k* um, which
gives 12 straps of each net over the block. The block must be placed so that
the chip's M8 grid falls on these lines.

The static drop of the block is judged with feed points where an M8 strap
crosses an M7 strap of the same net, on M7 at the centre line of the M7
strap. That gives 12 by 12, or 144 feed points for each net. ``make
power-sources`` lists them from the final DEF as ``power.sources`` entries of
the sign-off configuration into ``signoff/nisyros_mac.power_sources.toml``,
which is committed and included by ``signoff/nisyros_mac.toml``.
``M8_PITCH`` and ``M8_FIRST`` change the pitch and the first VDD strap. The
listing fails when a net has no M7 straps or when the M8 pitch is no whole
multiple of the M7 pitch.

4.2 Register File
-----------------

The ten register files have no layout and only a typical timing view. Their
cells in the GDS hold the outline only, and the chip must place no metal of
its own over the block, since M1 to M7 are obstructed in the abstract.

4.3 Forwarded Clock
-------------------

``fab_clk_out`` leaves the block through the root gate and a chain of SLVT
delay buffers, which bring it to 90 ps after the mean register arrival of the
slowest tree at SS, in the placement estimate. In run r24 it leaves its port
buffer 84.2 ps after the mean fab_clk register (386.7 ps against 302.4 ps,
nominal at SS). The trees' wires do not speed up at FF as the buffers do, so
the lag keeps the forwarded edge behind the registers at every corner.
The timing models carry the arc from ``core_clk`` to ``fab_clk_out``.

==========
5 Status
==========

The views of run r24 were built by ``make views`` from the stage
6_4_eco_scan_fast. The sign-off command read the merged GDS and the final DEF
in that run. The timing models, the parasitics and the handed-off
constraints have not been read at a chip level.
