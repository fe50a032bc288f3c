##############################################
r25 Release build, views read back at the chip
##############################################

The hand-off views were read as a chip reads them for the first time. A
chip-side wrapper of the timing model was timed at SS and FF against the
routed block timed flat with its SPEF and the handed-off constraints, and
the abstract was routed from outside. The first comparisons missed by up to
120 ps, and each miss came from the views or from the wrapper's reading of
them. The fixes went into the views (789631f, 2265deb). A clean checkout of
2265deb was then built with an empty home folder and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``.

::

    SIGNOFF PASS nisyros_mac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed, 0 s
    PASS clock-checks
    PASS check-outline
    PASS check-slvt
    PASS idle-power
    PASS power-groups
    PASS reset-xcheck-netlist
    PASS scan-shift
    PASS views-readback
    PASS views-route
    readback: PASS 108 figures, largest residual 16.0 ps
    route: PASS 1820 nets routed from the wrapper's edge to the block's pins, 0 violations

1 Read-back Findings
====================

The findings are given in the table below in the order in which they were
found, with the largest difference they made at SS.

================================================ ============ ======================================
Finding                                          Difference   Fix
================================================ ============ ======================================
The model writer leaves out the timing derates   23 ps at the Each model's arcs are moved port by
(a model with derates of 0.5 and 1.5 was the     PCS outputs  port to the routed block's derated
same as one without) and folds the clock                      timing, without uncertainty, in the
uncertainty into its checks                                   same session (views_calibrate.tcl)
An output port's arrival property leaves out the 40 ps at     Output delays are read at the end
wire to the pin                                  fab_tx_room  of the worst path
The wrapper's input buffer added its own delay,  34 ps at the The buffer is annotated to 0 ps, and
where the constraints' driving cell adds only    PCS inputs   the driving cell's delay is allowed
the load-dependent part                                       for as a measured term
The wrapper's output load subtracted the block's 40 ps at     The load is added, not substituted
own pin capacitance (11.7 fF at some fabric      fabric       
outputs), which the model counts                 outputs
The budgets count from a register that the flat  8 ps at the  A ``.references`` view gives its
session clocks through the port's driving cell   PCS inputs   arrival from an ideal clock pin
The flat session removes pessimism between the   19.4 ps      Measured from the path and allowed
launch clock and the reference register                       for
================================================ ============ ======================================

After the fixes every one of the 108 figures lay within its limit, the
larger of 3 ps and 2% of the budget. The remaining residuals are given in
doc/integration.rst section 6. The read-back also shows what the chip must
know: with its fabric registers clocked straight from ``fab_clk_out``, the
lag of the forwarded clock (90.6 ps at SS) leaves the block's fabric outputs
19.5 ps short of hold at SS and 6.4 ps at FF on the chip side, so the
integration notes ask the chip for that delay.

The routing read-back faces a wrapper port to each of the 1,820 signal pins
on its own layer and routed every net with 0 violations. Placing the block
with ``place_inst`` left its pins off the wrapper's tracks (``DRT-0073``),
so it is placed with ``place_macro`` at a whole multiple of every track
pitch. The check was seen to fail on an abstract with one pin moved under
the obstruction, and the timing read-back on a wrapper figure far from the
flat one.

2 Release Figures
=================

The whole run took 36 minutes. The release bars count the main bench alone,
and its mutants scored 30 of 30 and 16 of 20 in control logic (bar 14). The
record check held every figure within 2% of runs/signoff.csv, which r24
wrote, and the figures of the two runs are given in the table below.

==================================== ============ ============ ============
Figure                               r24          r25          Limit
==================================== ============ ============ ============
Setup, func, SS                      +16.5 ps     +16.5 ps     met
Hold, FF, both modes                 +10.0 ps     +10.0 ps     met
Insertion, core_clk, derated         329.2 ps     329.2 ps     350 ps
Insertion, fab_clk, derated          327.2 ps     327.2 ps     420 ps
Skew, every pair with a path         20.6 ps      20.6 ps      80 ps
Gates against the plan               5.7 ps       5.7 ps       15 ps
Least enable slack                   +176.1 ps    +176.1 ps    met
Static drop, worst rail              2.67%        2.67%        3%
Idle power over line_rate            15.83%       15.83%       18%
Utilization, routed                  51.62%       51.62%       52% +- 2%
Placed cells                         95,335       95,335       n/a
Coverage, lines and branches         97.9%, 95.4% 97.9%, 95.4% 90%
Views read back, largest residual    n/a          16.0 ps      18.8 ps
Abstract routed from outside         n/a          0 violations none
==================================== ============ ============ ============

The views of the run are listed below from its ``manifest.txt``, with size
in bytes and SHA-256 digest. Every view but the GDS had the same digest in
a working build of the same design.

::

     137002748  1490be4df747e9968b143365b4f7f7cce3fedabe77e0dc71fddff459167988c7  nisyros_mac.gds
        296545  498ebc913230f7ac2719cb35d6584fa59dd6f5c315d8fa7dfa11cd803f3a0afb  nisyros_mac.lef
      12502006  8c581d5fe4d570ce985d9c620c75cbb90b2111c65ed04e7923d9ac56d5b5f8b8  nisyros_mac.v
      23741569  54cd918d20fa5456892e25555e74a28df78e84dc34e428bafa2e1f3611bff6ee  nisyros_mac.physical.v
       5055470  ab11eb40c2b330b2c60853fd4294d29d51be4082e39f5e724bada68fb52ba602  nisyros_mac_SS.lib
       4896090  faaf9f09b5b276c27f88ec3e56667de7ea18769cc520b9bce24918da8682864a  nisyros_mac_TT.lib
       4872374  2ce1d6e4bd88a942f9298cdbf6aef339cf1323409c17b46dda3d6c759cb47280  nisyros_mac_FF.lib
     123044031  d29bd4b3ae532cab617de236f90c9b74eff1c09f1bd32280647d07f983ec654e  nisyros_mac_SS.spef
     123044028  c76bde172470f441dbc34f39a65bc242fb934b23214477896887ceee5447deaf  nisyros_mac_TT.spef
     123044068  7ca8539a944ee69aee0b62d05eb99256ec76c8596e53dab44666da4fb29502d0  nisyros_mac_FF.spef
        807425  83cc7f0954eda6be90917d46ab84f6fa5ced229c62359d4c79fc109556e0f1d1  nisyros_mac_func.sdc
        815505  4e578a473e77f98b06f7d4e311d9fb7a4b1dee957cb63768c31af4eff9aa7969  nisyros_mac_scan_shift.sdc
           291  dc7eb9a7fbf9b5bdfdbb5025ae89225e9a3388760cf2a32cc2b6ebe912ea8d2b  nisyros_mac_SS.references
           291  5e273639a5ab7614f8f98f82ba475d4a9894e215b42aefaa9f33a617e8ba0090  nisyros_mac_TT.references
           291  34a5458c0de6b41a91af0d5cf75280f6ab6c41eda1ccee782d78b1a9c152008d  nisyros_mac_FF.references

3 Open and not checked
======================

Control mutants 97, 106 and 107 survive and 92 is caught only by the extra
bench, which does not count at a release, so the release counts 16 of 20
against the bar of 14. The register file has a typical view only, so the
timing figures that involve it are estimates. The largest read-back
residual (16.0 ps, FF hold of ``fab_tx_data``) is within its limit and has
not been traced further. The clock tree path arcs of the models keep the
tool's nominal values. The views were read by the layout tool's own timer
and router, not by another chip-level tool.
