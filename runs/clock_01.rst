.. ============================================================================
.. clock_01.rst
.. Clock balance on the extraction, tried on route_04's routed database
.. ============================================================================

=====================================================
Run clock_01: Post-Route Clock Balance on route_04
=====================================================

1 Run
=====

route_04 missed the clock targets at the slow corner (insertion 2.772 ns,
skew 0.693 ns). The post-route stage (``flow/stages/fix.tcl``) was extended
with a clock balance on its own extraction, and the extended stage ran once
on route_04's ``9_route.odb``, in a scratch folder of the main checkout,
with 8 threads. Its database was extracted again with the stage's own
extraction and judged by the clock check's tree script at the slow corner
alone. No sign-off, views, typical or fast clock figures, idle power or late
change were run on it, so route_04 stays the base of this release.

2 Change
========

The stage measures every register and macro clock pin at the slow corner on
the routed extraction, before its repair rounds:

* a branch whose latest sink is later than the insertion target loses
  stages off the end of its root delay chain, each worth its measured delay;
* then every leaf gate or macro clock pin whose earliest sink lies more than
  the window below the new latest sink gets ``sg13g2_buf_2`` pad stages;
* the first repair round makes those edits after its cell snapshot, so the
  changed clock nets are routed again with the repair's cells, and the later
  rounds repair hold and setup on the new extraction.

The arrivals carry the constraints' late derate of 5%, so the target of
2.62 ns and the window of 0.52 ns stand for about 2.50 and 0.50 ns of the
clock check. The stage's log gave::

    [INFO FLW-0074] chain clk_free_delay_0_0: latest 2.910 ns, 2 stages off, 0.330 ns
    [INFO FLW-0074] chain axi_clk_delay_0_0: latest 2.785 ns, 1 stages off, 0.188 ns
    [INFO FLW-0075] clock on extraction: latest 2.812 ns after 3 stages off, 209 pins to pad
    [INFO FLW-0073] round 1: setup 0.350 ns, hold -0.001 ns
    [INFO FLW-0073] round 2: setup 0.347 ns, hold 0.020 ns

3 Results
=========

The figures of route_04's own post-route stage and of this trial are given
below, both on the stage's extraction at the slow corner (clock figures
without derate, as the clock check reads them).

=============================  ==============  ==============
Figure                         route_04        clock_01
=============================  ==============  ==============
Insertion delay, latest sink   2.772 ns        2.681 ns
Skew over both clocks          0.693 ns        0.532 ns
Setup, func, slow              0.354 ns        0.347 ns
Hold, fast                     0.029 ns        0.020 ns
Buffers added by the stage     435             911
Repair rounds                  1               2
=============================  ==============  ==============

Both clock targets are met at the slow corner, with 19 ps left on insertion
delay and 68 ps on skew. The latest sinks are now ACS metric registers and
the earliest ones ACS registers of bank 1. The stage added twice the hold
buffers of route_04, because the free branch now clocks 0.31 ns earlier
than before against the gated branches.

4 Open
======

The trial has no sign-off, and its idle power, typical and fast clock
figures are unmeasured. The 209 pads include leaf gates of the free branch,
which run while idle. The next full run of ``make signoff`` carries the
change from synthesis on, and the late changes then start from its base.
