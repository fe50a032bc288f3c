####################################################
r30: Full Build Trials of Release 2.0
####################################################

=========
1 Scope
=========

Release 2.0 builds the block from RTL in one flow, with the tagged length
change in the RTL and 960 spare cells placed after global placement. The
trials below were built from the working tree between commits b4a7ddc and
2328f32 in build folders of their own, each stage from synthesis to the last
ECO, and timed by the sign-off command with ``--only timing`` or
``--only slack`` on the final DEF. They decided the forwarded clock's lag,
the clock tree's cluster size and the spare mix.

==================
2 First Full Build
==================

The first trial kept release 1.2's clock settings (lag 40 ps) and the first
spare mix. The sign-off timing passed 42 of 42 slack items, with setup at
+24.1 ps at SS (``u_tx_gearbox.row_select[11]`` from ``read_index[1]``) and
hold at +8.4 ps at FF in func. Two figures were wrong. The clock stage placed
14 delay buffers on ``fab_clk_out``, against 16 in the full build of r27, and
left the forwarded edge early::

    clock balance: fab_clk_out at 382.7 ps against 377.8 ps, 14 buffers
    scan_shift FF  fab_clk_out hold   0.8 ps
    func SS/TT/FF  fabric output hold 47.4 / 38.7 / 34.8 ps

The clocks check failed on clock slew at TT::

    FAIL  clocks  slew/func/TT  73.795 ps (at most 60),
          u_config.gated_state[1377]$_DFFE_PP_/CLK; 64 of 16197 pins over

All 64 pins sit on one leaf of the configuration gate's tree, whose
BUFx12f drives 64 sinks spread over 36 um by 9 um. The tree builder's own
estimate gave 117.5 ps at SS for that tree, against 80.7 ps for the same
gate in release 1.0's build. No spare lies among those sinks.

=======================
3 Causes and Changes
=======================

Moving the forwarded edge later by *x* at FF costs the output hold about
1.65 *x* at SS and gains the scan shift hold *x* at FF (specification
section 9.4). The two meet at about 18 ps for *x* of about 17 ps, nearly two
buffers, so the lag was raised to 65 ps. The clock stage then placed 16
buffers (413.6 ps against 402.8 ps), and the trial gave output hold 16.0,
15.3 and 15.9 ps at SS, TT and FF and scan shift hold 18.0 ps at FF.

For the slew, the tree builder's sink slew limit (90 ps) changed nothing,
and the estimate stayed at 117.5 ps. A cluster span of 30 um brought it to
97.0 ps and raised the slowest tree's mean from 337.8 to 345.5 ps. Clusters
of at most 40 sinks brought it to 63.6 ps with the slowest mean at
336.3 ps, and that setting was kept.

The review of the spare plan (design review section 6) then found that
release 1.2's change, mapped onto the first mix, takes 153 two-input ANDs
where a pipeline held 10. The mix was rebalanced towards NAND2, NOR2, AND2
and inverters, at 21 gates and 3 flops a group as before.

=====================
4 Before and After
=====================

The trials are compared in the table below. Slacks are the sign-off
command's.

=================================== =========== =========== =========== ===========
Figure                              Lag 40      Lag 65      Clusters 40 New mix
=================================== =========== =========== =========== ===========
Delay buffers on ``fab_clk_out``    14          16          16          16
Setup, func, SS (ps)                +24.1       +17.9       +20.1       +25.5
Hold, func, FF (ps)                 +8.4        +8.6        +9.9        +9.0
Fabric output hold SS/TT/FF (ps)    47.4/38.7/  16.0/15.3/  15.9/15.4/  15.5/14.8/
                                    34.8        15.9        15.9        15.5
Scan shift hold ``fab_clk_out`` FF  0.8         18.0        17.2        11.4
Scan shift hold, fabric inputs FF   14.7        19.1        2.9         6.4
Largest tree slew estimate, SS (ps) 117.5       117.5       63.6        63.6
Clock slew at TT, sign-off (ps)     73.8 FAIL   not run     not run     not run
=================================== =========== =========== =========== ===========

The last trial also passed the project's clock checks (insertion 336.3 ps
on core_clk and 331.4 ps on fab_clk, skew 27.6 ps, gate arrivals within
5.8 ps of the plan), the floorplan check, the spare check (every pipeline
register within 38.0 um of each spare type), the scan shift through all 16
chains and the equivalence of the placed netlist.

==========================
5 Failed or Not Checked
==========================

The clock slew of the last three trials was judged from the tree builder's
estimate only, and the sign-off run of release 2.0 judges it. The scan
shift hold of the fabric inputs at FF moves from 2.9 to 19.1 ps between
trials, because the flow's last hold round in scan shift was undone in each:
its own timer read ``fab_clk_out`` about 18 ps worse than the sign-off
command and kept that miss, so the round gained nothing. The trials were
not run through the power, drop, DRC, LVS or read-back checks.
