.. ============================================================================
.. route_03.rst
.. Third routed database, rebuilt clock tree, full sign-off
.. ============================================================================

===========================================
Run route_03: Third Routed Database of ODEC
===========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 504d4ab
(RTL frozen at 6639b7d) with an empty build folder, from synthesis to the
routed database. A first sign-off run on that database showed three misses
that only the routed block has (section 3), so the post-route stage was
extended, and the same clone, updated to commit 8d80b49, reran ``make
signoff SIGNOFF_ARGS=--record`` from the post-route stage on. Only that
stage and the ones after it ran again, because the stamps of the earlier
stages did not change. The figures below come from that second run.

2 Clock tree
============

route_02 missed the skew target by 0.95 ns, because leaf gates with up to
299 registers got subtrees of different depth, and the tree builder left
leaf wires of up to 600 um on branches that cross the core. The clock-tree
stage now builds the tree from the gates outward:

* every register sits behind one clock gate and one leaf buffer, with at
  most seven registers within 60 um on a leaf; leaf gates are cloned for each
  leaf (1,505 clones) and free registers get balance gates with their
  enable tied high (153);
* each of the eight branches gets a four-level H-tree from the core centre,
  and the tree builder joins only the gates of each tap's region (61 taps);
* branches that arrive early get buffer stages at their root, and five
  early clock pins get pad stages.

A gate drives exactly one leaf buffer, because the delay of
``sg13g2_slgcp_1`` doubles from one load to seven. The own clock check gave
these figures on the clock-tree database, with placement parasitics:

=============================  ==============  ==============
Figure, slow corner            route_02        route_03
=============================  ==============  ==============
Insertion delay, latest sink   2.97 ns         2.42 ns
Skew over both clocks          1.55 ns         0.50 ns
Skew, typical / fast           1.13 / 0.93 ns  0.34 / 0.25 ns
=============================  ==============  ==============

A variant with gates of up to 49 registers, each followed by a buffer that
drives up to seven leaves, used 1,130 fewer gates but gave 0.70 ns of skew,
because that buffer's load varies from one leaf to seven.

3 Post-route stage
==================

Sign-off on the database of 504d4ab failed on three items: setup at the slow
corner (-0.326 ns on 36 enable paths into cloned leaf gates, whose clock pins
see the clock 0.3 ns before the registers), one SRAM address pin at 0.614 ns
of slew (0.595 allowed) and eight output ports driven straight from flops.
The post-route stage now judges setup with ``scan_en`` and ``test_mode`` held
at 0, buffers the outputs, repairs slew and setup, and repairs hold in the
same metal and cell round. Its record (``reports/fix.json``) follows.

===========================  ===============  ===============
Figure                       Before           After
===========================  ===============  ===============
Setup, slow (func)           -0.326 ns        -0.061 ns
Hold, slow / typ / fast      -0.098 / +0.031  +0.079 / +0.065
                             / -0.017 ns      / +0.031 ns
Cells added                                   80 buffers, 11 diodes
Nets rerouted                                 170, in 3 rounds
Antenna nets, router markers 0, 0             0, 0
===========================  ===============  ===============

The setup repair sizes cells on nets whose new wires it cannot see, so the
slow corner still misses by 0.061 ns after rerouting. A second round on the
new extraction was not run.

4 Results
=========

``signoff`` on the database of 8d80b49 gave the groups below, with the
verdict SIGNOFF FAIL (27 passed, slack and electrical failed, mutants open). The own checks
ran on the same database, with the SPEFs of ``make views``.

==========================  ===========================================
Group or check              Result
==========================  ===========================================
lock, design, size, bench   pass (bench 16 of 16, throughput 60.95 Mbit/s)
structure, placement        pass
equiv, rtl, crossings       pass
gatesim, coverage           pass (24 of 24 runs)
corners, parasitics         pass
slack                       setup -0.061 ns at slow, 2 endpoints; hold met
electrical                  one SRAM address pin at 0.614 ns of slew
                            (0.595 allowed); port buffers pass
clocks, sdc, exceptions     pass
routing, antenna, macros    pass
grid, ir, power             pass, IR drop 0.11%
lvs                         pass
mutants                     25 of 30 (26 needed), 19 of 20 in control
drc, faults, goals         pass (die area 3,236,636 um2)
record                      19 figures written to runs/signoff.csv
clock check                 skew 0.613 ns at slow, 0.416 ns typical,
                            0.319 ns fast; insertion 2.652 ns
idle power                  16.84% of the workload (15% allowed)
scan shift, four-state      pass
layout check                pass
==========================  ===========================================

Sign-off notes that the DRC treats the SRAMs as black boxes and did not
check density. The own checks were run from the main checkout with the
scripts of 8d80b49 on this database.

The routed clock tree has 0.11 ns more skew at slow than the placed one,
mostly because the RS branch now arrives 0.1 ns after the context branches
and the SRAM clock pins stay 0.3 ns ahead. The idle ratio fell from 23.5% to
16.8%, but the free ``clk`` branch still runs its H-tree, tap trees and about
250 gate clock pins while idle.

5 Open
======

Setup at slow (-0.061 ns), the slew of one SRAM address pin, the skew at
slow (13 ps over), the idle ratio and one mutant short of the bar are open,
each with its row in ``signoff/pending``. A second post-route round on the
new extraction, a post-route branch balance and a lighter free branch were
not tried.
