####################################################################
r34 Release 2.1: the deficit offset off the next value, and CI time
####################################################################

Release 2.1 (r33) misses setup at SS on the deficit registers of ports 0
to 2, by up to 42.0 ps on port 1. Runs r32 and r33 kept the count's
clause 46 offset where the RTL puts it, on the register's next value, which
arrives late from the end-of-frame sum, and tried four mappings and a later
clock edge. This run tried the two forms of the same function that take
the offset off that late net, both as metal-only changes on release 2.0's
spares, and made CI run its two groups side by side. Neither form closes
setup, so neither was landed, and release 2.1 stays as r33 built it. The
sign-off command's equivalence row was retried, with the same six
registers undecided. No record or release run was made.

Each trial changed ``rtl/mac_tx_pipeline.sv`` and the deficit part of
``scripts/eco_gap_map.py`` in the work tree, ran ``make eco THREADS=8``
(synthesis, the mapping with its function check, and the layout stage
7_1_eco_gap on release 2.0's rebuilt database) and timed the result at SS
with the layout tool, with extracted wires and ``constraints/nisyros_mac_func.sdc``.
The committed tree was then rebuilt, and its final netlist has r33's
digest (249570f6...). The slacks below are the layout tool's; on r33's
database the same session reads -46.7 ps, where the sign-off command reads
-42.0 ps.

1 Offset on the read side
=========================

The register keeps the next value as it comes, and every reader of its
output takes the offset count instead, plan and hold alike::

    deficit_read = {deficit[2] | gap, deficit[1:0] & {2{deficit[2] | !gap}}}

The offset is idempotent, and the field changes only while the port is
disabled, when the count is held at 0, so the readers see what r33's form
stores. The deficit registers' data pins keep release 2.0's nets, and the
72 reader pins of their outputs (the scan path left out) move to offset
nets of 5 to 7 spares per port. The mapping's function check passed
(48,600 register functions over 24,576 patterns), and the RTL passed 12 of
12 bench runs, with ``make sim-fails-gap-rule`` failing as it must.

================================ ====================== ==================================================
Figure at SS, layout tool        r33 as built           Read-side trial
================================ ====================== ==================================================
Worst setup slack                -46.7 ps               -337.5 ps, ``cfg_xgmii_gap[1]`` to
                                                        ``unread_size[2][5]``
Total negative slack             -244.7 ps              -204,705.5 ps
Worst path through the deficit   115 to 198 ps          -92.2 ps, ``deficit[1][2]`` to
registers' outputs               (release 2.0's nets)   ``marker_entry[1][115]``
================================ ====================== ==================================================

The register's x1 output now drives the wire to spares 30 to 55 um away:
its clock-to-output took 148.4 ps at 9.1 fF, the AOI21 83.0 ps and the
inverter that drives the five readers 104.5 ps. The field itself now
enters the plan at its start, through its buffer in the configuration and
three spare levels, which single-cycle timing cannot carry. Only a
multicycle exception on the field, which changes only while its port is
disabled, could relax that part, and the output paths would still miss by
92 ps, so the form was dropped.

2 Offset in the update term
===========================

Each deficit register's data pin is driven by an AO32 of release 2.0 whose
three-input term takes the plan's next value under the port's enable and
commit, and whose other term holds the register. The offset of bits 1 and 0
then goes into that term alone, and bit 2 keeps r33's gate::

    deficit_kept[1:0] on commit = next[1:0] & {2{next[2] | !gap}}
    deficit_next = {deficit_kept[2] | gap, deficit_kept[1:0]}

A held count already carries the offset, for the reason above. The mapping
found the update input of each AO32 as the one of its three-term inputs
with one or two loads (the other two, enable and commit, load 10 to 43
pins), rewired 15 pins and took 52 gates. Its function check passed, and
the RTL passed 12 of 12 bench runs, with ``make sim-fails-gap-rule``
failing as it must. The table below gives the layout tool's worst setup
slack per deficit register at SS, in ps, with port 0's clock leaf move of
r33 kept (without it, port 0 read -65.7 ps).

============= ========================== ========================
Port          r33 as built, bits 0 to 2  Update-term trial
============= ========================== ========================
0             -37.5, -35.4, +2.7         -39.4, -39.6, -28.3
1             -45.8, -46.7, -18.1        -38.5, -6.3, -18.7
2             -26.3, -25.4, +22.6        -25.9, -19.6, +13.2
3             +6.5, +5.7, +40.3          +4.7, -4.9, +27.0
All           -46.7 ps, 7 endpoints,     -39.6 ps, 9 endpoints,
              -244.7 ps                  -230.2 ps
============= ========================== ========================

The AO32 now drives only its register's data pin, and the library setup
time there fell from 45.0 to 22.8 to 33.6 ps, but the late update nets
carry the long wires instead: port 0's AO21 took 68.0 ps at 5.8 fF and port
1's AO331 63.6 ps at 5.1 fF, against 34 ps before, followed by two spares
of 56 to 76 ps each. The worst slack gained 7.1 ps and two more endpoints
missed, which does not close the item, so the form was not landed; landing
it would also have needed the hand mutants of the offset written again.

3 Equivalence row
=================

``signoff run signoff/nisyros_mac.toml -j 8 --only equiv`` with signoff
1.6d on r33's rebuilt netlist gave OPEN in 256 s, with the same six
registers of the configuration's CRC undecided (5 of 6 items passed).

4 CI
====

CI took 30 min 37 s on 15945d2, running its steps one after another. The
sign-off command's bench and mutant checks took about 11 minutes of that,
and the early sign-off of the placed design 6, while the flow through the
clock stages and its checks waited. ``make ci`` now runs the bench group
and the layout group as two makes at once, and within the layout group the
early sign-off beside the clock stages and the layout checks (edb3104).
Content stamps write their new checksum to a file of their own process,
since both makes check the same stamps.

A clean checkout of edb3104 with an empty home folder passed ``.ci/run`` in
19 min 45 s, while the equivalence retry above shared the machine for its
first 4 minutes. The bench group ended after 13 minutes (mutants 750 s at 6
threads) and the layout checks after 14.6, while the early sign-off at 2
threads ran its six timing sessions two at a time and its two audits one
after the other, 17 minutes in all. It now takes 6 threads (1efd855), and a clean checkout of 1efd855 with an
empty home folder passed ``.ci/run`` in 16 min 47 s, alone on the machine:
the early sign-off ended after 8 min 19 s from the placed design, the bench
group after 13.5 minutes and the layout checks, the equivalence check last,
after 16.4.

5 Failed and not checked
========================

Setup at SS on the deficit registers stays open at r33's -42.0 ps. The two
trials were timed by the layout tool at SS in func only: hold, the other
corners, ``make check-spares`` and the sign-off command were not run on
them, and no hand mutant was run against either RTL form. The trials' RTL
and mapping are described here and are not in the repository.
