.. ============================================================================
.. route_05.rst
.. Fifth routed database: idle-power tap buffers and the post-route chain cut
.. ============================================================================

======================================================
Run route_05: Fifth Routed Database of ODEC
======================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8 OPENROAD_THREADS=8`` ran in
a clean clone of commit 1346fae with an empty build folder. The RTL is the
frozen RTL of 6639b7d. The base went through synthesis, the stages, the
views and the own checks in one make. The run did not reach a verdict:

* ECO 2's synthesis failed at its start (``cp: cannot create regular file
  .../1_synth.sdc: File exists``). The flow's synthesis rule names the
  netlist and the SDC as two targets of one recipe, so under ``make -j6``
  it ran twice at once into one folder. The base's and ECO 1's syntheses
  ran twice too and succeeded; the base netlist equals, byte for byte, the
  one that a serial ``make ci`` of the same commit wrote, and ECO 1's
  equals a serial synthesis run by hand afterwards. ECO 2 was then
  synthesized again serially in the same build folder. Commit f8c0c9d runs
  the flow's synthesis at ``-j1``.
* The base's clock check failed on insertion delay (section 4), so the
  post-route stage was changed (commit a3f88ee) and run route_06 was
  started from this run's routed database. The ECO stages of this run were
  stopped at that point, before their sign-off.
* The base's sign-off was stopped by a ``pkill`` aimed at route_06's make,
  whose command line was the same, while it ran the DRC decks. 25 groups had
  passed by then (section 3); gatesim, coverage, mutants, drc, faults,
  goals, levels and record had not finished. No row of this run is in
  runs/signoff.csv.

2 Changes against route_04
==========================

==========================================  ==============================================
Open on route_04                            Change
==========================================  ==============================================
Idle ratio 15.63% (15% allowed); the free   The tree stage makes the last-level tap
``clk`` tree buffers take 2.52 of 5.01 mW   buffers of the free ``clk`` and ``axi_clk``
idle                                        branches ``sg13g2_buf_4`` instead of
                                            ``sg13g2_buf_8`` (98 buffers)
Insertion delay 2.772 ns and skew 0.693 ns  The post-route stage balances on its own
at slow (2.7 and 0.6 allowed)               extraction: root delay chains lose stages
                                            down to the latest sink without a chain, then
                                            early leaf gates and SRAM clock pins get pads
==========================================  ==============================================

3 Stages and results
====================

==================  ===============================================================
Stage               Result
==================  ===============================================================
Synthesis           29,926 cells, as in route_04
Placement           37,312 cells, utilization 46.82%, setup +0.366 ns (func, slow,
                    placement parasitics)
Clock tree          1,872 leaf gates (1,547 clones, 95 balance gates), 62 H-tree
                    taps, 98 tap buffers to ``sg13g2_buf_4``, 9 early pins padded
Global route        no overflow; 184 clock pins padded with 227 cells against a
                    latest sink of 2.941 ns (derated); setup in func +0.113 ns after
                    repair; 199 hold buffers
Detailed route      0 violations, 28 min
Post-route          ``chains cut to 2.679 ns``; free ``clk`` chain 2 stages off
                    (0.316 ns), ``axi_clk`` chain 1 stage off (0.192 ns); 65 clock
                    pins padded; one repair round: setup from 0.450 to 0.278 ns at
                    slow, hold from 0.013 to 0.019 ns at fast, 131 buffers, 8
                    diodes, 0 antenna nets, 0 router markers
==================  ===============================================================

The own checks of the base gave:

==========================  ===========================================
Check                       Result
==========================  ===========================================
clock check                 FAIL: insertion 2.715 ns at slow (2.7
                            allowed); skew 0.533 ns at slow, 0.344 ns
                            typical, 0.235 ns fast; insertion 1.733 ns
                            typical, 1.171 ns fast
idle power                  PASS: 14.87% of the workload (15% allowed),
                            4.790 of 32.220 mW at typical
scan shift, four-state      pass
==========================  ===========================================

The groups of ``signoff`` that finished before the stop all passed: lock,
design, size, structure, placement, equiv, crossings, bench (16 of 16),
antenna, grid, electrical, parasitics, corners, slack (39 of 39), routing,
exceptions, constrained, clocks, sdc, macros, lvs, power, ir (0.14% on VDD),
with frozen and rebuilt not applicable. The workload power in its power
group was 33.64 mW at typical, summed from the group's instance table.

The idle split of the own check (typical corner, extracted) gives:

==============================  ==========  ==========
Group                           route_04    route_05
==============================  ==========  ==========
Free ``clk`` tree buffers       2.524 mW    2.408 mW
``axi_clk`` tree                0.528 mW    0.423 mW
Idle, standard cells            5.01 mW     4.790 mW
Idle ratio                      15.63%      14.87%
==============================  ==========  ==========

4 Cause of the insertion miss
=============================

The 21 sinks over 2.7 ns are the registers of three leaf gates of layer A's
input buffer, at the top edge of the core. The clock check lists the
latest as ``u_input.g_layer[0].u_buffer.entry[62]_reg/CLK`` at 2.715 ns,
and the next ones, the TMCC frame word registers, at 2.666 ns. The free
branch's mean is 2.349 ns. All of them hang from one tap buffer,
``clkbuf_3_6__f_clk_free_htree_0111_net``, one of the 98 made
``sg13g2_buf_4``, which drives five leaf gates up to about 390 um away.
The post-route stage predicted a latest sink of 2.775 ns with the late
derate (about 2.64 ns without it) after cutting both stages of the free
chain, and had no stage left to cut. The prediction took each removed
stage as worth its own measured delay, which does not hold when the stage
before it then drives the longer net, and the extraction after the round
gave 70 ps more.

The change for the next run (route_06): after each repair round, the stage
reads the clock arrivals on the round's extraction again, and a tap buffer
of ``sg13g2_buf_4`` above a sink later than 2.75 ns with the derate gets
``sg13g2_buf_8`` back, followed by a hold repair. Read on this run's final
database with its slow SPEF, that rule picks this one tap buffer (latest
sink 2.851 ns with the derate).
