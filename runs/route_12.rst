.. ============================================================================
.. route_12.rst
.. Sign-off of the repaired decoder
.. ============================================================================

==========================================
Run route_12: Repaired Decoder Sign-Off
==========================================

1 Run
=====

The RTL of this run carries the descrambler's ARIB STD-B31 frame
alignment and the RS rule for a locator below its register length (commit
489d3a6). ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14
OPENROAD_THREADS=14`` ran at commit aab8228 from 04:34 UTC, in the clone and
build folder of run route_12a. The synthesis and the stages from the
floorplan to detailed routing had the same inputs by content as route_12a's
(commit 489d3a6), so make restarted at the post-route stage, whose script
had changed. Everything after it ran in this make: post-route, views, both
late changes, sign-off and the own checks of all three revisions. The make
ended at 07:03 UTC with exit status 2, from the two own-check failures of
section 4.

================  =========  =====================================================
Stage             Time       Result
================  =========  =====================================================
Global placement  397 s      route_12a
Detailed place    100 s      route_12a
Clock tree        226 s      route_12a
Global route      798 s      route_12a, no overflow
Detailed route    1,328 s    route_12a, 0 violations
Post-route        1,858 s    before: setup 0.269 ns, hold -0.103 ns, 2 fanout
                             misses; round 1: 0.337 / -0.000 ns, none; round 2:
                             0.337 / 0.041 ns, none
ECO 1 stage       2,273 s    routed -0.066 ns; round 1 0.347 ns; 84 added,
                             9 moved, 26 removed
ECO 2 stage       2,545 s    routed 0.337 ns; 29 added, 0 moved, 11 removed
================  =========  =====================================================

The post-route stage split the two fanout misses of 9_route.odb before its
first round::

    [INFO FLW-0095] net18161: 7 of 8 loads to new buffers, 1 and 6 diodes stay
    [INFO FLW-0095] net19977: 2 of 7 loads to new buffers, 5 and 2 diodes stay

2 Results
=========

Sign-off figures from each revision's report; clock figures from the own
clock check at slow without derates; the idle ratio from the own
idle-power check at typical. Release 1.1's base (route_11) is beside them.

================================  ==========  ==========  ==========  ==========
Figure                            1.1 base    Base        ECO 1       ECO 2
================================  ==========  ==========  ==========  ==========
Verdict                           PASS        PASS        PASS        PASS
Workload power (sign-off)         25.80 mW    26.58 mW    26.62 mW    26.58 mW
Clock power (sign-off)            10.42 mW    10.96 mW    10.97 mW    10.96 mW
Idle cells / workload cells       3.201 /     3.347 /     3.365 /     3.352 /
                                  24.172 mW   24.702 mW   24.740 mW   24.707 mW
Idle ratio                        13.24%      13.55%      13.60%      13.57%
Insertion, slow                   2.400 ns    2.430 ns    2.432 ns    2.429 ns
Skew, slow                        0.428 ns    0.492 ns    0.480 ns    0.490 ns
Setup, func, slow                 0.483 ns    0.337 ns    0.347 ns    0.337 ns
Setup, shift, slow                4.506 ns    4.817 ns    4.190 ns    4.817 ns
Hold, worst corner                0.050 ns    0.041 ns    0.043 ns    0.040 ns
Static drop, VDD                  0.13%       0.13%       0.13%       0.13%
Cells after synthesis             29,926      30,170      30,111      30,054
Cells added / moved (sign-off)                            84 / 9      24 / 0
================================  ==========  ==========  ==========  ==========

The base's verdict::

    SIGNOFF PASS odec: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS odec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS odec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The base's other groups: decoded throughput 60.95 Mbit/s, coverage 99.77%
of lines and 99.32% of branches, mutants 27 of 30 and 19 of 20 in control
(survivors 4, 14, 19 and control 98, as in route_11), DRC 0 on 862 rules,
LVS clean, die 2,196.96 x 1,474.20 um. ECO 1's bench now also catches
mutant 13, which route_11's left (27 of 30 on each revision). The faults check caught all six
faults, the two new ones on the runs that were written for them::

    descramble_sync_on_frame_slot   caught by test=workload: ts_error 1 for 0, byte 0 b6 for 47
    rs_locator_below_length         caught by test=rs,seed=7: layer 1 packet 6, ts_error 0 for 1, byte 9 37 for de

The flow slack of the post-route stage equalled sign-off's on all 12
figures (``SLACK AGREEMENT PASS``, every difference +0 ps), and each ECO stage's on its 12. Scan
shift, four-state reset, clock, idle-power, power-split and layout checks
passed on all three. --record wrote runs/signoff.csv.

3 Paths
=======

Worst setup paths at slow in func and the worst hold path at fast, from
the base's sign-off reports::

    setup 0.337  u_ctx_c.u_traceback.read_count[4]_reg -> u_ctx_c.u_traceback.block_free_reg
                 _45272_ (inv_2) 1.193, place17148 (buf_1) 1.151, _45271_ (nand2_2) 1.030
    setup 0.462  ts_ready (port) -> u_clock_ctrl.rs_enable_reg
                 _24020_ (nor4_1) 1.209, place18681 (buf_2) 0.535
    setup 0.604  u_dint_bank1.u_macro -> u_dint_bank1.rdata[27]_reg
                 A_DOUT[27] 6.739
    hold  0.041  u_input.u_tmcc.frame_word[5]_reg -> u_ctx_a.channel_bits[48]_reg

The layout picture is runs/route_12.png.

4 Own checks that failed
========================

Footprint. ``FOOTPRINT FAIL against release 1.0`` on all three::

    outline      5 of 7 equal
    pins         151 of 199 equal
    macros       8 of 9 equal
    FAIL macros: macro u_cw_buf.u_macro is RM_IHPSG13_2P_256x32_c2_bm_bist at 1408.8 11.34 FS,
                 release has RM_IHPSG13_2P_256x32_c2_bm_bist at 1407.84 11.34 FS

The floorplan stage derived the core from the netlist, and the repaired
RTL's netlist (30,170 cells against 29,926) gave a core three sites wider
(2,176.80 against 2,175.36 um). The east-edge pins moved by 1.44 um, the
north-edge pins by up to 2.4 um and the codeword buffer by 0.96 um.
Commit 9cc45da fixes the outline at release 1.0's. ``make ci`` on a3bf2ef
placed it at 46.89% utilization and the floorplan check passed (38,943
items); it has not been routed or signed off.

Floorplan check. ``FAIL scan chains: chain 2 from scan_in[2] ends at no
port after 779 flops`` on the placed database (39,092 items passed). The
last flop of chain 2 also drives an SRAM input buffer, which the check
followed instead of ``scan_out_buffer_2``. The chain itself was right:
the scan-shift check passed on the final netlist. Commit a3bf2ef mends the
check, and run again on this run's 6_placed.def it passed (39,093 items).

5 Against release 1.1's targets
===============================

Setup (0.2 ns), hold (20 ps), power (32.0 mW), insertion (2.6 ns), skew
(0.5 ns), the late-change bounds and slack agreement hold on all three.
The idle ratio is 13.55% against 13.5% on the base (13.60% and 13.57% on ECO 1 and ECO 2). The
specification's 15% holds. The idle cell power rose by 0.15 mW and the
workload cell power by 0.53 mW against route_11. The cause was not
studied. The footprint does not hold (section 4).

6 Not run
=========

No release run. The fixed outline of 9cc45da has not been run past
placement.
