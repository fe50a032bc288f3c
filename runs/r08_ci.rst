==========================================
r08: CI on a clean checkout
==========================================

``.ci/run`` was run on a fresh clone of commit 731e731 with an empty home
folder, and again on commit c8993db after two tests were added for the
mutants that the first run left. Both passed (exit 0), in 11 minutes 19
seconds and 10 minutes 55 seconds. The steps and results of the second run
are given in the table below.

=================================== ================================================
Step                                Result
=================================== ================================================
Sign-off lock, design, bench        PASS (2 of 2, 14 of 14, 15 of 15 items)
Sign-off mutants                    PASS, 30 of 30 over all modules, 16 of 20 in
                                    control logic (29 and 15 in the first run)
Four-state reset check              Both runs pass, and the case without a core
                                    reset fails as it must
Window depth regression             Every run passes at depths 6 and 12, with
                                    equal figures, and the bad figure file fails
Checks after global placement       Both modes pass, and each check fails on its
                                    own bad input
Early sign-off on the placed DEF    PASS in both modes (placement 2 of 2,
                                    exceptions 3 of 3, constrained 19 of 19,
                                    sdc 21 of 21)
Floorplan check                     PASS, scan chains not checked, and the wrong
                                    pin side fails
Equivalence                         Placed netlist equal to the floorplan netlist,
                                    and that netlist equal to the RTL
=================================== ================================================

The bench figures of the sign-off's simulator at seed 1 and those of the
depth regression (the four-state simulator, with frames drawn apart from the
design's timing) are given in the table below.

======================= ============ ============ ============ =============
Figure                  Bench        Depth 6      Depth 12     Limit
======================= ============ ============ ============ =============
tx_bytes_per_cycle      31.990       31.993       31.993       31.9 at least
rx_bytes_per_cycle      32.000       32.000       32.000       31.9 at least
rx_latency_cycles       12           12           12           16 at most
======================= ============ ============ ============ =============

Outside CI at the same RTL, the seed sweep passed 330 of 330 runs (seeds 1
to 30), and the coverage check of the sign-off command passed with 97.9% of
lines (1,967 of 2,010) and 95.4% of branches (643 of 674).

The equivalence of the RTL is proved with an unknown value of the RTL taken
as any value, registers that no reset sets chosen after the reset,
``scan_en`` held at 0 and glitches on clocks and resets not looked for. The
floorplan check reports the scan chains as not checked because they are not
stitched yet. Not run in CI: coverage, which joins it at RTL freeze. Not run at all: the
clock tree, routing and the full sign-off.

The survivors of the mutant check are listed in the table below. The first
run also left a receive FIFO spare row of port 1 stuck at 0 and a transmit
marker entry of an arriving slot not written. The errors run now sends
frames that close on the last free row of a two-row region on port 1, and
the dense run fills port 3's marker queue with rows of set sizes, and both
mutants are caught.

==== =================================================== ================================================
No   Mutant                                              Reading
==== =================================================== ================================================
96   Spill byte count always loaded                      No port can see it. The register is written
                                                         after its last read.
105  Tail columns of a disabled port kept                Changes only the start column of the first
                                                         frame after a reset, which is left free.
106  Receive window fill written in reset                No port can see it. The reset lasts at least 16
                                                         cycles.
110  Receive pipeline gate held open                     Power only
==== =================================================== ================================================
