#########################################
r26 Mutant 106 and gaps cut by disables
#########################################

Control mutant 106 has survived every mutant run since r17. The sign-off
command describes it as ``'core_reset_tx_west || !cfg_port_enable[port]'``
stuck at 0 as the condition of the reset branch at line 716 of
``rtl/mac_tx_pipeline.sv``, in the logic of ``tail_columns``. Read that way,
a disable would no longer clear the owed gap columns, and the port's first
/S/ after an enable would land in column 1 or 2. This run compares that
reading with the mutated netlist, shows which copies of the RTL the bench
catches, and adds disables of other lengths, on port 0 as well, to the
config run.

1 Reading
=========

The owed gap columns of each port are written in the ``always_ff`` at
line 715. Lines 716 and 722 clear them in a core reset or while the port is
disabled, and lines 731 and 734 load ``plan[port].next_tail`` when the port
commits a word. A commit (line 606) needs ``word_allowed`` (line 510), which
holds ``cfg_port_enable[word_port]`` and ``ready_sampled[word_port]``, and
``ready_sampled`` is cleared in a core reset (line 496). The count is read
only by ``plan_word`` (line 601), where it sets the idle columns and the
start column of a gap word (lines 358 and 361). Every use of a plan is
qualified by ``commit`` or ``word_allowed`` (lines 607, 755, 794 to 814 and
872).

The mutated netlist of r25, and that of this run, which is the same at
these lines, applies the mutant to the copy of port 0 alone:

::

    assign _22803_ = _09810_ || _22792_;
    assign _15408_ = _22803_ & ~(_15456_[106]);
    assign _11167_ = _15408_ ? 1'h0 : _08046_;
    always @(posedge _02146_) begin
      if (_22803_)
        \u_tx_pipeline.tail_columns [2'h0] <= 2'h0;
      if (_11167_)
        \u_tx_pipeline.tail_columns [2'h0] <= _11729_[5:4];
    end

Here ``_09810_`` is ``core_reset_tx_west``, ``_22792_`` is the inverse of
``cfg_port_enable[0]`` and ``_08046_`` is the commit of port 0. The clear is
kept. The mutant removes only the reset and disable term from the enable of
the commit load, as r18 read it, so the two designs differ only at an edge
with a commit of port 0 during a reset or a disable.

No input sequence can show this. A commit of port 0 needs
``cfg_port_enable[0]`` (``_00472_`` selects it by the slot's port), so a
disable alone never meets one. In a core reset, ``ready_sampled`` loads 0
(``_11734_ = _09810_ ? 4'h0 : pcs_tx_ready``), so a commit is possible only
at the first reset edge. The reset lasts at least two edges, because the
synchronizer output is 0 for at least two edges and passes through
``core_hold_first``, ``core_hold_second`` and two distribution registers
(``mac_reset_sync.sv``, lines 47 to 74). At the second edge there is no
commit, and the clear acts. In the cycle between the two edges the stale
count feeds only a plan that ``word_allowed`` = 0 keeps from every output.
The command's own proof stopped at its 42 s CPU limit
(``proofs/spread106.log``).

2 Copies of the RTL
===================

Three copies of ``rtl/mac_tx_pipeline.sv`` under ``build/`` change line 722
alone. The config and resets runs were made on each with the bench before
(cb040ed) and after (0972f4a) this change, as shown in the table below.

=================================== ========================== ========================
Copy                                Bench of cb040ed           Bench of 0972f4a
=================================== ========================== ========================
Count never cleared, every port     config 12 errors,          config 28 errors,
(the description of 106)            resets 12 errors           resets 12 errors
Port 0 keeps its count through a    both pass                  config 8 errors,
disable, a core reset clears it                                resets passes
Port 0 loads a commit in a reset    both pass                  both pass, and all 11
(106 as the netlist applies it)                                runs pass
=================================== ========================== ========================

The change of the description was therefore caught already. In the old
config run the first failure is
``cycle 12438: ERROR pcs tx port 1: first /S/ after a core reset or an enable in column 2``.
The second copy is the same change for port 0 and disables only, which the
old bench passed because only port 1 was disabled behind an owed gap.

3 Test added
============

After the twelve disables of port 1, the config run cuts four more ends of
each port (two owing two columns and two owing one, each with and without
FCS bytes in the next word), first with the disable and the enable sent
back to back and then with the port held disabled for 1,024 cycles. For the
port 0 rounds port 0 takes calendar slot 1 alone, so that ``pcs_tx_ready``
can stop it after one word. The next frames are queued with
``pcs_tx_ready`` low, so the word after each enable carries a start, and the
transmit checker requires that start in column 0. The rounds are listed in
the table below with the spacing of the two answers.

==== ====================== ===================== ===================
Port Disable                Answers apart         Gaps owing 1 and 2
==== ====================== ===================== ===================
1    Enable after answer    22 cycles             3 and 9
1    Back to back           4 cycles              2 and 2
1    1,024 cycles           1,046 cycles          2 and 2
0    Back to back           4 cycles              2 and 2
0    1,024 cycles           1,046 cycles          2 and 2
==== ====================== ===================== ===================

The config run grows from 14,802 to 26,322 core cycles. ``make sim-all``
passed 11 of 11 runs in 1.4 s of wall time, and ``make sweep`` at seeds 1 to
3 passed 33 of 33. ``make sim-fails-gap`` applies the first two copies from
``tests/cases/`` and must see port 0 fail, which it does for the second copy
in these lines:

::

    FAIL  config           seed 1      0.5 s  BENCH FAIL: 8 errors
    cycle 20566: ERROR pcs tx port 0: first /S/ after a core reset or an enable in column 2
    cycle 20902: ERROR pcs tx port 0: first /S/ after a core reset or an enable in column 1

4 Mutant check
==============

``signoff run signoff/nisyros_mac.toml --only mutants -j 4`` on 0972f4a gave
the lines below in 271 s.

::

    PASS  mutants      2 of 2 items passed, 271 s
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 106 (control): rtl/mac_tx_pipeline.sv:716: 'core_reset_tx_west || !cfg_port_enable[port]' stuck at 0 ...

Mutant 106 ran every run and survived, as section 1 expects. The figures
of the release run and of this run are compared in the table below.

==================================== ================= =================
Figure                               r25               r26
==================================== ================= =================
Mutants, all modules                 30 of 30          30 of 30
Control logic, with the probe build  not counted       17 of 20
Control logic, main bench alone      16 of 20          16 of 20
Survivors                            92, 97, 106, 107  97, 106, 107
Config run (core cycles)             14,802            26,322
==================================== ================= =================

Mutant 92 is caught only by the probe build, which a release does not
count, so the two columns agree with r21.

5 Not checked
=============

Only the mutant check of the sign-off command was run. Coverage, netlist
runs and the seed sweep beyond seed 3 were not run on the longer config
run. The reading of section 1 rests on the RTL and the mutated netlist, and
no proof of it finished.
