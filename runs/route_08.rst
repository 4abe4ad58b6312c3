.. ============================================================================
.. route_08.rst
.. Eighth routed database: the first full build of the power clock tree
.. ============================================================================

=========================================================
Run route_08: First Full Build of the Power Clock Tree
=========================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14``
ran once, without a stop, in a fresh clone of commit 0f1ed77 whose build
folder was a link to a new, empty folder. Against release 1.0 (756c638,
run route_07) the tree differs in the clock-tree stage (power_01, commit
caee2ca), in the post-route and ECO stages, which now judge slack one mode
and corner a session (slack_01), in both ECO patches and the ECO engine
(eco_02), and in the own checks (power split, floorplan check in ``make
checks``, flow slack against sign-off). The RTL and the bench are those of
release 1.0. The make started at 01:46 UTC and ended at 04:22 UTC
(2 h 36 min, exit status 2, from the base's sign-off), on 15 cores.

2 Stages
========

==================  ================  =================================================
Stage               Time              Result
==================  ================  =================================================
Synthesis           about 1 min       29,926 cells, as release 1.0
Global placement    276 s
Detailed placement  74 s              floorplan check passes (38,669 items)
Clock tree          160 s             617 leaf gates (332 clones, 55 balance gates),
                                      617 drive, 1,872 leaf and 224 cluster buffers;
                                      latest gate 2.153 ns on the placement
Global route        504 s             no overflow; 136 clock pins padded with 235
                                      cells, latest sink 2.870 ns derated
Detailed route      947 s             0 violations
Post-route repair   1,152 s           2 rounds, 205 buffers, 4 diodes; setup 0.539 to
                                      0.493 ns, hold -0.155 to 0.035 ns; free clk
                                      chain cut by its one stage, 85 pins padded
ECO 1 stage         2,155 s           90 cells added (6 diodes), 1 moved, 26 removed
ECO 2 stage         1,530 s           29 cells added, 0 moved, 10 removed
==================  ================  =================================================

The post-route stage's own lines::

    [INFO FLW-0077] chains cut to 2.620 ns, the latest sink without a chain or the target
    [INFO FLW-0074] chain clk_free_delay_0_0: latest 2.917 ns, 1 stages off, 0.192 ns
    [INFO FLW-0075] clock on extraction: latest 2.725 ns after 1 stages off, 85 pins to pad
    [INFO FLW-0072] before: setup 0.539 ns, hold -0.155 ns, 8 unbuffered outputs
    [INFO FLW-0073] round 1: setup 0.497 ns, hold 0.036 ns
    [INFO FLW-0078] round 1: latest clock sink 2.818 ns, 1 tap buffers to sg13g2_buf_8
    [INFO FLW-0073] round 2: setup 0.493 ns, hold 0.035 ns
    [INFO FLW-0078] round 2: latest clock sink 2.722 ns, 0 tap buffers to sg13g2_buf_8

3 Results
=========

The figures of the three revisions, with release 1.0's base beside them,
are given in the table below. Power, idle ratio and clock figures come from
the own checks on the extracted parasitics of each revision's views, the
rest from ``signoff``.

================================  ============  ============  ============  ============
Figure                            1.0 base      Base          ECO 1         ECO 2
================================  ============  ============  ============  ============
Verdict                           PASS          FAIL          PASS          PASS
Workload power (sign-off)         33.65 mW      26.39 mW      26.42 mW      26.39 mW
Workload cells (own check)        32.230 mW     24.768 mW     24.804 mW     24.769 mW
Clock network, workload           18.410 mW     11.331 mW     11.337 mW     11.331 mW
Idle cells                        4.796 mW      3.246 mW      3.261 mW      3.248 mW
Idle ratio                        14.88%        13.11%        13.15%        13.11%
Insertion, slow                   2.612 ns      2.593 ns      2.607 ns      2.585 ns
Skew, slow                        0.430 ns      0.496 ns      0.510 ns      0.487 ns
Setup, func, slow (sign-off)      0.363 ns      0.493 ns      0.306 ns      0.487 ns
Hold, fast (sign-off)             0.033 ns      0.035 ns      0.037 ns      0.039 ns
Cells added / moved (sign-off)                                84 / 1        28 / 0
================================  ============  ============  ============  ============

The verdicts were::

    SIGNOFF FAIL odec (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS odec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS odec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The base's failed item is in the electrical check at slow in mode shift::

    load_slew23767/X                      300.000000  309.037964   -9.037964 (VIOLATED)

Sign-off counts 84 cells added and 1 moved for ECO 1 (at most 150 and
300), 28 and 0 for ECO 2. Every own check of the make passed on all three
revisions: clock check, idle power, power split (base), scan shift,
four-state check, floorplan check (38,669 items) and layout check. The flow
slack of each ECO stage agreed with its sign-off to the ps on all 12
figures (``SLACK AGREEMENT PASS``). The base's agreement target waits on its
sign-off, so make left it out; run afterwards with the same command on this
run's ``fix.json`` and report, it passed, 12 figures equal to the ps.
--record wrote runs/signoff.csv from this run.

4 Paths
=======

The worst three setup paths at slow in mode func and the worst hold path
at fast, from sign-off's reports of the base. The stages named are the
largest increments on the launch clock and data path.

::

    setup 0.493 ns  ts_ready (port) -> _47156_ (enable of a leaf clock
                    gate in the east band)
                    largest: place17341 (buf_1) 0.617, _44636_ (a21oi_1)
                    0.598, _44638_ (a21oi_1) 0.558
    setup 0.548 ns  u_dint_bank0.u_macro -> u_dint_bank0.rdata[24]_reg
                    largest: the SRAM's A_DOUT[24] 6.774, gclk_dint_htree_
                    (buf_16) 0.362
    setup 0.557 ns  u_trellis.u_acs_array.select_copy[1]_reg ->
                    u_trellis.u_acs_array.g_bank[0].g_state[62].metric[6]_reg
                    largest: place16791 (buf_1) 0.813, _33367_ (xnor2_1)
                    0.589, select_copy[1]_reg clock to Q 0.575
    hold  0.035 ns  u_outer.u_cw_control.queue_layer[8]_reg ->
                    u_ctx_b.u_traceback.pass_block[1]_reg
                    largest: queue_layer[8]_reg clock to Q 0.137,
                    wire21645 (buf_8) 0.118, gclk_rs_htree_ (buf_16) 0.116

5 Power
=======

runs/power_split_route_08.txt holds the base's power by group (make
power-split). Against route_07, the clock network takes 11.33 mW of the
workload in place of 18.41 mW: the ACS branch 3.27 mW (4.90), each context
1.42 to 1.72 mW (2.63 to 2.79), the free clk branch 2.62 mW (3.83). In the
idle window the free clk branch's tree takes 2.20 of the 3.25 mW, and the
134 registers without a gate 0.72 mW.

6 Findings
==========

The base failed sign-off's electrical check on one item: the output of
``load_slew23767`` (``sg13g2_buf_1``, a buffer of the repair in the
``scan_en`` tree) loads 309 fF against its 300 fF limit at slow in mode
shift. The post-route stage's last round rerouted that net, and no round
followed because its slack and antennas were met; the stage never counted
slew, load or fanout misses. The stage now counts them on each round's
extraction, in the flow view with every corner loaded, and runs another
round while any remain (the commit that adds this record). Run on a copy of this run's
9_route.odb, the changed stage counted 2 misses before repair, 10 after
the first round (the buffers that round added for two fanout misses got
long routes), 1 after the second (the load that sign-off failed) and none
after a third round, which the old stage did not run. Setup stayed 0.493
ns and hold 0.035 ns, with 206 buffers added in place of 205. On that
database, after the final stage, ``signoff run signoff/odec.toml --only
electrical`` gave ``PASS electrical 19 of 19 items passed``, and ``--only
timing`` passed all eight checks of the timing group (slack 39 of 39,
setup 0.493 ns at slow, hold 0.035 ns at fast, skew 0.495 ns). No other
sign-off group was run on it.
``sta::max_fanout_violation_count`` crashed OpenSTA (signal 11 in
``CheckFanouts::check``) on that database, so the count reads
``report_check_types -violators``.

The latest sinks of all three revisions are the TMCC capture registers
``u_input.u_tmcc.frame_word`` behind one clone gate on the free clk branch,
2.593 ns on the base. The late change 1 made them 15 ps later (2.607 ns),
over the insertion target of 2.6 ns, and its skew 0.510 ns is over the
0.5 ns target; both are within the specification's 2.7 and 0.6 ns. On the
base's slow extraction, without derates, their clock passes a fanout split
buffer (``clock_split_3``, 0.325 ns) below a tap of the free clk branch
that drives more than eight cluster buffers, and the free branch's top
H-tree buffer, an ``sg13g2_buf_8``, takes 0.475 ns from the root.

7 Not run
=========

The footprint check was added after this run's commit. It was run after
the make on this run's views and routed DEFs of all three revisions:
outline 7 of 7, pins 199 of 199 and macros 9 of 9 equal to release 1.0's
on each (``FOOTPRINT PASS against release 1.0``), utilization of the
routed core 50.0% without fill cells.
No ``signoff run --release`` was made on this run.
