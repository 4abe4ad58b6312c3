.. ============================================================================
.. freeze.rst
.. RTL freeze and the die outline it fixes
.. ============================================================================

==========================
RTL Freeze and Die Outline
==========================

1 Freeze
========

The RTL is frozen at commit 6639b7d. Its last change gave the bit-order
register of each context a clock gate of its own, because the idle-power run
on route_02 showed its 64 flops clocked while idle (1.1 mW of 6.6 mW). From
here on, an RTL change needs a reason from a report, a review finding or a
failing test, and the two late changes are made as ECOs on the routed
database.

2 Outline
=========

``scripts/outline.py`` reads the placed design of the frozen RTL
(``build/odec/pnr/6_placed.def``, placement stage of commit 6639b7d, with scan
flops and port buffers) and sizes the core so that standard cells and macros
fill 46% of it at 1.5:1. The die keeps the ring between core and die that the
floorplan draws. The figures are given below.

======================  ===================  ===================
Figure                  At 46%, 1.5:1        As drawn
======================  ===================  ===================
Standard-cell area      637,901 um2          637,901 um2
Macro area              833,306 um2          833,306 um2
Core                    2,190.30 x 1,460.20  2,175.36 x 1,451.52
Die                     2,210.46 x 1,482.88  2,195.52 x 1,474.20
Die area                3,277,848 um2        3,236,636 um2
======================  ===================  ===================

The outline at 46% stands as the goal on ``die_area_um2`` in the locked
limits of the specification (at most 3,277,848 um2), which the project's
sign-off configuration includes. The drawn core is 0.7% narrower
and 0.6% lower, because the floorplan stage sizes it from the synthesized
area before scan flops and port buffers are added, so the placed design fills
it to 46.6%.
