.. ============================================================================
.. route_07.rst
.. Seventh routed database: the closing run of commit a570b94
.. ============================================================================

=====================================================
Run route_07: Closing Run of ODEC from an Empty Build
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8 OPENROAD_THREADS=8`` ran
once, without a stop, in a fresh clone of commit a570b94 whose build folder
was a link to a new, empty folder. The RTL is the frozen RTL of 6639b7d;
the flow and the post-route stage are those of route_06 (commit a3f88ee),
and the commits between a3f88ee and a570b94 change only records. The one
make built synthesis, every OpenROAD stage from the floorplan to the
post-route repair, the final database, GDS and views of the base, the own
checks, both late changes on that base with their views and own checks, and
ran ``signoff`` on ``odec``, ``odec_eco1`` and ``odec_eco2``. Nothing was
copied into the build folder and no step was run by hand.

The make started at 15:44 UTC and ended at 19:15 UTC (3 h 32 min,
exit status 0), on 15 cores.

2 Stages
========

==================  ================  =================================================
Stage               Time              Result
==================  ================  =================================================
Synthesis           about 1 min       29,926 cells
Global placement    406 s
Detailed placement  110 s
Clock tree          263 s
Global route        713 s             no overflow; setup -8.522 ns in the flow view
                                      (scan_en free), not in a sign-off mode
Detailed route      1,710 s           0 violations
Post-route repair   1,972 s           2 rounds, 146 buffers, 8 diodes; setup 0.450 to
                                      0.278 ns, hold 0.013 to 0.033 ns; one tap buffer
                                      back to ``sg13g2_buf_8`` (latest sink 2.851 ns
                                      derated, then 2.743 ns)
ECO 1 stage         2,522 s           88 cells added, 1 moved, 26 removed
ECO 2 stage         1,656 s           33 cells added, 0 moved, 10 removed
==================  ================  =================================================

The post-route stage's log lines are those of route_06 to the digit::

    [INFO FLW-0072] before: setup 0.450 ns, hold 0.013 ns, 8 unbuffered outputs
    [INFO FLW-0073] round 1: setup 0.278 ns, hold 0.019 ns
    [INFO FLW-0078] round 1: latest clock sink 2.851 ns, 1 tap buffers to sg13g2_buf_8
    [INFO FLW-0073] round 2: setup 0.278 ns, hold 0.033 ns
    [INFO FLW-0078] round 2: latest clock sink 2.743 ns, 0 tap buffers to sg13g2_buf_8

and the routed picture (route_07.png) is byte for byte route_06's. The
runs are deterministic at 8 threads.

3 Base
======

``signoff run signoff/odec.toml --record`` gave::

    SIGNOFF PASS odec: 30 passed; not applicable: frozen, rebuilt, levels, record

==========================  ===========================================
Group or check              Result
==========================  ===========================================
slack                       39 of 39; setup 0.363 ns at slow (func),
                            hold 0.033 ns at fast (func and shift)
power, ir                   workload 33.65 mW at typical; drop 0.14% on
                            VDD (1.71 mV), 0.14% on VSS
drc, lvs                    pass (DRC 4,738 s, LVS 1,222 s)
mutants                     27 of 30, 19 of 20 in control (90% and 95%)
gatesim, coverage           pass; 99.8% of lines, 99.5% of branches
goals                       60.953 Mbit/s (at least 57); die area
                            3,236,636 um2 (at most 3,277,848)
record                      19 figures written to runs/signoff.csv, equal
                            to route_06's
==========================  ===========================================

The own checks, run by the same make:

==================  ==================================================
Check               Result
==================  ==================================================
clock check         PASS; insertion 2.612 / 1.674 / 1.134 ns and skew
                    0.430 / 0.284 / 0.198 ns at slow / typical / fast
                    (2.7 and 0.6 ns allowed)
idle power          PASS; 14.88% of the workload (4.796 of 32.230 mW at
                    typical, 15% allowed)
scan shift          PASS; 8 chains
four-state check    PASS; no unknown control output after reset
layout check        PASS (665 items)
floorplan check     PASS (38,669 items) on ``6_placed.def``; run after the
                    make, see below
==================  ==================================================

The floorplan check on the placed database is not in the ``checks`` target
that ``make signoff`` runs; ``make ci`` runs it. After the make it was run
in the same clone with the commands of ``make check-floorplan``: its
self-test rejected ``tests/cases/floorplan_bad.def``, then 38,669 items of
this run's ``6_placed.def`` passed (utilization 46.82%, 9 macros, 3
regions, 8 chains). The layout check, which ``make signoff`` runs, repeats
the macro, halo and pin checks on the routed DEF of each revision.

The flow's last slack (``reports/fix.json``) against sign-off's:

=================  =============  =============  =============
Check              Corner         Flow (ns)      Sign-off (ns)
=================  =============  =============  =============
Setup, func        slow           0.278          0.363
Setup, func        typical        1.976          2.012
Setup, func        fast           2.736          2.747
Hold, func         slow           0.171          0.171
Hold, func         typical        0.087          0.087
Hold, func         fast           0.033          0.033
Hold, shift        slow           0.171          0.171
Hold, shift        typical        0.087          0.087
Hold, shift        fast           0.033          0.033
=================  =============  =============  =============

4 Late changes
==============

Both ECO stages opened this run's routed base with the clock tree frozen.
Their figures equal route_06's:

==============================  ==================  ==================
Figure                          ECO 1               ECO 2
==============================  ==================  ==================
Cells added, stage              88                  33
Cells added, sign-off's count   84 (at most 150)    32 (at most 150)
Cells moved / removed           1 / 26              0 / 10
Setup, func, slow, stage        0.151 ns            0.350 ns
Verdict                         SIGNOFF PASS        SIGNOFF PASS
Setup, func, slow, sign-off     0.151 ns            0.350 ns
Hold, fast, sign-off            0.033 ns            0.033 ns
Workload power                  33.68 mW            33.65 mW
Clock insertion, slow           2.608 ns            2.612 ns
Clock skew, slow                0.429 ns            0.432 ns
Idle ratio                      14.90%              14.89%
Scan shift, four-state          pass                pass
Layout check                    pass (665 items)    pass (665 items)
Mutants                         26 of 30, 19 of 20  27 of 30, 19 of 20
==============================  ==================  ==================

The verdicts were ``SIGNOFF PASS odec_eco1: 30 passed; not applicable:
rebuilt, levels, faults, record`` and the same for ``odec_eco2``. The
frozen group allows 2 and 1 clock-tree changes (the new flops on existing
leaf gates). Sign-off's count of added cells leaves out the antenna diodes
(4 and 1). The base's surviving mutants are 4, 14 and 19 (a lost reset of
``u_outer.u_descramble.dropped``, a lost reset of ``u_input.frame_pending``
and ``layer_restart[2]`` stuck at 0 into the traceback's restart hold) and
control mutant 98 (``bit_write`` stuck at 1 in ``u_ctx_b.u_byte_pack``).
ECO 2 leaves the same four (numbered 4, 15, 20 and 98 in its draw). ECO 1
leaves the same four and mutant 13 as well, the write strobe of
``u_input.g_layer[2].u_buffer`` inverted in the load of entry 1, which is
why it is at the bar of 26.

5 The ECO stage's hold figure
=============================

The ECO stage reads hold in the flow view with all three corners in one
session and gives -0.010 ns at fast on the base itself (route_06 and this
run), while sign-off's func and shift give 0.033 ns. Read-only sessions
of runs/route_07_port_hold.tcl on this run's ``final.odb``, with the views'
SPEFs and the flow view of the SDC, hold at fast (``Q_DELAY=min
Q_CORNER=fast``), first with ``Q_CORNERS=slow,typ,fast`` and then with
``Q_CORNERS=fast``, found the path: input
port ``tmcc_data[24]`` to ``u_input.u_tmcc.received_word[24]_reg`` (and
``tmcc_data[34]`` beside it). Its input budget counts from the register
that the sign-off SDC helper ``at_mean_arrival`` chooses as nearest the
mean clock arrival at every loaded corner:

========================  ===========================================  ===========
Corners in the session    Reference register, its fast arrival         Hold (ns)
========================  ===========================================  ===========
slow, typical, fast       ``u_outer.u_cw_control.queue_corrected[2]``  -0.01
                          0.93 ns
fast alone                ``u_ctx_b.channel_bits[27]``, 0.95 ns        +0.01
========================  ===========================================  ===========

So the -0.010 ns comes from the reference register chosen over three
corners. Sign-off loads one corner a session and reads no hold below 0.033
ns in func or shift, so the figure is no miss of a sign-off mode; which
register sign-off's own sessions chose was not read. The stage's check (repair only where a revision is
worse than its base) still reads it, and the stage was not changed. The
same script in func at slow (``Q_MODE=func Q_DELAY=max Q_CORNER=slow``),
with three corners and with slow alone, read setup 0.40 ns on the views'
SPEF with the same reference register in both, against 0.278 ns on the
post-route stage's own extraction and 0.363 ns in sign-off; the cause of
those gaps was not found.

6 Not run
=========

No run with ``--release`` was part of this make; those runs read the
record that it wrote. runs/signoff.csv came out byte for byte as committed
from route_06, so git saw no change in it.
