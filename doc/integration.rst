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

The outline is frozen and counts from the block's lower left corner. The
chip places the block so that its M8 grid falls on the lines of section 5.1,
on the 21.6 um pitch of each net, unrotated and unmirrored. The pin map is given in
the table below, with the centre of the lowest and highest bit in um from the
south edge (from the west edge for the south pins). Every bus runs in bit
order from bit 0 upwards.

========================= ===== ====== ===== ============= =============
Port                      Bits  Edge   Layer Bit 0 (um)    Last bit (um)
========================= ===== ====== ===== ============= =============
``pcs_link_up``           4     West   M4    19.69         19.98
``pcs_rx_data``           256   West   M4    20.08         44.56
``pcs_rx_ctrl``           32    West   M4    44.65         47.63
``pcs_rx_port``           2     West   M4    47.72         47.82
``pcs_rx_valid``          1     West   M4    47.92         47.92
``pcs_tx_data``           256   West   M4    201.32        225.80
``pcs_tx_ctrl``           32    West   M4    225.90        228.88
``pcs_tx_port``           2     West   M4    228.97        229.07
``pcs_tx_valid``          1     West   M4    229.16        229.16
``pcs_tx_ready``          4     West   M4    229.26        229.55
``fab_rx_valid``          1     East   M6    20.11         20.11
``fab_rx_data``           512   East   M6    20.30         118.42
``fab_rx_segment_valid``  8     East   M6    118.61        119.95
``fab_rx_start``          8     East   M6    120.14        121.49
``fab_rx_end``            8     East   M6    121.68        123.02
``fab_rx_empty``          24    East   M6    123.22        127.63
``fab_rx_error``          8     East   M6    127.82        129.17
``fab_rx_tag``            24    East   M6    129.36        133.78
``fab_tx_valid``          1     East   M6    134.03        134.03
``fab_tx_data``           512   East   M6    134.16        199.57
``fab_tx_segment_valid``  8     East   M6    199.70        200.59
``fab_tx_start``          8     East   M6    200.72        201.62
``fab_tx_end``            8     East   M6    201.74        202.64
``fab_tx_empty``          24    East   M6    202.77        205.71
``fab_tx_error``          8     East   M6    205.84        206.74
``fab_tx_tag``            24    East   M6    206.86        209.81
``fab_tx_ready``          1     East   M6    209.94        209.94
``fab_tx_room``           4     East   M6    210.06        210.45
``core_clk``              1     South  M5    19.60         19.60
``fab_clk_out``           1     South  M5    19.79         19.79
``core_rst_n``            1     South  M5    19.88         19.88
``fab_rst_n``             1     South  M5    19.98         19.98
``scan_clk``              1     South  M5    19.69         19.69
``scan_mode``             1     South  M5    36.78         36.78
``scan_en``               1     South  M5    36.88         36.88
``scan_in``               16    South  M5    36.97         38.41
``scan_out``              16    South  M5    38.51         39.95
========================= ===== ====== ===== ============= =============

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
``nisyros_mac_SS.references``   Clock arrivals at the budgets' reference registers at SS
``nisyros_mac_TT.references``   The same at TT
``nisyros_mac_FF.references``   The same at FF
``nisyros_mac.trunk_arrivals``  Trunk plan with the routed arrival at every gate
``manifest.txt``                Size and SHA-256 digest of every view
=============================== ==================================================================

``make signoff`` builds every view from the final routed stage in the run
that signs the block off, and writes the trunk arrivals of its own clock
checks beside them. The copy of the trunk arrivals in
``signoff/nisyros_mac.trunk_arrivals.txt`` comes from the release run.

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

The block's own constraints source a procedure file of the sign-off command and name
objects by pattern. The handed-off SDC of each mode is written by the layout
tool after the constraints are read on the routed block with the clock tree
built. It lists every object by name and holds numbers only, so it sources
nothing and needs no Tcl variable. Each PCS port delay refers to the clock
pin of the register nearest the mean clock arrival at SS
(``-reference_pin``), and each fabric port delay to the generated clock
``fab_clk_out`` on its own port, as the block's budgets are defined. That pin belongs to the final routing,
so the SDC must be written again whenever the block is routed again.
Clocks are propagated, and the derates, case analysis, driving cells and
loads are those of the block's constraints.

==========
3 Corners
==========

Each corner is extracted and modelled in a session of its own with only that
corner's libraries loaded, because with several corners in one session the
fast model takes the slow delays. What each corner rests on is given in the
table below.

====== =========================================== ====================== ============
Corner Standard cells                              Register file          Model
====== =========================================== ====================== ============
SS     ASAP7 SS Liberty of RVT, LVT and SLVT       Typical view           Estimate
TT     ASAP7 TT Liberty of RVT, LVT and SLVT       Typical view           As given
FF     ASAP7 FF Liberty of RVT, LVT and SLVT       Typical view           Estimate
====== =========================================== ====================== ============

The platform's extraction rules hold one model only, so the three parasitic
files carry the same resistance and capacitance and differ only in the
session that wrote them. The timing of the register file rests on its
typical view at every corner, widened by a 10% derate. No arc of the timing
models passes through a register file, since every port meets a register
first, and the first comment line of each model says so. The SS and FF
figures that involve the register files inside the block are estimates.

3.1 Timing Models
-----------------

The layout tool writes each model from the functional constraints without
their driving cells, because the model would otherwise count the clock
port's driver into every arc. That model leaves out the 5% derates and folds
the clock uncertainty into its checks. Each arc is therefore moved, port by
port and for each edge, to the routed block's own timing in the same
session: every input driven by a BUFx2 at zero delay from ``core_clk``,
every output with the load of the constraints, the derates applied and no
clock uncertainty. The model is timed the same way in a bare wrapper, and
the difference moves the arc. The chip applies its own clock uncertainty
and no further derate to the block's arcs. Output delays are read at the end
of each port's worst path, since several fabric outputs end in long wires
(30 ps at ``fab_tx_room``). The minimum pulse width, minimum period and
clock tree path arcs keep the values that the tool wrote.

Every arc is related to ``core_clk``, including those of the fabric ports,
which only fab_clk registers meet inside the block. At the chip each fabric
port is a two-cycle path between ``core_clk`` and ``fab_clk_out`` in both
directions (``set_multicycle_path -setup 2`` with ``-start`` from
``core_clk`` and ``-end`` into it, and ``-hold 1`` to match), with the 56 ps
setup uncertainty of fab_clk.

=====================
4 Budgets and Clocks
=====================

The port budgets are those of the specification. The PCS budgets count
from the clock pin of one register of the block, the one nearest the mean
clock arrival, which the handed-off constraints name with
``-reference_pin``. The chip balances its registers at the PCS to that
arrival. The fabric budgets count from ``fab_clk_out`` at the block's pin,
from which the chip clocks its fabric registers. The ``.references`` views
give both arrivals for each corner from the ``core_clk`` pin without a
driving cell. The values of release 3.4 (run r39) are given in the table
below in ps, late and early with the 5% derates. Release 3.3's core_clk
reference was 12.2 ps later at SS, and its ``fab_clk_out`` 10.6 ps
later.

========= ========================= ============== ============== ==============
Clock     Reference                 SS             TT             FF
========= ========================= ============== ============== ==============
core_clk  PCS budgets               301.1 / 258.5  234.0 / 201.9  198.7 / 172.2
--        ``fab_clk_out`` pin,      385.8 / 339.2  284.8 / 251.4  228.8 / 202.7
          fabric budgets
========= ========================= ============== ============== ==============

The budgets are given in the table below.

=================== ======================== =========== ========= =================
Ports               Direction                Max (ps)    Min (ps)  Counts from
=================== ======================== =========== ========= =================
``pcs_rx_*``,       Into the block           380         0         core_clk reference
``pcs_tx_ready``
``pcs_tx_*``        Out of the block         380         0         core_clk reference
``fab_tx_*``        Into the block           940         0         ``fab_clk_out`` pin
``fab_rx_*``,       Out of the block         940         0         ``fab_clk_out`` pin
``fab_tx_ready``,
``fab_tx_room``
=================== ======================== =========== ========= =================

The resets and ``pcs_link_up`` are asynchronous and enter through two-flop
synchronizers. They must reach the first stage within one ``core_clk``
period and have no hold relation.

4.1 Forwarded Clock
-------------------

``fab_clk_out`` leaves the block through the root gate and a chain of 16
SLVT delay buffers, and the block meets every fabric budget against it at
its pin, at every corner, with the port loaded by 3 fF. The chip clocks its
fabric registers from ``fab_clk_out`` and times its side of the fabric
ports from that pin. It needs no delay or skew of its own at that boundary.
The block's own slacks at the pin, from the record run of release 3.4
(r39), are given in the table below in ps. The input setup is lower than
release 2.1's (306.3 ps at SS), because the fabric inputs also feed the
count of the rows that each transfer adds for ``fab_tx_room``, which since
release 3.2 also follows which segments belong to a frame, and lower than
release 3.2's (24.2 ps), because the sizing since release 3.3 gives setup
slack beyond the repair target to area.

====== ============ =========== ============ ===========
Corner Output hold  Input hold  Output setup Input setup
====== ============ =========== ============ ===========
SS     17.1         152.0       522.1        4.7
TT     14.7         91.5        640.3        269.6
FF     14.4         55.5        704.5        416.3
====== ============ =========== ============ ===========

A chip whose fabric registers see the clock later than the pin by some
insertion delay takes that delay from its own hold budget of the block's
outputs and adds it to the hold of the block's inputs. Release 1.0 left its
forwarded clock 90.6 ps behind the fab_clk registers at SS, so its fabric
outputs missed hold at the pin by 10.2 ps at SS and 4.0 ps at TT. Release
1.1 moved the port buffer two buffers earlier in the chain by a change of
wires alone, and release 2.0 builds its chain of 16 buffers so that the
scan shift hold of ``fab_clk_out`` at FF (17.9 ps) and the output hold
(15.6 ps) are about equal (specification section 9.4). The timing models carry the arc
from ``core_clk`` to ``fab_clk_out``.

====================
5 Integration Notes
====================

5.1 Power Straps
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

The block takes the whole 3% of the specification's static drop from its
own feed points. Run r39 gave 2.76% on VDD and 2.49% on VSS with 3 mW for
each macro, so the chip's grid above M7 must keep its own drop at the
feed points within what the chip's budget leaves beside the block's.

5.2 Register File
-----------------

The ten register files have no layout and only a typical timing view. Their
cells in the GDS hold the outline only, and the chip must place no metal of
its own over the block, since M1 to M7 are obstructed in the abstract.

5.3 Reset and Scan
------------------

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted alone or
together. The minimum reset lengths and the behaviour of each reset are
given in the specification. A core reset must follow power-up and every
return of ``scan_mode`` to 0 (interface specification section 10.1). The block has full scan in 16 chains from
``scan_in[i]`` to ``scan_out[i]`` of 1,024 or 1,025 flops, with one lockup
latch in chain 14 where it changes from ``core_clk`` to fab_clk. The spare
flops are on no chain. In shift
mode ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every
chain at up to 100 MHz. In functional mode ``scan_mode``, ``scan_en`` and
``scan_clk`` must be held at 0. The scan flops have only an inverted output,
so a chain of odd length returns the complement of the bit shifted in.

5.4 Spare Cells
---------------

The block holds 960 spare cells in 40 groups for metal-only changes, as
specification section 6.5 gives: in each group three SDFHx1 scan flops,
inverters, a buffer and two-input and complex gates, held low by three
TIELOx1 cells and with their outputs open. They are named
``spare_UNIT_GROUP_CELL_INDEX`` and sit among the registers of the unit
that names them. They serve no function, carry no clock and are on no
scan chain, so they change neither the timing model nor the abstract. A
metal-only change of the block redraws M2 to M7 and the vias V1 to V6
inside the outline, and renames each spare that it uses. The pins, the
obstructions and the outline of the abstract stay as they are, and the
chip gets new GDS, netlist, timing models and parasitics of the block.

Releases 3.0 and 3.1 use none of them. Release 2.1 made its gap rule as such a
change on 56 spares of release 2.0's block, and release 3.0 builds that rule
from RTL.

==============
6 Read-back
==============

``make views-readback`` reads the views as the chip will. A chip-side
wrapper, written from the SS model's pins, puts a register on every PCS
port clocked on ``core_clk`` at the reference arrival of the
``.references`` view, and a register on every fabric port clocked from
``fab_clk_out`` through one root buffer of zero delay, so that they see
the clock as it leaves the model. Each chip register launches its port's
maximum budget after its clock and needs its budget as setup time, through
SDF, and each input is driven through a BUFx2 of zero delay. The wrapper is
timed at SS, TT and FF on the models alone, and the routed block is timed
flat in a fresh session with its SPEF and the handed-off constraints.
The check compares the setup and hold slack of every port. It allows for
three parts that the flat figure holds and a chip's reading does not: the
pessimism that the flat session removes between the launch clock and the
reference register (up to 19.2 ps at SS), the delay of the driving cell at
an input, and the difference between the model's clock arrivals and the
block's. What remains must
lie within 3 ps or 2% of the budget, whichever is larger. The record run
of release 3.4 (r39) is summarized in the table below, with the smallest
slack of each group and its largest residual.

====== ================= ====== ========= ============ ==========
Corner Ports             Check  Flat (ps) Wrapper (ps) Residual
                                                       (ps)
====== ================= ====== ========= ============ ==========
SS     PCS inputs        setup  125.5     134.0        1.3
SS     PCS inputs        hold   93.6      63.8         2.0
SS     PCS outputs       setup  297.5     281.6        0.5
SS     PCS outputs       hold   90.6      77.6         2.8
SS     Fabric inputs     setup  4.7       4.0          6.5
SS     Fabric inputs     hold   152.0     135.0        7.9
SS     Fabric outputs    setup  522.1     513.2        0.7
SS     Fabric outputs    hold   17.1      8.3          2.6
TT     PCS inputs        setup  261.3     266.9        1.7
TT     PCS inputs        hold   51.9      32.0         2.1
TT     PCS outputs       setup  375.8     363.5        0.5
TT     PCS outputs       hold   57.2      47.1         1.9
TT     Fabric inputs     setup  269.6     269.7        7.1
TT     Fabric inputs     hold   91.5      79.7         7.7
TT     Fabric outputs    setup  640.3     633.9        0.6
TT     Fabric outputs    hold   14.7      8.5          2.0
FF     PCS inputs        setup  333.0     337.1        1.7
FF     PCS inputs        hold   28.4      13.9         2.0
FF     PCS outputs       setup  419.8     409.6        0.5
FF     PCS outputs       hold   37.4      28.8         1.4
FF     Fabric inputs     setup  416.3     416.1        7.0
FF     Fabric inputs     hold   55.5      43.9         7.3
FF     Fabric outputs    setup  704.5     699.5        0.7
FF     Fabric outputs    hold   14.4      9.5          1.8
====== ================= ====== ========= ============ ==========

Every residual lies within its limit, the largest 7.9 ps (``fab_tx_data``
hold at SS). Every wrapper figure is met, with the chip's fabric registers
clocked straight from ``fab_clk_out`` and each input driven with zero
delay. The least is the setup of ``fab_tx_tag[22]`` at SS, +4.0 ps in the
wrapper against +7.1 ps flat. The hold of ``pcs_tx_ready`` at FF is +13.9 ps
in the wrapper against +28.4 ps flat, where the constraints' driving cell
adds its delay on that input's load, so the chip's driver of
``pcs_tx_ready`` should be no faster than a BUFx2. Each port is compared on its own: the flat
block's worst bit of a bus and the wrapper's need not be the same bit,
since the driving cell's delay differs by bit, and release 3.0's bus-level
comparison missed by 40.8 ps on ``fab_tx_data`` for that reason alone.

``make views-route`` reads the LEF alone with the platform's technology and
cell LEFs into a wrapper 17.28 um larger than the block on every side (a
whole multiple of every track pitch, so that the pins stay on the
wrapper's tracks). A wrapper port faces each of the 1,820 signal pins on the
pin's own layer at the wrapper's edge, and the router routes on M2 to M7.
Every net must be routed with no violation of the router's own check. Release
3.4's record run routed all 1,820 nets with 0 violations. The abstract of
release 3.4 is byte for byte that of releases 1.2 to 3.3. The check fails on an abstract with one pin moved
33 um into the block, under the obstruction.

==============================
7 Function by Release
==============================

Release 1.2 changes one receive rule. A frame that carries an IEEE 802.1Q
tag (``0x8100``) or a service tag (``0x88A8``) in bytes 12 and 13 may be 4
bytes longer than ``MAX_FRAME``, and 8 bytes longer with a second tag of
``0x8100`` in bytes 16 and 17 (interface specification section 5.2). At
the reset value a tagged frame of 1,519 to 1,522 bytes, or a double-tagged
one of up to 1,526 bytes, is now delivered with error 0 and counted in
``rx_frames``, where releases 1.0 and 1.1 gave error 1 and counted it in
``rx_length_errors``. The register map, the counters, the ports, the pins
and the outline are unchanged. Fabric logic that raised ``MAX_FRAME`` by 4
or 8 to pass tagged frames should now write the untagged limit.

Release 2.0 has the function of release 1.2, built from RTL in one flow
with the same floorplan, pins, pin order and outline, so the abstract and
the chip's 24 placements do not change. The timing models, the parasitics
and the reference arrivals have new figures (sections 3 and 4), and the
block now holds the spare cells of section 5.4.

Release 2.1 adds a gap rule per port. Bit 16 of each port's ``REGION``
register, ``XGMII_GAP``, selects the rule of IEEE 802.3 clause 46
(section 46.3.1.4) for 10 and 25GbE ports: a deficit idle count of 0 to 3
and a gap of at least 9 bytes. Its reset value 0 keeps the rule of the
earlier releases (a count of 0 to 7 and a gap of at least 5 bytes), so the
reset configuration behaves as release 2.0. The field is written with the
rest of ``REGION``, only while the port is disabled and drained, and bits
31 to 17 must be 0. Under the clause 46 rule a 10 or 25GbE port loses up
to 4.5% of its throughput (64-byte frames whose /T/ falls in lane 0), 0.35%
on average over frame lengths 64 to 1,518 (interface specification section
3.4).

The receive side ignores /S/ in lane 4 of a column (interface
specification section 3.5). A 10 or 25GbE link partner that aligns its
starts to 32 bits sends such starts, and the PCS must move each of those
frames into lane 0 of a column, a shift decided frame by frame, or the
frames are lost. This requirement on the PCS is open and is not tested
inside the block.

Release 3.0 changes the transmit side as seen from the fabric (interface
specification sections 3.3, 4.3, 4.4, 5.1, 9 and 10). A frame starts once
no more of it can arrive, 24 of its segments are in the FIFO or fewer than
16 rows of its region are free, and the 6-row condition is gone. A frame cut
by an overflow, a fabric reset or a start without an end is sent up to its
cut and ended with /E/ /T/ at once, where earlier releases held it, and the
port behind it, until a later frame came. Segments without a start are
dropped as they arrive and take no room. ``fab_tx_room`` is 1 for a region
of exactly 16 free rows, and leaves out a row that the fabric has left
partly filled. ``fab_tx_ready`` is 0 from the first edge at which logic
behind it is in reset, so no transfer is lost in a fabric reset.
``tx_discards`` counts each frame cut by an overflow. A frame that would
start in a word that already holds a start or an end moves to the next
word. Fabric logic that relied on a cut frame waiting, or that paces a
small region by ``fab_tx_room``, should be checked against these rules
(interface specification section 4.4 gives the smallest region that keeps
a port at full rate).

Release 3.0 is laid out anew from RTL on release 2.0's footprint: the
ports, pins, pin order and outline are kept, so the abstract (LEF) and the
chip's 24 placements do not change, while every cell and wire inside the
outline is new. The chip takes new GDS, netlist, timing models, parasitics
and reference arrivals.

Release 3.1 changes the transmit rows (interface specification sections
3.3, 4.4, 5.1 and 9). In a region of more than 16
rows, a frame whose start follows the end of the port's previous frame in
the same transfer shares that frame's last row, so one 200GbE port keeps 32
bytes a cycle at every frame size. A region of 16 rows or fewer still
begins a row at each start, so a fabric that paces such a region counts
⌈\ *n*/4⌉ rows for a frame of *n* segments, as before. ``tx_discards`` can count several frames of
one dropped row in one cycle. Release 3.1 is laid out anew from RTL on the
same footprint as release 3.0, and the abstract (LEF) is again unchanged.

Release 3.2 drops transmit segments without a start at the fabric input
(interface specification sections 4.4, 5.1 and 7). Where the last of them
shares a transfer with the port's next start, that frame now begins its
own row and follows the frame before it at the exact gap. A transfer taken
at the ``fab_clk_out`` edge at which a port's enable rises is discarded as
the disabled port's and counted in ``tx_discards``, and the port starts at
its next start, so a frame that the fabric begins between a
``PORT_ENABLE`` write and its answer leaves whole or not at all. After
``fab_tx_room`` has been 1 and is then sampled 0, the fabric may send 32
segments, beyond the transfer of the last edge that sampled it at 1.
Interface section 4.4 gives the smallest region that keeps a port at full
rate under the room rule, 16 + ⌈7\ *n*/8⌉ rows for *n* calendar slots,
which fabric logic that sizes regions should follow. Release 3.2 is laid
out anew from RTL on the same footprint, and the abstract (LEF) is again
unchanged.

Release 3.3 keeps release 3.2's function and is laid out anew from the
same RTL on the same footprint, with the same abstract. Its sizing gives
setup slack beyond the repair target to area, so its routed block uses
52.65% of the core, and its fabric input setup at the pin is 5.6 ps at SS
(section 4.1). Interface section 3.4 also names runs of calendar slots at
the window depth of 6 among the cases where a port's transmit gap is longer
than the rule's exact gap.

Release 3.4 mends the transmit marker reads for a port with a run of
calendar slots, so that its frame is no longer cut while its next data is
in the FIFO (specification section 3.2, design review row X2). It is laid
out anew from RTL on the same footprint, with the same abstract, and the
routed block uses 52.93% of the core.

==========
8 Status
==========

The views of release 3.4 come from the stage 6_5_eco_setup of the flow
from RTL, in the record and release runs of r39, and both read-back checks
are own checks of those runs. The figures of sections 4 to 6 are from the
record run. The sign-off command passes at the release bars. The chip should note the
driver of ``pcs_tx_ready`` (section 6), the setup of the fabric inputs at
the pin (section 4.1) and the rules of release 3.2 at a port enable and for
the room allowance (section 7).
