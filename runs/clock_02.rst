.. ============================================================================
.. clock_02.rst
.. Taps over the fanout limit, on route_08's placement
.. ============================================================================

==========================================================
Run clock_02: Taps over the Fanout Limit, route_08 Placed
==========================================================

1 Cause
=======

In route_08 the latest clock sinks of all three revisions were the TMCC
capture registers (``u_input.u_tmcc.frame_word``) on the free clk
branch: 2.593 ns at slow on the base, 2.607 ns on ECO 1, against the
target of 2.6 ns. The clock check's sink table of the base
(checks/clock_check/slow.tsv), joined with the tap that each sink hangs
from in final.odb, gives this for the registers of the free clk taps:

==================  =====  ==========  =======  =======  =======
Tap                 Sinks  Split       Min ns   Mean ns  Max ns
==================  =====  ==========  =======  =======  =======
clk_free_htree_001  101    no          2.216    2.297    2.424
clk_free_htree_010  378    yes         2.251    2.344    2.432
clk_free_htree_011  160    yes         2.365    2.488    2.593
clk_free_htree_100  64     no          2.197    2.244    2.278
clk_free_htree_101  60     no          2.201    2.250    2.261
clk_free_htree_110  324    yes         2.308    2.371    2.456
clk_free_htree_111  108    no          2.208    2.237    2.298
==================  =====  ==========  =======  =======  =======

A tap whose gates needed more cluster buffers than the fanout limit of
eight got a further level from the tree stage's fanout split (FLW 43, 18
buffers in route_08), each split buffer at the centre of up to seven
cluster buffers with no bound on their spread. The latest sink's path, read
from 7_cts.odb, runs from the tap at (823, 1142) um to clock_split_3 at
(939, 1410) and back to its cluster buffer at (1003, 1179): about 460 um
of wire that no other tap has. The taps of the gated branches ACS and
contexts A and B had split levels too.

2 Change
========

flow/stages/cts.tcl: a tap whose gates would need more than eight cluster
buffers is halved again, by the same rule as the H-tree above it, at most
two levels further, so that its buffers sit at the centres of the halves
and no fanout split is needed. Only those taps deepen. The stage reports
the count in FLW 53.

A first form (xv) deepened a whole branch until every tap was within the
limit. It took the free clk tree from three levels to five, and at the
global-route stage its latest sink was no earlier than route_08's, so it
was stopped there and dropped.

3 Figures
=========

Both variants ran the tree stage and the global-route stage of commit
3ffcb7e with the change, on route_08's own 6_placed.odb (``openroad
-threads 8`` for the tree stage, 7 for global routing). The clock check
and the idle-power check then read each global-route database with
parasitics that ``estimate_parasitics -global_routing -spef_file``
wrote for each corner, after a fresh global route, so every figure here is
an estimate. route_08's own 8_grt.odb was read the same way.

=========================================  ==========  ==========  ==========
Figure                                     route_08    xv          xw (4cb0cd2)
=========================================  ==========  ==========  ==========
H-tree taps (FLW 48)                       45          71          54
Cluster buffers (FLW 54)                   224         211         215
Fanout split buffers (FLW 43)              18          0           0
Free clk H-tree buffers                    14                      21
Latest sink before pads, slow (FLW 51)     2.870 ns    2.877 ns    2.704 ns
Pad cells at global route (FLW 51)         235         248         38
Insertion, slow, clock check               2.883 ns    not run     2.581 ns
Skew, slow, clock check                    0.830 ns    not run     0.616 ns
Idle power, standard cells                 3.317 mW    not run     3.277 mW
Workload power, standard cells             25.360 mW   not run     24.767 mW
Idle ratio                                 13.08%      not run     13.23%
=========================================  ==========  ==========  ==========

At global route the latest sink of xw is u_input.g_layer[0] on the free clk
branch, 0.30 ns earlier than route_08's, and the skew is 0.21 ns less.
Fewer pad cells are needed, because the pad stage pads every gate more
than 0.58 ns below the latest sink. The post-route stage trims the root
delay chains and pads again on the extraction, so the final figures of
route_08 (2.593 and 0.496 ns) lie well below these estimates; the
comparison between the columns is what this run decides.

The idle ratio of xw is 0.15 points above route_08's on the same
footing: the idle power falls by 0.04 mW (seven more free clk H-tree
buffers against fewer split, cluster and pad cells), and the workload by
0.59 mW, most of it the 197 pad cells fewer. route_08's final ratio was
0.03 points above its global-route estimate, so about 13.3% is expected
routed, within the bar of 13.5%.

On the placement estimates of the tree stage alone the order was the
other way round (insertion 2.529, 2.490 and 2.587 ns): those estimates do
not show the split buffers' detour, and were not used to choose.

4 Not run
=========

Neither variant was routed in this study. Setup was not compared (the
global-route stage's flow-view worst slack, -7.65 against -7.68 ns, is the
repair's three-corner view with the port budgets and not sign-off's
figure). The full build of the change is run route_09.
