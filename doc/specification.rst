#########################
Nisyros-MAC Specification
#########################

==========
1 Design
==========

Nisyros-MAC is a hardened multi-rate Ethernet MAC in ASAP7. One block serves
one 200GbE port or up to four ports of 100, 50, 25 or 10GbE. The PCS abuts the
west edge and the FPGA fabric meets the east edge. All ports share one 256-bit
datapath on ``core_clk`` at 1.0625 GHz, and a 16-slot calendar gives each port
its cycles. The fabric side moves eight 64-bit segments per fab_clk cycle at
531.25 MHz. The behaviour at the ports and registers is specified in the
interface specification, and this document covers the implementation.

The block is implemented flat as one level, ``nisyros_mac``, which is also the
top module and the name of the sign-off configuration. At about 50,000 cells
and ten macros it fits one placement run, and a flat block keeps the clock
trunk, the 2:1 paths and the gate enables in one timing graph. There are no
hardened partitions, so flat timing across a hierarchy does not apply.

The top has one parameter, ``ALIGN_SEGMENTS``, the depth of the per-port
transmit alignment windows, planned at 8 and legal from 6 to 12. The depth is
set to the value that brings the placed cell count nearest 50,000, the area
that the FPGA floorplan reserves for the block. Throughput and latency do not
depend on it. The synthesized size at each depth tried (run r02) is given in
the table below.

=============== ========== =========================
Depth           Cells      Area with macros (um2)
=============== ========== =========================
6               78,595     14,585
8               82,295     15,119
12              88,904     16,148
=============== ========== =========================

Every depth gives more than 50,000 cells, so the depth is 6, the smallest,
and the block is larger than the estimate of section 6.1. The receive
pipeline writes each PCS word as one row at once, so its window holds one
entry at every depth and the parameter sizes the transmit windows alone.

Setup is signed at SS, 0.63 V, 100 C, and hold at FF. The targets of the
specification are listed in the table below.

=================================== ==========================================
Target                              Limit
=================================== ==========================================
``core_clk``                        1.0625 GHz (941 ps), setup uncertainty 28 ps
fab_clk, ``fab_clk_out``            531.25 MHz (1,882 ps), setup uncertainty 56 ps
``scan_clk``                        100 MHz, scan shift only
Hold uncertainty                    8 ps on all clocks
Port delay outside the block        380 ps PCS, 940 ps fabric
Insertion delay                     350 ps ``core_clk``, 420 ps fab_clk
Skew                                80 ps within a clock and across 2:1 paths
Regional gate arrival               Within 15 ps of the trunk plan
Gate enables                        Met without timing exceptions
Throughput, each direction          31.9 bytes per core cycle at least
Receive latency                     16 core cycles at most
Idle standard-cell power            18% of full load at most
SLVT cells                          35% of cells at most
Outline                             Twice as tall as wide, 52% utilization,
                                    M1 to M7
Static IR drop                      3% per rail, with 3 mW per macro
=================================== ==========================================

=====================
2 Units and Modules
=====================

The units and their modules are listed in the table below. Each module is in a
file of its own.

========================== ======================= ===============================================
Unit                       Module                  Content
========================== ======================= ===============================================
Top                        ``nisyros_mac``         Unit instances, port registers
Clocks                     ``mac_clocks``          Root multiplexer, regional gates, phase
                                                   registers
Resets                     ``mac_reset_sync``      Reset and link synchronizers, reset
                                                   distribution
Transmit gearbox           ``mac_tx_gearbox``      fab_clk 512-bit register, one open row per
                                                   port, queue of finished rows
Transmit FIFO              ``mac_tx_fifo``         Four data macros, one marker macro, per-port
                                                   pointers
Transmit pipeline          ``mac_tx_pipeline``     Calendar, alignment windows, crossbar,
                                                   CRC, preamble, terminate, deficit idle count
Receive pipeline           ``mac_rx_pipeline``     Input register, decode, strip, CRC check,
                                                   alignment windows, packing crossbar
Receive FIFO               ``mac_rx_fifo``         As the transmit FIFO
Receive gearbox            ``mac_rx_gearbox``      Core rows to the fab_clk 512-bit register,
                                                   configuration answers merged
Configuration              ``mac_config``          Parser, registers, calendar and region
                                                   tables, counters, answers
Shared definitions         ``mac_pkg``             Sizes, characters, CRC-32 functions
Macro wrapper              ``mac_sram_2p``         The only instance of fakeregfile_128x64
Clock gate wrapper         ``mac_clock_gate``      The only instance of the integrated clock gate
Synchronizer wrapper       ``mac_sync_2ff``        The only two-flop synchronizer
========================== ======================= ===============================================

============
3 Datapath
============

3.1 FIFO Rows
-------------

Each direction has a FIFO of 128 rows. A row is 256 bits, one segment in each
of the four data macros at one address, and the marker macro holds the row's
per-segment valid bits, start and end markers, empty counts and error flags. A
row belongs to one port and is written whole, so each core cycle writes at
most one row per direction and the write masks are tied high. Each port owns a
region of rows, given by configuration, in both directions. On transmit a row
can hold the end of one frame and the start of the next.

3.2 Transmit
------------

The transmit gearbox registers each fabric transfer on fab_clk and sorts its
segments by tag into one open row per port. A row is queued when it is
full, when its frame ends and the port's next segment in the transfer does
not start a frame, when the port's next segment starts a frame that does not
follow an end, and at the port's last segment in the transfer once the row
holds an end. A start that follows an end of its port in the same transfer
thus joins that end's row, so that short frames fill rows. This holds in
regions of more than 16 rows. A region of 16 rows or fewer begins a row at
every start, so that a fabric that paces it (interface section 4.4) can
count its rows. An open row never holds an end, and an end
never waits for a later transfer. The queue holds 4 transfers. One transfer
can finish up to 8 rows, for example with the last two segments of four
interleaved frames, and up to 12 where its starts close rows of frames
without an end.
``fab_tx_ready`` falls when the queue cannot take the rows of one more
transfer, counting transfers already accepted, and from the first fab_clk
edge at which the queue or the copy into it is in reset, which the second
hold stage of either reset synchronizer gives. A fabric reset writes out
each port's partly filled row behind the transfers already queued, and cuts
its frame there. The queue writes one row per core cycle into the port's
region. When the region is full, the rest of that frame is discarded, so the
queue always drains and a stalled port cannot block the others or the
configuration channel. Segments without a start while no frame of their
port is open are marked at the fabric input and dropped there, so they take
no part of a row and no room. Where a frame lost rows to
a full region, the rest of that frame can reach the FIFO ahead of the next
start in one row. Those segments are stored marked as error without end, which never
occurs otherwise because error counts on end segments only, and the pipeline
drops them and cuts a frame that they would continue. ``fab_tx_room`` counts
the rows that each accepted transfer adds to each port as the row builder
will form them, at the fabric input, and leaves out the row still open at the
fabric side until it is closed. A fabric that waits for room after a
partial row thus gets room until that row fills and reaches the FIFO, where
it counts in the start rule's free rows. The room is registered from the
transfers already taken, so it falls one edge after the transfer that takes
it. Behind the last edge that samples it at 1, the fabric may thus have sent
two transfers that it does not count, and the allowance of interface section
4.4 adds 32 segments, 48 in all. Under the row rule, frames of at least 8
segments take at most 15 rows for them, when each frame of 9 segments ends
at the port's last segment in its transfer, against the 16 free rows that
the room holds, or 15 beside a row that it leaves open. Tag 7 segments go to the configuration unit and never enter the FIFO.

The FIFO reports each stored frame to the transmit pipeline once it may
start by the start rule of interface section 3.3: its end is written, the
port's next row starts a frame in its first slot, a cut closes it, it holds 24
segments, or its region has fewer than 16 free rows. The FIFO follows each
slot of a row in turn, so one row can give up to five reports. The report
leaves 6 cycles after the row that
gave it, so that the row's markers are in the marker queue by the port's next
word, also when three other ports read markers first. The pipeline counts the
frames reported and not yet started per port, and a flag register of that
count is the word plan's start condition, at the queue head and after a frame
that ends in the word. A frame whose first word is not yet stored waits,
unless the FIFO holds no more rows of the port and its last frame is closed.
Such a frame, cut with less than a word stored, then starts and ends at once
as an underrun.

The bound of interface section 3.3 on when a segment is in the FIFO follows
from the queue. The copy into the queue takes one cycle. Ahead of the row
that a segment completes, at most 3 queued transfers and its own transfer
form 31 rows, one a cycle, and the FIFO write, the report delay and the flag
take 9 cycles, so the plan sees the row 41 cycles after the fabric edge.
Frames without an end add up to 4 rows a transfer (57 cycles), and the rows
that a fabric reset writes out add 4 (45 cycles).

FIFO reads are not tied to the calendar. Each cycle reads at most one marker
row and one data row. A word that needs more segments than its port's window
holds reads the port's next data row in its own cycle. Otherwise the data row
is prefetched, first for a port with less than a word in its window and a slot
in one of the next two cycles, then for any port whose window has room. The
marker row goes to the port that runs short soonest. A port runs short at the
first of its slots, in the current cycle and the next seven, that its
segments cannot fill at four a slot, counting the segments in its marker queue
and four for each row in flight. Segments are counted rather than rows,
because a word takes segments across rows and a row can hold fewer than four.
Ports that run short at the same slot, or not within the lookahead, take
turns. The lookahead covers the four cycles from request to queue entry, so a
port with a run of slots is served ahead of ports that only refill.

One data row is read a cycle. In a region of 16 rows or fewer, where each
frame starts a new row, one port in every slot sends at most (*L* + 24) /
⌈*n*/4⌉ bytes a cycle for back-to-back frames of *L* bytes in *n* segments,
which is below 31.9 where the last row of a frame holds one segment, for
example at 65 to 71 bytes. In a larger region the frames that the fabric
sends back to back share rows, and one 200GbE port sends at least 31.96
bytes a cycle at every size of ``make sim-tx``'s ``tx_sizes`` run.

The macro output is registered before any logic. The crossbar selects
the four output columns from the port's window and the registered row
together, so the window need not take a whole row before it is used. Its
select codes are registered one stage ahead of the multiplexers.

The calendar decides which port sends a PCS word in each cycle. A frame starts
in lane 0 of a column with /S/, preamble and SFD. The CRC-32 is computed per
64-bit segment and combined per port in a running stage of its own, then sent
after the last data byte, followed by /T/ and idle under the deficit idle
count. A frame whose data is late is ended with /E/ and /T/.

Each port keeps its deficit idle count in three bits, and a frame end adds
the data bytes of its end segment (1 to 8), which is 12 − g\ :sub:`down` of
interface section 3.4 modulo 8, to the count. A sum of 8 or more sends one more
idle column and keeps the sum less 8. Under the clause 46 gap rule
(``XGMII_GAP``, interface section 3.4) the count is held with an offset of 4,
so that the same sum passes 8 once the true count would pass 3, and any value
below the offset is read as a count of 0. The offset is applied to the
register's whole next value, reset and hold included, as shown in the table
below, so the offset is in place one cycle after the field is set.

=================== ================================== ======================
Next value *n*      Held under ``XGMII_GAP`` 0         Held under 1
=================== ================================== ======================
0 to 3              *n*                                4 (count 0)
4 to 7              *n*                                *n* (count *n* − 4)
=================== ================================== ======================

With that encoding an end that would leave the true count above 3 sends the
longer gap and the count falls to max(0, count + 4 − g\ :sub:`down`). A cut
frame (/T/ in lane 1) whose /E/ falls in column 2 or 3 sends the gap of 15
with a count of 0, and one whose /E/ falls in column 0 or 1 has its gap run
to the end of the word, as interface section 3.4 places no /S/ in the word of
/E/. The
field is a register of the configuration unit, one bit per port, loaded
with the region's other fields and cleared with them by the core reset, and
read back in bit 16 of ``REGION``.

3.3 Receive
-----------

The PCS receive word is captured in an ungated input register. The first
gated stage of the receive pipeline captures that register one cycle after a
start lands there, because the receive pipeline gate opens on a start in the
input register. Starts and terminates are decoded per column, the CRC is
computed per segment and combined per port across cycles, and a bad frame is
flagged on its last segment.

The packing crossbar removes preamble, FCS and idle bytes, and writes each PCS
word's data segments as one row at once, partly filled where needed, so a slow
port never waits for its next word to fill a row. The last data column of each
word of an open frame is held until the port's next word, except for the
frame's first data, because only that word shows whether the column ends the
frame and which of its bytes are FCS. When the held column and four new ones
are ready together, the fifth segment goes into a second row. Frames cut
through the receive FIFO, and the receive gearbox sends a partly filled
transfer rather than wait for a second row. It also merges the configuration
answers into the receive transfers.

The length limit of a frame follows its tags (interface specification
section 5.2). Frame byte *n* lies in column *s* + 1 + *n*/8 and lane *n* mod
8 for /S/ in column *s*, counting on into the port's next word, so the start
column decides where the two tag fields fall, as the table below gives. On a
10GbE port the next word comes many cycles later, with other ports' words in
between. Byte 12 of a tag sits in the lower lane, so ``0x8100`` reads as
``0x81`` in lane 4 and ``0x00`` in lane 5.

============= ============================ ============================
/S/ column    Bytes 12 and 13              Bytes 16 and 17
============= ============================ ============================
0             Start word, column 2         Start word, column 3
1             Start word, column 3         Next word, column 0
2             Next word, column 0          Next word, column 1
3             Next word, column 1          Next word, column 2
============= ============================ ============================

Stage 2 registers the tag compares of every column that the table names,
from the whole word, apart from the hold, which moves only delivered
columns. Stage 3 keeps an outer and an inner tag bit per port with the
frame's byte count. A word that starts a frame loads both bits from its own
compares, chosen by the start column, and a word that ends the open frame
takes only that load. The port's next word can only set the bits, and only
while the byte count shows the frame's second word (0, 8 or 16 bytes), at the
columns of the frame's start column, so no tag outlives its frame whether it
ends, is cut or its port goes down, and no payload byte is read as a tag. A
frame that ends within its first two words is 55 bytes at most, so every
frame that the limit can fail has both bits complete before its verdict.
Stage 3 adds 0, 4 or 8 to ``MAX_FRAME`` from the bits stored before the word,
which belong to the frame that the word ends, and registers the limit, so
that the verdict in stage 4 keeps one 14-bit compare between two registers.

===========
4 Clocking
===========

4.1 Clocks
----------

The clocks are listed in the table below. Their constraint names are fixed.

================= ============================================== ========= ============== ===========
Clock             Source                                         Period    Uncertainty    Mode
                                                                           setup / hold
================= ============================================== ========= ============== ===========
``core_clk``      Port ``core_clk``, from the PCS at the         941 ps    28 / 8 ps      func
                  southwest corner
fab_clk           ``core_clk`` passed on every second edge by    1,882 ps  56 / 8 ps      func
                  the gates at the two east taps, one generated
                  clock on their outputs
``fab_clk_out``   A gate of the same cell and phase at the       1,882 ps  56 / 8 ps      func
                  root, driven out on the port
``scan_clk``      Port ``scan_clk``                              10 ns     100 / 8 ps     scan_shift
================= ============================================== ========= ============== ===========

A clock multiplexer at the root selects ``scan_clk`` for the whole tree while
``scan_mode`` is 1, and the test enable of every gate then passes each edge. In
``func`` mode ``scan_mode`` and ``scan_en`` are held at 0 by case analysis. In
``scan_shift`` mode ``scan_mode`` is held at 1, ``scan_en`` is a timed input,
and ``scan_clk`` clocks every scan register. Capture at 100 MHz is timed in the
same mode.

fab_clk is a divide by two made by gating, not by a register. A phase register
at each fab gate toggles every core cycle and enables its gate on alternate
cycles, so fab_clk rides the ``core_clk`` trunk and reaches its registers
through the same kind of cell as the ``core_clk`` regional gates. fab_clk is
high for half a core period. The ``fab_clk_out`` gate has a phase register of
its own, and a copy in the core domain (``fab_phase``) marks the core cycle
that ends with a fab_clk edge. All phase registers take one phase at the
release of the core reset (section 5). Paths between ``core_clk`` and fab_clk
are synchronous 2:1 paths and are timed in both directions.

4.2 Trunk
---------

The ``core_clk`` trunk is an H-tree from the root at the southwest corner to
the centre of the block, and from there to one tap at the middle of each of
the four regions. fab_clk has no trunk of its own, and its gates sit at the
two east taps beside the ``core_clk`` gates of the same regions. The trunk
cells are placed by script, and their nets are routed on M6 and M7 with a
double-width rule. The tree builder works only below the gates and the leaf
buffers. Only the port buffer, the root multiplexer, the root buffer and the
``fab_clk_out`` gate sit at the root. The gate's phase register is a leaf of
the RX-west tap, because a register clocked at the root would be far earlier
than the reset synchronizer that drives it. The root and trunk cells are SLVT, because the
latency budget of section 9.2 rests on SLVT figures.

The trunk cells are listed in the table below, in the order of the clock.
Each trunk point drives the points or taps listed beside it, and each tap
drives its gates and one leaf buffer for the ungated registers of its
quadrant. The ``fab_clk_out`` gate hangs on the root buffer output, which
has the polarity of the taps.

================== ===================== ================== ==============================================
Cell               Master                Place (um)         Drives
================== ===================== ================== ==============================================
Port buffer        BUFx3_ASAP7_75t_SL    At the pin         Root multiplexer
Root multiplexer   AO22x2_ASAP7_75t_SL   At the pin         Root buffer
Root buffer        BUFx16f_ASAP7_75t_SL  At the pin         Centre buffer, ``fab_clk_out`` gate
Centre buffer      BUFx12f_ASAP7_75t_SL  (64.8, 129.6)      West, east and configuration buffers
West buffer        BUFx16f_ASAP7_75t_SL  (32.4, 129.6)      TX-west and RX-west taps
East buffer        BUFx16f_ASAP7_75t_SL  (97.2, 129.6)      TX-east and RX-east taps
Configuration      BUFx4_ASAP7_75t_SL    (64.8, 134.8)      Configuration gate
Taps               ICGx4_ASAP7_75t_SL    (32.4, 64.8),      The gates of section 4.3 and a
                   gates, BUFx12f leaf   (97.2, 64.8),      BUFx12f_ASAP7_75t_SL leaf buffer each
                   buffer                (32.4, 194.4),
                                         (97.2, 194.4)
================== ===================== ================== ==============================================

Places are counted from the southwest corner of the core, and each tap is
about 97 um of trunk from the centre and about 273 um from the root. The root
and centre buffers are smaller than the largest cells of the kit, because
the input load of a BUFx24 slowed the multiplexer and the end of the root
wire by more than its drive gained (run r22).

4.2.1 Trunk Plan
^^^^^^^^^^^^^^^^

The trunk plan gives the clock arrival at every gate clock pin. It is a
design input, derived from the trunk design alone and kept in
``signoff/nisyros_mac.trunk_plan.txt``. ``make trunk-plan`` writes it in a
session that loads the floorplan (stage 2_6_pdn, with the frozen outline,
the pins, the macros and the power grid), builds the trunk with the same
script and settings as the clock stage, removes every other cell, and routes
the trunk globally with its layers and rule. Each tap then drives only its
gates and its leaf buffer, so the plan does not depend on where the standard
cells land. The plan changes only with a recorded redesign of the trunk.

The leaf trees below the gates need different delays, because a tree of
4,000 registers is slower than one of 50. The balance delay between trees
goes below each gate and leaf buffer, between it and its tree, and never in
front of a gate, so every gate sees the arrival of its tap. ``make
gate-arrivals`` measures the routed design with extracted parasitics against
the plan, and every gate must be within 15 ps of it. A miss is fixed in the
flow and never by writing the plan again. Arrivals are nominal rising
arrivals at SS, counted from the ``core_clk`` source with the port driver
included.

The derivation of the plan and the measured arrivals of the release run r31
are given in the table below, stage by stage. The same
table is handed over in ``signoff/nisyros_mac.trunk_arrivals.txt``. Each gate is the instance
``u_clocks.u_gate_<name>.u_icg`` of section 4.3.

================== ============ ============ ============
Stage              End point    Plan (ps)    Routed (ps)
================== ============ ============ ============
Root stage         Multiplexer  43.7         42.0
                   output
Trunk to the       Centre       110.3        108.5
centre             buffer
                   output
================== ============ ============ ============

The arrival at each gate, counted from the source, is compared in the table
below. The ``fab_out`` gate hangs on the root buffer output and takes no
part in the branch from the centre.

================ ======== ============= ========= ========== ========
Gate             Tap      Clock out     Plan (ps) Routed     Change
                                                  (ps)       (ps)
================ ======== ============= ========= ========== ========
``fab_out``      Root     fab_clk_out   71.8      65.5       -6.3
``tx_pipe``      TX-west  core_clk      145.7     143.2      -2.5
``tx_back``      TX-east  core_clk      149.2     150.1      +0.9
``fab_tx``       TX-east  fab_clk       149.1     150.0      +0.9
``fab_tx_free``  TX-east  fab_clk       149.2     150.1      +0.9
``rx_pipe``      RX-west  core_clk      146.6     144.9      -1.7
``tx_mark``      RX-west  core_clk      146.7     144.9      -1.8
``rx_back``      RX-east  core_clk      149.2     149.6      +0.4
``fab_rx``       RX-east  fab_clk       149.1     149.3      +0.2
``fab_rx_free``  RX-east  fab_clk       149.2     149.5      +0.3
``cfg``          Centre   core_clk      140.0     136.8      -3.2
================ ======== ============= ========= ========== ========

Every gate arrives within 5.7 ps of its plan in runs r24 to r29, and within
6.3 ps in the full build of release 2.0 (r31). The check also
holds the structure that the plan assumes: each gate is driven directly by
its trunk cell, and a trunk net drives only trunk cells, gates and leaf
buffers. ``make gate-arrivals-fails`` shows it failing on a trunk whose east
buffer is swapped for a BUFx2 (gates 66 ps late) and on one delay buffer put
in front of the configuration gate, which the structure finds whatever its
delay.

4.3 Regional Gates
------------------

The regional gates are listed in the table below. Each is synthesized as
an ICGx2_ASAP7_75t_R behind ``mac_clock_gate``, with its test enable on
``scan_mode``. The gates at the taps and the ``fab_clk_out`` gate at the
root are sized up to ICGx4_ASAP7_75t_SL when the trunk is built. Handshake
and status registers, the PCS input and output registers and the core phase
copy are clocked by ``clk_core``, the ungated root clock, at the leaves of
each tap.

=================== =================== ========== ====================================== ========================================
Gate                Clock net           Place      Registers                              Enable
=================== =================== ========== ====================================== ========================================
RX pipeline         ``clk_rx_pipe``     RX-west    Receive pipeline after the input       A start in the input register, or a
                                                   register                               frame in flight
RX back end         ``clk_rx_back``     RX-east    Receive FIFO control, receive          Data in the receive FIFO, or a row
                                                   gearbox core side                      write in the next cycle
TX back end         ``clk_tx_back``     TX-east    Transmit gearbox core side, FIFO       Data in the transmit gearbox
                                                   write
TX pipeline         ``clk_tx_pipe``     TX-west    Transmit pipeline before the output    A port's FIFO not empty, or a frame
                                                   register                               in flight
TX markers          ``clk_tx_mark``     RX-west    Transmit marker queue entries          Markers queued for a port, or a
                                                                                          marker row arriving
Configuration       ``clk_cfg``         Centre     Configuration registers and parser     A request, an answer pending, the cycle
                                                                                          after a request, or a counted event
Fabric TX           ``fab_clk_tx``      TX-east    Fabric transmit data registers         Phase, and the registered
                                                                                          ``fab_tx_ready``
Fabric TX free      ``fab_clk_tx_free`` TX-east    ``fab_tx_ready``, ``fab_tx_room``,     Phase
                                                   valid bits, fab reset synchronizer
Fabric RX           ``fab_clk_rx``      RX-east    Fabric receive output registers        Phase, and data to send or a valid to
                                                                                          clear
Fabric RX free      ``fab_clk_rx_free`` RX-east    Receive handshake and status           Phase
Fabric out          ``fab_clk_out``     Root       Output port                            Phase
=================== =================== ========== ====================================== ========================================

No register that computes a gate's enable sits behind that gate. Each enable
also covers the event that first writes into its region, such as a row write
in the next cycle. The Fabric TX gate is enabled from the registered
``fab_tx_ready`` and not from an accepted transfer, because ``fab_tx_valid``
arrives 940 ps after the leaf clock and cannot reach a gate that checks it at
the next core edge (section 9.3). Its registers hold a registered valid bit
with their contents. The configuration gate is placed at the centre and fed
from the trunk by a buffer of its own, and its plan is 6 to 9 ps earlier than
the four taps', which the tree balance below the gates takes up.

The transmit marker queues hold 896 registers that change only while a port
has markers queued or a marker row arrives, so they have a gate of their own,
enabled from the ungated marker counts and the registered marker row valid.
A port that is disabled with an empty queue keeps stale entries, which no
word plan reads, because every read is qualified by the count. The placer
puts the marker queues in the west strip between 40 and 160 um, so their gate
sits at the RX-west tap. On the TX pipeline gate, 160 um from the farthest of
them, they made that tree 38 ps slower and the insertion delay 362 ps (run
r15).

4.4 Enables at Idle
-------------------

A regional gate that stays open at idle changes no output, and only the idle
power of section 11 would show it. The enable at each gate cell (pin ``ENA``
of ``u_clocks.u_gate_<name>.u_icg``) is therefore specified for idle as well.
It must be 0 from the 32nd core cycle after the last event of its region for
as long as the region holds nothing. Both resets count as events until they
are released, and ``scan_mode`` is 0. The events and the condition for an
empty region are given, as seen at the ports, in the table below.

=========================== ============================================= =============================================
Gates                       Events                                        The region holds nothing when
=========================== ============================================= =============================================
TX back end, TX pipeline,   ``fab_tx_valid`` driven, a ``pcs_tx`` word     Every frame accepted at the fabric has ended
TX markers                  other than eight idle columns                 there and has left the PCS side, or has been
                                                                          discarded, and no configuration request is
                                                                          unanswered
RX pipeline, RX back end,   A valid ``pcs_rx`` word other than eight      Every frame started on the PCS side has ended
Fabric RX                   idle columns, a change of ``pcs_link_up``,    and has been delivered or discarded, and no
                            ``fab_rx_valid``, a configuration request     configuration request is unanswered
Configuration               Any of the above                              Both of the above
=========================== ============================================= =============================================

The 32 cycles are twice the receive latency limit of section 10. They also
cover the release of a core reset, which holds the Fabric RX gate open until
the fab side leaves reset, about 11 core cycles after the input rises
(section 5.2). The marker gate, for example,
must be closed 32 cycles after the last frame of every port has left with its
/T/. The Fabric TX gate follows ``fab_tx_ready``, and the free-running and
``fab_clk_out`` gates follow the phase, so they stay open at idle.

=========
5 Resets
=========

5.1 Structure
-------------

``core_rst_n`` and ``fab_rst_n`` assert asynchronously and are released by a
two-flop synchronizer in their own domain, as in "Deterministic Cortex-M
Replay" (section DDR nibble pairing, async FIFO, and CDC) and "UART Command
Harness for an FPGA Bring-Up" (section Architecture). There is one
synchronizer per reset. The core synchronizer is clocked by ``clk_core``, and
the fab synchronizer by ``fab_clk_tx_free``, which runs through both resets.
Two plain registers without asynchronous clear follow each synchronizer, so
that no synchronous reset, gate enable or handshake sees a signal that changes
asynchronously. The core reset is then distributed to each region through two
more plain registers, so all regions and phase registers leave reset in the
same cycle. The synchronizers and the registers after them are leaves of the
balanced tree, and the last stage of each region sits under that region's tap.
A register clocked at the root would be about 290 ps early against the leaves.

The registers use a synchronous reset, because ASAP7 scan registers have no
asynchronous reset. The fab side is reset by either input. A core reset resets
the whole block, and a fab reset alone resets only the fabric-side registers
of both gearboxes while the core keeps running. Every regional gate is enabled
while its domain is in reset, because a synchronous reset does not reach
registers behind a closed gate. On the fab gates the reset forces only the
activity term, and the phase still halves the clock.

The phase registers toggle from power-up, also during reset. In the cycle
after the core reset is released they are all forced to the gate-closed value,
from one distribution stage of equal depth. A forced closed cycle can only
lengthen a low period, so no fab_clk or ``fab_clk_out`` period is shortened,
and afterwards all fab clocks share one phase. The fab side leaves reset at
least two fab_clk cycles after the phase is set. ``pcs_link_up`` passes through
a two-flop synchronizer into ``core_clk``.

5.2 Reset Lengths
-----------------

The stages that a core reset passes through, from the falling input to the
last register that takes it, are counted in the table below in ``core_clk``
edges.

================================================================ ============ ==========
Stage                                                            Edges        After edge
================================================================ ============ ==========
Synchronizer clears asynchronously                               0            0
Two plain registers                                              2            2
Two distribution registers, region resets asserted               2            4
Regional gates open and every core register takes the reset      1            5
First fab register takes the core reset at a fab edge            1 or 2       5 or 6
Second fab register, fabric resets asserted                      2            7 or 8
Fab gates open and every fab register takes the reset            2            9 or 10
================================================================ ============ ==========

The core reset therefore reaches every register within 10 core cycles, and
the outputs that it holds at 0 are stated at 12 in the interface
specification. The minimum length of ``core_rst_n`` is set at 16 core cycles,
so that the reset has reached every register while the input is still low, at
either fab_clk phase, with a margin of 6 cycles.

A fab reset passes the synchronizer (0), its two plain registers (2 fab_clk
edges), the two fabric reset registers (2) and the opened fab gates (1), so it
is complete within 5 fab_clk edges. The first of them comes within 2 core
cycles of the falling input, so that is 10 core cycles. Its minimum length is
set at 8 fab_clk cycles (16 core cycles).

On release, the core synchronizer takes 2 edges, or 3 when its first stage
resolves late, and the four plain stages take 4 more. All core regions leave
reset together after edge 6 or 7, which is why receive words are taken from
the seventh edge, or from the eighth when the first stage resolves late. The phase is forced in that cycle, and the fab side leaves
reset two fab_clk cycles, or 4 core cycles, later. ``fab_tx_ready`` is
registered on fab_clk and rises at the fab edge after that, about 13 core
cycles after the input rises, against the limit of 32. After a fab reset alone,
release takes 4 to 5 fab_clk edges and ``fab_tx_ready`` rises about 12 core
cycles after the input.

============
6 Floorplan
============

6.1 Outline
-----------

The outline is a rectangle twice as tall as wide, sized for 52% utilization
counted as standard cells, taps and macros over the core. The plan's estimate
and the placed figures of run r07 are given in the table below.

===================================================== ============ ============
Item                                                  Plan (um2)   r07 (um2)
===================================================== ============ ============
Standard cells                                        7,500        13,737
Hold buffers at macro inputs                          290          not yet
Ten fakeregfile_128x64 macros, 8.36 um by 33.6 um     2,810        2,809
Taps and endcaps                                      n/a          162
Total                                                 10,600       16,708
Core at 52% utilization                               20,385       32,070
===================================================== ============ ============

The core was sized from the synthesized cell area, with a buffer at each
signal port and 9% added for the buffers, resizing, clock tree and hold
repair that follow, so that the routed block lands at 52%. The 9% is the
growth that run r15 measured from synthesis (13,184 um2) to the routed block
(14,404 um2 of cells), where 4% had left the block at 54.1%. With a width
*W* and a height of 2\ *W*, 2\ *W*\ :sup:`2` = 33,592 um2 gives a core of
129.6 um by 259.2 um, and the die adds 2.16 um at each side and 4.32 um at
the top and bottom, 133.92 um by 267.84 um (35,869 um2). Routing uses M1 to
M7, and the power pins are on M7.

The outline is frozen with the RTL, because the integration notes and the
LEF give it to the chip. The floorplan stage takes the die and the core
margins from the settings and no longer sizes them from the netlist, so the
M7 strap pattern on the chip's M8 grid stays where the integration notes put
it. The outline check still holds the routed utilization to 52% +- 1%, and a
later change that no longer fits is a finding, not a new outline. The
specification's limits cap the die at 36,200 um2.

Hold buffers stand on a line of their own. Each macro input needs about 50 ps
of hold at every corner, about five buffers. Rows are written whole, so the
write masks are tied high, which leaves 80 inputs per macro (two 7-bit
addresses, two enables and 64 data bits) and 800 in all, or about 4,000
buffers (BUFx2, 0.073 um2). They are added at hold repair after the clock
tree and raise the utilization by about 0.9%. The floorplan sizes the
channels for those BUFx2. Hold repair before routing also takes the delay
cells HB1xp67 to HB4xp67, which give about twice a buffer's delay for the
same area, and the routed repair, which would also turn port and repair
buffers into them, keeps to buffers. Setup repair before routing stops
25 ps short of the clock, because the routed block reads better in the
layout tool and again at sign-off, so that repair buys no slack that the
block already has with cells that count in the utilization. Timing-driven
placement and every setup repair also give the slack beyond their target to
area, which took the routed block from 53.42% to 52.65% in the trials of run
r38. The routed repair holds one corner and one mode a round: func at SS,
func hold at FF, scan shift hold at SS and at FF, and func at SS once more,
because a hold buffer that the FF round puts on a register's data pin can
make a path late at SS, which that round does not see (run r39).

6.2 Regions
-----------

The floorplan follows the data flow, as listed in the table below. Each
direction takes one half, with the PCS side to the west and the fabric side to
the east.

============== ====================== ========================================================
Region         Place                  Content
============== ====================== ========================================================
TX-west        North half, west       Transmit pipeline, PCS transmit registers
TX-east        North half, east       Transmit FIFO macros, transmit gearbox, fabric transmit
                                      registers
RX-west        South half, west       Receive pipeline, PCS receive registers
RX-east        South half, east       Receive FIFO macros, receive gearbox, fabric receive
                                      registers
Centre         Middle of the block    Configuration
Root           Southwest corner       Clock multiplexer, ``fab_clk_out`` gate and its phase
                                      register, clock, reset and scan pins
============== ====================== ========================================================

6.3 Macros
----------

Each direction's five macros sit at the east edge of its half. A half
(about 126 um) holds three stacked macros and their halos (0.54 um), so the
five stand in two columns of three and two, the first flush with the core
edge so that no short row is left without a tap. They keep the default
orientation, which puts their M4 pins on the west edge, facing the pipeline,
and M5 to M7 cross over them to the gearbox. The channel west of each column
faces its pins and holds the hold buffers of the macro inputs, five BUFx2
for each input at half density. The floorplan script counts 82 inputs that
are not tied (the 80 above and the two clock pins), which gives a strip of
1.78 um and a channel of 2.86 um with both halos. A soft placement blockage keeps global placement out of it. The
macros carry obstructions on M1 to M4.

6.4 Pins
--------

The pins are grouped by interface and edge, in bus-bit order, as listed in the
table below. The west and east pins are on M4 and M6, and the south pins on
M5.

======================= ================================ ========
Edge                    Interface                        Pins
======================= ================================ ========
West, north half        PCS transmit                     295
West, south half        PCS receive and link status      295
East, north half        Fabric transmit                  598
East, south half        Fabric receive                   593
South, corner           Clocks, resets, ``fab_clk_out``  5
South, beside clocks    Scan                             34
Total                                                    1,820
======================= ================================ ========

The clock and reset pins lie within 20 um of the southwest corner, and the
link status pins at the south end of the west edge.

The densest edge is the east north half, with 598 pins in 127 um, which is one
pin per 0.42 um on each of the two layers.

6.5 Spare Cells
---------------

Spare cells let a later fix be made by a metal-only change, which keeps every
base layer and redraws only the wiring. Release 1.2's functional change had
to place 251 new cells, and with them every layer of the block. The spares
are grouped, and every group holds the same mix of cells, given in the table
below. All are RVT cells of drive 1 or 2. The mix leans on the two-input
gates and inverters that synthesis needs most when a control cone is mapped
onto a few simple cells.

========================= ====== ============ ==============
Cell                      Count  Width (um)   Inputs tied
========================= ====== ============ ==============
SDFHx1 (scan flop)        3      1.350        D, SI, SE, CLK
INVx1                     3      0.162        A
BUFx2                     1      0.270        A
NAND2x1                   4      0.324        A, B
NOR2x1                    3      0.324        A, B
AND2x2                    3      0.324        A, B
OR2x2                     1      0.324        A, B
AOI22x1                   1      0.540        4
OAI22x1                   1      0.540        4
AOI21x1                   1      0.432        3
OAI21x1                   1      0.432        3
XOR2x1                    1      0.648        A, B
XNOR2x1                   1      0.648        A, B
TIELOx1 (tie)             3      0.162        none
========================= ====== ============ ==============

A group has 24 spare cells (21 gates and 3 flops) with 56 inputs, and three
tie cells, 12.10 um of row or 3.27 um2. The groups are spread over the units
as listed in the table below. The two pipelines take ten groups each, and
the gearboxes and configuration most of the rest.

================== ======== ========= ===========
Unit               Groups   Spares    Registers
================== ======== ========= ===========
Transmit pipeline  10       240       4,738
Receive pipeline   10       240       2,511
Transmit gearbox   8        192       4,678
Configuration      5        120       2,339
Receive gearbox    3        72        891
Transmit FIFO      2        48        559
Receive FIFO       2        48        441
Total              40       960       16,157
================== ======== ========= ===========

The 960 spares are 1.0% of the placed cells. With their 120 ties they take
130.6 um2, 0.39% of the core. Release 2.0's routed block (run r31) stands at
52.81% utilization against 51.69% for release 1.2 (run r29), inside
52% +- 1%: the spares add 0.39 points, and the rest is the full build's own
tree, repair and hold buffers on the new netlist. Either pipeline's groups hold 210 gates and
30 scan flops. The cones of release 1.2's change (205 gates and 30
registers of the full library), mapped onto the spare cell types, take
about 405 gates, 153 of them two-input ANDs, so one pipeline's spares hold
a change of about half that size. A change of release 1.2's full size in
one pipeline would need about 2% of the cells as spares.

The groups are placed in a flow stage of their own after global placement
and scan stitching, before detailed placement. The groups of a unit stand
at the centres of a k-means split of the unit's placed registers, each at
the register nearest its centre, so that no group lands on a macro. A group
fills two rows of about 6 um, and detailed placement makes it legal. The
layout check holds every register of the two pipelines within 40 um
(Manhattan, centre to centre) of a spare of each cell type, and reports the
largest and mean distance for each type. In run r31 the 7,249 pipeline
registers lie within 33.3 um (NOR2x1) to 39.2 um (XNOR2x1) of the nearest
spare of each type, with means of 10.2 to 12.8 um.

Each tie drives at most 24 inputs of its own group, and the spare outputs
are left open. The gates and ties are set dont_touch, so that repair never
removes or resizes them. The flops are left free, because the clock tree
builder stops on a register that cannot be touched. Their clock pins are on
tie nets and not on a clock net, so the tree builder does not see them, and
they stay off the scan chains.

A metal-only change keeps the cells' own M1 and every base layer, and may
redraw M2 to M7 and vias V1 to V6. It disconnects a spare's inputs from the
tie, connects them to the change's nets, and renames the spare with the
change's prefix, so that the spare checks and the equivalence netlist keep
holding only the unused spares. A spare flop that takes a register's place
takes that register's name, as synthesis of the changed RTL gives it, so
that the equivalence checks pair the two. A spare flop that takes a register's place
is clocked from the nearest leaf net of the clock gate of the registers it
works with. A leaf holds at most 40 sinks, so that one more changes its
slew by a few ps, and the change times that leaf again. Its SE pin joins
the ``scan_en`` net of that leaf's registers. It joins the shortest chain at
the chain's end, between the last flop and the scan-out buffer, so that the
chains stay within one flop of each other. Where that chain ends on the
other clock, the join is timed in scan shift as release 1.2's added flops
were, and a core flop placed behind a fab_clk flop needs no lockup latch,
because it captures on the same edge of the same tree. A fab_clk flop
behind a core flop would need one, and no group holds a latch, so such a
flop joins a chain that ends on fab_clk, or the head of a chain behind its
``scan_in`` buffer.

6.6 Metal-Only Changes
----------------------

Release 2.1 made the clause 46 gap rule as a metal-only change of release
2.0's routed block on 52 spare gates and 4 spare flops (run records r32 to
r34). Its spare map (scripts/eco_gap_map.py) and layout stage
(flow/eco_gap.tcl) stay in the tree and run at commit 4ac40e9, outside the
build. Release 3.0 builds the rule from RTL with the rest of the design, so
every spare of its layout is unused and the reach figures of section 6.5
hold for all 960.

=========
7 Scan
=========

7.1 Chains
----------

Every flop with a scan twin is an SDFHx1 to SDFHx3 scan flop, and 16,393 of
them form 16 chains from ``scan_in[i]`` to ``scan_out[i]``. In shift mode
``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every chain. Each
chain starts at a buffer beside its ``scan_in`` pin and ends through the port
buffer of its ``scan_out`` pin, both in the test stretch of the south edge.

The chains are stitched after the first global placement, by location. The
``core_clk`` flops are ordered in serpentine lanes 2.16 um high (eight rows),
from the bottom of the core upwards, and the fab_clk flops follow in lanes of
their own on the east side, from the top downwards. The order is then cut
into 16 chains of 1,028 or 1,029 flops, so the lengths differ by one flop at
most. Each chain is a band across the core, and the last chain ends near the
scan pins.

A flop belongs to fab_clk when its clock pin traces back to a ``u_gate_fab_*``
gate of ``u_clocks``. Every other gate and the ungated root are ``core_clk``.
Each chain changes clock at most once, from ``core_clk`` to fab_clk, and only
chain 14 holds both, so the block has one lockup latch. The lockup is a
DLLx1, which is open while its clock is low, on the clock of the launching
flop. It holds the shifted bit through the high phase, so the capturing flop
may see its edge up to half a ``scan_clk`` period late.

SDFH flops have only a QN output, so each flop inverts the shifted bit. A
chain of odd length gives the complement of the bit shifted in at
``scan_out``. The chains as stitched by ``make scan-stitch`` on the placed
block of run r39 are listed in the table below.

======= ======= ======== ============= =========== ===========
Chain   Flops   Lockups  Clock order   scan_out    Wire (um)
======= ======= ======== ============= =========== ===========
0       1,030   0        core_clk      true        1,625
1       1,030   0        core_clk      true        1,559
2       1,030   0        core_clk      true        1,814
3       1,030   0        core_clk      true        2,361
4       1,030   0        core_clk      true        2,095
5       1,030   0        core_clk      true        1,888
6       1,030   0        core_clk      true        1,949
7       1,030   0        core_clk      true        1,973
8       1,030   0        core_clk      true        1,893
9       1,030   0        core_clk      true        2,150
10      1,030   0        core_clk      true        2,235
11      1,030   0        core_clk      true        2,033
12      1,030   0        core_clk      true        2,028
13      1,029   0        core_clk      inverted    2,028
14      1,029   1        core, fab     inverted    2,800
15      1,029   0        fab_clk       inverted    2,965
======= ======= ======== ============= =========== ===========

The wire is the sum of the Manhattan distances between the cell centres of a
chain at global placement, from its ``scan_in`` buffer to its ``scan_out``
buffer, about 33 mm for all chains. The placer's repair then buffers the long
links to the pins.

Release 1.2 adds 30 flops by its ECO, each on the shortest chain at the
time, so chains 0 to 7 and 10 to 15 take two and chains 8 and 9 one, up to
1,012 flops on chains 0 to 7 and 1,011 on chains 8 to 15 (run r29). They
join at the chain ends, behind the buffer that drove each ``scan_out`` pin,
and a new buffer beside the last of them drives the pin. No functional net
of the routed block carries the new scan wires, and chains 14 and 15 then
end in ``core_clk`` flops after fab_clk flops, which needs no lockup,
since the ``core_clk`` flop is clocked no later. Chains 0 to 7 now give
the bit shifted in and chains 8 to 15 its complement.

The spare flops stay off the chains.


7.2 Unchained Registers
-----------------------

No chain may pass through a synchronizer, because a chain that leaves a first
stage loads it with a second path and the crossing check then fails. Both
stages of every two-flop synchronizer are therefore left off the chains, as
listed in the table below.

=============================================== ============== ===============================================
Registers                                       Cell           Reason
=============================================== ============== ===============================================
``u_reset_sync.u_sync_core_reset`` first and    DFFASRHQNx1    Reset synchronizer with an asynchronous clear,
second stage                                                   which no scan flop of the kit has
``u_reset_sync.u_sync_fab_reset`` first and     DFFASRHQNx1    The same, for the fabric reset
second stage
``u_reset_sync.u_sync_link_up`` first and       DFFHQNx1       Link status synchronizer, four bits
second stage
=============================================== ============== ===============================================

The link status stages are returned to plain flops when the chains are
stitched. A scan flop with its scan enable tied low would keep a multiplexer
ahead of the first stage, which shortens the time that the stage has to
resolve, and a tie cell that serves nothing. The twelve registers are not
tested by scan. The reset synchronizers are tested by the reset runs of the
testbench and the link status synchronizer by the errors run, which takes a link down
mid-frame.

7.3 Checks
----------

The floorplan check traces every chain in the placed layout, from
``scan_in[i]`` through buffers, lockups and scan flops to ``scan_out[i]``. It
requires the lengths within one flop, every scan flop on exactly one chain,
plain flops only at synchronizers, and each synchronizer first stage driving
its second stage alone. Unused spare flops (section 6.5) are left out and
counted apart, and the spare check holds them tied and off the chains. The scan shift simulation (``make scan-shift``) runs
the netlist with the kit's cell models, shifts 128 random bits past the
longest chain, and compares every ``scan_out`` with the bit shifted in as many
edges earlier as its chain has flops, inverted for odd lengths.

==============
8 Power Grid
==============

The grid runs M1 and M2 rails along the standard-cell rows, M5 and M6 straps,
and M7 straps that carry the block's power pins. Each macro gets a grid on M5
over its M4 rails. The static drop is judged with feed points where the chip's
M8 straps would cross the M7 straps, on the pitch that the integration notes
state.

The limit is 3% per rail, 18.9 mV at 0.63 V, with 3 mW for each macro, 30 mW
or 48 mA for the ten. The chip's grid above M7 carries a share of its own,
because drops at the two levels add, and the block's 3% is counted from its
M7 feed points. The planned split of the block's share is given in the table
below. The standard-cell current comes from the activity of the workload run,
so the drop is an estimate until the routed design is analysed.

============================== ===========
Part of the grid               Share (mV)
============================== ===========
M7 straps and vias to M6       4
M6 and M5 straps               5
Vias and M2 and M1 rails       9.9
Total                          18.9
============================== ===========

==========
9 Timing
==========

9.1 Path Budgets
----------------

The budgets of the main path classes are derived in the table below. A
``core_clk`` path gets 941 ps less 28 ps of uncertainty, and a 5% late derate
on cells and nets leaves the nominal figure in the last column. The PCS
budgets are counted from the mean ``core_clk`` arrival at the port registers,
and the fabric budgets from ``fab_clk_out`` at the block's pin, since the
fabric clocks its registers from that forwarded clock. A fabric path inside
the block therefore has 886 ps less the forwarded clock's lag behind its
fab_clk registers (section 9.4). A 2:1 path gets one core period less the
uncertainty of its capturing clock.

================================== ========= ============ ========= ========== ============
Path                               Period    Uncertainty  Outside   Inside     After 5%
                                   (ps)      (ps)         (ps)      (ps)       derate (ps)
================================== ========= ============ ========= ========== ============
``core_clk`` register to register  941       28           0         913        870
PCS input or output                941       28           380       533        508
fab_clk register to register       1,882     56           0         1,826      1,739
Fabric input or output             1,882     56           940       886        844
``core_clk`` to fab_clk            941       56           0         885        843
fab_clk to ``core_clk``            941       28           0         913        870
Gate enable, leaf to a tap gate    941       28           0         740        683
Gate enable, leaf to the root gate 941       28           0         671        621
================================== ========= ============ ========= ========== ============

A gate enable is launched by a leaf register and checked at the gate's
clock pin, which sees the clock earlier. The two enable rows take the
latest leaf of run r24 (313.5 ps nominal) against the earliest planned tap
gate (the configuration gate, 140.0 ps) and the root gate (71.8 ps), and
their last column applies the derate to both clock paths as well.

The paths known to be long are broken in the RTL, as listed in the table below.

================================= ====================================================================
Path                              Plan
================================= ====================================================================
Macro read to transmit crossbar   Macro output registered first. Its clock-to-output is 218 ps, or
                                  about 240 ps with 10% for the typical-only model (estimate).
Per-segment CRC                   One stage per 64-bit segment, XOR trees only
CRC combine across the width      Per-port running CRC in a stage of its own, shift matrices
                                  precomputed
Crossbar select                   Select codes registered one stage ahead of the multiplexers
Gate enables                      No more than a few levels from a register near the tap
Receive length verdict            Tagged limit added and registered in stage 3, one compare in stage 4
================================= ====================================================================

9.2 Clock Latency and Skew
--------------------------

The latency budget at SS is given in the table below with the figures of
run r24, measured at the latest ``core_clk`` register. The limits are judged
with the 5% derate. The fab_clk leaves have the same budget as the
``core_clk`` leaves.

====================================== ========== ==========
Stage                                  Budget     r24
                                       (ps)       (ps)
====================================== ========== ==========
Root stage, port buffer and            25         42.1
multiplexer
Trunk to the tap                       150        110.1
Gate and tree below it, with the       145        161.3
balance delay
Total, nominal                         320        313.5
Total with the 5% derate               336        329.2
A gate 15 ps past its plan, derated    16         16
Limit, ``core_clk``                    350        350
Margin                                 -2         4.8
====================================== ========== ==========

The latest ``core_clk`` register of run r24 sees the clock at 329.2 ps with
the derate, 20.8 ps inside the limit, and every gate is within 5.7 ps of its
plan. A gate at the full 15 ps tolerance of the plan would leave 4.8 ps. The
gates see the clock at 138 to 153 ps. The root stage still takes more than
its budget. The synthesized OA222 multiplexer, with a three-high stack, took
47 ps and is rebuilt as an AO22 when the trunk is placed, and the port
buffer and the root buffer are sized for the least delay through the
multiplexer. In run r18, with BUFx24 root and centre buffers and the balance
buffers in front of the gates, the latest register saw 344.4 ps. fab_clk
leaves see at most 327.2 ps against 420 ps. Release 1.2 (run r29), whose 30
added registers hang on leaves of the receive pipeline gate near them,
gives 329.3 ps with the derate (313.6 ps nominal) on ``core_clk``, 327.2 ps
on fab_clk and 20.7 ps of skew over 626,832 register pairs. The full build
of release 2.0 (run r31), whose leaf clusters take at most 40 sinks, gives
322.2 ps with the derate (306.9 ps nominal) on ``core_clk``, 321.8 ps on
fab_clk and 28.8 ps of skew over 627,686 pairs.

``core_clk`` and fab_clk leaves share the root and the trunk, and their gates
are of one cell at one tap, so the 2:1 skew is only the mismatch below the
gates. The 5% derate, early and late, on the up to 160 ps that is not shared
costs about 16 ps, which leaves 64 ps of the 80 ps skew limit for the mismatch
between the trees below the gates. A 2:1 pair whose trees part at the centre
buffer has about 202 ps unshared and 60 ps left. The largest difference
measured over every register pair with a path is 20.6 ps nominal (run r24).

The forwarded clock leaves through the root gate far earlier than the
registers see the clock, so delay buffers after the gate bring it past the
mean fab_clk register. Its phase is derived in section 9.4.

9.3 Gate Enables
----------------

A gate's clock pin sees the clock at its tap or at the root, while the
registers that launch its enable are leaves, so an enable path has less time
than a register-to-register path, as the two enable rows of section 9.1
give. Each enable is therefore a short path from a nearby register. An
enable taken from a fabric input would arrive at 300 + 940 = 1,240 ps
against a check at 941 + 140 - 28 = 1,053 ps and fail by 187 ps, which is
why the Fabric TX gate follows the registered ``fab_tx_ready``.

9.4 Forwarded Clock Phase
-------------------------

``fab_clk_out`` leaves through the root gate, a chain of BUFx2 SLVT delay
buffers, the port buffer (BUFx2 RVT) and about 46 um of wire to its pin.
Five boundary checks depend on the time at which its edge reaches the pin.
Moving that edge earlier by *d* changes each of them as listed in the
table below.

=========================================================== ============
Check                                                       Change
=========================================================== ============
Fabric outputs, hold at the pin (0 ps minimum)              +\ *d*
Fabric inputs launched from the pin, hold at the registers  -\ *d*
Fabric outputs, setup at the pin (940 ps budget)            -\ *d*
Fabric inputs launched from the pin, setup                  +\ *d*
Scan shift, ``fab_clk_out`` as data at the tester, hold     -\ *d*
=========================================================== ============

Release 1.0 forwarded the clock through 17 delay buffers, set 90 ps past the
slowest tree's mean in the placement estimate. Its routed block, timed by
the sign-off command with the budgets at the pin, gave the slacks in the
table below. The window is the range of *d* in which every check is met,
and the last column is the delay of one buffer of the chain.

====== ======== ======== ========= ========= ======== ============== ========
Corner Output   Input    Output    Input     Shift    Window of *d*  Buffer
       hold     hold     setup     setup     hold     (ps)           (ps)
       (ps)     (ps)     (ps)      (ps)      (ps)
====== ======== ======== ========= ========= ======== ============== ========
SS     -10.2    148.6    623.9     390.9     80.2     10.2 to 80.2   15.4
TT     -4.0     87.0     699.3     550.7     44.3     4.0 to 44.3    11.5
FF     0.6      49.2     736.6     637.6     22.2     -0.6 to 22.2   9.3
====== ======== ======== ========= ========= ======== ============== ========

The output hold sets the lower end at SS and TT, and the scan shift hold
the upper end at FF, where the buffers speed up more than the trees' wires.
The window common to the three corners is therefore set by FF on one side
and SS on the other. Taking the port buffer from a node *n* buffers earlier
moves the edge by *n* buffer delays, less the longer wire from that node.
One buffer left 2.7 ps of output hold at SS in a trial on the routed block,
because the new wire took back 2.5 ps of the 15.4 ps. Three buffers would
take about 28 ps at FF and miss the scan shift hold. Two buffers leave both
sides with margin, at least 17 ps on the outputs, which covers the 4 to
6 ps by which flat timing at a chip can read hold worse than the block
alone, and 6.8 ps on the scan shift side at FF. Release 1.1 takes the
port buffer from the 15th buffer of the chain, and its sign-off run gives
the slacks in the table below.

====== ======== ======== ========= ========= ======== ========
Corner Output   Input    Output    Input     Shift    Shift
       hold     hold     setup     setup     hold     setup
       (ps)     (ps)     (ps)      (ps)      (ps)     (ps)
====== ======== ======== ========= ========= ======== ========
SS     18.0     123.5    598.8     419.1     55.0     1,809.4
TT     17.1     68.1     680.4     571.8     25.4     1,859.0
FF     17.8     33.8     721.2     654.7     6.8      1,886.3
====== ======== ======== ========= ========= ======== ========

Release 1.2 keeps the chain and the port buffer, and its run r29 moves
these slacks by 0.4 ps at most: output hold 18.1, 17.3 and 17.9 ps, input
hold 123.2, 67.9 and 33.6 ps and shift hold 55.4, 25.2 and 6.6 ps at SS,
TT and FF.

In release 1.1's routed block ``fab_clk_out`` leaves its port buffer 57.5 ps after
the mean fab_clk register at SS (nominal), against 84.2 ps in release 1.0.
The placement estimate puts the chain about 15 ps later than the route does,
so the clock stage of release 1.1's full build aimed 40 ps past the slowest
tree's mean. That full build placed 16 buffers and gave a routed lag of
62.3 ps, with the slacks of the table below from the sign-off command's
timing.

====== ======== ======== ========= ========= ========
Corner Output   Input    Output    Input     Shift
       hold     hold     setup     setup     hold
       (ps)     (ps)     (ps)      (ps)      (ps)
====== ======== ======== ========= ========= ========
SS     23.0     112.5    564.2     423.8     52.2
TT     20.0     60.3     661.8     574.3     23.8
FF     19.3     27.8     713.0     655.1     5.9
====== ======== ======== ========= ========= ========

Release 2.0 sets the chain in its own clock stage, nearer the middle of the
window at FF, where the scan shift hold and the output hold bound it. Its
first full build, at a lag of 40 ps, placed 14 buffers and left 0.8 ps of
shift hold against 34.8 ps of output hold at FF. Moving the edge later by
*x* at FF costs the output hold about 1.65 *x* at SS, the ratio of the
buffer delays, so the two sides meet at about 18 ps for *x* of about 17 ps,
nearly two buffers. The lag is therefore 65 ps, which places 16 buffers, and
the routed lag is 79.4 ps at SS. The sign-off run of release 2.0 (r31)
gives the slacks of the table below, with about 2 ps between the output
hold and the shift hold at FF. Input setup at SS is 113 ps below release
1.2's, and 306 ps of the 940 ps budget are left.

====== ======== ======== ========= ========= ========
Corner Output   Input    Output    Input     Shift
       hold     hold     setup     setup     hold
       (ps)     (ps)     (ps)      (ps)      (ps)
====== ======== ======== ========= ========= ========
SS     19.4     176.3    536.9     306.2     72.7
TT     16.5     103.1    645.7     495.6     38.9
FF     15.6     58.2     704.9     598.4     17.9
====== ======== ======== ========= ========= ========

The 113.1 ps of input setup at SS (419.3 ps in run r29, 306.2 ps in run
r31) were traced arrival by arrival on the worst path of each release, from
the sign-off command's reports. The table below gives the parts. The hold
buffers come from the scan shift hold round at FF, which buffers the
``fab_tx_*`` inputs in test mode as well. Release 2.0's round left 26.2 ps of
shift hold at FF on them (12.9 ps in release 1.2), and the layout tool reads
26.5 ps, so the round did not answer a miss.

=============================================================== ==========
Part of the path at SS                                          Change (ps)
=============================================================== ==========
``fab_clk_out`` at the pin, later edge (launch of the inputs)   12.8
Hold buffers on the input path, 3 (113.0 ps) to 5 (177.0 ps)    64.0
Input buffer, repeaters and wires                               16.3
Capture clock at the ``fab_tx`` register, earlier               14.8
Library setup time of the register                              5.3
Clock pessimism removal                                         0.1
Total                                                           113.2
=============================================================== ==========

The layout tool reads the shift hold of ``fab_clk_out`` at FF in release
2.0 as -2.6 ps, where the sign-off command reads +17.9 ps. Both take the
same data arrival at the pin (209.6 ps). The output delay is referenced
to a fab_clk register's clock pin, and the two timers take that pin's
arrival differently for hold. The layout tool takes its late arrival
(213.2 ps) and credits 5.6 ps of clock pessimism removal, while the
command's timer takes its early arrival (183.7 ps) and credits none, which
gives the command 23.9 ps more. The register chosen as reference differs by
0.1 ps. The layout tool's own extraction reads 3.3 ps better than the
command's SPEF (-2.6 ps against -6.0 ps with the same timer). The sum is
20.5 ps. The timers differ by method and not by a setting of the flow, and
only the command's reading is judged. One setting of the flow was wrong:
the routed repair rounds loaded the extraction without
``-for_timing``, so they timed the block with no wires, and the last round
worked from that reading. The rounds now load it for timing.

Two settings of the flow follow from these readings. The routed repair
leaves the shift hold of ``fab_clk_out`` to sign-off, since with the layout
tool's reading in place no round of the scan shift repair at FF could gain
and each was undone, which left the inputs below their margin. The trial
builds of release 3.2 then read the shift hold of the ``fab_tx_*`` inputs at
FF about 12 ps lower in the command than in the layout tool (-7.9 ps against
+4.5 ps on ``fab_tx_data[284]``): the command takes a register 6.4 ps
earlier as the mean arrival, and its extraction gives the input buffer and
the capture clock the rest. The scan shift repairs before routing
therefore take the data inputs 20 ps earlier than the constraints give
(``scan_input_hold_pad``), while sign-off keeps the constraints' 0 ps. With 15 ps, routing left one
input 1.2 ps short at sign-off. The
routed repair keeps the constraints' inputs: a trial that padded them there
too put hold buffers on the fabric inputs that took 33 ps of their setup in
func (to -22.6 ps at SS in the layout tool, -11.9 ps at sign-off on
``fab_tx_tag[1]`` into the row count), which a scan shift session does not
see.

====================
10 Receive Latency
====================

The receive latency is defined in the interface specification, and its limit
is 16 core cycles. The register stages from the PCS input to the fabric
output, as built in the RTL, are counted in the table below against the plan.
The edge numbers are those at which each stage loads, counted from the edge
that samples the word at the pins.

==================================================== ========== ==============
Stage                                                Plan       RTL edge
==================================================== ========== ==============
Input register samples the word (reference edge)     0          0
Column decode of /S/, /T/ and control characters     1          1
Frame structure, preamble strip, per-segment CRC     1          2
Per-port CRC combine and item list                   1          3
Frame verdict, window and packing into the row       2          4
FIFO write and write count                           1          5
Read issued from the count                           1          6
Macro output register                                1          7
Fabric output register at the next fab_clk edge      2 or 3     8 or 9
Fabric samples the output at the next edge           2          10 or 11
Total                                                13 or 14   10 or 11
==================================================== ========== ==============

A frame end whose last column needs a fifth segment in its row is written one
cycle later, so that end reaches the fabric at 12 at most. The latency run
measures 12 as the largest figure over every port rate (run r04), which the
testbench asserts.

==========
11 Power
==========

Idle standard-cell power, with the ports up and no traffic, must be at most
18% of full load. Full load is 200GbE at line rate in both directions, which
fills 73.5% of core cycles. Both are measured at SS on the routed netlist with
extracted parasitics, macros excluded. At most 35% of the cells may be SLVT.

The registers that are clocked at idle are listed in the table below. All
other registers sit behind a gate that is closed at idle.

=========================================== ========================================================
Registers                                   Reason
=========================================== ========================================================
Clock trunk, root and gates                 Always running
PCS input and output registers              Ungated, they hold constant idle columns
Fabric transmit data registers, about 590   Their gate follows ``fab_tx_ready``, which is 1 at idle,
                                            but they load only with ``fab_tx_valid``
Handshake, status and phase registers       Ungated or on the free-running fab gates
Calendar slot counter, synchronizers        Ungated
=========================================== ========================================================

=================
12 Verification
=================

12.1 Testbench
--------------

The testbench is self-checking against a SystemVerilog reference model, and
it is written from the interface specification by an author other than the
RTL's. It drives only the ports and aligns the fabric side to
``fab_clk_out``. A second build of the same testbench adds a probe that is
bound into each regional gate cell (``ICGx2_ASAP7_75t_R``), and with the
plusarg ``+gate_enables`` it holds the enables to section 4.4 in every run.
The sign-off configuration runs that build as an extra bench, because the
main bench may not reach inside the design, and ``make sim``, ``sim-all`` and
``sweep`` use it as well. A run with the plusarg fails unless it finds exactly
one cell of each of the seven gates, so netlists, whose gates are sized up or
turned into logic, are run without it. ``make sim-fails`` runs the workload
on a copy of the RTL whose marker gate enable is held at 1, and the bench
must fail. ``make sim-fails-gap`` runs the config run on two copies in which
a disable leaves the owed gap columns in place, of every port and of port 0
alone, and the first /S/ of port 0 after an enable must be reported out of
column 0. The runs are listed in the table below with the requirement that
each covers.

================ ==================================================== ==================================
Run              Traffic                                              Covers
================ ==================================================== ==================================
workload         One 200GbE port, both directions at one word every   Throughput, printed as
                 core cycle, mixed frame lengths                      ``FIGURE tx_bytes_per_cycle`` and
                                                                      ``FIGURE rx_bytes_per_cycle``,
                                                                      activity for power
line_rate        The same at 200GbE line rate                         Full-load activity
idle             Ports up, idle columns, no fabric traffic            Idle activity
latency          Receive frames without contention at every port      ``FIGURE rx_latency_cycles``, the
                 rate                                                 largest, and the exact figure
multiport_dense  Four 50GbE ports with dense 1518-byte frames, every  Row queue, FIFO reads, packing
                 segment split from 1+7 to 7+1, four interleaved
                 9-segment frames
multiport_mixed  100GbE with two 50GbE at line rate with 64-byte      FIFO reads not tied to the
                 frames. After a core and fabric reset, back-to-back  calendar, the gap rule of each
                 frames ending in every /T/ lane at 10, 25 and        port (``XGMII_GAP``), its loss
                 100GbE under both gap rules at once, long frames,    figures, the field's bounds and
                 frames cut in every column and underruns, the field  BUSY rule, the rule kept through
                 written while enabled, changed around disables       calendar changes, the field
                 with frames in flight and cleared by a core reset    cleared by a core reset
errors           Bad FCS, runts, oversize, control characters, a      Frame checks, counters, cut frames
                 start without terminate, underrun, invalid tags,
                 link down mid-frame
config           Every command and boundary check, outstanding        Configuration, register map,
                 limit, writes while ports run, a port disabled       concurrent requests, a port
                 with a frame open each way and enabled again, and    disabled in traffic, owed gap
                 ports 0 and 1 disabled while they owe one or two     cleared by a disable
                 gap columns, the enable answered 4, 22 or 1,046
                 cycles after the disable
resets           Each reset alone in mid-traffic, a transfer in the   Reset lengths, outputs in reset,
                 first cycle after, minimum lengths alone and         cut frames, gate enables
                 together from a random state and at each fab_clk
                 phase, gates closed before the reset, idle,
                 traffic, backpressure and idle with a check that
                 each gate is open for the first write
stall            One port with ``pcs_tx_ready`` held low while        Room per port, isolation
                 another port and configuration keep running
random           Four ports at mixed rates in both directions with    Interactions that the directed
                 random errors, gaps, invalid tags and split          runs do not reach
                 configuration requests
tagged           Receive frames with VLAN tags and near-miss values   Tagged length limit, no tag state
                 at bytes 12, 16 and 20, tag values at ten offsets    left from a cut, disabled or reset
                 where no tag is looked for, /S/ in every column at   frame, no tag read from the
                 every rate, each class at its limit and one byte     payload, the old or new limit for
                 over at ``MAX_FRAME`` 1,518, 64 and 9,600, and cut,  a frame in flight at a
                 runt, disabled, link-lost and reset tagged frames    ``MAX_FRAME`` write, fabric reset
                 each followed by untagged frames 1 to 4 bytes too    in a tagged frame
                 long. ``MAX_FRAME`` written between 64, 69 and 72
                 while frames of every class at both limits end
                 before, during and after the write, and fabric
                 resets in a tagged frame followed by frames at
                 their limits
================ ==================================================== ==================================

The gap rule part of multiport_mixed prints
``FIGURE tx_gap_rule_worst_loss_pct`` (4.545) and
``FIGURE tx_gap_rule_mean_loss_pct`` (0.348), the loss of interface section
3.4 measured at 25GbE, and checks the exact gap wherever the next frame was
ready at the frame end. The sign-off command allows 12
runs, so it shares the run and starts from a reset with its figures cleared.
``make sim-fails-gap-rule`` runs multiport_mixed on a copy of the RTL whose
deficit idle count ignores ``XGMII_GAP``, as release 2.0's did, where the
10GbE port 3 must be reported for a 5-byte gap after /T/ in lane 3. The
latency, config, stall and random runs set ``XGMII_GAP`` on the ports that
they run at 10 and 25GbE. Of 21 hand mutants of the new RTL (the field's
load, reset, read-back and range check, the offset of the count and its
wiring) every one fails at least one run. Two of them (the port enable and
the core reset dropped from the count's kept value) fail one run each
(config and resets), because the gap rule part idles every port for four
words before its first burst and so does not see a count kept through an
enable.

The tagged run came with release 1.2 and is one of the main runs from
release 2.0. ``make sim-fails-tagged`` runs it on a copy of the RTL whose
length limit ignores the tags, as release 1.1's did, where the first
single-tagged frame of 1,522 bytes must come out with error 1, and
``make sim-fails-tag-kept`` on a copy in which a new frame keeps the tag
bits of the port's last frame, where a too long untagged frame must come
out without error. Each ``MAX_FRAME`` write of the
run prints how many frames between the two limits ended while it was
outstanding and how many of those took the old value, and the run fails when
there were none.

The transmit runs of ``make sim-tx`` stand outside the sign-off bench and are
listed in the table below. Each fails on RTL that had the fault it tests
(``make sim-tx-fails``): ``tx_read_calendars`` on release 3.0's at seed 2,
``tx_shared_rest`` on the first RTL of shared rows (4effeac),
``tx_no_start_gap`` on release 3.1's, ``tx_enable_edge`` on release 3.1's and
on 9ebc2c9's, the others on release 2.1's. Every run of the bench, these and the 12 above, also checks
that a word carries at most one start and one end, and that no good frame is
cut while the row of its next segment had been in the FIFO for 40 core cycles
(the bound of interface section 3.3) plus 16 cycles for the word's plan.

================= ============================================================= ============================
Run               Traffic                                                       Covers
================= ============================================================= ============================
tx_cut            Overflows of an 8-row and a 2-row region with the port held,  Cut frames sent to their cut
                  a frame beyond the allowance whose first row finds the        and ended with /E/ /T/, the
                  region full, and a fabric reset in mid-frame                  port going on
tx_read_rate      Four ports at 100, 50, 25 and 25GbE, even and uneven          Reads by need, no frame cut
                  calendars, a port moved to 15 slots and back in traffic       with its rows in the FIFO
tx_read_calendars Four 32-row regions under six calendars (runs of slots,       The room allowance, no frame
                  uneven, random), frames of 69 to 76 and of 64 to 140 bytes    cut with its rows in the FIFO
tx_shared_rest    A 20-row region overflowed, the one-segment rest of the       The rest dropped, the cut
                  frame whose start row was dropped in the next start's row     frame leaves only its bytes
tx_sizes          Back-to-back frames of each size from 60 to 141 bytes and     Throughput of each size,
                  1,514 bytes at 200GbE, 2 x 100, 4 x 50, mixed and uneven      printed as
                  calendars, ``pcs_tx_ready`` held at 1                         ``FIGURE tx_size_*``
tx_start_room     Regions of 20 and 16 rows under the room rule after frames    The start rule's region
                  of 4 to 14 rows and after a partial first transfer, a 4-row   conditions, no port stopped
                  region paced by the fabric
tx_room_16        Empty regions of 15, 16 and 17 rows, 16 of 32 rows stored     ``fab_tx_room`` at 16 free
                                                                                rows
tx_ready_reset    Whole frames on every fabric edge through fabric and core     ``fab_tx_ready`` in reset,
                  resets at both phases and four offsets                        no accepted frame lost
tx_gap_ready      Held bursts of 13 to 32 segments, two 100GbE ports            Exact gap with the next
                                                                                frame ready
tx_one_end        Short frames behind /T/ in column 0 and behind frames of 1    One start and one end a
                  to 7 bytes                                                    word, moved frames
tx_no_start       140 segments without a start before a 640-byte frame, and an  Missing starts dropped as
                  enable in mid-frame                                           they arrive
tx_no_start_gap   One to three segments without a start in the transfer of the  Exact gap, no row and no
                  next start, behind frames whose /T/ falls in every lane,      room for segments without
                  regions of 16 rows more than the frames need                  a start
tx_room_allowance Every fall of the room answered with a whole transfer and 32  The room allowance, no
                  segments more, regions of 17 to 64 rows, four ports under six frame discarded
                  calendars, 9-segment frames ending their transfers
tx_enable_edge    A port enabled while the fabric sends, the enable at every    Frames whole or discarded
                  core cycle of a transfer and both ``fab_clk_out`` phases      whole, exact room
================= ============================================================= ============================

A byte count per cycle counts every frame byte plus 8 bytes of preamble and 12
of gap, between the first start and the last terminate. Each must reach 31.9.
A regression outside sign-off runs the testbench at ``ALIGN_SEGMENTS`` 6 and 12
and shows the same throughput and latency.

12.2 Scripts and Reports
------------------------

The sign-off command checks the testbench, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes, the layout and the power grid.
The project's own scripts cover the rest, as listed in the table below with
the make target of each. Every check prints one verdict line and passes on
its own PASS line only, so a missing view or a crash fails it. Each target
has a twin, named with ``-fails``, that runs the check on a broken input
from ``tests/cases/`` and must see it fail.

================================ =============================================================
Target                           Checks
================================ =============================================================
Insertion and skew script        Insertion delay per clock, skew within each clock and
                                 across 2:1 pairs, over every register pair with a path
Trunk plan script                Each regional gate's arrival against the trunk plan
``timing-place``                 Setup and hold after placement, gate enables without
                                 exceptions
``check-floorplan``              Utilization, outline, keep-outs, pin sides, macro
                                 orientation, routing layers, scan chains
``check-outline``                Outline and utilization of the final layout
``check-slvt``                   SLVT cells against all cells of the final layout
``check-spares``                 Spare groups and mix, ties, open outputs, reach from every
                                 pipeline register
``release-start``                Release 1.2 rebuilt from its code commit, netlist digests
                                 against its manifest
``idle-power``                   Idle against full-load standard-cell power
Scan shift simulation            A pattern through every chain to ``scan_out``
``reset-xcheck``                 No control output unknown after reset, on the RTL
``reset-xcheck-netlist``         The same on the final netlist
================================ =============================================================

The checks of the final layout read ``FINAL_DEF``, ``FINAL_NETLIST`` and
``FINAL_SPEF``. Until the block is routed they point at detailed placement,
and power then takes placement parasitics. In CI the floorplan and outline
checks read the layout after the clock tree and hold repair
(4_5_hold_scan_fast), because the placed stage lacks the tree and the hold
buffers, about two points of utilization, and with the frozen outline it
stands at the lower edge of the band (49.97% in r24, 51.31% after hold
repair and 51.62% routed). In CI the spare, SLVT and netlist reset checks
read the placed stage, which holds the spares from 3_3_spares on.

The SLVT share counts every standard cell with a function, tie cells
included. Taps, endcaps, fill and decap cells are left out, because the flow
adds them by area and they would dilute the share. The outline check holds
the die and the core each to twice as tall as wide within one row plus two
sites (0.378 um), which is what a whole number of rows and sites allows.
Utilization counts standard cells, taps and macros over the core, without
fill, and must lie within 1 point of 52%, the tolerance from which the
specification's limits derive the die area.

Idle power is measured on the netlist at SS, 0.63 V and 100 C with the
``func`` constraints, macros excluded. The idle, line_rate and workload runs
of the testbench run first whole on the netlist and must pass. They then run
again with activity written from 500 ns to 3,200 ns (2,870 core cycles),
which must lie inside the steady state that the idle and line_rate runs
print. In these runs a cycle without a valid PCS receive word carries idle
columns, as a PCS at rest drives them (``+quiet_fill``), and frame contents
are drawn apart from the fill (``+split_random``). The other runs fill those
cycles with random values, to show that the block ignores them. The fabric
transmit fields between transfers keep their random fill in every run,
because the interface leaves them free. Registers of the cell models start at random values, because a
netlist that starts from X stays X behind its clock gates. Both clocks must
toggle within 0.5% of their periods in the constraints, and at least 99% of
the signal pins must get activity. Idle is judged against line_rate, and the
ratio against workload is reported as well. On a placed netlist the clocks
are ideal and the clock tree is missing, so the figure is final only on the
routed netlist.

The netlist reset check starts every register at X except the four fab
phase registers, which have no reset by design and start at a random value,
as in silicon, drawn at two seeds. From X the cell models give an unknown
edge at every fab clock gate until the phase is forced, so no fab register
takes the first reset. The RTL counts an edge from X as an edge and does not
show this.

12.3 Equal Registers
--------------------

The RTL and the netlist are compared register by register, so every register
must keep its name through synthesis. Two registers that always hold the same
value can be merged by any tool that finds them, and the survivor then takes
either name. The RTL therefore holds no such copy without a reason, and the
synthesis script keeps constant and equal registers as written (see
``tools/README.rst``). The copies that remain on purpose are listed in the
table below.

================================================ ============================== ==============================================
Registers                                        Equal to                       Reason
================================================ ============================== ==============================================
``u_reset_sync`` first distribution stage        One another                    One register for each region and for the
(``tx_west_stage`` to ``fab_side_stage``)                                       fab side, so each region's reset leaves
                                                                                from its own leaf of the balanced tree
``u_reset_sync.core_reset_*``                    One another                    Last stage, placed under each region's tap
``u_rx_gearbox.fab_rx_tag``                      The same tag bit of the other  One output register per port bit, beside
                                                 three slots of its half        its pin, for the 940 ps fabric budget
``u_rx_pipeline.s2_open_mark``,                  Other bits of the same         Each column's marker is written whole as
``s2_open_held_mark``, ``s2_open_held_end``,     column's marker or release     one word of the marker FIFO
``s2_new_mark``, ``s2_new_release``,             flag
``s2_rank_if_closed``
``u_rx_pipeline.s3_item_more[3]``                ``s3_item_count[2]``           The count and its thermometer code are
                                                                                registered whole for the queue sum
================================================ ============================== ==============================================

The transmit word pipeline has no flag for a frame that continues from the
port's previous word. Bit 0 of the end and open masks is set for exactly such
a frame, because a start column is never part of its own mask, and the
running CRC stage reads that bit. The release port sent to the transmit FIFO
is the port field of pipeline stage a.
