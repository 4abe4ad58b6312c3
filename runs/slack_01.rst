.. ============================================================================
.. slack_01.rst
.. Flow slack against sign-off on route_07
.. ============================================================================

===================================================
Run slack_01: Flow Slack Against Sign-Off, route_07
===================================================

1 Finding
=========

On route_07 the post-route stage recorded setup 0.278 ns at the slow corner
in mode ``func``, where sign-off read 0.363 ns. The ECO stage read hold
-0.010 ns at the fast corner on the unchanged base, where sign-off read
0.033 ns. Both stages time three corners in one session, and sign-off
times one mode and one corner a session.

Sign-off's worst setup path at slow is an input path. Its budget counts from
the clock arrival at the register that ``at_mean_arrival`` chose::

    Startpoint: sb_valid (input port clocked by clk)
    Endpoint: u_input.u_tmcc.layer_restart[2]_reg
      2.4883 ^ u_trellis.u_acs_array.g_bank[1].g_state[44].metric[0]_reg/CLK
      5.7883 ^ input external delay
      9.3883   data arrival time
      9.7513   data required time
      0.3630   slack (MET)

2 Cause
=======

The SDC chooses the reference register of the port budgets once, when it is
read, as the register nearest the mean clock arrival at every loaded corner.
The register then stays fixed for the session while its arrival follows the
database. The stages read the SDC in ``load_stage``, with three corners
loaded, before any extraction is read, and the post-route stage does so
before its own clock edits (two root chains cut by 0.316 and 0.192 ns, 65
pins padded). Each of these changes the choice. The table below gives the
register chosen in each kind of session and its clock arrival, measured on
route_07's ``final.odb`` in sessions of one corner with sign-off's
extraction.

===================================================  ================================================  =========  =========
Session                                              Reference register (clk)                          Slow late  Fast early
===================================================  ================================================  =========  =========
Post-route stage (``9_route.odb``, 3 corners, none)  ``u_trellis.acs_addr[4]_reg``                     2.573 ns   1.002 ns
ECO stage (``final.odb``, 3 corners, none)           ``u_outer.u_cw_control.queue_corrected[2]_reg``   2.293 ns   0.931 ns
``final.odb``, 3 corners, with extraction            ``u_cw_buf.b_rdata[2]_reg``                       2.488 ns   0.992 ns
Sign-off, slow alone, with extraction                ``...g_bank[1].g_state[44].metric[0]_reg``        2.488 ns   0.968 ns
Sign-off, fast alone, with extraction                ``...g_bank[2].g_state[13].metric[7]_reg``        2.543 ns   0.992 ns
===================================================  ================================================  =========  =========

The post-route stage's register arrives 85 ps later at slow than sign-off's,
and 0.363 - 0.085 gives its 0.278 ns on the same path. The ECO stage's
register arrives 61 ps earlier at fast than sign-off's fast reference, and
the hold of ``tmcc_data[24]`` to ``u_input.u_tmcc.received_word[24]_reg``,
0.051 ns in sign-off, becomes -0.010 ns.

The other candidates were ruled out. The post-route stage's extraction of
``final.odb`` is identical to sign-off's SPEF at every corner apart from the
date line, since both use the same rules file, cut resistances and
capacitance scaling. Derates and uncertainty come from ``flow/odec.sdc`` in
both. The views' SPEF, read before the SDC as sign-off reads it, gives
0.3630 ns on the path above. The query script runs/route_07_port_hold.tcl
reads its SPEF after the SDC, so its reference was
``queue_corrected[2]``. That put the ``sb_valid`` path at 0.559 ns and left
the register path from ``u_ctx_a.u_traceback.pass_block[1]_reg`` to
``u_ctx_a.u_byte_pack.order_bits[12]_reg`` as its worst, at 0.396 ns
(sign-off 0.396 ns), which is the 0.40 ns it reported.

3 Change
========

The stages keep their repair sessions with three corners, and judge slack
in sessions of one mode and one corner on the written database and its
extraction.

==========================  ====================================================================
File                        Change
==========================  ====================================================================
flow/stages/slack.tcl       New. Reads one corner's Liberty, the database and the SPEF, then the
                            SDC in the given mode, then the SPEF again, and writes the worst
                            setup and hold path
flow/stages/routed.tcl      New. ``judge_slacks`` runs slack.tcl for ``func`` and ``shift`` at
                            each corner, three sessions of one thread side by side, and stops on
                            a failed session or an unread record. ``extract_routed`` holds the
                            extraction that the post-route and ECO stages each had. Kept out of
                            common.tcl, whose hash would rerun every stage
flow/stages/fix.tcl         Records from ``judge_slacks``, with setup and hold in both modes
flow/stages/eco.tcl         The same, so its repair decisions follow sign-off's modes. The
                            record in eco.json is now by mode and corner, as in fix.json
flow/stages/report.tcl      The final report scales capacitance by corner as sign-off does (its
                            SPEF had 1 PF at both corners and was otherwise sign-off's) and adds
                            setup and hold by mode from ``judge_slacks``. Its other figures stay
                            in the flow view
scripts/slack_agreement.py  New, with ``make slack-agreement``. Compares fix.json or eco.json
                            with sign-off's report.json and fails above 25 ps or on a missing
                            figure
flow/stages.mk, eco.mk      The post-route and ECO stamps and the reports depend on routed.tcl
                            and slack.tcl
==========================  ====================================================================

Six sessions of one corner take about 80 s on this block, with 0.6 GB each.

4 Agreement
===========

The first table compares route_07's fix.json with sign-off. Shift setup was
not recorded by the stage.

======  ======  ======  ========  ============  ==========
Check   Mode    Corner  Flow ns   Sign-off ns   Diff ps
======  ======  ======  ========  ============  ==========
Setup   func    slow    0.278     0.363         -85
Setup   func    fast    2.736     2.747         -11
Setup   shift   slow    none      4.676
Setup   shift   fast    none      6.809
Hold    func    slow    0.171     0.171         0
Hold    func    fast    0.033     0.033         0
Hold    shift   slow    0.171     0.171         0
Hold    shift   fast    0.033     0.033         0
======  ======  ======  ========  ============  ==========

The second table gives the changed ``judge_slacks`` on route_07's
``final.odb`` with the post-route stage's extraction. The final report of
the changed report.tcl gives the same figures at slow and fast.

======  ======  ======  ========  ============  ==========
Check   Mode    Corner  Flow ns   Sign-off ns   Diff ps
======  ======  ======  ========  ============  ==========
Setup   func    slow    0.363     0.363         0
Setup   func    fast    2.747     2.747         0
Setup   shift   slow    4.676     4.676         0
Setup   shift   fast    6.809     6.809         0
Hold    func    slow    0.171     0.171         0
Hold    func    fast    0.033     0.033         0
Hold    shift   slow    0.171     0.171         0
Hold    shift   fast    0.033     0.033         0
======  ======  ======  ========  ============  ==========

The typical corner agrees to the ps as well (setup 2.012 and 6.040 ns, hold
0.087 ns).

The changed post-route stage was then run once on a copy of route_07's
``9_route.odb``, and the changed ECO stage once on a copy of its
``final.odb`` with ECO 2's edit script, each with 4 threads. Their
databases came out as route_07's (``10_fix.odb`` byte for byte, ECO 2's
``final.def`` line for line), so their records can be held to route_07's
sign-off. The stages' log lines were::

    [INFO FLW-0072] before: setup 0.450 ns, hold 0.012 ns, 8 unbuffered outputs
    [INFO FLW-0073] round 1: setup 0.362 ns, hold 0.019 ns
    [INFO FLW-0073] round 2: setup 0.363 ns, hold 0.033 ns
    [INFO FLW-0080] base: setup 0.363 ns, hold 0.033 ns
    [INFO FLW-0082] routed: setup 0.350 ns, hold 0.033 ns

The table below gives the records of these runs against sign-off.

=============================  =================  =================
Figure                         route_07           This run
=============================  =================  =================
Post-route, setup func slow    0.278 ns           0.363 ns
Post-route, setup func typ     1.976 ns           2.012 ns
ECO base, hold at fast         -0.010 ns          0.033 ns
ECO base, setup at slow        0.396 ns           0.363 ns
ECO 2, hold at fast            -0.010 ns          0.033 ns
Stage time, post-route         1,972 s (8 thr.)   2,856 s (4 thr.)
Stage time, ECO 2              1,656 s (8 thr.)   2,053 s (4 thr.)
=============================  =================  =================

``make slack-agreement`` passed the post-route stage's 12 figures against
route_07's sign-off, and the same script passed ECO 2's eco.json against
ECO 2's sign-off, every figure within 1 ps. It failed route_07's own
fix.json (setup at slow and typical, and the two shift figures missing) and
failed when fix.json was absent. Its self-test accepts sign-off's own
figures with one moved by 24 ps, and rejects them with one moved by 26 ps
or one left out.

5 Not Run
=========

No full flow and no sign-off run were made. ECO 1's stage and the views
were not run with the changed scripts. The final report of the changed
report.tcl was run on route_07's ``final.odb`` at slow and fast. Its
flow-view figures moved with the extraction (insertion 2.623 to 2.743 ns at
slow, derated, which is not the clock check's figure). In its first run at
fast the record held a stray line (``hod_wns_ns``), most likely because
report.tcl was edited while that session was still reading it, since
openroad reads its script as it runs. A second run did not repeat it.
