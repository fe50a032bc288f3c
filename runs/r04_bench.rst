==========================================
r04: testbench runs and sign-off bench
==========================================

The eleven runs of the testbench were built in the simulator of the sign-off
command (Verilator) at commit dc19424 and run at seed 1. All eleven pass.
The figures are given in the table below.

======================= ============ ============
Figure                  r04          Limit
======================= ============ ============
tx_bytes_per_cycle      31.969       31.9 at least
rx_bytes_per_cycle      32.001       31.9 at least
rx_latency_cycles       12           16 at most
======================= ============ ============

``signoff run signoff/nisyros_mac.toml --only lock,design,bench,coverage``
passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        15 of 15 items passed, 30 s
  PASS  coverage     3 of 3 items passed, 36 s

A sweep of seeds 1 to 30 over every run found failures that the sign-off
runs at seed 1 do not show. They are listed in the table below and are open.

======================= ================================== ==========================================
Run                     Failing seeds                      First error
======================= ================================== ==========================================
errors                  2 3 5 7 8 12 15 17 21 22 24 25 29  Transmit frames on port 1 cut or lost, a
                        30                                 control character inside a frame, one
                                                           configuration answer with a wrong status
multiport_dense         12                                 One error
======================= ================================== ==========================================

At seeds 2 and 3 the workload figures were 31.976 and 31.972 on transmit and
32.000 and 32.002 on receive, and the latency run gave 11 and 12, since the
frames drawn at seed 2 met no fifth-segment end.
Not run in this record: the mutant check and the four-state simulator.
