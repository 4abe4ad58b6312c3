.. ============================================================================
.. route_06.rst
.. Sixth routed database: route_05 restarted at the post-route stage
.. ============================================================================

=========================================================
Run route_06: route_05 Restarted at the Post-Route Stage
=========================================================

1 Run
=====

route_05 missed the insertion delay at slow by 15 ps at one tap buffer
(runs/route_05.rst, section 4). The post-route stage was changed, and
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8 OPENROAD_THREADS=8`` ran in
a clean clone of commit a3f88ee whose build folder held a copy of
route_05's synthesis, stage databases up to ``9_route.odb`` with their
stamps, and ECO trees and syntheses. Synthesis ran again (the clone's RTL
files were newer than the copy) and wrote the same netlist, so the stamps
of floorplan to detailed route matched and make started at the post-route
stage. Everything after it ran in that one make: the post-route stage, the
final database and GDS, the views, the own checks, both ECO stages on the
new base, their views and checks, and ``signoff`` on all three revisions.

Between 1346fae (route_05) and a3f88ee, only the post-route stage, the
synthesis sub-make's ``-j1``, the specification and the records changed,
so the stages before the post-route stage have the same inputs in both.
This is not the one uninterrupted run from an empty build folder that the
closing record asks for; that run of the final commit is still to be made.

2 Change against route_05
=========================

After each repair round, on the round's extraction, the post-route stage
reads every clock sink's arrival again. A tap buffer of ``sg13g2_buf_4``
above a sink later than 2.75 ns with the late derate (about 2.62 ns
without it) gets ``sg13g2_buf_8`` back, and the next round routes it again
and repairs hold on its wires. The stage's log::

    [INFO FLW-0073] round 1: setup 0.278 ns, hold 0.019 ns
    [INFO FLW-0078] round 1: latest clock sink 2.851 ns, 1 tap buffers to sg13g2_buf_8
    [INFO FLW-0073] round 2: setup 0.278 ns, hold 0.033 ns
    [INFO FLW-0078] round 2: latest clock sink 2.743 ns, 0 tap buffers to sg13g2_buf_8

The stage added 146 buffers (131 on route_05), 15 of them hold buffers of
round 2, and took 32 min.

3 Results
=========

Clock check on the views' SPEFs (no derate):

=============  ================  ================  ================
Corner         Insertion (ns)    Skew (ns)         route_05
=============  ================  ================  ================
slow           2.612             0.430             2.715 / 0.533
typical        1.674             0.284             1.733 / 0.344
fast           1.134             0.198             1.171 / 0.235
=============  ================  ================  ================

The latest sinks are now registers of layer A's input buffer behind
another leaf gate, at 2.612 ns; the earliest is an ACS metric register of
bank 1 at 2.182 ns. Insertion keeps 88 ps and skew 170 ps under the
specification's limits at slow.

``signoff run signoff/odec.toml`` on the base gave::

    SIGNOFF PASS odec: 30 passed; not applicable: frozen, rebuilt, levels, record

with these figures of its report:

==========================  ===========================================
Group or check              Result
==========================  ===========================================
slack                       39 of 39; setup 0.363 ns at slow (func,
                            ``sb_valid`` to ``u_input.u_tmcc.layer_restart[2]_reg/D``),
                            hold 0.033 ns at fast
power, ir                   workload 33.65 mW at typical; drop 0.14% on
                            VDD (1.71 mV), 0.14% on VSS
drc, lvs                    pass, 862 KLayout rules (DRC 5,187 s)
mutants                     27 of 30, 19 of 20 in control
gatesim, coverage           pass; 99.8% of lines, 99.5% of branches
goals                       60.953 Mbit/s (at least 57); die area
                            3,236,636 um2 (at most 3,277,848)
record                      19 figures written to runs/signoff.csv
clock check                 pass (table above)
idle power                  pass, 14.88% of the workload (4.796 of
                            32.230 mW at typical)
scan shift, four-state      pass
layout check                pass (665 items)
==========================  ===========================================

The flow's last slack (``reports/fix.json``, the post-route stage's own
extraction after its second round) against sign-off's:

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

Hold agrees to the ps. Setup at slow is 85 ps more pessimistic in the flow
than in sign-off (19 ps on route_04); the cause was not looked into. The
flow does not time setup in shift.

4 Late changes on the new base
==============================

Both ECO stages ran on this base's routed database in the same make, with
the clock tree frozen. The stage reads hold in the flow's own view, with
``scan_en`` and ``test_mode`` free, and gave -0.010 ns at fast on the base
itself and on both revisions; it repairs hold only where a revision is
worse than its base, so it left the figure. Sign-off's modes func and shift
give 0.033 ns on all three, so the path lies in the flow view alone; which
path it is was not looked into.

==============================  ==================  ==================
Figure                          ECO 1               ECO 2
==============================  ==================  ==================
Cells added, stage              88                  33
Cells added, sign-off's count   84                  32
Cells moved / removed           1 / 26              0 / 10
Setup, func, slow, stage        0.151 ns            0.350 ns
Verdict                         SIGNOFF PASS        SIGNOFF PASS
Setup, func, slow, sign-off     0.151 ns            0.350 ns
Hold, fast, sign-off            0.033 ns            0.033 ns
Clock insertion, slow           2.608 ns            2.612 ns
Clock skew, slow                0.429 ns            0.432 ns
Idle ratio                      14.90%              14.89%
Scan shift, four-state          pass                pass
Layout check                    pass (665 items)    pass (665 items)
==============================  ==================  ==================

Both sign-offs gave ``SIGNOFF PASS odec_eco1: 30 passed`` and ``SIGNOFF PASS
odec_eco2: 30 passed``, with faults not applicable (``no [[fault]] is
listed for this run``) besides rebuilt, levels and record. Sign-off's count
of added cells leaves out the antenna diodes (4 and 1). ECO 1 caught 26 of
30 mutants (26 needed) and 19 of 20 in control; ECO 2 27 of 30 and 19 of
20.

5 Not run
=========

No ``--release`` run was made. The closing run from an empty build folder
of the final commit was not made in this session; it would rebuild
route_05's stages up to detailed routing, which have the same inputs, and
then this run's post-route stage.
