.. ============================================================================
.. route_11.rst
.. Eleventh routed database: release 1.1
.. ============================================================================

==================================
Run route_11: Release 1.1
==================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14``
ran once, without a stop, in a fresh clone of commit 72d85a1 whose build
folder was a link to a new, empty folder, on 15 cores. It started at
12:14 UTC and ended at 15:01 UTC (2 h 47 min, exit status 0). Until about
14:00 route_10's ECO sign-offs ran beside it at the lowest priority.
Against route_10 (5b747f9) only the extraction's unscaled file name
differs (route_10, section 3).

2 Stages
========

================  =========  =====================================================
Stage             Time       Result
================  =========  =====================================================
Global placement  466 s
Detailed place    95 s       floorplan check 38,669 items passed
Clock tree        218 s      54 taps, 215 cluster buffers, no fanout split
Global route      636 s      no overflow
Detailed route    1,229 s    0 violations
Post-route        1,767 s    before: setup 0.621 ns, hold 0.006 ns, 3 misses;
                             round 1: 0.483 / 0.050 ns, 10 misses; round 2:
                             0.483 / 0.050 ns, none
Report sessions   123 s and  slow and fast side by side, both ended cleanly
                  129 s
ECO 1 stage       1,706 s    routed -0.517 ns; round 1 0.453 ns; 83 added,
                             1 moved, 26 removed
ECO 2 stage       1,506 s    routed 0.339 ns; 28 added, 0 moved, 10 removed
================  =========  =====================================================

Every stage figure and every result below equals route_10's where route_10
made it (ECO stages, own checks) and route_09's for the base.

3 Results
=========

Sign-off figures from each revision's report; clock figures from the own
clock check at slow without derates; the idle ratio from the own
idle-power check at typical. Release 1.0's base (route_07) is beside them.

================================  ==========  ==========  ==========  ==========
Figure                            1.0 base    Base        ECO 1       ECO 2
================================  ==========  ==========  ==========  ==========
Verdict                           PASS        PASS        PASS        PASS
Workload power (sign-off)         33.65 mW    25.80 mW    25.83 mW    25.81 mW
Clock power (sign-off)            17.94 mW    10.42 mW    10.43 mW    10.43 mW
Idle cells / workload cells       4.796 /     3.201 /     3.216 /     3.209 /
                                  32.230 mW   24.172 mW   24.207 mW   24.180 mW
Idle ratio                        14.88%      13.24%      13.29%      13.27%
Insertion, slow                   2.612 ns    2.400 ns    2.400 ns    2.408 ns
Skew, slow                        0.430 ns    0.428 ns    0.427 ns    0.436 ns
Setup, func, slow                 0.363 ns    0.483 ns    0.453 ns    0.339 ns
Setup, shift, slow                7.330 ns    4.506 ns    3.634 ns    4.507 ns
Hold, worst corner                0.033 ns    0.050 ns    0.050 ns    0.050 ns
Static drop, VDD                  0.14%       0.13%       0.13%       0.13%
Cells added / moved (sign-off)                            83 / 1      27 / 0
================================  ==========  ==========  ==========  ==========

Hold at slow and typical is 0.108 and 0.117 ns on all three (both modes).
Insertion and skew at typical are 1.513 / 0.272 ns (base), and at fast
1.017 / 0.185 ns. The verdicts::

    SIGNOFF PASS odec: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS odec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS odec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The flow slack of the post-route stage and of each ECO stage equalled
sign-off's on all 12 figures of each revision (``SLACK AGREEMENT PASS``,
every difference +0 ps). ``FOOTPRINT PASS against release 1.0`` on all
three: outline, 199 pins and 9 macros equal to the reference. Every own
check of the make passed. --record wrote runs/signoff.csv.

4 Paths
=======

Worst three setup paths at slow in func and the worst hold path at fast,
from sign-off's reports; the stages named are the largest increments of
the data path::

    base  setup 0.483  u_trellis.u_acs_array.select_copy[1]_reg ->
                       g_bank[0].g_state[62].metric[6]_reg
                       place16791 (buf_1) 0.795, select_copy[1]_reg Q 0.600,
                       _33367_ (xnor2_1) 0.527
          setup 0.539  same start -> g_bank[2].g_state[62].metric[6]_reg
          setup 0.553  ts_ready (port) -> _47156_ (a leaf clock gate's enable)
                       place17341 (buf_1) 0.611, _44636_ (a21oi_1) 0.553
          hold  0.050  u_trellis.u_acs_array.g_bank[2].g_state[29].metric[6]_reg
                       -> u_ctx_b.channel_bits[2]_reg (SCD, scan path)
                       clock to Q 0.147
    eco1  setup 0.453  u_input.u_tmcc.layer_restart[2]_reg -> _47155_
                       _36177_ (inv_1) 0.414, place19689 (buf_1) 0.396,
                       place19690 (buf_4) 0.385
          setup 0.478  u_trellis.g_layer[1].u_depuncture.offset_reg -> _47142_
                       _42032_ (nor3_1) 0.738
          setup 0.483  as the base's worst
          hold  0.050  as the base's
    eco2  setup 0.339  u_input.g_layer[0].u_buffer.count[3]_reg -> _47142_
                       _42032_ (nor3_1) 0.737, count[3]_reg Q 0.703,
                       _23654_ (nand4_1) 0.364
          setup 0.442  same start -> u_input.g_layer[0].u_buffer.entry[32]_reg
          setup 0.448  same start -> entry[33]_reg
          hold  0.050  as the base's

The layout picture is runs/route_11.png.

5 Power
=======

runs/power_split_route_11.txt holds the base's power by group (make
power-split, generated in this run). Sign-off's clock_power_mw of the base
is 10.42 mW against release 1.0's 17.94 mW.

6 Release
=========

After the make, in the same clone and on the same build folder, each
configuration ran with the release bars into a folder of its own::

    signoff run signoff/odec.toml      --release -j 5 --out build/release/odec
    signoff run signoff/odec_eco1.toml --release -j 5 --out build/release/odec_eco1
    signoff run signoff/odec_eco2.toml --release -j 5 --out build/release/odec_eco2

They started at 15:30 UTC side by side and ended at 16:35, 16:21 and 16:22
UTC::

    SIGNOFF PASS odec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS odec_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS odec_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 21 of 21 items on each, with the figures of
section 3. signoff/pending lists nothing. Release 1.1 is commit 72d85a1.

7 Not run
=========

The kit's extra DRC rules in the release runs: a release of over 10,000
cells leaves them out; the make's sign-off ran them and they passed.
