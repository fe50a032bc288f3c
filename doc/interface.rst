###################################
Nisyros-MAC Interface Specification
###################################

=========
1 Block
=========

``nisyros_mac`` is a multi-rate Ethernet MAC that sits beside one four-lane
transceiver quad. It serves one 200GbE port or up to four ports of 100, 50,
25 or 10GbE between the PCS on its west edge and a segmented FPGA fabric
interface on its east edge. The PCS side runs on ``core_clk`` at 1.0625 GHz
and carries one 256-bit word per cycle in each direction. The fabric side runs
on fab_clk, which is ``core_clk`` divided by two inside the block and driven
out on ``fab_clk_out``, and carries eight 64-bit segments per transfer in each
direction. Configuration travels in-band as packets on a reserved fabric tag
and is answered on the receive side.

The top level has one parameter, ``ALIGN_SEGMENTS`` (default 6, legal 6 to
12), which sets the depth of the alignment windows. It changes area only, and
the figures in this document hold at each legal value.

This document gives the behaviour seen at the ports and registers. The
implementation, floorplan and clocking are described in the specification.

=========
2 Ports
=========

2.1 Port List
-------------

The ports of the block are listed in the table below. A port on fab_clk is
sampled or launched at the rising edges of ``fab_clk_out``.

======================== === ===== ========== ==============================================
Port                     Dir Width Clock      Function
======================== === ===== ========== ==============================================
``core_clk``             in  1                Core clock, 1.0625 GHz, from the PCS
``scan_clk``             in  1                Scan shift clock, 100 MHz
``core_rst_n``           in  1     async      Core reset, active low, resets the whole block
``fab_rst_n``            in  1     async      Fabric-side reset, active low
``fab_clk_out``          out 1                fab_clk forwarded to the fabric
``scan_mode``            in  1     static     Selects ``scan_clk`` and opens all clock gates
``scan_en``              in  1     scan_clk   Scan shift enable
``scan_in``              in  16    scan_clk   Scan chain inputs
``scan_out``             out 16    scan_clk   Scan chain outputs
``pcs_tx_data``          out 256   core_clk   Transmit word
``pcs_tx_ctrl``          out 32    core_clk   Transmit control bit per byte
``pcs_tx_port``          out 2     core_clk   Port of the transmit word
``pcs_tx_valid``         out 1     core_clk   Transmit word present
``pcs_tx_ready``         in  4     core_clk   Per-port room in the PCS transmit lane, a level
``pcs_rx_data``          in  256   core_clk   Receive word
``pcs_rx_ctrl``          in  32    core_clk   Receive control bit per byte
``pcs_rx_port``          in  2     core_clk   Port of the receive word
``pcs_rx_valid``         in  1     core_clk   Receive word present
``pcs_link_up``          in  4     async      Per-port link status
``fab_tx_valid``         in  1     fab_clk    Transmit transfer offered
``fab_tx_data``          in  512   fab_clk    Segment data, eight segments of 64 bits
``fab_tx_segment_valid`` in  8     fab_clk    Segment holds data
``fab_tx_start``         in  8     fab_clk    Segment starts a frame
``fab_tx_end``           in  8     fab_clk    Segment ends a frame
``fab_tx_empty``         in  24    fab_clk    Unused high bytes of an end segment
``fab_tx_error``         in  8     fab_clk    Frame is bad, on its end segment
``fab_tx_tag``           in  24    fab_clk    Port tag of the segment
``fab_tx_ready``         out 1     fab_clk    Block takes a transfer
``fab_tx_room``          out 4     fab_clk    Per-port room in the transmit region
``fab_rx_valid``         out 1     fab_clk    Receive transfer present
``fab_rx_data``          out 512   fab_clk    Segment data
``fab_rx_segment_valid`` out 8     fab_clk    Segment holds data
``fab_rx_start``         out 8     fab_clk    Segment starts a frame
``fab_rx_end``           out 8     fab_clk    Segment ends a frame
``fab_rx_empty``         out 24    fab_clk    Unused high bytes of an end segment
``fab_rx_error``         out 8     fab_clk    Frame is bad, on its end segment
``fab_rx_tag``           out 24    fab_clk    Port tag of the segment
======================== === ===== ========== ==============================================

Every data port is registered inside the block, and no combinational path runs
from an input to an output.

2.2 Clocks and Timing at the Ports
----------------------------------

``fab_clk_out`` rises at every second rising edge of ``core_clk`` and is high
for half a core period, so its 1,882 ps period is 470 ps high and 1,412 ps
low. The internal fab_clk has the same phase. The fabric inputs are sampled
and the fabric outputs change at the rising edges of ``fab_clk_out``. In RTL
simulation a rising edge of ``fab_clk_out`` falls on a rising edge of
``core_clk``, and latencies are counted in ``core_clk`` cycles.

The port budgets outside the block are given in the table below. They are
counted from the mean clock arrival at the port registers.

========================== ============ ==================
Interface                  Clock        Delay outside
========================== ============ ==================
PCS, inputs and outputs    ``core_clk`` 380 ps
Fabric, inputs and outputs fab_clk      940 ps
========================== ============ ==================

2.3 Test Ports
--------------

In functional operation ``scan_mode`` and ``scan_en`` are held at 0. With
``scan_mode`` at 1, ``scan_clk`` clocks all registers through the root clock
multiplexer, and the clock gates pass each edge. The scan chains are
stitched in the layout, so ``scan_out`` is tied low in the RTL, and
``scan_in`` and ``scan_en`` have no function there.

=================
3 PCS Interface
=================

3.1 Word Format
---------------

A PCS word holds four 64-bit columns of eight byte lanes each, with one
control bit per byte. The bit positions are given in the table below. Column 0
lane 0 is first on the wire.

=============================== ======================================
Item                            Position
=============================== ======================================
Column *c* (0 to 3)             ``data[64c+63:64c]``
Lane *l* of column *c*          ``data[64c+8l+7:64c+8l]``
Control bit of that lane        ``ctrl[8c+l]``
=============================== ======================================

A byte whose control bit is 1 is one of the characters in the table below,
and a byte whose control bit is 0 is data. The codes are those of the media
independent interfaces of IEEE 802.3 (clauses 46 and 81).

=========== ======== =========================================
Character   Code     Use
=========== ======== =========================================
/I/ idle    ``0x07`` Gap and idle columns
/S/ start   ``0xFB`` Lane 0 of a start column only
/T/ end     ``0xFD`` First byte after the frame check sequence
/E/ error   ``0xFE`` Marks a bad frame
=========== ======== =========================================

3.2 Frame on the PCS
--------------------

A frame begins with a start column, which holds /S/ in lane 0, the preamble
byte ``0x55`` in lanes 1 to 6 and the SFD ``0xD5`` in lane 7, with control
bits 1 in lane 0 and 0 elsewhere. The frame bytes follow as data, from the
destination address to the last byte of the frame check sequence (FCS), as in
IEEE 802.3 clause 3. The next byte is /T/, and /I/ fills the rest of that
column. An idle column holds eight /I/. Several frames of one port can end
and start within one word.

The FCS is the CRC-32 of IEEE 802.3 clause 3 (generator ``0x04C11DB7`` in
reflected form, initial value ``0xFFFFFFFF``, result complemented). It is sent
least significant byte first, so the first FCS byte is bits 7:0 of the
complemented CRC. Run over the frame bytes and the FCS, the reflected CRC
register ends at the residue ``0xDEBB20E3``.

3.3 Transmit
------------

Each core cycle is one slot of the calendar (section 6). In a slot whose port
is enabled and whose ``pcs_tx_ready`` allows it, the block sends one word for
that port, with ``pcs_tx_valid`` at 1 and ``pcs_tx_port`` naming the port.
The word carries frame data or idle columns. In the other cycles
``pcs_tx_valid`` is 0 and the other transmit outputs are don't care. The
sequence of ports at the output follows the calendar with a fixed offset
between slot and output cycle, which is the same after each reset.

``pcs_tx_ready[p]`` is a level driven by the PCS. Because the output is
pipelined, words already in flight still leave after it falls, and the PCS
must absorb them. The rules are:

- ``pcs_tx_ready[p]`` sampled at a rising edge decides whether the slot of
  port *p* that reaches the output 7 edges later carries a word. So at most 7
  words for port *p* leave after the first edge at which it is sampled 0, and
  none from the eighth consecutive such edge on, until it is sampled 1 again.
- A slot of port *p* carries a word when ``pcs_tx_ready[p]`` was sampled 1 at
  the rising edge 7 edges before it.

That word is launched at the seventh edge, so the PCS samples it at the
eighth.

Frames leave as the fabric gave them, with the 4-byte FCS appended. No
padding is added and no length is checked on transmit. Transmission of a
frame begins once no more of it can arrive or enough of it is in the FIFO,
that is once any of the following holds:

- its end segment is in the FIFO,
- the port's next start segment is in the FIFO, which cuts the frame,
- the frame is cut at the fabric side by a region overflow (section 4.4) or
  a fabric reset (section 10.3),
- 24 of its segments are in the FIFO,
- fewer than 16 rows of the port's region are free.

A region of fewer than 16 rows therefore starts each frame on its first row.
The fabric must keep pace with the port until the frame ends (section 5.1).
A segment is in the FIFO, for this rule and for the gap of section 3.4, from
the 41st rising edge of ``core_clk`` after the ``fab_clk_out`` edge that takes
the segment that completes its row by the row rule of section 4.4: the row's
fourth segment, an end segment that no start of the port follows in its
transfer, the port's last segment in a transfer whose row holds an end, or
the segment ahead of a start that begins a row. For the
last row of a frame cut by a fabric reset it is the edge at which
``fab_tx_ready`` falls. Where transfers ahead of it in the
queue carry frames without an end the bound is 57 edges, and for the first
transfers after a fabric reset 45. The word that the rule decides is
launched 7 edges later. A word carries at most one start and one end,
where a frame ends at the column of its end segment, or of its /E/ where it
is cut. A frame of one or two segments whose end would fall in the word that
holds the previous frame's /T/ starts instead in column 0 of the port's next
word that holds none. A frame that would start in a word that already holds
a start starts in column 0 of the port's next word. The link status
inputs do not affect transmit, which the PCS throttles through
``pcs_tx_ready``.

3.4 Inter-Frame Gap
-------------------

The gap of a port is counted in that port's words, from /T/ inclusive to
the next /S/ exclusive. Because a start is placed in lane 0 of a column, the
legal gaps depend on the lane of /T/. The largest legal gap of at most 12
bytes, g\ :sub:`down`, is given for each /T/ lane in the table below.

================= === === === === === === === ===
Lane of /T/       0   1   2   3   4   5   6   7
g\ :sub:`down`    8   7   6   5   12  11  10  9
================= === === === === === === === ===

The transmitter keeps a deficit idle count *d* for each port, which is 0
after reset, and each port follows one of the two gap rules in the table
below. The rule is chosen by ``XGMII_GAP`` in the port's ``REGION`` register
(section 9), and both rules give a bound *D* on *d*.

=============== ============= ========== =========== ===============================
``XGMII_GAP``   Port rates    *D*        Least gap   Source
=============== ============= ========== =========== ===============================
0 (reset)       50 to 200GbE  7          5 bytes     Starts aligned to 64 bits
1               10 and 25GbE  3          9 bytes     IEEE 802.3 clause 46, section
                                                     46.3.1.4 (Start control
                                                     character alignment)
=============== ============= ========== =========== ===============================

The rule follows the field at any port rate, and the table gives the rates
for which each is meant. When the port's next frame is ready at a frame end,
the gap is
g\ :sub:`down` if *d* + 12 − g\ :sub:`down` ≤ *D*, and *d* becomes *d* + 12
− g\ :sub:`down`. Otherwise the gap is g\ :sub:`down` + 8 and *d* becomes
max(0, *d* + 4 − g\ :sub:`down`). The next frame is ready when it may
begin at the frame end by the start rule of section 3.3. When no frame is ready the gap is
longer and *d* becomes max(0, *d* + 12 − *g*), and *d* becomes 0 where a
frame is moved to the port's next word (section 3.3). The gap is also longer
where the port's rows are read more slowly than its words leave
(specification section 3.2). One port in every slot meets this in a region
of 16 rows or fewer with frames whose last row holds one segment. At an
``ALIGN_SEGMENTS`` of 6, the depth of the block as built, a port with two or
more calendar slots in a row also meets it while other ports send. A frame ended by /E/ /T/
(section 5.1) has /T/ in lane 1, and no /S/ is placed in the word of that
column. Its gap is the rule's, and *d* follows the rule, where that gap
reaches at least to the end of the word of /E/. Where the rule's gap would
end inside that word, the next /S/ is placed in column 0 of the port's next
word, the gap runs to the end of the word of /E/, and *d* becomes 0. The testbench checks, for
each gap *g*\ :sub:`i` of a port, that *g*\ :sub:`i` ≥ 12 − *D* and that
*d* after it, by the rules above, does not exceed *D*. It checks the exact
gap where the next frame was ready at the frame end, in runs whose rows are
read as fast as the port's words leave.

Under ``XGMII_GAP`` 0 the gap averages 12 bytes over back-to-back frames.
The 10 and 25 Gb/s RS of IEEE 802.3 align a start to 32 bits, while this
block aligns it to 64, so under ``XGMII_GAP`` 1 a frame whose /T/ falls in
lanes 0 to 3 or 5 to 7 takes the longer gap more often. The throughput lost
against ``XGMII_GAP`` 0 for back-to-back frames of one length is given in
the table below. It depends only on the lane of /T/ and the frame length.

=========== ============== ================== ========== ==================
Lane of /T/ Example length Gaps in turn       Mean gap   Loss at length L
=========== ============== ================== ========== ==================
0           64             16                 16         4 / (L + 24)
1           65             15                 15         3 / (L + 23)
2           66             14                 14         2 / (L + 22)
3           67             13                 13         1 / (L + 21)
4           68             12                 12         0
5           69             11, 11, 11, 19     13         1 / (L + 21)
6           70             10, 18             14         2 / (L + 22)
7           71             9, 17              13         1 / (L + 21)
=========== ============== ================== ========== ==================

The worst case is 4.5% at 64-byte frames (88 bytes a frame against 84), and
the mean over frame lengths 64 to 1,518 is 0.35%, the same at 10 and 25GbE.
The testbench measures both. Full line rate
at 10 and 25GbE would need starts in lane 4 of a column as well.

A core reset clears the port's owed gap and *d*, and so does disabling the
port. The port's first /S/ after a core reset or an enable is therefore in
column 0 of its word, even where the gap of the frame before would have
reached into the port's next word. ``XGMII_GAP`` is written with the rest of
``REGION``, only while the port is disabled and drained (status BUSY
otherwise), so no frame is in flight when it changes and the first gap after
the enable follows the new rule from *d* = 0. A port moved between 25 and
50GbE by calendar writes keeps its rule, so such a rate change takes a
disable, a drain, the ``REGION`` write and an enable, in that order.

3.5 Receive
-----------

A word is received at each rising edge of ``core_clk`` at which
``pcs_rx_valid`` is 1, for the port on ``pcs_rx_port``. Words of different
ports may arrive in any order and in any cycle, and there is no backpressure.

A frame starts at /S/ in lane 0 of a column. Lanes 1 to 7 of the start column
are not checked. The frame runs to the port's next /T/, and the bytes after
/T/ up to the next start are ignored. /S/ in another lane, or /T/ outside a
frame, is ignored. The checks made on a received frame are given in
section 5.2.

At 10 and 25GbE a link partner may align its starts to 32 bits, as IEEE 802.3
clause 46 (section 46.3.1.4) allows, and send /S/ in lane 4 of a column. The
block ignores such a start, so the PCS of a 10 or 25GbE port must move every
start into lane 0 of a column before the word reaches ``pcs_rx_data``. The
shift is made frame by frame, because one stream can hold starts in both
lanes: 4 idle bytes are added ahead of a start in lane 4, and 4 idle bytes
of a later gap are dropped ahead of a start in lane 0. Without that the
frame is lost.

3.6 Link Status
---------------

``pcs_link_up[p]`` is asynchronous. It passes through a two-flop synchronizer
into ``core_clk``, following the synchronizers described in "UART Command
Harness for an FPGA Bring-Up" (section Architecture, clock-domain crossing),
and can be read in ``LINK_STATUS``. While the link of a port is down, its
receive words are discarded. A word sampled within 8 core cycles before or
after a change of ``pcs_link_up[p]`` may be handled with either level.

====================
4 Fabric Interface
====================

4.1 Segments
------------

A transfer carries eight segments. The fields of segment *i* (0 to 7) are
given in the table below, with the ``fab_tx_`` or ``fab_rx_`` prefix left
out.

==================== ========================== ==========================================
Field                Bits                       Meaning
==================== ========================== ==========================================
data                 ``data[64i+63:64i]``       Byte *b* at ``data[64i+8b+7:64i+8b]``,
                                                byte 0 first in frame order
segment_valid        ``segment_valid[i]``       Segment holds data
start                ``start[i]``               First segment of a frame
end                  ``end[i]``                 Last segment of a frame
empty                ``empty[3i+2:3i]``         Unused high bytes of an end segment (0 to 7),
                                                ignored when end is 0
error                ``error[i]``               Bad frame, used on an end segment only
tag                  ``tag[3i+2:3i]``           Port tag
==================== ========================== ==========================================

The tags are given in the table below.

========= ===============================================================
Tag       Use
========= ===============================================================
0 to 3    Ethernet ports 0 to 3
4 to 6    Invalid. Transmit discards the segment and counts it in
          ``TX_INVALID_TAG``. Receive does not produce them.
7         Configuration packets and their answers
========= ===============================================================

4.2 Frames and Packing
----------------------

A frame is the sequence of valid segments with one tag, from a segment with
start to a segment with end. One segment may carry both. Segments are in index
order within a transfer and in transfer order across transfers. Frames of
different tags may interleave at segment granularity, also within one
transfer, and invalid segments may sit between valid ones. Every segment of a
frame except its end segment carries 8 bytes, so a frame begins at byte 0 of
its start segment. A frame on the fabric holds the bytes from the destination
address to the last data byte, without preamble and FCS. The fields of a
segment whose segment_valid is 0 are don't care.

4.3 Transmit Handshake
----------------------

A transfer takes place at a rising edge of ``fab_clk_out`` at which
``fab_tx_valid`` and ``fab_tx_ready`` are both 1. This is the valid/ready rule
of "Deterministic Cortex-M Replay" (section RTL time, flow control, and FIFO
invariants). The block takes an accepted transfer whole. It does not require
an offered transfer to be held while ``fab_tx_ready`` is 0, so the fabric may
change or withdraw it.

``fab_tx_ready`` is a registered output and depends only on the transmit row
queue and the resets (section 10.1). The queue holds 4 transfers, and
``fab_tx_ready`` is 1 only when it can take one more, counting transfers
already accepted. The queue's rows are written one a cycle. One transfer can
finish 8 rows, for example when it carries the last two segments of four
interleaved frames, and up to 12 where its start segments also close the
rows of frames without an end. A full region does not hold ``fab_tx_ready`` low, so
configuration packets and the other ports keep moving while one port is
stalled.

4.4 Room per Port
-----------------

A transmit row holds up to four segments of one port, taken in fabric
order. A row ends when it is full, at an end segment that the port's next
segment in the same transfer does not follow with a start, before a start
segment that does not follow an end, and at the port's last segment in a
transfer once the row holds an end. A frame that the fabric sends right
behind the end of the previous one, in the same transfer, thus shares that
end's row, in a region of more than 16 rows. In a region of 16 rows or
fewer, every start segment begins a row, so a frame of *n* segments takes
⌈\ *n*/4⌉ rows, and a row leaves the region once all its segments have been
sent.

``fab_tx_room[p]`` is a registered output that is 1 when region *p* has room
for at least 16 more rows, counting rows already accepted for port *p*. The
level that the fabric samples at an edge counts the transfers taken up to
two edges before it, and not the transfer of the edge before. The row that port *p*'s last accepted segment left open counts
once it is closed. The rows of a frame's rest after an overflow count until
they reach the FIFO and are dropped there, at most 41 core cycles. After
``fab_tx_room[p]`` has been 1 and is then sampled 0, the fabric may still send
up to 32 segments for port *p* without loss. This allowance holds for frames
of at least 60 bytes at the fabric (64 bytes on the line). A region of fewer
than 16 rows does not raise ``fab_tx_room[p]``, and the fabric must then pace
that port itself, by the row rule above.

A port at full rate sends a frame longer than its region while the fabric
refills it, so the rows above the room threshold must cover the loop from a
word that frees a row to the word of the row that the fabric sends in its
place. For a fabric that sends at the first edge that samples
``fab_tx_room[p]`` at 1, the loop is 14 core cycles. The room rises at the
``fab_clk_out`` edge after the freed row, the transfer follows at the next
edge and is written into the FIFO 4 core cycles later, and the FIFO's marker
and data reads bring it to the port's word. A port of *n* calendar slots
sends 7\ *n*/8 words in that time, one row each, so its region needs at least
16 + ⌈7\ *n*/8⌉ rows. Each ``fab_clk_out`` cycle that the fabric takes longer
to answer the room adds *n*/8 rows. The smallest regions are given in the
table below. In a smaller region, a frame that has begun by the start rule
of section 3.3 ends as an underrun.

================================== ===== ===== ===== ===== =====
Calendar slots of the port         1     2     4     8     16
================================== ===== ===== ===== ===== =====
Rows, fabric at the first edge     17    18    20    23    30
Rows, fabric one cycle later       17    18    20    24    32
================================== ===== ===== ===== ===== =====

If a region overflows anyway, the rest of the frame being written is discarded
and counted in ``tx_discards``, and the frame is ended with /E/ on the PCS once
its stored part has been sent. A frame whose first row finds the region full
has no stored part: it is discarded whole, counted in ``tx_discards`` only, and
does not appear on the PCS. The port's segments are taken again from its
next start segment. A start segment that does not follow an end begins a new
row, so a frame cut without its end leaves its last row partly filled. Where
the next start shares a row with the rest of a frame that lost rows to a full
region, that rest is dropped in the pipeline, and a frame that it would
continue is cut there.

4.5 Receive
-----------

``fab_rx_valid`` marks a transfer at a rising edge of ``fab_clk_out``. There
is no backpressure, so the fabric must take each transfer. The fields other
than ``fab_rx_valid`` are don't care while it is 0. Transfers may be partly
filled, and a frame's segments may sit at any index.

A good frame has error 0 on its end segment, and a bad frame has error 1
there. A frame that is cut before its /T/ (link down, disabled port, a start
without a terminate, FIFO overflow) is ended by a segment with end and error
at 1. A segment already delivered cannot be changed, so this may be an extra
end segment carrying one byte (empty 7) of no value. Configuration answers
arrive as tag 7 frames among the receive traffic (section 8.5).

==================
5 Frame Handling
==================

5.1 Transmit
------------

The outcome of each transmit case is given in the table below. A frame with
the error bit on its end segment carries all of its data bytes, then /E/ in the
four lanes where its FCS would be, then /T/. A frame cut by an underrun, a new
start or an overflow carries the data bytes sent so far, then a column that
starts with /E/ /T/, then idle.

============================ ======================================= ==========================
Case                         PCS outcome                             Counter
============================ ======================================= ==========================
Good frame                   Data, FCS, /T/                          ``tx_frames``
Error bit on end segment     Data, /E/, /T/                          ``tx_errors``
Underrun                     Data so far, /E/, /T/                   ``tx_errors``
New start while open         Open frame ends with /E/, /T/, and the  ``tx_errors``
                             new frame follows
Region overflow              Rest discarded, frame ends /E/, /T/     ``tx_discards`` and
                                                                     ``tx_errors``
Disabled port                Segments discarded                      ``tx_discards``
Missing start                Segments discarded                      none
Invalid tag (4 to 6)         Segment discarded                       ``TX_INVALID_TAG``
============================ ======================================= ==========================

An underrun occurs when the port's slot comes in mid-frame and its next data
is not in the FIFO. The rest of a frame cut by an underrun is discarded
without a count as the port's words reach it, and its rows count against the
region until then. A frame that starts on a port whose frame is still open
cuts that frame. Segments of a frame whose start was not taken, after a reset,
an enable or an overflow, are discarded as a missing start when they arrive,
take no rows of the region and are not counted. Disabling a port flushes its transmit FIFO region, its alignment
window and its open row. A frame of that port in flight on the PCS then stops
without /T/, as at a core reset.

Removing all of a port's calendar slots, or holding its ``pcs_tx_ready`` low,
pauses its words and is not an underrun. The frame continues when the port
gets words again.

5.2 Receive
-----------

A received frame is good when its length, from destination address to the last
FCS byte, is at least 64 bytes and at most its largest good length, its FCS is
correct, and it holds no control character other than its final /T/. A good
frame is delivered with error 0 and counted in ``rx_frames``.

The largest good length follows the VLAN tags that the frame carries, since a
tagged frame may be 4 bytes longer per tag than a basic frame (IEEE 802.3
clause 3.5 for the IEEE 802.1Q tag, IEEE 802.1ad for an outer service tag).
It is given in the table below. Bytes are numbered from 0 at the first byte of
the destination address, and a two-byte field holds its first byte in bits
15:8. A frame too short to hold a field does not carry it.

==================== ==================== ========================
Bytes 12 and 13      Bytes 16 and 17      Largest good length
==================== ==================== ========================
``0x8100``           ``0x8100``           ``MAX_FRAME`` + 8
``0x88A8``           ``0x8100``           ``MAX_FRAME`` + 8
``0x8100``           other                ``MAX_FRAME`` + 4
``0x88A8``           other                ``MAX_FRAME`` + 4
other                any                  ``MAX_FRAME``
==================== ==================== ========================

At the reset value of ``MAX_FRAME`` a frame may thus be 1,518 bytes long
untagged, 1,522 bytes with one tag and 1,526 bytes with two. Bytes 16 and 17
count only behind a tag in bytes 12 and 13, and no further tag is looked for.

Each frame is judged against one value of ``MAX_FRAME`` plus the allowance of
its own tags. Around a write to ``MAX_FRAME``, the value is chosen by the edge
that samples the frame's /T/ word at the PCS, as the table below gives. A
frame that starts before the write and ends after its answer therefore takes
the new value.

=========================================================== ==================
/T/ word sampled                                            ``MAX_FRAME`` used
=========================================================== ==================
Before the transfer that carries the request's end segment  Old value
At either of those two transfers or between them            Old or new value
After the transfer that carries the answer                  New value
=========================================================== ==================

A frame whose length lies between its largest good length under the old
value and under the new one may thus be delivered good or bad in that window,
and it is counted in ``rx_frames`` or ``rx_length_errors`` to match. No other
limit is applied, such as the new value without the tag allowance.

A bad frame is counted in one counter only, that of the first matching row in
the table below.

=== ===================================== ===================================== ======================
Row Condition                             Delivery                              Counter
=== ===================================== ===================================== ======================
1   Control character inside the frame    Cut after the column that holds the   ``rx_other_errors``
    (/E/, /I/, or /S/ not in lane 0)      character, which is kept as data
2   Start without terminate (/S/ in lane  Cut, then the new frame starts        ``rx_other_errors``
    0 while a frame is open)
3   Link down or port disabled while the  Cut                                   ``rx_other_errors``
    frame is open
4   Receive FIFO region full              Rest discarded, cut                   ``rx_other_errors``
5   Shorter than 64 bytes or longer than  Whole, error on the end segment       ``rx_length_errors``
    the largest good length
6   FCS wrong                             Whole, error on the end segment       ``rx_fcs_errors``
=== ===================================== ===================================== ======================

A frame of 4 bytes or fewer has no data left once its FCS is removed. It is
delivered as one segment with start, end and error at 1 and empty 7, and falls
under row 5 unless an earlier row applies. A frame's first data column is
delivered before its end is known, to hold the latency. A runt whose end falls
within the column after its first data column (8 to 12 bytes with /S/ in
column 2, for example) is therefore delivered as that first column whole and
an added one-byte end segment. Every frame shorter than 64 bytes ends with
error 1, but its delivered length can exceed its length less the FCS by up to
8 bytes.

Words of a disabled port, of a port whose link is down, and words that find
the port's region full are discarded. Each discarded frame that carries a
start is counted once in ``rx_discards``.

============
6 Calendar
============

The calendar has 16 slots. The slot index advances every core cycle from 0 to
15 and wraps, and it is 0 after reset. Each slot entry holds a port number and
a valid bit. After reset all 16 slots name port 0 and are valid. A slot whose
valid bit is 0, or whose port is disabled with nothing left to send, carries no
word.

The slots that each port rate needs are given in the table below. Each slot
gives 17 Gb/s, and the PCS throttles every port to its line rate through
``pcs_tx_ready``. At 200GbE line rate words are sent in 73.5% of cycles.

========== ====== ==================
Rate       Slots  Slot capacity
========== ====== ==================
200GbE     16     272 Gb/s
100GbE     8      136 Gb/s
50GbE      4      68 Gb/s
25GbE      2      34 Gb/s
10GbE      1      17 Gb/s
========== ====== ==================

A port's slots should be spread evenly over the 16. For one 100GbE and two
50GbE ports, for example, port 0 takes the even slots, port 1 takes slots 1,
5, 9 and 13, and port 2 takes slots 3, 7, 11 and 15.

A calendar entry may be written while the ports run. A change of a port's
rate across 25 and 50GbE also changes its gap rule (section 3.4). The new entry is used in
slot decisions from at most 4 core cycles after the answer is sent, and every
word at the PCS output from the 16th core cycle after the fabric transfer that
carries the answer follows it. Earlier words follow the old entry or the new
one.

=================
7 FIFO Regions
=================

Each direction has a FIFO of 128 rows of 256 bits (4 KB), held in four 128x64
data macros and one 128x64 marker macro. A row holds up to four segments of
one port. Port *p* owns region *p*, given by a base row (0 to 127) and a size
in rows (0 to 128), with base + size ≤ 128. The same region table serves both
directions. After reset port 0 is enabled with base 0 and size 128, and ports
1 to 3 are disabled with size 0.

The regions of enabled ports must not overlap and must not be empty, which is
checked when a port is enabled. A region is written only while its port is
disabled and both of its FIFOs are empty, else the write is refused with status
BUSY. For four 50GbE ports, for example, the regions are 32 rows each at bases
0, 32, 64 and 96. A transmit region that the fabric fills by the room rule
needs at least 16 + ⌈7\ *n*/8⌉ rows for a port of *n* calendar slots to keep
pace with frames longer than the region (section 4.4).

A port is disabled by clearing its bit in ``PORT_ENABLE``. From then on its
fabric segments are discarded, and its transmit FIFO region, alignment window
and open row are flushed (section 5.1). On receive, the port's words are
discarded at once, an open frame is cut, and the rows already in its region
are delivered. A port that is enabled takes segments from its next start
segment. A transfer that the fabric sends between the ``PORT_ENABLE`` write
and its answer (section 8.5) may be taken or discarded as the disabled
port's and counted in ``tx_discards``, so a frame that begins in that window
leaves whole or not at all.

On receive, one row of a region is kept for the end segment that cuts a
frame. A row that leaves its frame open is therefore written only while at
least two rows of the region are free, and a row that closes its frame only
while one is. A region counts as full for a frame when its next row cannot
be written by this rule.

=================
8 Configuration
=================

8.1 Packet Format
-----------------

Configuration requests are sent on transmit with tag 7 and answered on receive
with tag 7. Each request and each answer is one frame of two segments (16
bytes), with start on the first segment, end on the second, empty 0 and, for a
request, error 0. The bytes in frame order are given in the table below.
Multi-byte fields are little endian.

======== ========================================== ==========================================
Bytes    Request                                    Answer
======== ========================================== ==========================================
0        Magic ``0xC5``                             Magic ``0xC5``
1        Version ``0x01``                           Version ``0x01``
2        Opcode                                     Request opcode OR ``0x80``
3        Sequence                                   Request sequence
4 to 5   Register byte address, a multiple of 4     Request address
6        Zero                                       Status
7        Zero                                       Zero
8 to 11  Write data, zero for a read                Read data, the value written, or zero on
                                                    an error
12 to 15 CRC-32 of bytes 0 to 11                    CRC-32 of bytes 0 to 11
======== ========================================== ==========================================

The CRC-32 is the Ethernet CRC with the FCS convention of section 3.2. The
answer's end segment has error 1 when its status is not 0. Bytes 2 to 5 of an
answer are copied from the request as it arrived, also when it failed a
check.

8.2 Commands
------------

The commands are listed in the table below.

========== ======== ===============================================================
Opcode     Command  Effect
========== ======== ===============================================================
``0x01``   Read     Answer carries the register value. Bytes 8 to 11 of the
                    request are ignored.
``0x02``   Write    Register takes the value, and the answer carries it
========== ======== ===============================================================

8.3 Boundary Checks
-------------------

Each request is checked in the order of the table below, and the first failure
gives the status. A request that fails a check changes nothing. The checks
follow the defensive parsing of "Deterministic Cortex-M Replay" (sections ELF,
traces, and defensive binary parsing, and Trace bytes: validate at the
boundary) and the command layer of "UART Command Harness for an FPGA Bring-Up"
(sections Architecture and Technical Challenges, recovering from a truncated
frame), which answers a command that finds the core busy instead of ignoring
it.

======== ============ ==================================================================
Status   Name         Failing request
======== ============ ==================================================================
``0x00`` OK           None
``0x01`` LENGTH       Not two segments, cut by a new start, end segment's empty not 0, or
                      error bit set on either segment
``0x02`` CRC          Bytes 12 to 15 are not the CRC-32 of bytes 0 to 11
``0x03`` MAGIC        Magic or version wrong
``0x04`` OPCODE       Opcode neither read nor write
``0x05`` ADDRESS      Address not in the register map or not a multiple of 4, or bytes
                      6 to 7 not zero
``0x06`` READ_ONLY    Write to a read-only register
``0x07`` RANGE        Write value outside the bounds of section 9
``0x08`` BUSY         Region write while its port is enabled or its FIFOs are not empty
======== ============ ==================================================================

8.4 Segment Handling
--------------------

The parser takes tag 7 segments in frame order. A segment with start opens a
request, and the next tag 7 segment completes it. A request may be split over
two transfers. The cases are:

- A start segment with end also set is answered with LENGTH.
- A request whose second segment has no end stays open. The tag 7 segments
  that follow are discarded up to the next end, which closes it, and it is
  answered with LENGTH. A segment with start among them cuts it as below.
- A second segment with start is a cut. The open request is answered with
  LENGTH and the new one is parsed.
- A tag 7 segment that arrives with no request open is discarded.

When the segments of one transfer end three requests, the first two are
answered and the third is discarded and counted in ``CFG_DROPPED``.

The parser takes at most two tag 7 segments from one transfer, and further tag
7 segments of that transfer are discarded. A request sent whole in one
transfer, with no other tag 7 segment there, is therefore always taken. A
request whose start segment is discarded gets no answer and is not counted,
and its other segments are discarded as segments with no request open. The
fabric should send at most one request in a transfer. A request whose second segment is discarded stays open, and the
next tag 7 segment completes it or cuts it as above.

8.5 Flow and Ordering
---------------------

A request is outstanding from the transfer that carries its end segment until
the transfer that carries its answer. For a request whose second segment has
no end, the segment that closes or cuts it counts as its end segment. A
request sent while fewer than 4 are outstanding is always answered, except
the third request ended by one transfer (section 8.4). A request sent while 4 are outstanding may be
discarded without an answer, and is then counted in ``CFG_DROPPED``.

Requests are carried out in order, and answers keep the order of their
requests, so a read that follows a write to the same register returns the
written value. Each answer is two adjacent tag 7 segments of one transfer,
start on the first and end on the second. Without receive traffic the answer
reaches the fabric output within 64 core cycles of the transfer that carries
the request's end segment. The order of answers against receive traffic is
free. Answers take fabric receive transfers from receive data, so with
receive words in every core cycle and gaps shorter than 12 bytes they can
fill a receive region (section 5.2, row 4).

A write is in force when its answer reaches the fabric output. Traffic that
enters the block after that transfer is handled with the new value. Traffic
already inside the block may be handled with the old value or the new one. The
calendar has its own rule in section 6, and ``MAX_FRAME`` in section 5.2.

8.6 Example
-----------

The table below gives a read of ``ID`` with sequence 1 and its answer, and a
write of 9600 to ``MAX_FRAME`` with sequence 2 and its answer, as the 64-bit
segment data on the fabric.

================================ ==================== ====================
Packet                           Segment 0            Segment 1
================================ ==================== ====================
Read ``ID``, request             ``00000000010101C5`` ``8AE5C9D200000000``
Read ``ID``, answer              ``00000000018101C5`` ``40AA8D284E4D4143``
Write ``MAX_FRAME``, request     ``00000008020201C5`` ``5865679100002580``
Write ``MAX_FRAME``, answer      ``00000008028201C5`` ``BE606E9000002580``
================================ ==================== ====================

=============
9 Registers
=============

The registers are 32 bits wide at byte addresses. The map is given in the
table below. A write to a bit marked as zero must write 0, else the status is
RANGE.

===================== ================== ====== ============== ================================================
Address               Name               Access Reset          Fields and bounds
===================== ================== ====== ============== ================================================
``0x000``             ``ID``             RO     ``0x4E4D4143`` Block identifier
``0x004``             ``PORT_ENABLE``    RW     ``0x1``        [3:0] enable per port, [31:4] zero. In the new
                                                               value, every enabled port must have a region of
                                                               size 1 or more, and no two enabled ports'
                                                               regions may overlap, else RANGE.
``0x008``             ``MAX_FRAME``      RW     1518           [13:0] largest good untagged receive frame in
                                                               bytes with FCS, 4 or 8 more with tags (section
                                                               5.2), [31:14] zero. The value must be 64 to
                                                               9600, else RANGE.
``0x00C``             ``LINK_STATUS``    RO     ``0x0``        [3:0] synchronized ``pcs_link_up``
``0x010+4p``          ``REGION`` *p*     RW     See below      [6:0] base, [7] zero, [15:8] size 0 to 128,
                                                               [16] ``XGMII_GAP`` (section 3.4), [31:17]
                                                               zero. base + size ≤ 128, else RANGE. BUSY
                                                               unless the port is disabled and both of its
                                                               FIFOs are empty.
``0x040+4s``          ``CALENDAR`` *s*   RW     ``0x4``        [1:0] port, [2] valid, [31:3] zero, for slot
                                                               *s* from 0 to 15
``0x080``             ``TX_INVALID_TAG`` RO     0              Transfers that held invalid-tag segments
``0x084``             ``CFG_DROPPED``    RO     0              Requests discarded without an answer
``0x100+0x20p+4k``    ``COUNTER`` *p,k*  RO     0              Port counters, table below
===================== ================== ====== ============== ================================================

``REGION`` 0 resets to ``0x00008000`` (base 0, size 128), and ``REGION`` 1 to
3 reset to 0, so every port starts with ``XGMII_GAP`` 0.

The port counters are given in the table below, for port *p* at index *k*.

=== ====================== ==================================================================
*k* Counter                Event
=== ====================== ==================================================================
0   ``tx_frames``          Frame ended on the PCS with a good FCS
1   ``tx_errors``          Frame ended on the PCS with /E/ (error bit, underrun, overflow, cut)
2   ``tx_discards``        Transfer in which segments of the port were discarded at a disabled
                           port, and frame cut by a region overflow
3   ``rx_frames``          Good frame ended in the receive pipeline, also when a fabric reset
                           keeps its end from the fabric
4   ``rx_fcs_errors``      Frame with a wrong FCS
5   ``rx_length_errors``   Runt or oversize frame
6   ``rx_other_errors``    Control character, start without terminate, link down, disabled
                           port, FIFO overflow
7   ``rx_discards``        Discarded receive frame that carries a start. Two discarded
                           frames whose starts share a word count once or twice.
=== ====================== ==================================================================

Counters are 32 bits wide and wrap. They are cleared only by a core reset. A
counter other than ``tx_discards`` counts at most one event per core cycle, so
``TX_INVALID_TAG`` counts transfers and a receive counter counts at most one
frame end of its port per word. ``tx_discards`` counts transfers at a disabled
port and frames cut by an overflow. A transmit row that finds its region full
can cut the end of one frame and hold whole frames after it, and each of those
frames counts. A read returns the value of a cycle between the
transfer that carries the request's end segment and its answer.

==========
10 Resets
==========

10.1 Reset Inputs
-----------------

The two reset inputs are given in the table below. A length is counted in
rising edges of ``core_clk``, or of ``fab_clk_out``, while the input is low.
``core_clk`` must run through every reset.

================ ================ =============================== ======================= ===================
Input            Minimum length   Resets                          Outputs held at 0       ``fab_tx_ready`` 1
================ ================ =============================== ======================= ===================
``core_rst_n``   16 core cycles   The whole block                 ``pcs_tx_valid``,       Within 32 core
                                                                  ``fab_tx_ready``,       cycles of the rise
                                                                  ``fab_tx_room``,
                                                                  ``fab_rx_valid``
``fab_rst_n``    8 fab_clk cycles The fabric side of both         ``fab_tx_ready``,       Within 32 core
                 (16 core cycles) gearboxes                       ``fab_tx_room``,        cycles of the rise
                                                                  ``fab_rx_valid``
================ ================ =============================== ======================= ===================

The minimum lengths cover the asynchronous assertion, the two registers after
each synchronizer, the two distribution stages, the cycle that opens every
regional clock gate, and two fab_clk edges that reach the registers behind the
fabric gates. They hold at either fab_clk phase and from any register state.
Their derivation is in the specification.

Both inputs assert asynchronously and are released through a two-flop
synchronizer in their own domain, as in "Deterministic Cortex-M Replay"
(section DDR nibble pairing, async FIFO, and CDC). The synchronous reset behind
each synchronizer follows through registers, so the outputs in the table reach
0 within 12 core cycles after the input falls. ``fab_tx_ready`` is 0 from the
first ``fab_clk_out`` edge at which logic behind it is in reset, which is the
third rising edge after ``core_rst_n`` falls and the fourth after ``fab_rst_n``
falls, or one edge later where the synchronizer's first stage resolves late.
A transfer taken before that edge is kept whole through a fabric reset, and
the whole frames that it carries leave the PCS. A core reset empties the
FIFO, and such a transfer is lost with the rest (section 10.4). A PCS word
received while the logic behind it is in reset is discarded. The outputs stay at 0 until the release is
complete, and the first transfer offered while ``fab_tx_ready`` is 1 is taken
normally. The resets may assert and release in any order, in any cycle and at
either fab_clk phase. With both asserted, ``fab_tx_ready`` rises within 32
core cycles of the later release.

``fab_clk_out`` runs through both resets. All fab clocks take one common phase
in the cycle after a core reset is released. A core reset of at least the
minimum length must follow power-up and every return of ``scan_mode`` to 0,
since until then the fab clocks and ``fab_clk_out`` can be in different
phases, and a fabric reset does not set them. This can lengthen one low period
of ``fab_clk_out`` by one core period, and it never shortens a period.

10.2 Core Reset
---------------

A core reset resets the whole block, including the fabric side. The
registers return to their reset values, the FIFOs are emptied, the counters,
the calendar slot index and the deficit idle counts are 0, and the calendar
and regions take their defaults. Receive words are taken from the seventh
rising edge of ``core_clk`` after ``core_rst_n`` rises, or from the eighth
when the synchronizer's first stage resolves late, and words of earlier
edges are discarded. Requests not yet answered are lost.

10.3 Fabric Reset
-----------------

A fabric reset alone resets the fabric-side registers of both gearboxes, while
the core, the configuration, the counters and the FIFO contents are kept.

On transmit, the segments of a frame cut by the reset that were taken before
it are written to the FIFO, a partly filled row as it stands, and the frame
is sent up to there and ended on the PCS with /E/ and /T/ as an underrun. After the reset each
port's segments are taken from its next start segment.

On receive, the core side keeps reading the FIFO while the fabric side is in
reset and discards what it reads, configuration answers included. After the
reset each port discards segments up to its next start segment, so the fabric
never sees a frame without its start. A frame whose /S/ is sampled at the PCS
after ``fab_tx_ready`` has risen is delivered whole. A frame received during
the reset is delivered whole or not at all. A request whose answer has not
reached the fabric output when ``fab_rst_n`` falls may be answered or lost.

The receive pipeline is not reset, so a frame that is open at the PCS when
``fab_rst_n`` falls is received up to its /T/ as usual. Its verdict uses its
own largest good length (section 5.2), and it is counted by that verdict
whether or not the fabric sees its end. Each later frame of the port is judged
by its own tags, and no tag of the cut frame carries over to it.

10.4 Frames Cut by a Reset
--------------------------

The outcome for a frame that a reset cuts is given in the table below.

============= ============================== ============================== ==============================
Reset         PCS transmit                   Fabric transmit                Fabric receive
============= ============================== ============================== ==============================
Core          Ends without /T/, the PCS      Lost. The fabric restarts      A partly delivered frame is
              sees an open frame             each port with a start         not ended. The consumer drops
                                             segment.                       it at the next start of that
                                                                            tag.
Fabric        Ends with /E/, /T/             Lost. The fabric restarts      As for the core reset
                                             each port with a start
                                             segment.
============= ============================== ============================== ==============================

===================
11 Receive Latency
===================

Receive latency is counted in core cycles. For the first byte it runs from the
``core_clk`` edge at which the word holding a frame's first data column is
sampled at the pins, to the ``fab_clk_out`` edge at which the segment holding
that byte is first sampled at the pins with ``fab_rx_valid`` at 1. For the end
of a frame it runs from the edge that samples the word holding /T/ to the edge
that samples the transfer holding the end segment. Both are measured without
contention, with one frame at a time, the other ports idle and no
configuration answers pending, at every port rate.

The latency figures are given in the table below. The exact figure can differ
by one core cycle with the fab_clk phase at which the word arrives. A frame
end whose last data column is column 3 of a word that also holds its /T/ needs
a fifth segment in that row, which is written one cycle later.

================================================== ===========================================
Figure                                             Core cycles
================================================== ===========================================
Limit, first byte and end                          16 at most
Plan                                               14
First byte                                         10 or 11, by fab_clk phase
End of frame                                       10 or 11, by fab_clk phase
End of frame that needs a fifth segment            12 at most
Largest, asserted by the testbench                 12
================================================== ===========================================

========================
12 Concurrent Requests
========================

The outcome wherever two requests can meet on one address or resource is given
in the table below.

================================== ===========================================================================
Case                               Outcome
================================== ===========================================================================
Several ports in one transfer      Each segment goes to its own port in index order. Up to 12 rows finish,
                                   and none is lost while the handshake is kept.
Configuration and port segments    Port segments go to their ports, and up to two tag 7 segments go to the
                                   parser (section 8.4).
Several frames in one PCS word     All are handled. Each counter counts at most one of them.
Port disabled in traffic           Transmit flushes the port, and a frame in flight on the PCS stops without
                                   /T/. Receive cuts the open frame (section 7).
Port enabled mid-frame             Segments are taken from the port's next start segment.
Region write in traffic            Refused with BUSY, and nothing changes.
Calendar write in traffic          Accepted. The timing of its effect is in section 6.
``MAX_FRAME`` write in traffic     Each frame is judged by the old or the new value with its own tag
                                   allowance, as the edge of its /T/ word decides (section 5.2).
Counter read while counting        Returns the value of a cycle between request and answer.
Write then read                    The read returns the written value.
Region write and enable            Carried out in request order, so region first and then enable succeeds,
                                   while enable first and then region write gives BUSY.
Answer and receive traffic         Order free. An answer is not split, and answers keep request order.
Link change in a frame             The frame is cut. Words within 8 core cycles of the change may follow
                                   either level.
Reset during a request             Core reset: lost. Fabric reset: answered or lost.
================================== ===========================================================================
