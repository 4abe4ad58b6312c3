.. ============================================================================
.. route_13.rst
.. Sign-off of the repaired decoder on release 1.0's outline
.. ============================================================================

==================================================
Run route_13: Repaired Decoder on 1.0's Outline
==================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14`` ran
once, without interruption, in a fresh clone of commit 29b3078 with
``build/`` linked to a new, empty folder. It started at 07:57 UTC and ended
at 10:50 UTC (2 h 53 min) with exit status 0. It built the base from
synthesis to GDS on the committed floorplan, which keeps release 1.0's
outline, then both late changes, the views, sign-off and the own checks of
all three revisions. Nothing was copied in and no step was run by hand.
``--record`` wrote runs/signoff.csv.

The stage times and results are listed below.

================  =========  =====================================================
Stage             Time       Result
================  =========  =====================================================
Synthesis                    30,170 cells
Global placement  232 s
Detailed place    66 s       utilization 46.89%, 37,586 cells, floorplan check
                             38,943 items passed
Clock tree        159 s      latest gate 2.164 ns (derated)
Global route      564 s      no overflow, latest sink 2.861 ns (derated), hold
                             0.071 ns
Detailed route    837 s      0 violations
Post-route        1,496 s    before: setup 0.572 ns, hold 0.041 ns, 3 misses;
                             round 1: 0.431 / -0.014 ns, none; round 2:
                             0.431 / 0.031 ns, none
ECO 1 stage       2,287 s    routed 0.200 ns; round 1 0.447 ns; 92 added,
                             1 moved, 26 removed
ECO 2 stage       1,571 s    routed 0.432 ns; 25 added, 0 moved, 11 removed
================  =========  =====================================================

The post-route stage took one stage off the free clk root's delay chain
(latest sink 2.517 ns derated on the extraction) and split two nets whose
fanout miss came from antenna diodes::

    [WARNING FLW-0097] net18232: 8 diodes and 8 loads leave no room to split
    [INFO FLW-0095] net18177: 5 of 8 loads to new buffers, 3 and 4 diodes stay
    [INFO FLW-0095] net18224: 2 of 8 loads to new buffers, 6 and 1 diodes stay

net18232 was left as it was, and round 1 found no slew, load or fanout
miss on any net.

2 Results
=========

Sign-off figures come from each revision's report, clock figures from the
own clock check at slow without derates, and the idle ratio from the own
idle-power check at typical. Release 1.1's base (route_11) and route_12's
base, the repaired RTL on a derived outline, are beside them.

================================  ==========  ==========  ==========  ==========  ==========
Figure                            1.1 base    route_12    Base        ECO 1       ECO 2
================================  ==========  ==========  ==========  ==========  ==========
Verdict                           PASS        PASS        PASS        PASS        PASS
Workload power (sign-off)         25.80 mW    26.58 mW    27.18 mW    27.22 mW    27.18 mW
Clock power (sign-off)            10.42 mW    10.96 mW    11.35 mW    11.36 mW    11.36 mW
Idle cells / workload cells       3.201 /     3.347 /     3.341 /     3.357 /     3.344 /
                                  24.172 mW   24.702 mW   25.302 mW   25.343 mW   25.306 mW
Idle ratio                        13.24%      13.55%      13.20%      13.24%      13.21%
Insertion, slow                   2.400 ns    2.430 ns    2.397 ns    2.399 ns    2.397 ns
Skew, slow                        0.428 ns    0.492 ns    0.431 ns    0.433 ns    0.431 ns
Setup, func, slow                 0.483 ns    0.337 ns    0.431 ns    0.447 ns    0.432 ns
Setup, shift, slow                4.506 ns    4.817 ns    4.460 ns    3.675 ns    4.460 ns
Hold, worst corner                0.050 ns    0.041 ns    0.031 ns    0.031 ns    0.031 ns
Static drop, VDD                  0.13%       0.13%       0.13%       0.13%       0.13%
Cells after synthesis             29,926      30,170      30,170      30,111      30,054
Cells added / moved (sign-off)                                        85 / 1      24 / 0
================================  ==========  ==========  ==========  ==========  ==========

The verdicts::

    SIGNOFF PASS odec: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS odec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS odec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The base's other groups: decoded throughput 60.95 Mbit/s, coverage 99.77%
of lines and 99.32% of branches, mutants 27 of 30 and 19 of 20 in control
(survivors 4, 14, 19 and control 98, and the same four changes on each
revision), DRC 0 on 862 rules, LVS clean, die 2,195.52 x 1,474.20 um. The
faults check caught all six faults.

3 Own checks
============

Every own check passed on all three revisions: four-state reset, scan
shift, clock, idle power, layout (665 items each), footprint and slack
agreement, and on the base also the floorplan check and the power split
(runs/power_split_route_13.txt). The footprint check on each::

    outline      7 of 7 equal
    pins         199 of 199 equal
    macros       9 of 9 equal
    FOOTPRINT PASS against release 1.0

Each slack agreement read ``SLACK AGREEMENT PASS: 12 figures within 25
ps``.

4 Paths
=======

The worst setup paths at slow in func and the worst hold path at fast
come from the base's sign-off reports::

    setup 0.431  u_ctx_c.u_traceback.read_count[2]_reg -> u_ctx_c.u_traceback.block_free_reg
                 place17341 (buf_1) 1.215, _45272_ (inv_2) 1.167, _45273_ (nand2_1) 0.905
    setup 0.580  u_dint_bank0.u_macro -> u_dint_bank0.rdata[31]_reg
                 A_DOUT[31] 6.750
    hold  0.031  u_ctx_b.u_traceback.frame_step[0]_reg -> u_ctx_b.channel_bits[51]_reg

The traceback's worst path again runs through a weak inverter and buffer
of over 1.1 ns each, as in route_12. Its cause was not studied. The layout
picture is runs/route_13.png.

5 Against release 1.1's targets
===============================

Setup (0.2 ns), hold (20 ps), power (32.0 mW), insertion (2.6 ns), skew
(0.5 ns), the idle ratio (13.5%), the footprint, the late-change bounds
and slack agreement hold on all three revisions. Against route_12, the
clock power rose by 0.39 mW and the idle ratio fell by 0.35 points. The
cause of either change was not studied.

6 Not run
=========

No release run (``signoff run --release``) was made.
