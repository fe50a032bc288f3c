================================================
r06: seed sweep, four-state runs and their fixes
================================================

After r04 the testbench was run at seeds 1 to 30 in the sign-off's
simulator, every run at seed 1 in the four-state simulator, and the mutant
check once. The faults found are listed in the table below with the fix that
followed. Every fault was in the RTL except the one marked as a bench fault.

=== ================================================ ================================================ ==========
No  Failing case                                     Cause and fix                                    Commit
=== ================================================ ================================================ ==========
1   errors seeds 2, 7, 21: a short frame after a     The terminate spilled into the next word took    fad8747
    spilled terminate sent with the next frame's     that word's check and byte count. A terminate
    FCS bytes and a 4-byte gap                       in column 0 now takes the spill registers.
2   errors seeds 8, 12, 15, 24, 25, 29: tx_frames    Two frames whose /T/ fell in one word were both  8503346
    one or two high                                  counted. The count now waits for the /T/ word.
3   errors seeds 3, 5, 17, 22, 30: a short frame     The rest of a chunk that held a whole frame      acb8faf
    never sent, /I/ inside a frame                   stayed in the open row. It is now a row of its
                                                     own.
4   latency, multiport and random fail in four       The round-robin index was a signed size cast,    536574d
    states, fab_tx_ready and fab_tx_room unknown     so two ports read past the request vector. It
                                                     is now unsigned.
5   Reads past the end of the word plan's fields     Two-bit indexes in the word plan.                f74b1c3,
    (synthesizer warnings)                                                                            548c874
6   fab_rx_start, end, empty and error unknown after The flags came straight from the unwritten       2ed3d87
    reset from an unknown start                      marker macro. They are now cleared for empty
                                                     slots.
7   A frame after a receive region overflow cut      A row that closes its frame was refused the      9369cfd
    although the region had drained                  last free row. It may now take it.
8   rx_frames and rx_other_errors of frames cut by   The pipeline counted before the FIFO cut the     f09ab97
    a full region                                    frame. Counting moved to the FIFO write.
9   multiport_dense seed 12: a split never sent      Bench fault: the drawn lengths gave no 1+7       8d4b791
                                                     split. Fixed transfers now give every split.
=== ================================================ ================================================ ==========

The mutant check of the sign-off command caught 25 of 30 mutants over all
modules before the new tests, one short of the bar (run at commit dc19424). Runts that start and end
in one word, a receive region overflow, a transmit region overflow, port 3
at every calendar slot and a stricter end latency were added, and the check
then caught 30 of 30 over all modules and 16 of 20 in control logic, on
the bench's branch before fixes 1 to 8 were merged. Of the
four control survivors, three change nothing at the ports (a spill register
written after its last read, a reset-only write, a clock gate held open) and
one changes only the start column of the first frame after a reset, which
the specification leaves free.

The results at the end are given in the table below.

=================================== ============== ==============
Check                               Before         After
=================================== ============== ==============
Seed sweep, 11 runs by 30 seeds     316 of 330     330 of 330
Four-state runs at seed 1           7 of 11        11 of 11
Four-state reset check              fails          passes
Mutants, all modules                25 of 30       30 of 30
Mutants, control logic              16 of 20       16 of 20
=================================== ============== ==============

Still open: the resets run fails in the four-state simulator at seeds 3, 17,
18, 20 and 27 (a transmit error counted after a fabric reset alone, with no
/E/ on the PCS), and the depth regression, which shows 31.965 bytes per
cycle on transmit at depth 6 against 31.993 at depth 12.
