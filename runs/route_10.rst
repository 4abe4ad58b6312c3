.. ============================================================================
.. route_10.rst
.. Tenth routed database: the ECO stage's setup floor
.. ============================================================================

=============================================
Run route_10: The ECO Stage's Setup Floor
=============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14``
ran in a fresh clone of commit 5b747f9, whose build folder was a link to a
new, empty folder, on 15 cores, from 10:45 UTC. Against route_09 (db886be)
only the ECO stage differs: it repairs setup while the worst slack is under
the smaller of 0.2 ns and the base's own (route_09, section 5).

2 Stages
========

The base's stages gave route_09's figures line for line: 54 taps and 215
cluster buffers (FLW 48, 54), no fanout split, and the post-route stage's
``before: setup 0.621 ns, hold 0.006 ns`` and ``round 1: setup 0.483 ns,
hold 0.050 ns``. The ECO stages' own lines::

    eco1  [INFO FLW-0082] routed: setup -0.517 ns, hold 0.050 ns
          [INFO FLW-0086] repair round 1: setup 0.453 ns, hold 0.050 ns
          [INFO FLW-0083] cells added 83, moved 1, removed 26, router markers 0,
                          antenna nets 0, setup 0.453 ns, hold 0.050 ns
    eco2  [INFO FLW-0082] routed: setup 0.339 ns, hold 0.050 ns
          [INFO FLW-0083] cells added 28, moved 0, removed 10, router markers 0,
                          antenna nets 0, setup 0.339 ns, hold 0.050 ns

ECO 1's one round now aims at 0.28 ns (the floor of 0.2 ns and the stage's
margin of 0.08 ns) and reaches 0.453 ns, from route_09's 0.092 ns; it took
1,574 s, ECO 2 1,382 s. ECO 2 was over the floor after routing, so no
round ran, as in route_09.

3 Failure: the Base Left out of Sign-off
=========================================

The base's timing report at slow failed::

    [ERROR FLW-0094] no capacitance unit in build/odec/pnr/final.spef
    make[1]: *** [flow/stages.mk:190: build/odec/pnr/reports/timing_final_slow.json] Error 1

The report sessions at slow and fast run side by side under make's ``-j``,
and each extracted the routed block into the same unscaled file,
``final.spef``, before writing its corner's copy and deleting it. The fast
session (145 s) wrote and deleted the file while the slow one (30 s) read
it. Route_09 ran the same two sessions and passed by their timing alone.
Because ``final`` failed, make did not start the base's sign-off; the ECO
revisions, whose sign-off needs only the base's routed database, went on.

Change (72d85a1): the unscaled file is named by the corners of its
session. Run side by side on this run's ``final.odb`` with two threads
each, both sessions ended with status 0 and gave setup 0.483 ns in func at
slow, hold 0.108 ns at slow and 0.050 ns at fast, insertion 2.520 ns and
skew 0.428 ns at slow (the flow's report, with derates).

4 Results
=========

Own checks of the three revisions (clock check at slow without derates,
idle-power check at typical) and sign-off's worst slack read from the ECO
revisions' setup and hold reports:

================================  ==========  ==========  ==========
Figure                            Base        ECO 1       ECO 2
================================  ==========  ==========  ==========
Insertion, slow                   2.400 ns    2.400 ns    2.408 ns
Skew, slow                        0.428 ns    0.427 ns    0.436 ns
Idle ratio                        13.24%      13.29%      13.27%
Setup, func, slow (sign-off)      not run     0.453 ns    0.340 ns
Hold, fast (sign-off)             not run     0.050 ns    0.050 ns
================================  ==========  ==========  ==========

The verdicts of the ECO revisions' sign-off are in section 5. The base's
own checks, the three footprint checks and the ECO revisions' own checks
ran; the base's sign-off and slack agreement did not.

5 Sign-off of the ECO Revisions
===============================

Both ECO revisions passed sign-off and their slack agreement::

    SIGNOFF PASS odec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SLACK AGREEMENT PASS: 12 figures within 25 ps
    SIGNOFF PASS odec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SLACK AGREEMENT PASS: 12 figures within 25 ps

The make ended with exit status 2, from the base's ``final`` target. The
ECO revisions' sign-off ran after 12:14 UTC beside route_11's stages, at
the lowest priority (``renice 19``), so their times are not given.

6 Not run
=========

The base's sign-off and its slack agreement. No release run was made on
this commit. Run route_11 builds commit 72d85a1 in full.
