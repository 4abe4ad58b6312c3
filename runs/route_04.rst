.. ============================================================================
.. route_04.rst
.. Fourth routed database, closure of route_03's misses
.. ============================================================================

============================================
Run route_04: Fourth Routed Database of ODEC
============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8 OPENROAD_THREADS=8`` ran
once, uninterrupted, in a clean clone of commit 99dfb3d with an empty build
folder, from synthesis through the routed database, the views, ``signoff``
and the own checks. The RTL is the frozen RTL of 6639b7d. Synthesis no
longer writes source locations into the netlist, so the stages no longer
depend on the folder of the checkout.

2 Changes against route_03
==========================

Each change answers one miss of route_03.

=====================================  ================================================
Miss on route_03                       Change
=====================================  ================================================
Setup -0.061 ns at slow, enable paths  Estimates carry sign-off's capacitance factor
into cloned leaf gates                 of 1.12 at slow, which they lacked. The global
                                       route stage repairs setup with 0.1 ns of margin.
                                       Setup is repaired in mode func and hold in modes
                                       func and shift at every stage, the views that
                                       sign-off times
Slew 0.614 ns at an SRAM address pin   Every SRAM input driven by logic gets its own
(0.595 allowed)                        ``sg13g2_buf_2`` beside the pin (549 pins)
Skew 0.613 ns at slow                  After global routing, leaf gates and SRAM clock
                                       pins more than 0.58 ns below the latest sink get
                                       pad stages (14 pins, 18 cells)
Idle power 16.84%                      Balance gates group their registers over 150 um
                                       instead of 60 um (95 balance gates, 153 before)
Mutants 25 of 30                       Bench run ``gating``: pass start from an idle
                                       context, and decoding with ``test_mode`` high
                                       and ``scan_en`` low
Post-route repair on stale wires       Up to three repair rounds, each on the
                                       extraction of the wires that the round before
                                       routed
=====================================  ================================================

3 Stages
========

The stage records give the figures below.

==================  ===============================================================
Stage               Result
==================  ===============================================================
Synthesis           29,926 cells, as in route_03
Placement           37,312 cells, utilization 46.82%, setup +0.366 ns (func, slow,
                    placement parasitics)
Clock tree          1,872 leaf gates (1,547 clones, 95 balance gates), 62 H-tree
                    taps, 9 early pins padded
Global route        no overflow; setup in func from -0.650 to +0.103 ns; 14 clock
                    pins padded
Detailed route      0 violations, 39 min
Post-route          setup +0.354 ns at slow before and after; hold from -0.071 to
                    +0.029 ns at fast in one round (435 buffers, 8 diodes, 874 nets
                    rerouted); no antenna net, no router marker
==================  ===============================================================

Setup needed no post-route repair: the worst enable path into a cloned leaf
gate, which lost 0.35 ns between global and detailed routing on route_03,
kept 0.35 ns of slack here.

4 Results
=========

``signoff`` gave the verdict SIGNOFF FAIL with 28 groups passed. Its two
failed groups, slack and electrical, failed only because the clone still
listed route_03's setup and slew misses in ``signoff/pending``, which
sign-off rejects once nothing fails under them::

    fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row
      odec:electrical:slew/func/slow_1p08V_125C: remove the row
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
      odec:slack:setup/func/slow_1p08V_125C: remove the row

The rows were removed (commit bbf43a7), and ``signoff run --only
slack,electrical`` on the same database then gave the result in section 5.
The groups and the own checks are listed below.

==========================  ===========================================
Group or check              Result
==========================  ===========================================
lock, design, size, bench   pass (bench 16 of 16, throughput 60.95 Mbit/s)
structure, placement        pass
equiv, rtl, crossings       pass
gatesim, coverage           pass (24 of 24 runs)
mutants                     pass, 27 of 30, 19 of 20 in control
corners, parasitics         pass
slack                       every check met (table below); failed on the
                            stale pending row only
electrical                  every check met; failed on the stale pending
                            rows only
clocks, sdc, exceptions     pass
routing, antenna, macros    pass
grid, ir, power             pass, workload 33.49 mW
lvs, drc                    pass (DRC 5,092 s)
faults, goals               pass (die area 3,236,636 um2)
record                      19 figures written to runs/signoff.csv
clock check                 FAIL: insertion 2.772 ns and skew 0.693 ns at
                            slow; typical 0.392 ns, fast 0.264 ns
idle power                  FAIL: 15.63% of the workload (15% allowed)
scan shift, four-state      pass
layout check                pass (665 items)
==========================  ===========================================

The flow's last slack agrees with sign-off's in every mode and corner that
both time. The flow figures are those of the post-route stage
(``reports/fix.json``), on its own extraction, after its last round.

=================  =============  =============  =============
Check              Corner         Flow (ns)      Sign-off (ns)
=================  =============  =============  =============
Setup, func        slow           0.354          0.373
Setup, func        typical        1.976          1.993
Setup, func        fast           2.707          2.711
Hold, func         slow           0.144          0.144
Hold, func         typical        0.087          0.087
Hold, func         fast           0.029          0.029
Hold, shift        slow           0.144          0.144
Hold, shift        typical        0.087          0.087
Hold, shift        fast           0.029          0.029
Setup, shift       slow           not timed      5.633
=================  =============  =============  =============

The flow does not time setup in shift, whose period is 40 ns.

The idle split of the own check (typical corner, extracted) shows where the
idle power goes.

==============================  ==========  ==========
Group                           route_03    route_04
==============================  ==========  ==========
Free ``clk`` tree buffers       2.723 mW    2.524 mW
Balance gates and their leaves  0.770 mW    0.570 mW
Leaf gates on free clocks       0.598 mW    0.585 mW
Always-clocked registers        0.718 mW    0.717 mW
``axi_clk`` tree                0.550 mW    0.528 mW
Idle ratio                      16.84%      15.63%
==============================  ==========  ==========

The routed clock has its latest sinks in the input buffer of layer A, on the
free branch, at 2.772 ns. That branch ends 0.12 ns later than on route_03,
with the same structure, because its H-tree and tap wires came out longer.
The global-route estimate put the latest sink at 2.809 ns, within 1.5% of
the extraction, but the window it padded to left the RS branch's earliest
registers at 2.079 ns.

5 Pending rows and open items
=============================

``signoff run signoff/odec.toml --only slack,electrical`` in the same clone,
updated to commit 0b69ece, on the same database::

    PASS  electrical   19 of 19 items passed, 126 s
    PASS  slack        39 of 39 items passed, 127 s
    SIGNOFF PARTIAL odec (not signed off): 2 passed; not run: lock, design, ...

Every sign-off group of the base therefore passes on route_04. The clock
insertion delay and skew at slow and the idle ratio of the own checks stay
open, each with its row in ``signoff/pending``. A balance on the routed
extraction was tried on this database afterwards (clock_01).
