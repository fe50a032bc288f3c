###############################
r12 Mutant survivors of r11
###############################

The mutant check of r11 caught 30 of 30 mutants over all modules and 16 of
20 in control logic, and left mutants 96, 105, 106 and 110. Each survivor
was run through every run of the bench, built from the mutated netlist of
r11 with the sign-off's simulator options, and the port traces were
compared with the same runs without a mutant. They were equal in all 44
runs. The mutated registers were then traced in a scratch copy of the bench
that reads them by name. That copy is not committed, because the sign-off
bench must not reach inside the design.

1 Survivors
===========

The survivors and the reason why no port sees them are given in the table
below.

==== ========================================= ==================================================
No   Mutant                                    Reading
==== ========================================= ==================================================
96   Spill registers of the frame check        The spill registers differ in most cycles, but
     written by every word of the port         they are read only by a terminate column in
                                               column 0, which is always the port's next word
                                               after the end word that wrote them.
105  Tail columns of port 0 written by a word  A word needs its port enabled, so only the
     planned in the first edge of a reset or   first reset edge differs. The second edge clears
     while port 0 is disabled                  the register (one cycle apart in the resets run,
                                               cycle 10,583).
106  Receive window fill written in the first  The second reset edge clears it (one cycle apart,
     edge of a reset                           at power-up).
110  Receive pipeline gate held open           Power only. The gate can be seen only from
                                               inside the design.
==== ========================================= ==================================================

Every internal core reset lasts at least two cycles, because the
synchronizer holds the reset for two edges after even the shortest input
pulse, so mutants 105 and 106 cannot be seen after any reset. The four
mutants were therefore not answered with a test, and they stay survivors
within the bars.

2 Tests added
=============

Two checks were added from the interface specification instead. After every
reset, the receive checker closes the frames that are open at the fabric, so
a segment without a start after a core or fabric reset fails. The config run
now disables port 1 near the start of a 10GbE frame, with two frames queued
behind it and a receive frame open, while port 0 keeps sending. The transmit
frame must stop without /T/ and the receive frame must be cut with an error
end segment. Segments and words sent while the port is disabled are counted
in ``tx_discards`` and ``rx_discards``, and after the enable three segments
without a start are dropped and six transmit and four receive frames pass
whole.

All 150 mutants of the r11 netlist (the drawn ones and their spares) were
run through the bench at seed 1 before and after. The results are given in
the table below, from commit a21c24c before and f89f634 after.

=================================== ============== ==============
Check                               Before         After
=================================== ============== ==============
Mutants, all modules                30 of 30       30 of 30
Mutants, control logic              16 of 20       16 of 20
Mutants of r11 caught, 150 in all   121            122
Lines covered                       1,967 of 2,010 1,967 of 2,010
Branches covered                    643 of 674     643 of 674
Seed sweep, 11 runs by 30 seeds     330 of 330     330 of 330
=================================== ============== ==============

The spare mutant now caught is 143, a start decode stuck at 1 that counts
idle words of a disabled port in ``rx_discards``. The config run meets it
because port 0 then receives idle words while the ports are disabled. The
sign-off bench took 1.13 s for its eleven runs after the change.

3 Not checked
=============

The receive words of the disabled port stop before each configuration
write, so a word that meets the change is not run. The netlist runs of the
sign-off (gatesim) were not repeated with the new bench.
