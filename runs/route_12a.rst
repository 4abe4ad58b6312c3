.. ============================================================================
.. route_12a.rst
.. First layout of the repaired decoder, stopped in post-route
.. ============================================================================

=====================================================
Run route_12a: Repaired Decoder, Post-Route Failure
=====================================================

1 Run
=====

``make -k -j6 views NUM_CORES=14 OPENROAD_THREADS=14`` ran in a fresh clone
of commit 489d3a6 (descrambler alignment and RS rule) with an empty build
folder, from 02:31 UTC. It was started before the testbench and model
followed the repair, because the layout depends on the RTL and the flow
alone. It stopped in the post-route stage at about 04:17 UTC.

================  =========  =====================================================
Stage             Time       Result
================  =========  =====================================================
Global placement  397 s
Detailed place    100 s
Clock tree        226 s
Global route      798 s      no overflow; func setup after repair 0.103 ns
Detailed route    1,328 s    0 violations
Post-route        3,077 s    FLW 71, exit 1
================  =========  =====================================================

2 Failure
=========

The post-route stage's rounds, from its log::

    [INFO FLW-0072] before: setup 0.269 ns, hold -0.103 ns, 8 unbuffered outputs, 2 slew, load or fanout misses
    [INFO FLW-0073] round 1: setup 0.319 ns, hold -0.002 ns, 2 slew, load or fanout misses
    [INFO FLW-0073] round 2: setup 0.063 ns, hold 0.038 ns, 2 slew, load or fanout misses
    [INFO FLW-0073] round 3: setup -0.124 ns, hold 0.038 ns, 1 slew, load or fanout misses
    [ERROR FLW-0071] setup at slow fell from 0.269 to -0.124 ns

The worst setup path of rounds 2 and 3 runs from
``u_input.u_tmcc.layer_restart[2]_reg`` to
``u_trellis.u_best_state.select_copy[15]_reg``. On the stage's database,
with its slow extraction read in a session of its own (func, slow)::

    place19979/X  (sg13g2_buf_4)   fanout 2   0.046 pF   0.203 ns
    fanout23897/X (sg13g2_buf_1)   fanout 2   0.047 pF   0.334 ns
    fanout24073/X (sg13g2_buf_1)   fanout 2   0.053 pF   0.430 ns
    fanout24079/X (sg13g2_buf_1)   fanout 10  0.300 pF   slew 1.885 ns  1.502 ns
    slack -0.124 ns

    max fanout
    fanout24079/X                             8     10     -2 (VIOLATED)

The ten pins behind ``fanout24079`` are seven cell inputs and three
antenna diodes (``sg13g2_antennanp``). Each round's ``repair_design``
found one fanout miss and put one new ``sg13g2_buf_1`` in front of the net,
diodes included, so the miss moved to the new buffer and never cleared,
while the chain grew by one weak buffer each round. The resizer counts the
fanout without the diodes, and the timer with them. Each new buffer's input
net also took a diode of its own.

3 Fix
=====

The post-route stage changed in two commits:

- 7b5a777: on a fanout miss whose net has antenna diodes among its loads,
  the farther half of the real loads moved to a new ``sg13g2_buf_4``
  placed at their centre, ahead of ``repair_design``; setup is repaired in
  a round while it is under 0.2 ns (before, only below zero), and the
  rounds go on while it is. On this run's ``10_fix.odb`` the split cleared
  the miss of ``net24077`` (4 of 7 loads moved, 3 diodes stay).
- aab8228: a first restart on 7b5a777 was stopped within its first round,
  because its log showed ``net18161: 4 of 8 loads to fanout_split_1, 6
  diodes stay``, which leaves 11 pins against 8. A net now keeps its
  diodes and its nearest real loads up to the limit, counting one pin for
  each new buffer, and hands the rest to buffers of at most the limit each.
  The miss line of ``place19979/X`` (fanout 9) prints no slack figure and
  was not read by 7b5a777. Tried on this run's ``9_route.odb`` with its slow
  extraction: ``net18161: 7 of 8 loads``, ``net19977: 2 of 7 loads`` moved,
  fanout misses 2 to 0.

The next run, route_12, restarted from this run's routed database: the
synthesis, floorplan to routing stages had the same inputs by content.

4 Not run
=========

The views, the late changes, sign-off and the own checks.
