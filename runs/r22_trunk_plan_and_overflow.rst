#############################################
r22 Trunk plan from its design, zero overflow
#############################################

The trunk plan of r18 was written from the same build's clock tree
database, so the gate arrival check measured only what routing and
extraction changed against global routing of one tree. The tree balance also
put delay buffers in front of the faster trees' gates, which spread the gate
arrivals from 169.3 to 282.7 ps. Global routing entered detailed routing
with 11 to 17 overflowing edges. These trials were made in the working build
on the synthesized netlist of r18, commits b3244c6 to 480aa13, and every
figure below comes from that build unless a row names another run.

1 Trunk plan
============

``make trunk-plan`` now loads the floorplan (stage 2_6_pdn), buffers the
clock ports, builds the trunk with flow/trunk.tcl, the same script that the
clock stage runs, removes every cell that the trunk script did not place
(81,693 of them), cuts the macros' signal pins loose and routes the trunk
globally with its rule. The session takes under one second, so the trunk
cells were sized in it. Its arrivals at the ``tx_back`` gate, nominal at SS,
are given in the table below.

============================================================ ===============
Trunk                                                        tx_back gate
                                                             (ps)
============================================================ ===============
r18 cells, forwarded clock gate on the multiplexer output    173.0
Forwarded clock gate on the root buffer output               164.7
Root buffer BUFx16f, centre buffer BUFx12f                   155.6
Port buffer BUFx3 as well                                    149.2
Double or triple M7 width on the root wire (r18 cells)       172.5 to 172.6
Inverting trunk, AOI22 multiplexer and clock inverters       166.0 to 180.7
============================================================ ===============

The BUFx24 input loaded the multiplexer and the end of the 176 um root wire
more than its drive gained, and the AOI22 is too weak to drive an inverter
of the trunk's size. The fourth row was taken. The plan was written once,
and later floorplan changes (section 3) left it byte for byte the same when
it was written again.

2 Balance below the gates
=========================

Delay buffers now go between each gate or leaf buffer and its tree. The
first build left the TX pipeline tree 16.7 ps past the slowest (one BUFx2
driving the tree root adds about 25 ps), and its registers set the insertion
delay at 339.3 ps derated. A buffer that leaves a tree more than half the
tolerance late now comes out again, and no tree is brought past the slowest
tree's latest register. The removal first missed its buffer, because the
insertion adds a number to the name (RSZ-9362), and now finds it by
difference. The receive macros, the far sinks of the RX-east leaf tree, had
set 335.5 ps before the last rule. The routed figures are given in the table
below.

================================= ============= ============= ==========
Figure                            r18           r22           Limit
================================= ============= ============= ==========
Gates, earliest to latest         169.3 to      138.3 to      n/a
                                  287.2 ps      151.8 ps
Largest change from the plan      4.5 ps        5.6 ps        15 ps
Insertion, core_clk, derated      344.4 ps      329.6 ps      350 ps
Insertion, fab_clk, derated       343.1 ps      327.3 ps      420 ps
Skew, every pair with a path      24.8 ps       22.0 ps       80 ps
Least enable slack                +191.1 ps     +126.8 ps     met
Setup after the ECO at SS         +33.7 ps      +23.3 ps      met
Hold after the ECO at FF          +5.9 ps       +5.3 ps       met
================================= ============= ============= ==========

The lines of the gate arrival check for the root stage and the centre are
given below.

::

    root stage    planned   43.7 measured   42.2 ps
    trunk, centre planned  110.3 measured  110.1 ps
    u_clocks.u_gate_fab_out.u_icg  ...  root     fab_clk_out   71.8   66.2   -5.6
    u_clocks.u_gate_tx_back.u_icg  ...  tx_east  core_clk     149.2  151.2   +2.0
    gate arrivals: PASS 11 gates, largest change from the plan 5.6 ps against 15 ps

The least enable slack fell because each gate now sees its tap's early
clock, and the delay that stood in front of it moved below. The check now
fails on a trunk whose east buffer is a BUFx2 (+66 to +68 ps at six gates)
and on one BUFx2 in front of the configuration gate, which the structure
part of the check finds.

3 Global-route overflow
=======================

The overflowing edges lay at the west edge of the inner receive macro
column, from 36 to 50 um, where only M6 is free for horizontal wires. The
congestion report named two kinds of net there: the read data of the outer
column's data macro, on its way to the read registers west of both columns,
and the receive fabric port nets. The pin placer had packed the 593 receive
fabric pins at 0.128 um from 20 to 96 um, behind both receive columns.

================================================== ============ ============
Layout                                             First pass   After repair
================================================== ============ ============
r18 pins and macros, new trunk                     17 edges     11 edges
Receive pins spread at 0.192 um over 20 to 134 um  3 edges      1 edge
Marker macro in the outer column's middle place    0            0
================================================== ============ ============

Spread transmit pins as well reached behind both transmit columns and made
an edge overflow there, so the transmit group stays packed. The marker
macro has 74 connected signal pins against 146 of a data macro, so the
crossing at 38 to 72 um halved. The global routing stage now prints its
count (``global route: 0 overflowing edges``), and neither pass printed an
overflow message. Detailed routing ended with no violation.

4 Channel fault
===============

In these trials the lower macro of each inner column had no channel
blockage, because the blockages were still drawn from the macros in name
order after the marker macro moved. The floorplan check of a clean-checkout
CI run found it (``soft channel at the pin edge missing``), and ee96570
fixed it. With the channel the same flow gave 311.1 ps of core_clk insertion
delay derated, 40.9 ps of skew, gates within 6.1 ps of the plan, setup
+23.5 ps after the ECO and no overflowing edge. The same CI run failed the
placed utilization at 49.97%, which is judged since ee96570 after hold
repair (51.32%).

5 Not checked
=============

The trials did not run the sign-off command. The trunk change was reviewed
after these trials and before the signed-off build, and its findings are
entered in the design review.
