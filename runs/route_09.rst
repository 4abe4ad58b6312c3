.. ============================================================================
.. route_09.rst
.. Ninth routed database: the clock tree without fanout splits, built in full
.. ============================================================================

==============================================================
Run route_09: Clock Tree without Fanout Splits, Built in Full
==============================================================

1 Runs
======

Two builds were made, each with ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=14 OPENROAD_THREADS=14`` in a fresh clone whose build folder was
a link to a new, empty folder, on 15 cores.

route_09a, commit 4cb0cd2 (the tree stage of clock_02), was stopped by
hand in the final stage, once the post-route stage had ended with hold
under the target (section 2). Its stages took: global placement 329 s,
clock tree 202 s, global route 568 s, detailed route 1,175 s, post-route
repair 2,035 s.

route_09, commit db886be (route_09a's tree with the hold floor of the
post-route and ECO stages), ran once without a stop from 06:49 UTC and
ended with exit status 0. Its end time was not kept: the machine was
replaced before that file was copied, and the build folder went with it.
This record gives what was read from the run while the machine stood;
what was not read is listed in section 6.

2 route_09a: Hold under the Target
===================================

The post-route stage's own lines (from the log of route_09a)::

    before: setup 0.621 ns, hold 0.006 ns
    round:  setup 0.477 ns, hold 0.018 ns

Routing left 6 ps of hold at fast. The post-route stage of that commit
repaired hold only below zero, so it did not start on hold, and the
rounds it ran for the electrical misses left 18 ps, under release 1.1's
20 ps. Change (db886be): the post-route stage repairs hold while any
corner is under 0.02 ns (``hold_floor``), and the ECO stage repairs below
the smaller of 0.02 ns and the base's own hold.

3 route_09: Stages
==================

==================  ================  =================================================
Stage               Time              Result
==================  ================  =================================================
Clock tree                            54 taps, 215 cluster buffers, no fanout split
Global route                          latest sink 2.704 ns (FLW 51); 21 pins padded
                                      with 38 cells
Detailed route      1,139 s           0 violations
Post-route repair   1,454 s           before: setup 0.621 ns, hold 0.006 ns, 3
                                      electrical misses; round 1: 0.483 / 0.050 ns,
                                      10 misses; round 2: 0.483 / 0.050 ns, none;
                                      388 buffers, 7 diodes
ECO 1 stage         1,948 s           79 cells in the edit; routed setup -0.517 ns;
                                      round 1 0.092 ns, then stopped; 83 added,
                                      0 moved
ECO 2 stage         1,661 s           22 cells in the edit; routed setup 0.339 ns,
                                      hold 0.050 ns
==================  ================  =================================================

The times of synthesis and placement were not read before the build was
lost.

4 Results
=========

Sign-off figures from runs/signoff.csv as this run's --record wrote it
(kept from the run's clone); clock and idle figures of the base from the
own checks in the run's log. Release 1.0's base (route_07) and route_08
are beside them.

================================  ==========  ==========  ==========  ==========  ==========
Figure                            1.0 base    route_08    Base        ECO 1       ECO 2
================================  ==========  ==========  ==========  ==========  ==========
Verdict                           PASS        FAIL        PASS        PASS        PASS
Workload power (sign-off)         33.65 mW    26.39 mW    25.80 mW    25.83 mW    25.81 mW
Idle ratio (own check)            14.88%      13.11%      13.24%      not read    not read
Insertion, slow (own check)       2.612 ns    2.593 ns    2.400 ns    not read    not read
Skew, slow (own check)            0.430 ns    0.496 ns    0.428 ns    not read    not read
Setup, func, slow (sign-off)      0.363 ns    0.493 ns    0.483 ns    0.092 ns    0.339 ns
Hold, worst corner (sign-off)     0.033 ns    0.035 ns    0.050 ns    0.050 ns    0.050 ns
Cell area (sign-off)                          745,180     746,390     746,965     746,591
================================  ==========  ==========  ==========  ==========  ==========

All three revisions gave SIGNOFF PASS (the base 30 items passed), the
flow slack of each agreed with its sign-off (``SLACK AGREEMENT PASS``, 12
of 12 figures), and the footprint check passed against release 1.0 on all
three. The base's final hold at slow and typical, in both modes, was
0.108 and 0.117 ns, 0.050 ns at fast. The base's latest sink was
``u_input.g_layer[0].u_buffer.entry[26]_reg``, its earliest the clock pin
of ``u_surv_a1``.

5 ECO 1: Setup under the Target
===============================

ECO 1's setup at slow in func, 0.092 ns, is under release 1.1's 0.2 ns.
The worst paths of its sign-off report at slow, func::

    setup 0.092 ns  u_input.u_tmcc.layer_restart[2]_reg -> _47155_
                    largest: place19690 (buf_1) 0.611, place19689 (buf_1)
                    0.503, _36177_ (inv_1) 0.440
    setup 0.128 ns  u_input.u_tmcc.layer_restart[2]_reg ->
                    u_input.g_layer[2].u_buffer.entry[115]_reg
    setup 0.132 ns  u_input.u_tmcc.layer_restart[2]_reg ->
                    u_input.g_layer[2].u_buffer.entry[111]_reg

The late change adds loads to the layer-C restart, and the paths pass two
``sg13g2_buf_1`` of the placement's repair. The ECO stage repaired setup
only below zero (its setup floor was the smaller of 0 and the base's
slack), so after the first round had brought -0.517 ns to 0.092 ns it
stopped. In route_08 the same stage had ended at 0.306 ns with a
different placement. Change (5b747f9): the ECO stage repairs setup while
the worst slack is under the smaller of 0.2 ns and the base's own, with
the stage's margin of 0.08 ns on top of it. This is the first attempt on
this target; run route_10 builds the change.

6 Not read
==========

The machine that ran route_09 was replaced before these were read or
copied: the ECO revisions' idle ratio, insertion, skew and own-check
power; the power split of the base; the paths of the base's sign-off
reports; the layout picture; the run's total time. Route_10 rebuilds the
base from the same files (the ECO stage is the only change), so its base
figures stand in for them there, and runs/route_10.rst says whether they
equal these. No ``signoff run --release`` was made on route_09.
