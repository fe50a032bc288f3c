############################
Nisyros-MAC Design Review
############################

===========
1 Review
===========

The plan was read against the requirements for faults in ordinary operation,
at limits, in errors and mode changes, and against the timing, area and power
budgets, by working concrete cases through it step by step. Each finding
below was shown with a failing case. Findings R1 to R11 came from the first
reading of the plan. A second reading, of the revised plan, gave cases S1 to
S6, which were worked on paper without a run. The plan was fixed as each row
says, and the specification and the interface specification carry the fixes.
Each S case was then given a directed test or a timing check and run on the
built design, with the result given in section 3.

Later work that changes the architecture is entered in section 4.

=============
2 Findings
=============

The findings are listed in the table below. The last column names the
testbench run or the project's script that covers each finding. It records
where the check is made, not its result, which is kept in runs/.

==== ========== ============================================ ============================================ ==================================
ID   Severity   Failing case                                 Fix, or reason for none                      Covered by
==== ========== ============================================ ============================================ ==================================
R1   Serious    A divider register and a gate after it add   fab_clk is made by clock gates at the two    Insertion and skew script on the
                76 to 134 ps at SS, so with 5% derates the   east taps on the core_clk trunk, enabled on  first clock tree, with the 2:1
                fab leaves trail the core leaves by 87 to    alternate cycles by phase registers.         pairs reported apart
                110 ps against the 80 ps skew limit, and     fab_clk_out comes from a gate of the same
                fab_clk insertion reaches about 453 ps with  cell at the root. Root and trunk cells are
                RVT cells against 420 ps.                    SLVT.
R2   Serious    A core reset held the divider, so fab_clk    fab_clk runs through both resets. The fab    resets run (core reset alone in
                stopped and the synchronously reset fab      side is reset by either input, and it leaves mid-traffic, both outputs checked
                registers saw no edge. fab_tx_ready and      reset at least two fab_clk cycles after the  low in reset and in the first
                fab_rx_valid kept stale values, and the      phase is set.                                cycle after), ``make reset-xcheck``
                first fab edge after release took a transfer
                into an emptied FIFO.
R3   Serious    With the transmit back-end gate closed and   Every regional gate is enabled while its     resets run (minimum lengths from a
                37 rows queued, a core reset cleared the     domain is in reset, and the minimum reset    random state, gates closed before
                read pointer but not the write pointer       lengths count those cycles.                  the reset),
                behind the closed gate, and 37 stale rows                                                 ``make reset-xcheck``
                left after release.
R4   Serious    The receive back-end gate waited for data in No register that computes a gate's enable    resets run (idle, traffic,
                a FIFO whose write pointer sat behind that   sits behind that gate. Handshake and status  backpressure and idle, with a
                gate, so no frame left. fab_tx_ready sat     registers are ungated or on the writer's     check per gate that the first
                behind a gate enabled by an accepted         gate, and each enable covers the first write write finds it open)
                transfer, so once low it stayed low.         into its region.
R5   Serious    Dense 1518-byte frames (190 segments) give   One open row per port and a queue of         multiport_dense run (four 50GbE
                transfers of 6 segments of one port and 2 of finished rows. Ready falls when the queue    ports with dense 1518-byte frames,
                the next, or 3 rows per transfer, while      cannot take one more transfer's rows (see    every split from 1+7 to 7+1)
                ready only fell for more than two ports, so  S2).
                a row was lost.
R6   Serious    A 100GbE port with 6 of 16 slots and 64-byte FIFO reads refill any port whose window has  multiport_mixed run (100GbE with
                frames split over three rows needs 446 M     room. The calendar governs the PCS output    two 50GbE at line rate, 64-byte
                reads/s, but reads tied to its slots give    only.                                        frames)
                398 M, so its window ran dry mid-frame.
R7   Serious at A start in column 2 leaves 3 segments in the Both crossbars select from the window and    ``make regress-align``, the
     a depth of window while the next word needs 4, so 7     the registered incoming row together.        testbench at ALIGN_SEGMENTS 6 and
     6          places are needed against 6, and receive,                                                 12 with equal throughput and
                which has no backpressure, lost a segment.                                                latency
R8   Serious    With dense receive rows, a 50GbE port's      Each PCS word's data segments are written as latency run at every port rate
                first row waited for its next word 5.4       one row at once, and the receive gearbox
                cycles later, giving about 17.4 cycles of    sends partly filled transfers. Latency is
                latency, 23 at 25GbE and 39 at 10GbE,        defined for the first byte and for the word
                against 16.                                  that ends a frame.
R9   Serious    A fab_rst_n synchronizer at the corner is    Only the root multiplexer, the fab_clk_out   Insertion and skew script over
                clocked at 80 to 105 ps and drives about     gate and its phase register sit at the root. every register pair with a path
                1,200 registers clocked at 372 to 400 ps,    The reset synchronizer and the registers
                about 290 ps of skew against 80.             after it are leaves of the balanced tree,
                                                             and each region's last reset stage sits
                                                             under its tap (one synchronizer per reset,
                                                             see S3).
R10  Serious as Setting ALIGN_SEGMENTS to bring the cell     None. The requirements set the depth from 6  Cell counts at each depth tried,
     raised     count nearest 50,000 can add about 10,000    to 12 after trial synthesis and plan the     recorded in runs/, and the R7
                cells at a depth of 12 with throughput       block at the 50,000 cells that the FPGA      regression
                unchanged, which reads as logic added to     floorplan reserves, and the window's
                reach a size.                                function is the same at each depth.
R11  Minor      Each macro input needs about 50 ps of hold   Write masks are tied high, which leaves 800  Floorplan check (keep-outs), cell
                at every corner, about five buffers, and     inputs, room is kept beside the pin edges,   count after hold repair in the
                1,440 inputs need about 7,200 cells that the and the estimate carries the hold buffers on first routed run, in runs/
                area estimate left out.                      a line of their own.
S1   Serious    Port 0 at 10GbE loses its link with          A registered per-port fab_tx_room output     stall run
                pcs_tx_ready low while the fabric keeps      with an allowance of 32 segments. A frame
                sending for it. Region 0 fills, its next row that overruns its region is cut and ended
                blocks the queue head, fab_tx_ready stays    with /E/, so the queue always drains.
                low, port 1 at 100GbE underruns, and tag 7
                requests cannot enter to disable port 0.
S2   Serious    Four ports each send a 9-segment frame,      fab_tx_ready is 1 only when the queue can    multiport_dense run (four
                interleaved, with three segments in every    take 8 more rows, counting accepted          interleaved 9-segment frames, two
                open row. A transfer with the last two       transfers, and the gearbox finishes 8 rows   ports split 2+6)
                segments of each finishes 8 rows, while      from one transfer.
                ready promised room for 3, so up to 5 rows
                were lost.
S3   Serious    With a synchronizer per region, the TX-east  One core reset synchronizer, with two        resets run (release in each cycle,
                one resolves a cycle before the others, so   registers after it and equal-depth           a check that no fab_clk_out period
                the transmit fab gate passes even cycles     distribution to all regions and phase        is shorter than 1,882 ps and that
                while the receive gate and fab_clk_out pass  registers. The phase is forced with the      transfers after release are taken
                odd ones. Fabric inputs are then captured    gates closed, so no fab_clk_out period is    correctly)
                941 ps after launch instead of 1,882 ps.     shortened.
S4   Serious    A 64-byte frame on a 10GbE port starts in    The last data column of each mid-frame word, errors and latency runs, with /T/
                column 3. Its last data column carries FCS   other than the frame's first data, is held   in each lane of the following word
                bytes, but this shows only in the next word, until the port's next word. A fifth segment
                27 cycles later, so a column written at once goes into a second row, and a fragment
                leaves without its end flag and with FCS as  already sent is ended by an errored segment.
                data.
S5   Serious    fab_rst_n falls just before a fab_clk edge   Two plain registers follow each synchronizer resets run (fab_rst_n falling in
                in mid-traffic. The synchronizer output      before any synchronous reset, gate enable or each cycle of a transfer), sign-
                reaches synchronous resets and gate enables  handshake, and the minimum reset lengths     off clock-domain crossing check
                at once, so some registers clear a cycle     count them.
                late or go metastable, another port's
                segment enters port 0's row, and a gate can
                emit a runt pulse.
S6   Serious    A Fabric TX gate opened by an accepted       The Fabric TX registers are enabled by the   Placed timing report (gate enables
                transfer needs fab_tx_valid, which arrives   phase and the registered fab_tx_ready, and   met without exceptions), idle
                at 320 + 940 = 1,260 ps against a check at   carry a registered valid bit. Their idle     power script
                941 + 175 - 28 = 1,088 ps, failing by 172 ps clock power, about 590 registers, is part of
                without an exception.                        the idle budget.
==== ========== ============================================ ============================================ ==================================

===================
3 Second Reading
===================

Each case of the second reading was run on the design as built. The outcome
is given in the table below. A case marked fixed failed on the plan as first
written, and the design follows the fix of section 2, which departs from the
plan where the plan gave the faulty rule.

==== ======== ===================================================================== ==============================
ID   Outcome  What the design does                                                  Run and result
==== ======== ===================================================================== ==============================
S1   Fixed    Registered ``fab_tx_room[3:0]`` with a 32-segment allowance. A frame  stall run, passes (r08)
              that overruns its region is discarded and ended with /E/, so the row
              queue always drains.
S2   Fixed    ``fab_tx_ready`` counts room for 8 rows, including accepted           multiport_dense run, passes at
              transfers, and the gearbox finishes 8 rows from one transfer.         seeds 1 to 30 (r08)
S3   Fixed    One core reset synchronizer, two plain registers and two equal        resets run, passes (r08)
              distribution stages to every region and phase register. The phase is
              forced with the gates closed.
S4   Fixed    Column 3 of a mid-frame word is held until the port's next word, a    errors and latency runs, pass
              fifth segment goes into a second row, and a released fragment is      at seeds 1 to 30 (r08)
              ended with an errored segment.
S5   Fixed    Two plain registers follow each synchronizer before any synchronous   resets run, passes (r08). The
              reset, gate enable or handshake. The reset lengths count them.        sign-off crossing check is not
                                                                                    run yet.
S6   Fixed    The Fabric TX gate opens on the phase and the registered              Placed timing report, enable
              ``fab_tx_ready``, and its registers carry a registered valid bit.     slack +636.5 ps (r07). The
                                                                                    idle power script is not
                                                                                    built yet.
==== ======== ===================================================================== ==============================

==============================
4 Changes to the Architecture
==============================

The design departs from the plan where the table below says. Each change is
carried by the specification and the interface specification.

==================================== =======================================================================
Change                               Reason
==================================== =======================================================================
``ALIGN_SEGMENTS`` sizes the         Each receive word is written as one row at once (R8), so a receive
transmit windows alone, and the      window never holds more than the word being packed. A deeper one adds
receive window holds one entry       registers that no input can fill.
``ALIGN_SEGMENTS`` is 6, not 8       The smallest depth gives the cell count nearest 50,000 (section 1 of
                                     the specification, run r02).
A transmit frame starts when no      A frame that started on its first row could underrun at once whenever
more of it can arrive (its end, the  the fabric paused, and the PCS would see /E/ on a healthy link. A frame
port's next start or a cut), 24 of   that can get no more segments, or whose region can take no more under
its segments are in the FIFO, or     the room rule, must start or its port stops (section 8, X1 and X3).
fewer than 16 rows of its region
are free
``pcs_tx_ready`` acts 7 edges later  The output is pipelined, and the figure is the depth of the pipeline
                                     after the slot decision.
``fab_tx_room[3:0]`` is added        The fix of S1 needs a per-port output.
A gate of its own for the transmit   The 896 entries drew 0.95 mW ungated at idle (r14). They sit in the
marker queues, at the RX-west tap    west strip from 40 to 160 um, and on the TX pipeline gate they made
                                     the insertion delay 362 ps (r15).
The fabric transmit input register   Review case T1 below.
loads only with ``fab_tx_valid``
==================================== =======================================================================

The two changes above were reviewed apart from their writing, with the
result in the table below.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
T1   medium   The idle figure relied on zeros in the fabric transmit fields         Power runs with random fabric
              between transfers, which the interface leaves free. With random       fill, 15.93% (r17).
              fill the layout of d97f21c drew 18.27% of line_rate at idle. The
              input register now loads only with ``fab_tx_valid``.
T2   low      The specification cited a run that had no record. Runs r15 and r16    runs/README.rst
              record the trials and the full run.
==== ======== ===================================================================== ==============================

No write to a marker entry while its gate is closed was found, other than
the clear of a disabled port with an empty queue, by a monitor over every
bench run at seeds 1 to 30, and the port traces with and without the gate
were equal in all 330 runs (r15).

4.1 Closure Review
------------------

The signed-off block of r18 was read again as a chip team's reviewer would
read it: constraints, floorplan and flow scripts, the trunk plan, the run
records and the routed picture. The faults found are listed in the table
below. Each was fixed at its cause and no limit was eased.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
C1   n/a      The outline was sized anew from each netlist, while the integration   Outline check, 51.62% (r24);
              notes and the LEF hand it to the chip. The floorplan stage now takes  the limits' die area goal.
              the frozen die of 133.92 um by 267.84 um from the settings.
C2   serious  The trunk plan was written from the build it was checked against, so  ``make gate-arrivals`` and
              the 15 ps check measured only routing against global routing of one   ``gate-arrivals-fails`` (r22,
              tree, and delay buffers in front of the gates spread their arrivals   r24).
              from 169.3 to 282.7 ps. The plan is now written from the trunk design
              alone on the floorplan, the balance delay goes below the gates, and
              the check also holds the trunk's structure. The latest register now
              sees 329.2 ps against 350 ps.
C3   medium   The sign-off report gave 130.8 mW for the workload and the idle power ``make power-groups`` (r19,
              check 36.8 mW of standard-cell power. The report's macro group holds  r24).
              the macros' Liberty power (58.8 mW) and 30 mW of the limits, and
              corner, window, clock propagation and extraction explain the rest, to
              within 2.1% by group. The check now propagates clocks, lists its
              groups and is compared with the report.
C4   medium   Synthesis merged equal transmit registers under names that changed    rtl and equiv checks with
              with the thread count, so seven arrays stood under ``[[retimed]]``    every register paired, two
              and rested on random runs. The equal registers (``release_port``      builds with one netlist (r20,
              beside ``word_a.port``, and continue flags equal to a mask bit) left  r24).
              the RTL, the copies kept on purpose are listed in the specification,
              and synthesis runs at a pinned thread count. The open rows of the
              gearbox still failed to pair, because synthesis named the bits of
              unpacked arrays by element and the check's reading of the RTL by
              first index and bit. Synthesis and its reference now name them the
              same way, and no register stands under ``[[retimed]]``.
C5   low      Detailed routing started with 11 to 17 overflowing edges, at the      Global routing count, 0 (r22,
              inner receive macro column, where the packed receive fabric pins and  r24).
              the outer column's read data crossed on M6. The receive pins are
              spread over their half of the edge and the marker macro takes the
              outer column's middle place.
C6   low      Control mutant 92 held the marker gate open, which only power showed. Extra bench with the gate
              Section 4.4 of the specification gives when each enable must be low,  probe, mutant 92 caught (r21,
              and an extra bench holds the gates to it. At a release only the main  r24). Listed as a release
              bench counts, and 92 survives there.                                  survivor.
==== ======== ===================================================================== ==============================

The trunk change of C2 was reviewed apart from its writing, from the
requirements, the specification and the change alone, after the planning
trials of r22 and before the signed-off build. The result is given in the
table below.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
K1   medium   The forwarded clock's lag behind the fab_clk registers was not        Insertion delay check prints
              stated, and moving its gate to the root buffer changed it. The        the lag (+111.9 ps in r22).
              specification now gives the lag, which the delay buffers after the
              gate set.
K2   low      The enable budget was given twice, from the old tap and leaf figures, Specification section 9.1.
              without the derate on the clock paths. It is now derived once, for
              the earliest tap gate and for the root gate.
K3   low      The latency budget table was not derated and had no line for a gate   Specification section 9.2.
              at the full plan tolerance, which leaves 4.4 ps in r22.
K4   minor    The 2:1 skew derate used the old unshared 145 ps. It is 163 ps, or    Specification section 9.2.
              202 ps for a pair whose trees part at the centre.
K5   minor    The configuration gate was said to have the taps' planned arrival.    Specification section 4.3.
              Its plan is 6 to 9 ps earlier.
K6   minor    The trunk length, the cells at the root and a table caption were      Specification section 4.2.
              wrong.
K7   minor    A delay buffer of 12 ps in front of a gate would have passed the 15   ``gate-arrivals-fails`` with a
              ps check. The check now fails on any cell between a trunk cell and a  buffer before the
              gate, or on a trunk net with another load.                            configuration gate.
==== ======== ===================================================================== ==============================

=========================================
5 Tagged Receive Length (Release 1.2)
=========================================

The receive length limit of tagged frames (interface specification section
5.2, specification section 3.3) was reviewed before its RTL patch was
written, from the requirements, the specification and the receive pipeline
as it stood, by working each case by hand through the words, columns and
lanes. Nothing was simulated for the review. The plan was fixed as each row
says, and each row names the directed test or run that covers it. The
``tagged`` run is the twelfth run of the patched testbench.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
T1   medium   With /S/ in column 1, bytes 16 and 17 lie in column 0 of the port's   ``tagged``: /S/ in columns 0
              next word, but the plan placed both fields in the start word. A good  to 3 at every rate, 10GbE
              double-tagged 1,526-byte frame on a 10GbE port would have been        among other ports' words.
              counted in ``rx_length_errors``. The specification now gives the
              column and word of each field for each start column.
T2   serious  A tagged frame cut, its port disabled or its link lost, or a core     ``tagged``: cuts by /E/, by a
              reset, then an untagged frame of ``MAX_FRAME`` + 1 to + 4 bytes on    start without terminate, by a
              the same port. Stale tag bits would pass it as good. Handled: the     full region, a disable, a link
              word that starts a frame loads both bits from its own compares, so no loss and a core reset, each
              reset of the bits is needed.                                          followed by those frames.
T3   medium   The hold of a word's last data column moves bytes 12 to 17 into the   ``tagged``: /S/ in columns 0
              port's next word for delivery. Handled: the compares read the whole   and 1, whose tag fields fall
              word in stage 2, ahead of the hold.                                   in the held column.
T4   serious  Off-by-one at each limit. Handled by the table of interface section   ``tagged``: every class at its
              5.2: 1,518/1,519 untagged, 1,522/1,523 with either TPID, 1,526/1,527  limit and one byte over, at
              double-tagged, and the same classes at limits of 64 and 9,600.        ``MAX_FRAME`` 1,518, 64 and
                                                                                    9,600.
T5   low      Selecting the new-frame compares by start column in stage 2 would     Setup at SS on the ECO's
              pull the column decode into the cones of the new registers. The raw   database, and the equivalence
              compares of every column are registered in stage 2 and selected in    check of its netlist.
              stage 3 by the start word's byte count.
T6   medium   The plan did not say which columns of the next word may set the       ``tagged``: untagged frames
              bits. ORed over every column, source address bytes 28 and 29 of       with tag values at bytes 20
              ``0x8100`` would pass 1,519 to 1,522-byte untagged frames. The bits   and beyond, and non-tag
              are set only in the frame's second word (byte count 0, 8 or 16), at   values close to the TPIDs.
              the columns of its start column.
T7   minor    The plan said that a frame ending after its second word is 64 bytes   None beyond T4.
              or longer, which a 32-byte frame disproves. Reworded: a frame that
              ends within its first two words is 55 bytes at most.
T8   low      One word ends a frame and starts another. The limit must take the     ``tagged``: classes sent back
              bits stored before the word, and the ending word only loads, or a     to back with /S/ in each
              good 1,526-byte frame fails and an untagged 1,519-byte frame passes.  column.
              The specification now says so.
T9   medium   The reference model still judged ``length > MAX_FRAME``, so random    Model patch, checked against
              frames with a TPID in bytes 12 and 13 would have failed by seed. The  the run's own verdict table
              model follows interface section 5.2 in the patch.                     for every frame.
T10  medium   A ``MAX_FRAME`` write in traffic. Handled: the limit is registered    ``config`` run writes in
              per word in stage 3, one cycle ahead of the compare, within the rule  traffic. From release 2.0
              of interface section 8.5.                                             ``tagged`` writes it during
                                                                                    tagged frames at both limits.
T11  low      Length and limit widths. Handled: the largest limit is 9,608 in 14    Existing oversize checks.
              bits, and a saturated byte count reads as oversize or as a runt.
==== ======== ===================================================================== ==============================

=====================================
6 Spare Cells (Release 2.0)
=====================================

The spare cell plan of specification section 6.5 was reviewed apart from
its writing, from the requirements, the specification and the spare stage's
settings and scripts. The stage script and a trial
build with the first mix existed by then, and the review read that trial's
layout, netlist and sign-off timing, and mapped release 1.2's change cones
onto the spare cell types. Nothing was rebuilt or simulated for the review.
Ties, unclocked spare flops, the outline, the power and the layers held.
Every pipeline register lay within 38.3 um of a spare of each type. The
spares' leakage is 1.3 to 2.0 uW at SS against 0.67 mW for the block, so
the idle share and the static drop move by less than 0.01 point. The plan
was then fixed as each row says.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
P1   serious  The plan claimed that one pipeline's ten groups hold a change of      The mapping, kept in the run
              release 1.2's size. The 205 gates of that change, mapped onto the     record of release 2.0.
              first mix's cell types, take about 405 gates, 153 of them AND2,
              against 210 gates with 10 AND2 in a pipeline. The mix now leans on
              NAND2, NOR2, AND2 and inverters, and the plan states that a pipeline
              holds a change of about half that size, and that a full-size one
              would need about 2% of the cells.
P2   medium   A spare that a later change uses keeps its name, so the spare check   None until the first
              fails it as untied and loaded, the equivalence netlist drops it and   metal-only change, which must
              leaves its output undriven, and a used spare flop off the chains      carry a case of each.
              passes the floorplan check. The plan now has the change rename every
              spare that it uses, so that the checks hold only the unused ones.
P3   medium   Thirty core flops joined to chains 0 to 13 alone would spread the     ``check-floorplan``
              lengths by 3 against the limit of 1. A fab_clk flop behind a core     (``scan_chains``) and
              flop needs a lockup latch, which no group holds. The plan now joins   ``scan-shift`` on the changed
              each flop to the shortest chain, a fab_clk flop only behind a         layout.
              fab_clk flop or at a chain head.
P4   medium   The trial missed the sign-off clock slew limit, 73.8 ps at TT         Sign-off ``clocks`` check.
              against 60, on one leaf of the configuration gate whose 64 sinks lay
              28 to 37 um from its buffer. No spare lay among them. The tree
              builder's clusters now take at most 40 sinks.
P5   low      The plan said that a spare flop joins a leaf sized for about 30       Sign-off ``clocks`` check and
              sinks. The trial's leaves held 43 to 64. With clusters of 40 the      ``make clock-checks`` on the
              plan gives that figure, and the change times the leaf it loads.       changed layout.
P6   low      The plan gave no utilization with the spares. The trial read 50.71%   ``check-outline`` in CI and in
              placed, 52.09% after hold repair and 52.59% routed, of which 0.41     ``make signoff``.
              points are spares and 0.48 come from the rebuild. The run record of
              release 2.0 gives the signed-off figures.
==== ======== ===================================================================== ==============================

=============================================
7 Clause 46 Gap Rule on Spares (Release 2.1)
=============================================

The per-port gap rule (interface specification sections 3.4 and 9,
specification sections 3.2 and 6.6) was reviewed before its RTL was
written, apart from its writing, from the requirements, both specifications,
the RTL of release 2.0 and release 2.0's routed netlist, DEF and sign-off
timing. The five cases below were worked by hand and with short scripts on
that netlist and DEF, and the loss table was recomputed by a model of the
rule. Nothing was built, placed, timed or simulated for the review. The
underrun and cut-frame branches, the field changed around a disable, an
enable and a core reset, and 200GbE with the field at reset held. The plan
was then fixed as each row says.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
G1   serious  The plan gave the field as loading bit 16 when its region loads,      Netlist reset check of the
              with no reset, and a spare flop has no reset pin. In release 2.0's    ECO netlist, and the
              netlist one region's write enable alone excludes the core reset. A    ``multiport_mixed`` run:
              core reset would then leave the field at 1. At power-up the field,    field set, core reset,
              and through it the deficit count and ``pcs_tx_ctrl``, would start     ``REGION`` read back at its
              unknown. The field now loads on the region's load net, which is the   reset value.
              write or the core reset, with the request bit gated by the reset, so
              it clears with the region.
G2   medium   The transmit offset as written takes two OR2 per port, eight in all,  ``make check-spares`` on the
              against three OR2 of the pipeline within 40 um of the deficit         changed layout and SS setup
              registers. Both OR terms are mapped onto NAND2 with the field's two   at the deficit registers.
              polarities: per port one inverter for n2, one for the field, two
              NAND2 and two AND2.
G3   medium   Four field multiplexers need four AOI22, and only the AOI22 of        SS setup at the field flops
              configuration groups 0 and 2 lie within 40 um of the region           and the read register, and
              registers. Not changed: the 40 um reach is a pipeline figure, and     the equivalence checks.
              the region registers' paths keep more than 100 ps at SS with the
              longer wires (run r32). The read-back is built from OAI22, OR2,
              AOI21 and an inverter, so the unit uses four of its five AOI22.
G4   low      The plan quoted 136 ps of SS setup at the region registers, against   Run r32's SS setup table.
              131.9 ps at ``cfg_region_base[10]`` in run r31. Corrected.
G5   low      The PCS note suggested delaying a word by half a column. A clause 46  Integration notes; not run,
              partner sends starts in lanes 0 and 4 in one stream, so a fixed       the PCS is outside the block.
              delay that moves one frame to lane 0 moves the next to lane 4, where
              it is lost. The note now asks for a shift per frame.
G6   low      A port moved between 25 and 50GbE by calendar writes keeps its rule,  ``multiport_mixed`` run:
              because ``REGION`` answers BUSY while the port is enabled. The        slots of a port changed under
              interface now says that such a rate change takes a disable, a drain,  its rule, and BUSY on a field
              the ``REGION`` write and an enable.                                   write while enabled.
==== ======== ===================================================================== ==============================

The change as built (specification section 6.6, run r32) departs from the
plan in three points. Each port takes the form whose cells stand nearest
its deficit registers, so ports 0 and 3 use OR2 and AND2 and ports 1 and 2
NOR2 of inverted terms, rather than G2's NAND2 with both field polarities;
the NAND2 form was timed too, and was worse for ports 1 and 2. The field
flops need a buffer each for their scan path, and each field reaches the
transmit pipeline through an AND2, which makes 52 gates against the plan's
41. G2's case came out as the row feared in timing: the reach rule holds
(39.2 um), but setup at SS misses on the deficit registers of ports 0 to 2
by up to 50.0 ps, since only 9 spares within 7 um of them may be taken
(r32), and by up to 42.0 ps once port 0's registers share their count's
clock leaf (r33). The offset on the read side (-92.2 ps) or in the update
term of the data pin's AO32 (-39.6 ps, by the layout tool) did not close
it either (r34).
G3's region registers did not keep their margin: they have +23.5 ps at SS
against 131.9 ps in run r31, because the queue head's select nets now also
reach the two OAI22 that pick bit 16, in groups 2 and 4. The field flops,
placed beside their AOI22, have +22.0 ps at SS.

=====================================================
8 Transmit Faults Found at the Ports (Release 3.0)
=====================================================

Release 2.1's transmit side was driven at its ports against the interface
specification, and the faults below were found. Each was mended at its
cause, the interface specification states the rule that the design now
follows, and each has a run of the project's testbench that fails on
release 2.1's RTL and passes on release 3.0's (``make sim-tx``). Row X2's
run ``tx_slot_runs`` fails on release 3.3's RTL, whose marker reads counted
rows, and passes on release 3.4's.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
X1   serious  A frame cut by a region overflow or a fabric reset never got an end   ``tx_cut``: 8-row and 2-row
              segment, so the start rule held it and, behind it, the port. The FIFO regions, a fabric reset in
              now reports a cut frame ready, the pipeline sends it to its cut and   mid-frame.
              ends it with /E/ /T/ as an underrun, and every start segment begins a
              new row, so a fabric reset writes out the open rows.
X2   serious  FIFO reads went in turn among the ports, so a port with a run of      ``tx_read_rate``: four rates,
              slots ran dry with rows of its frame waiting in the FIFO and its      even and uneven calendars, a
              frame was cut. Marker reads now go to the port whose queued and       calendar rewritten in traffic.
              requested segments, at four a slot, run short soonest over an         ``tx_slot_runs``: runs of 8 to
              8-cycle lookahead, and data prefetches to a port with a slot within   12 slots, two ports, frames
              two cycles first. One port in every slot stays below 31.9 bytes a     that begin inside a row.
              cycle where a frame's last row holds one segment (open, section 3.2   ``tx_sizes``: sizes 60 to 141
              of the specification).                                                and 1,514 bytes at five
                                                                                    calendars, below 31.9 where
                                                                                    stated (open).
X3   serious  With the room rule, a region of fewer than 22 rows could hold a frame ``tx_start_room``: 20-row
              short of every start condition while ``fab_tx_room`` was 0, and a     region after frames of 4 to 14
              region of fewer than 6 rows never met the 6-row condition. A frame    rows, 4-row region paced by
              now starts once fewer than 16 rows of its region are free, and the    the fabric.
              6-row condition is gone.
X4   medium   ``fab_tx_room`` asked for 17 free rows with nothing accepted, so a    ``tx_room_16``.
              16-row region never raised it. The rows accepted are now counted at
              the fabric input exactly.
X5   serious  ``fab_tx_ready`` stayed 1 for two fab_clk edges after the copy into   ``tx_ready_reset``: fabric and
              the transfer queue was blocked by a fabric reset, and those           core resets at both phases and
              transfers were lost. It now falls from the second hold stage of       four offsets.
              either reset synchronizer.
X6   medium   The next frame counted as ready at a frame end only with its end      ``tx_gap_ready``: held bursts
              among the markers already read, so held frames got gaps of 52 to 59   of 13 to 32 segments, two
              bytes where the rule gives 6 to 12. The FIFO's report now drives the  100GbE ports.
              start condition at the frame end as at the queue head.
X7   medium   A frame of one or two segments could start and end in a word whose    tx_one_end``; the one start
              `` column 0 held the last frame's /T/, so the word carried two ends   and one end check of every
              and ``tx_frames`` counted once. It now starts in column 0 of the next run.
              word with the deficit idle count at 0.
X8   medium   Segments without a start were stored while no frame was open and      tx_no_start``: 140 segments
              `` held the region until the port's words reached them. The FIFO now  without a start before a
              drops them as they arrive.                                            640-byte frame, and an enable
                                                                                    in mid-frame.
==== ======== ===================================================================== ==============================

The changed transmit rules were then reviewed apart from their writing,
from the requirements and the two specifications alone, by working cases by
hand and recomputing the bounds with short scripts. Nothing was simulated
for the review. The findings are listed in the table below with the fix
that followed.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
V1   serious  A 16-row region raised ``fab_tx_room``. A transfer with only the      ``tx_start_room``: 16 and
              start segment of a long frame took it to 0, while the segment stayed  20-row regions, the fabric
              in the gearbox's open row, so no start condition could hold and a     strictly on room after a
              fabric that waits for room stopped the port. Regions of 17 to 21 rows partial first transfer.
              hung the same way. ``fab_tx_room`` now leaves out the row still open
              at the fabric side until it is closed.
V2   serious  One port in every slot stays below the 32 bytes a cycle of the        ``tx_sizes``, a listed miss
              requirements with frames whose last row holds one segment, and gaps   (signoff/pending).
              there are longer than the exact rule. Not fixed: it needs a FIFO that
              packs frames across rows. The interface now says where the gap is
              longer, and the miss is listed.
V3   medium   A frame of 1 to 7 bytes starting in column 0 puts the next frame's    ``tx_one_end``, and the one
              /S/ by the exact gap into the same word. The design moves the next    start and one end check of
              frame to column 0 of the next word with the count at 0, and the       every run.
              interface now states it.
V4   medium   One transfer can finish 12 rows where its starts close rows of frames Documents only. The queue
              without an end, where the interface said 8. The queue holds 4         holds transfers, so no row is
              transfers and writes their rows one a cycle, which the interface and  lost (``tx_read_rate``,
              the bound of 57 cycles now state.                                     ``random``).
V5   low      A frame whose first row finds its region full had no stated outcome.  ``tx_cut``: a 64-byte frame
              It is discarded whole and counted in ``tx_discards`` only.            beyond the allowance.
V6   low      The in-FIFO bound named no closing segment for a row closed by a      Documents only.
              start or a fabric reset, and room counts the rest of an overflowing
              frame until it reaches the FIFO. Both are now stated.
V7   low      The specification gave the deficit increment as the bytes of the last Documents only. The bench
              column and the gap after /E/ /T/ under ``XGMII_GAP`` 1 as always 15.  checks the interface rule.
              It now gives 12 − g\ :sub:`down` modulo 8 and the gap by the column
              of /E/.
==== ======== ===================================================================== ==============================


==============================================
9 Shared Transmit Rows (Release 3.1)
==============================================

Release 3.0 began a FIFO row at every frame start, so one 200GbE port read
more rows than it sent words where a frame's last row held one segment (V2
above). Release 3.1 lets a start that follows an end of its port in the same
fabric transfer join that end's row, in regions of more than 16 rows, which
changes the row rule of interface section 4.4. The faults below were found
while the change was built, by the project's testbench and a stress run of
four ports under six calendars, and each has a run that covers it.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
S1   serious  One 200GbE port with ``pcs_tx_ready`` at 1 sent 29.74 to 31.78 bytes  ``tx_sizes``: 31.969 bytes a
              a cycle at 65 to 70, 97 to 102 and 129 to 134 bytes. Frames now share cycle at worst for one 200GbE
              rows, and a row that holds an end leaves at the port's last segment   port, seed 1.
              in the transfer, so that no end waits for a later transfer.
S2   serious  A fabric that kept the room rule overflowed release 3.0's 32-row      ``tx_read_calendars``: four
              region with frames of 67 to 76 bytes. ``fab_tx_room`` falls one edge  32-row regions under six
              after the transfer that takes it, so the fabric sent that edge's      calendars, frames of 69 to 76
              transfer on the stale room and then 32 segments, 48 in all, up to 17  and 64 to 140 bytes.
              rows when each start begins a row. With the shared rows of S1 the
              48 segments take at most 15 rows, within the 16 free rows that the
              room holds (15 beside a row it leaves open), so the allowance of 32
              segments after the room is sampled 0 stands.
S3   medium   A frame whose start stood in slot 3 of a shared row, and whose next   ``stall``: 60 frames of five
              row found the region full, waited for its first word for good. The    or six segments overflow a
              pipeline now starts such a frame once the FIFO has no more rows of    64-row region.
              its port and the port's last frame is closed, and ends it at once.
S4   medium   Where the start row of a frame was dropped, the rest of that frame    ``stall``; ``tx_shared_rest``.
              reached the FIFO in the row of the next start and was sent as data of
              the frame still open. Those segments are now stored marked as error
              without end, which the pipeline drops, cutting the open frame.
==== ======== ===================================================================== ==============================

The change was then reviewed apart from its writing, from the RTL and the
two specifications, by working cases through the room count, the row
builder, the FIFO's frame reports and the pipeline's start rule by hand,
and by one run written for the review. The findings are listed in the table
below.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
R1   medium   After an overflow, a rest of just one end segment kept its end's      ``tx_shared_rest``: fails on
              error bit as sent, so it was not marked, and the cut frame left with  4effeac, passes since ca93f3a.
              8 bytes of the other frame before /E/. Every segment ahead of the
              start is now marked.
R2   low      The discards of a dropped row waited in a count of 15 and left one a  Not simulated. Found by
              cycle, so a sustained overflow of frames under 32 bytes lost counts.  tracing the RTL.
              Each port now passes the count of its cycle, and ``tx_discards`` adds
              it.
R3   low      The specification called a 16-row region paced by the fabric, while   Documents only.
              its room rises when it is empty. It now says that such a region
              begins a row at every start so that a fabric that paces it can count
              its rows.
R4   low      The interface gave the dropped rest only for a frame whose first row  Documents only.
              found the region full. It can follow any frame that lost rows to a
              full region, and the interface now says so.
R5   low      A transfer taken at the ``fab_clk_out`` edge at which a port's enable ``tx_enable_edge``: fails on
              rises is kept by the row builder but not counted at the fabric side,  150ce68 and 9ebc2c9, passes
              which could take the port's count of accepted rows below zero. Such   since 37587e6 (section 10,
              a transfer is now judged by the enable of its own edge (N1).          N1).
==== ======== ===================================================================== ==============================


==============================================
10 Segments Without a Start (Release 3.2)
==============================================

Release 3.1 kept segments without a start, while no frame of their port was
open, in the row builder and dropped them in the pipeline, so that where
they shared a transfer with the port's next start they also shared its row.
Release 3.2 marks such segments at the fabric input and keeps them out of
every row and out of the room count. The faults below were found at the
block's ports and by a review of the change apart from its writing, which
worked cases through the fabric-side row count, the row builder and the
flush after a fabric reset by hand and in a harness of the gearbox alone.

==== ======== ===================================================================== ==============================
ID   Severity Failing case and fix                                                  Test or run that covers it
==== ======== ===================================================================== ==============================
N1   medium   With the change, a port enable that rose at a ``fab_clk_out`` edge    ``tx_enable_edge``: fails on
              let the transfer of that edge keep its start in the row builder,      150ce68 and 9ebc2c9, passes
              while the fabric side, still reading the port as disabled, dropped    since 37587e6.
              the rest of that frame as segments without a start. The frame left
              as a fragment ended with /E/ /T/. The fabric side now frames a port's
              segments only while it is enabled, and the enable is registered with
              the transfer, so that such a transfer is discarded and counted as the
              disabled port's and the port starts at its next start.
N2   medium   One to three segments without a start, the last of them an end, that  ``tx_no_start_gap``: fails on
              shared a transfer with the port's next start shared its first row,    150ce68, passes since 9ebc2c9.
              and the pipeline spent a word dropping them, so that frame followed
              the one before it a word late, with a gap of 30 bytes where the rule
              gives 6. They are now dropped at the fabric input.
N3   low      The interface gave a region of 22 rows as enough to keep a port at    Documents only. A copy of the
              full rate under the room rule. It needs 16 + ⌈7\ *n*/8⌉ rows for *n*  testbench measured 17 to 30
              calendar slots with a fabric that sends at the first edge that        rows at 1 to 16 slots (r37).
              samples room, and *n*/8 more for each cycle that the fabric waits.
==== ======== ===================================================================== ==============================

The review also found the flush after a fabric reset, a start without an
end, a disabled port, invalid tags and configuration segments between a
port's segments, and the room count after an overflow sound under the
change. It left the timing of the new logic on the fabric input path to
the layout, whose figures are given in runs/r37_release_3_2.rst.
