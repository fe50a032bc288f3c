====
Runs
====

Each run that decided something is recorded in a file of its own. The runs
are listed in the table below with the commit that they were made from and
the stage that they reached. Slacks are the worst setup figures at SS in
``func`` on ``core_clk``. The register file has a typical view only, so every
timing figure that involves it is an estimate. Hold, overflow and DRC are
given once a run reaches the stage that measures them.

=== ======= =============== ======== ======== ======== ======== === ========== ==================================================
Run Commit  Stage reached   WNS (ps) TNS (ps) Hold     Overflow DRC Area (um2) Outcome
=== ======= =============== ======== ======== ======== ======== === ========== ==================================================
r01 1e980e9 Synthesis       -1,914   n/a      n/a      n/a      n/a 17,782     The CRC chain missed the clock, depth 8
r02 6584313 Synthesis       met      n/a      n/a      n/a      n/a 14,585     Depths 6, 8 and 12 tried, depth 6 chosen
r03 c750b37 Placement       +11.8    0.0      n/a      n/a      n/a 16,558     Placed timing met on both clocks at 52.1%
r04 dc19424 Testbench       n/a      n/a      n/a      n/a      n/a n/a        All runs pass at seed 1, seed sweep misses open
r05 2575033 Placement       +7.0     0.0      n/a      n/a      n/a 16,621     Configuration region sized at the core centre
r06 f09ab97 Testbench       n/a      n/a      n/a      n/a      n/a n/a        Seed sweep and four-state faults fixed
r07 731e731 Placement       -0.6     -1.0     n/a      n/a      n/a 16,708     Placed timing within the limit after the fixes
r08 c8993db CI              n/a      n/a      n/a      n/a      n/a n/a        Clean-checkout CI passes, mutants 30 and 16
r09 9ee9e6d Placement       -9.0     -78.0    n/a      n/a      n/a 16,691     16 scan chains stitched, one lockup latch
r10 11af21a Routed, 6_1_eco +26.5    0.0      +5.7 SS  15 edges 0   17,297     Clock checks, latency and trunk plan missed
r11 245a65a GDS, sign-off   +22.7    0.0      -21.6 FF 0        0   n/a        Sign-off OPEN: scan shift hold at FF, rtl check
r12 f89f634 Testbench       n/a      n/a      n/a      n/a      n/a n/a        Mutant survivors unseen at the ports, checks added
r13 7c6d389 GDS, sign-off   +36.9    0.0      +6.8 FF  17 edges 0   17,277     Latency, plan and scan hold met; idle power open
r14 64972bc GDS, sign-off   +36.9    0.0      +6.8 FF  17 edges 0   17,277     SIGNOFF PASS from a clean checkout; idle power open
r15 d97f21c Routed, checks  n/a      n/a      n/a      n/a      n/a 17,350     Power fill, marker gate and core growth tried
r16 720f1df GDS, sign-off   +39.2    0.0      +5.0 FF  13 edges 0   17,191     Sign-off FAIL on the VDD drop, 3.17%; idle met
r17 223de5f GDS, sign-off   +33.7    0.0      +5.9 FF  17 edges 0   17,296     SIGNOFF PASS and every own check; idle 15.93%
r18 779be36 GDS, sign-off   +33.7    0.0      +5.9 FF  17 edges 0   17,296     Repeat of r17 on a new machine; start check added
r19 1ac18ec Routed, power   n/a      n/a      n/a      n/a      n/a 17,296     Sign-off power reconciled by group; idle 15.95%
r20 eaa01bf Routed, rtl     n/a      n/a      n/a      n/a      n/a n/a        Equal TX registers removed; two arrays left retimed
r21 5ac26f4 Testbench       n/a      n/a      n/a      n/a      n/a n/a        Gate enables held low at idle; mutant 92 caught
r22 480aa13 Routed, checks  +23.3    0.0      +5.3 FF  0        0   17,383     Trunk plan from its design, zero overflow
r23 0e0743f GDS, sign-off   +29.8    0.0      +5.1 FF  0        0   17,324     SIGNOFF PASS after the closure review; idle 15.86%
r24 dec1d4f GDS, sign-off   +16.5    0.0      +10.0 FF 0        0   17,340     SIGNOFF PASS, every register paired; idle 15.83%
r25 2265deb GDS, release    +16.5    0.0      +10.0 FF 0        0   17,340     Release bars PASS; views read back at the chip
r26 0972f4a Testbench       n/a      n/a      n/a      n/a      n/a n/a        Mutant 106 unseen at any port; disables cut gaps
r27 3423ad1 GDS, release    +16.5    0.0      +6.8 FF  0        0   17,340     Release 1.1 PASS, forwarded clock retapped by ECO
r28 631360b GDS, sign-off   +16.5    0.0      +6.6 FF  n/a      0   17,365     Tagged length ECO: cones by function, PASS
r29 eb26c7f GDS, release    +16.5    0.0      +6.6 FF  n/a      0   17,365     Release 1.2 PASS, tagged length limit by ECO
r30 2328f32 GDS, slack      +25.5    0.0      +6.4 FF  n/a      0   n/a        Full build: lag 65 ps, clusters of 40, spare mix
r31 f7746d3 GDS, release    +20.7    0.0      +10.2 FF n/a      0   17,740     Release 2.0 PASS, one flow from RTL with spares
r32 ef2f199 GDS, release    -50.0    -194.9   +10.2 FF n/a      0   17,740     Release 2.1 OPEN: gap rule on spares, SS setup
r33 34a38c6 GDS, release    -42.0    -158.7   +3.0 FF  n/a      0   17,740     Release 2.1 OPEN: port 0's deficit clock leaf
r34 1efd855 Routed, trials  -39.6    -230.2   n/a      n/a      n/a n/a        Offset forms by layout tool, not built; CI 17 min
r35 178ce63 GDS, release    +32.3    0.0      +0.7 FF  0        0   17,924     Release 3.0 PASS: transmit rules, one layout
r36 150ce68 GDS, release    +31.6    0.0      +8.4 FF  0        0   17,918     Release 3.1 PASS: shared transmit rows
r37 5f64b66 GDS, release    +11.1    0.0      +2.6 FF  0        0   17,944     Release 3.2 PASS: no-start segments, one layout
r38 1766ca0 GDS, release    +13.1    0.0      +8.7 FF  0        0   17,688     Release 3.3 PASS: slack given to area, 52.65%
r39 9046859 GDS, release    +12.3    0.0      +7.3 FF  0        0   17,779     Release 3.4 PASS: marker reads by slot
=== ======= =============== ======== ======== ======== ======== === ========== ==================================================
