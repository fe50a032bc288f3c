##################################
r21 Gate enables held low at idle
##################################

Control mutant 92 holds the marker gate's enable at 1 (``|markers_held``
stuck at 1 in ``en_tx_mark``). It survived r17 and r18, because the queue
entries behind the gate change nothing at the ports, while the idle power
figure of 15.93% rests on that gate being closed. The specification said
when each regional enable opens, but not when it must be closed, so no
stated rule was broken either.

1 Rule and check
================

Section 4.4 of the specification now states the rule. At the ``ENA`` pin
of each regional gate cell the enable must be 0 from the 32nd core cycle
after the last event of its region, for as long as the region holds
nothing. Events and contents are defined at the ports: fabric transfers
and non-idle PCS transmit words for the three transmit gates, non-idle PCS
receive words, link changes and fabric receive transfers for the three
receive gates, and all of them for the configuration gate. Open frames and
unanswered requests count as contents. The configuration gate also opens
for each counted event, which the gate table now lists. The first version
of the check left counted events out and failed 49 times at seed 1, all on
that gate, in six of the eleven runs.

A probe is bound into ``ICGx2_ASAP7_75t_R`` and reports its enable when its
instance name contains ``u_gate_<name>``. The name survives flattening, so
the same probe finds the gates in the RTL and in the mutated netlist of the
sign-off command. With ``+gate_enables`` a run fails if it does not find
exactly one cell of each of the seven gates. The Fabric TX, free-running and
``fab_clk_out`` gates are open at idle by design and are not checked.

2 Main bench refused
====================

The probe was first added to the main bench (commit 596e442). The mutant
run of ba69b00 caught 92 in the idle run, but the design check failed:

::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/mac_gate_probe.sv:23 bind ICGx2_ASAP7_75t_R

The main bench therefore stays at the ports, and the probe build runs as an
``[[extra_bench]]`` of ``signoff/nisyros_mac.toml`` with the eleven runs and
``+gate_enables`` (commit 5ac26f4). The sign-off command counts an extra
bench for mutants and coverage, but not at a release.

3 Mutant run
============

``signoff run --only lock,design,bench,mutants,coverage`` on 5ac26f4 gave
the lines below.

::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 437 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/mac_tx_pipeline.sv:1178: ...
            note: survivor 106 (control): rtl/mac_tx_pipeline.sv:722: ...
            note: survivor 107 (control): rtl/mac_rx_pipeline.sv:974: ...

The row of ``mutants.csv`` and the end of the run that caught 92 follow.

::

    92,control,caught,"nisyros_mac_tb.test=idle,gate_enables","rtl/mac_tx_pipeline.sv:895: '|markers_held' stuck at 1 ..."
    cycle 3768: ERROR clock gate u_gate_tx_mark enable is 1 with its region idle for 33 cycles
    cycle 3808: gate enables: idle cycles checked, tx_back 3494 tx_pipe 3494 tx_mark 3494 rx_pipe 3482 rx_back 3482 cfg 3482 fab_rx 3482
    BENCH FAIL: 2 errors

Every extra run passed with no mutant on. The other survivors of r18 pass
the extra runs as well, as their readings in r18 expect.

The figures before and after are compared in the table below.

==================================== =============== ===============
Figure                               r18             r21
==================================== =============== ===============
Mutants, all modules                 30 of 30        30 of 30
Mutants, control logic               16 of 20        17 of 20
Control logic, main bench alone      16 of 20        16 of 20
Survivors                            92, 97, 106,    97, 106, 107
                                     107
Coverage of the main bench           97.9%, 95.4%    97.9%, 95.4%
Bench runs together, wall time       0.98 s          2.34 s
==================================== =============== ===============

4 Seed sweep and failing case
=============================

``make sweep`` (seeds 1 to 30, with the probe and ``+gate_enables``) passed
330 of 330 runs, and ``make sim-all`` passed 11 of 11. Every run checked
every gate, for at least 58 idle cycles (configuration) and at least 71 for
the marker gate. In a copy of the bench with the window set to 0, the
latest enable fell 4 cycles after the last event outside resets (RX
pipeline, errors run) and 11 cycles after a core reset was released (Fabric
RX, resets run), against the 32 of the rule. The wall times of the table
are the sums over the runs of the mutant build without a mutant, on this
machine, for the main bench of r18 and for both benches of r21.

``make sim-fails`` ties ``en_tx_mark`` to 1 in a copy of the RTL and must see
the workload run fail:

::

    FAIL  workload         seed 1      0.8 s  BENCH FAIL: 2 errors
    cycle 10600: ERROR clock gate u_gate_tx_mark enable is 1 with its region idle for 33 cycles

5 Not checked
=============

The lock check of these runs failed because the locked limits carry the
outline goal of RTL freeze, which this branch does not have yet. Gate-level
simulation, equivalence and the layout checks were not run, since the RTL
and the layout are unchanged. Netlist runs, including the power runs, leave
the probe out, so the rule is checked on RTL only. At a release only the
main bench counts, and 92 stays a survivor there, with the reading of r18.
