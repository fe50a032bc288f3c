=====================================
r01: trial synthesis of the full RTL
=====================================

The first whole-block synthesis took the full RTL (ALIGN_SEGMENTS 8) at the SS
corner with RVT and LVT cells and the 941 ps core clock. It gave 97,241 cells,
18,501 of them registers, and 17,782 um2 of cell area, about 2.4 times the
plan's estimate of 7,500 um2.

The clock was missed by 1,914 ps on one path, from the transmit word register
to the per-port running CRC::

  Path from u_tx_pipeline.word_c2[44]$_DFF_P_/QN to
            u_tx_pipeline.running_crc[0][20]$_DFFE_PP_/D:
  arrives at 2823.729, is needed at 909.781, slack -1913.948

The path runs through about 60 XOR cells in series. The CRC matrices were
written as loops over the data bits, and the synthesizer keeps the chain in the
order written. Because one path missed by so far, the synthesizer stopped
aiming at the others, so the other units' figures from this run are not
meaningful.

Fix that followed: the CRC terms are rewritten as balanced reductions of
masked vectors, and the per-port plan loop of the transmit pipeline is split
over more stages. The transmit gearbox and pipeline are also cut in area.

============================ ========== ==========
Figure                       Plan       r01
============================ ========== ==========
Cells                        ~50,000    97,241
Registers                    n/a        18,501
Cell area (um2)              ~7,500     17,782
Worst setup slack (ps)       >= -47     -1,914
============================ ========== ==========

Not run: placement, which waits for the timing fix.
