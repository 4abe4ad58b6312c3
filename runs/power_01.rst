.. ============================================================================
.. power_01.rst
.. Clock-tree power study on route_07's placement
.. ============================================================================

============================================================
Run power_01: Clock-Tree Power Study on route_07's Placement
============================================================

1 Where the power goes
======================

The power split of route_07's routed database (power_split_route_07.txt,
made by scripts/power_split.py on the final netlist, the typical SPEF and
the idle-power check's two activity windows) puts 18.41 of the 32.23 mW of
workload standard-cell power in the clock network. Its largest parts are
these:

=====================================  =========  ========  =======
Group (workload, typical)              Cells      mW        Share
=====================================  =========  ========  =======
Tap trees of the tree builder          559        6.60      19.0%
Leaf gates, first and clones           1,777      4.96      14.3%
H-tree buffers                         145        2.80      8.1%
Leaf buffers                           1,872      2.52      7.3%
Registers                              5,789      8.55      24.6%
Logic                                  33,728     5.27      15.2%
SRAM macros                            9          2.49      7.2%
=====================================  =========  ========  =======

Shares are of the whole workload total of 34.72 mW, macros included. A
leaf held three registers on average (5,789 registers on 1,872 leaves),
because the registers of the ACS array and of the contexts lie sparse
across the west band, and the 60 um span of a leaf bound before its seven
registers did. Each leaf had its own gate, and every gate was a sink of
the tree builder, which put up to two levels of sg13g2_buf_8 below each H-tree
tap. In the idle window, 3.45 of the 4.80 mW are the free clk branch's
tree (1.33 mW its tap trees, 0.70 mW its H-tree).

2 Method
========

Each variant below is flow/stages/cts.tcl of commit 756c638 with one or
more changes, run on route_07's own 6_placed.odb in a worktree of its own
(``openroad -threads 3`` or 4). The clock tree was judged by
scripts/clock_check.py and the power by scripts/idle_power.py, both on the
placement's parasitic estimates, so every figure in this record is an
estimate. The same check on route_07's own 7_cts.odb gives the first row.
Estimates at this stage are low against the routed database: route_07's
idle ratio reads 12.83% on its tree-stage database and 14.88% routed. The
global-route stage is closer: its estimated parasitics, written by
``estimate_parasitics -global_routing -spef_file`` and read by the same
check, give 14.38% for route_07.

3 Variants
==========

The variants are listed in the order they were run. Power figures are of
the standard cells in each window; insertion and skew are at slow, without
derates, over every sink.

========  ===============================================  =======  =====  ======  =========  =====
Variant   Change                                           Work mW  Idle   Ratio   Insertion  Skew
========  ===============================================  =======  =====  ======  =========  =====
route_07  as built (1,872 gates, H-trees over the core)    27.093   3.476  12.83%  2.563      0.538
xa        leaf span 120 um                                 24.431   3.221  13.18%
xb        xa, each H-tree over its own sinks               24.505   3.404  13.89%  2.553      0.535
xc        H-trees over own sinks, leaf span 60 um          27.145   3.614  13.31%
xd        xc, gate, drive buffer, up to eight leaves       21.805   2.839  13.02%  2.689      0.697
xe        xd, leaf span 120 um                             21.087   2.770  13.14%  2.705      0.693
xf        xd, H-tree depth by sink count (n / 10)                                  2.640      0.724
xg        xf, gate span 160 um                                                     2.619      0.691
xh        xg, buffer every 400 um from root to tree                                2.720      0.737
xi        xg, depth n / 6, taps of up to 8 gates unbuilt                           2.692      0.652
xj        xg, depth n / 6, cluster buffers under taps      22.009   2.966  13.48%  2.570      0.634
xk        xj, leaf span 120 um                             21.278   2.901  13.63%  2.574      0.610
xl        xj, depth n / 12                                 21.392   2.673  12.49%  2.558      0.635
xm        xl, buffer every 400 um from root to tree                                2.591      0.672
xn        xl, free clk and axi_clk H-trees of buf_8        21.312   2.584  12.12%  2.590      0.668
xp        xn, one leaf and a buf_4 drive per balance gate  21.433   2.669  12.45%  2.551      0.628
xq        xl, free clk H-tree one level less               21.263   2.552  12.00%  2.517      0.595
xr        xn and xq together (committed, caee2ca)          21.228   2.505  11.80%  2.529      0.607
xt        xq, drive buffers sg13g2_buf_4                   20.626   2.412  11.69%  2.572      0.650
xu        xt, cluster buffers sg13g2_buf_4                 20.045   2.417  12.06%  2.635      0.646
========  ===============================================  =======  =====  ======  =========  =====

On the global-route stage's estimated parasitics, xl gives 26.50 mW of
workload and 3.50 mW of idle standard-cell power (13.21%) and xn 26.13 and
3.42 mW (13.11%), against route_07's 32.55 mW, 4.68 mW and 14.38% on the
same footing.

4 Findings
==========

Fewer gates is the largest saving. With one drive buffer between a gate
and up to eight leaves (xd), 617 gates replace 1,872, and the workload
falls by 5.3 mW. The idle power falls far less, because the gates of the
free clk branch are set by its 102 enables, so every change that only
lightens the gated branches raises the idle ratio (xa, xd, xj). The ratio
is held by the free branch alone: its H-tree depth (xl against xj, xq
against xl) and its buffer size (xn) each took 0.09 to 0.3 mW off the idle
power.

The drive level costs about 0.1 ns of insertion. The tree builder's two
levels below each tap gave it back once every tap drove one level of
cluster buffers (xj against xg). Buffers on the long wire from a branch's
root to its tree added delay rather than removing it (xh, xm), and were
dropped. The early SRAM clock pins set the skew at this stage; the
post-route stage pads them (section 5.4 of the specification).

A balance gate with one leaf of its own (xp) cost more than the shared
drive buffer, and was dropped. The drive and cluster buffers were left at
sg13g2_buf_8. As sg13g2_buf_4 (xt, xu) they took 0.6 and 1.2 mW off the
workload and 0.14 mW off the idle power, but made the latest sink 55 and
118 ps later, and the insertion target leaves no room for that.

5 Not run
=========

Only xl and xn were taken to global routing, and none was routed in
this study. Setup was looked at for xj alone, on the placement estimate in
mode func at slow (0.06 ns worst, against 0.02 ns for route_07's tree
database on the same footing). The full build of the committed tree is
run route_08.
