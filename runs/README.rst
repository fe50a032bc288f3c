====
Runs
====

Each run that decided something is recorded in a file of its own. The runs
are listed in the table below with the commit that they were made from.

===== ============================== ========= =================================================
Run   Subject                        Commit    Outcome
===== ============================== ========= =================================================
r01   Trial synthesis, depth 8       1e980e9   97,241 cells, setup -1,914 ps on the CRC path
r02   Synthesis at depths 6, 8, 12   6584313   78,595 / 82,295 / 88,904 cells, depth 6 chosen
r03   Trial placement, depth 6       c750b37   +11.8 ps core_clk, +109.4 ps fab_clk, 52.1%
r04   Testbench and sign-off bench   dc19424   All runs pass at seed 1, 31.969 / 32.001 bytes
                                               per cycle, latency 12. Seed sweep misses open
===== ============================== ========= =================================================
