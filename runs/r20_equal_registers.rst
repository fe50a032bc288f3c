###############################################
r20 Equal transmit registers, pinned synthesis
###############################################

Since r11 the rtl check could not pair a few hundred registers of the
transmit datapath, and seven transmit arrays stood under ``[[retimed]]``,
so most of that datapath rested on random runs. This run removes the equal
registers of the transmit pipeline from the RTL, pins the thread count of
synthesis, and runs the rtl and equiv checks again. The build was made in a
working tree at ``THREADS=8`` through ``6_4_eco_scan_fast`` and the views,
from commit eaa01bf with the tools of aa97cff.

1 Equal registers
=================

Synthesis was run once outside the flow without the settings that keep
every register, so that its register record names each register that it
joins to another. On the r18 RTL it joined the sets in the table below.

=================================================== ======================================= ===========
Registers                                           Cause                                   Action
=================================================== ======================================= ===========
``u_tx_pipeline.release_port``, ``word_a.port``     Both loaded from ``word_port``          Removed
``word_a`` to ``word_c2``: ``open_continue``,       The continue flags equal bit 0 of the   Removed
``end_continue``                                    open and end masks
``u_reset_sync`` distribution stages                One per region on purpose               Kept
``u_rx_gearbox.fab_rx_tag``                         One output register per port bit        Kept
``u_rx_pipeline`` stage 2 marker bits,              Fields that agree by construction       Kept
``s3_item_more[3]``
=================================================== ======================================= ===========

The release port is now the port field of stage a, and the running CRC
stage reads bit 0 of each mask (commit eaa01bf). The kept sets are given
with their reasons in section 12.3 of the specification, and the synthesis
script keeps them under their own names. Run again on eaa01bf, the same
synthesis joins only reset distribution stages. Constant registers (for
example 24 bits of ``u_tx_gearbox.entry_rank`` and 25 of
``u_tx_pipeline.column_select``) were left as they are.

2 Synthesis
===========

Synthesis took its thread count from its script and the equivalence
reference from ``THREADS``. Both now run at four threads (commit aa97cff).
Two builds of eaa01bf from empty folders, the second given ``THREADS=2``,
wrote the same netlist, which also equals the working build's:

::

    5b13f7066656a879377955d01189b914f5bddc8e07cba84d2d9e91392a7ee486  clean_a/nisyros_mac/synth/nisyros_mac.synth.v
    5b13f7066656a879377955d01189b914f5bddc8e07cba84d2d9e91392a7ee486  clean_b/nisyros_mac/synth/nisyros_mac.synth.v

The r18 RTL synthesized at four threads gave the r18 netlist byte for byte
(sha256 ``2ef3ee08...``), so the thread count did not move that netlist.

3 Checks
========

The equiv check passed on the routed block. The rtl check without any
``[[retimed]]`` entry failed on the open rows of the transmit gearbox:

::

    PASS  equiv        6 of 6 items passed, 69 s
    FAIL  rtl          5 of 6 items passed, 1018 s
            fail registers: 9 of 16155 registers' next states differ from the RTL: u_tx_gearbox.gearbox_row_data[138], ...
            note: 9 registers of the RTL have no partner: u_tx_gearbox.open_marker[1][10], u_tx_gearbox.open_marker[1][8], u_tx_gearbox.open_data[3][179], ...
            note: 10 registers of the final netlist have no partner: scan_lockup_14, u_tx_gearbox.open_data[0][0][44], ...

Every transmit pipeline array that r18 listed is now paired. The 9 unpaired
registers are open row bits whose partner the check took from slot 0 for
slot 2 of the same port and bit, or the reverse (``open_data[3][0][51]``
and ``open_data[3][2][51]`` both appear on each side). In the synthesized
netlist each of these registers keeps its name and reads only its own
slot's selects (``open_select[3][0]`` and ``open_select[3][2]``), its own
value and the queue entry. The synthesis run above finds no equal register
in the gearbox, and no cause in the RTL or in synthesis was found. ``[[retimed]]`` now lists ``u_tx_gearbox.open_data*`` and
``open_marker*`` only, with that reason, and the rtl check passed with it
on the same build:

::

    PASS  rtl          7 of 7 items passed, 1590 s
            note: not a full proof: 442 of 50787 compare points rest on 20000 random cycles (u_config.cfg_rsp_data[100], ...

The r18 note that 96 registers behind the entry never changed in the
random cycles is gone.

The figures are compared in the table below.

====================================== ===================== =====================
Figure                                 r18                   r20
====================================== ===================== =====================
Arrays under ``[[retimed]]``           7                     2
rtl: next states proved                15,540 of 16,042      15,713 of 16,155
rtl: registers without a partner       132                   9 (without the entry)
rtl: points on random cycles           502 of 50,448         442 of 50,787
equiv: next states proved              16,178 of 16,178      16,168 of 16,168
Synthesized cells                      81,715                81,845
Synthesized registers                  16,176                16,166
Synthesized area (um2)                 14,743.1              14,722.4
====================================== ===================== =====================

4 Unproved registers
====================

The registers that the rtl check leaves to random cycles fall into the
classes below.

- CRC terms and states, which are XOR networks that synthesis rebuilds:
  ``u_tx_pipeline.term_c2``, ``running_crc``, ``end_state_c3``,
  ``end_state_f``, ``spill_check`` and the check bytes of ``pcs_tx_data``,
  ``u_rx_pipeline.crc_state``, ``s2_new_crc``, ``s2_open_sum``,
  ``s3_crc_match``, ``u_config.p2_crc_computed`` and the CRC half of
  ``u_config.cfg_rsp_data`` (bits 96 to 127, the answer's header check).
  The check's proof stops after 100 conflicts, and such networks need more.
- Counters and sums, which synthesis builds as adder trees:
  ``u_tx_gearbox.pending_segments``, ``pending_ends``, ``fab_tx_room``,
  ``queue_count``, ``consumed``, and ``u_tx_pipeline.ends_queued``.
- Three bits of ``u_tx_pipeline.word_a`` and one of
  ``u_tx_gearbox.entry_rank``, which are constant.

None of these is an equal or renamed register, and the equiv check proves
every one against the synthesized netlist.

5 Slot order of the open rows
=============================

One further fix was tried on the merged design of 09f59fc: the slot
dimension of ``open_data`` and ``open_marker`` was declared downward
(``[OPEN_SLOTS-1:0]``), so that a flattened bit would read 64 * slot + bit
on both sides, and the ``[[retimed]]`` entry was removed. The equiv check
passed (6 of 6 items, 59 s), but the rtl check failed with more registers
unpaired than before, among them transmit pipeline arrays that had been
paired, so the change was dropped.

::

    FAIL  rtl          5 of 6 items passed, 798 s
            fail registers: 163 of 16071 registers' next states differ from the RTL: ...
            note: 93 registers of the RTL have no partner: u_tx_pipeline.window_data[2][327], u_tx_pipeline.data_c2[199], ...

A second trial, on 26a75e3, declared the slots as a packed dimension
(``logic [OPEN_SLOTS-1:0][63:0] open_data [PORTS]``), so that both the
synthesized netlist and the check's reading of the RTL name each register
``open_data[port][64 * slot + bit]``. The bench passed and the equiv check
passed, but the rtl check then left 132 registers of the transmit pipeline
unpaired, whose unpacked arrays the check's RTL reader names flattened
(``data_c2[226]``) and synthesis names by element (``data_c2[0][30]``):

::

    note: 132 registers of the RTL have no partner: u_tx_pipeline.window_data[1][354], ..., u_tx_pipeline.data_c2[226] and 127 more
    note: 133 registers of the final netlist have no partner: scan_lockup_14, u_tx_pipeline.data_c2[0][30], ...

The cause is therefore the naming of unpacked register arrays, flattened on
one side and by element on the other, which the check's pairing by function
resolves for most registers but not for all. Which registers fall outside
changes with the RTL around them. The fix names every such array alike on
both sides: since 9a1fc75 synthesis reads the RTL with ``-arrays bits``, and
the equivalence reference with the same names, so that both name a bit of an
unpacked array by first index and bit. On that build the rtl check passed
with no ``[[retimed]]`` entry and no unpaired register, and the project's
equivalence job proved the netlist:

::

    PASS  rtl          7 of 7 items passed, 955 s
            pass 15910 of 16168 registers' next states proved equal to the RTL
            note: not a full proof: 258 of 50850 compare points rest on 20000 random cycles (u_config.cfg_rsp_data[100], ...

signoff/pending is empty again, and r24 is the full run of this state.

6 Not checked
=============

The bench, the window depth regression and the four-state reset check
passed on eaa01bf. The sign-off command's CI groups gave the lines below.
The lock failed in that run on the older copy of the limits and passed
alone after the copy of 5cbb20a.

::

    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        15 of 15 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  lock         2 of 2 items passed, 0 s

Coverage stayed at 97.86% of lines and 95.43% of branches, and mutants at
30 of 30 overall and 16 of 20 in control logic. No full sign-off was run, so setup, hold, drop,
DRC, LVS, power and the project's own layout checks were not run on this
layout, and ``runs/signoff.csv`` was not compared. The project's
equivalence job was not run.
