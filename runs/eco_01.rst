.. ============================================================================
.. eco_01.rst
.. First routed revisions of both late changes on route_04
.. ============================================================================

================================================
Run eco_01: Late Changes ECO 1 and ECO 2 on ODEC
================================================

1 Run
=====

Both revisions start from the routed database of route_04 (a copy of its
``final.odb``, ``final.def`` and reports in ``build/base_r4``) and from its
synthesized netlist. Each ran in the main checkout at commit 0b69ece with::

    make eco1 ECO_BASE_PNR=build/base_r4 ECO_BASE_SYNTH=build/base_r4/synth.v ECO_THREADS=7
    make eco2 ECO_BASE_PNR=build/base_r4 ECO_BASE_SYNTH=build/base_r4/synth.v ECO_THREADS=7

Each applies its patch to a copy of the tree, synthesizes the copy with the
base's script, computes the functional patch of the routed base, and runs
the ECO stage to the routed database and GDS. ``make signoff`` builds the
same from the base of its own run.

2 Functional patch
==================

The engine compares the base's synthesized netlist with the patched one,
register by register, by random simulation, and reuses a net of the routed
base only after a SAT check that its function is the one the patched
netlist needs. Its self-test pairs a net with a wrong one, which the check
refuses in both runs.

=============================  ===================  ===================
Figure                         ECO 1                ECO 2
=============================  ===================  ===================
Registers changed / new        2 / 2                2 / 1
Cut nets, siblings             4, 1                 0, 0
Existing nets reused, checked  39, 39               27, 27
Logic cells from the patch     79                   26
Cells removed as dead          25                   10
New flops and their leaf       ``priority_pick[0]``  ``u_regs.ctrl_tei_enable``
                               and ``[1]``, a free   on a free ``axi_clk``
                               ``clk`` leaf in the   leaf in the register
                               context-issue region  file region
=============================  ===================  ===================

ECO 1 changes the grant, which feeds the input-buffer pops and their leaf
gate enables, so about 400 registers have a new next-state function. A
patch of their cones came to 735 cells on route_03. The patch of ECO 1 keeps
the base's one-hot encoding of the issue unit's last-layer register, so the
engine can cut the change at four grant nets instead.

3 ECO stage
===========

The stage moves new cells that read an input port straight from the pin
behind the cell that the port already drives (four ports in ECO 2, one of
them ``s_axi_wdata[3]``, unread in the base, with a buffer of its own), and
repairs the fan-out limit on the nets that the patch loads (five and six
nets). It then places, routes incrementally and repairs on its own
extraction. The figures below come from ``reports/eco.json``.

==============================  ===================  ===================
Figure                          ECO 1                ECO 2
==============================  ===================  ===================
Cells added (goal 150)          84                   33
Cells moved (goal 300)          1                    0
Cells removed                   25                   10
Nets rerouted                   143                  94
Router markers, antenna nets    0, 0                 0, 0
Setup, slow, after routing      -0.750 ns            0.354 ns
Setup, slow / typ / fast, end   0.289 / 1.976 /      0.354 / 1.975 /
                                2.707 ns             2.706 ns
Hold, slow / typ / fast, end    0.144 / 0.087 /      0.144 / 0.086 /
                                0.029 ns             0.029 ns
Stage time                      2,014 s              1,878 s
==============================  ===================  ===================

ECO 1's first route left -0.750 ns at the slow corner on the enable paths
that the new grant feeds. One repair round with 0.08 ns of margin on the
stage's own extraction brought it to 0.289 ns. A first run of the stage
with one round at 0.02 ns of margin had ended at -0.000 ns, which led to the
repair rounds and the margin.

An earlier sign-off of ECO 2 found three inputs joined straight to their
port (``s_axi_awaddr[4]``, ``s_axi_awaddr[5]``, ``s_axi_wdata[3]``), five
nets one load over the fan-out limit of 8, and ``s_axi_wdata[3]`` still
listed as unread. The stage and ``signoff/odec_eco2.toml`` were changed for
them before this run.

4 Sign-off
==========

``signoff run signoff/odec_eco1.toml -D base_pnr=build/base_r4`` and the
same for ECO 2 ran with every group except ``drc``, which took 85 minutes on
the base and did not fit in the session. Both gave SIGNOFF PARTIAL with 29
groups passed and none failed::

    SIGNOFF PARTIAL odec_eco1 (not signed off): 29 passed; not applicable: faults;
      not run: drc, rebuilt, levels, record
    SIGNOFF PARTIAL odec_eco2 (not signed off): 29 passed; not applicable: faults;
      not run: drc, rebuilt, levels, record

The groups include equiv (each routed netlist against the resynthesized
patched RTL), rtl (the patched RTL), frozen (clock tree, pins, their order
and outline against route_04, with the new flops listed), goals (cells added
and moved), bench, gatesim, coverage and mutants on each revision's own
bench, lvs, ir and power. The own checks on each revision gave the results
below.

=====================  ===========================  ===========================
Check                  ECO 1                        ECO 2
=====================  ===========================  ===========================
Scan shift             pass                         pass
Four-state reset       pass                         pass
Layout check           pass (665 items)             pass (665 items)
Clock check            FAIL: 2.771 ns, skew 0.692   FAIL: 2.771 ns, skew 0.693
                       ns at slow                   ns at slow
Idle power             FAIL: 15.65%                     FAIL: 15.64%
=====================  ===========================  ===========================

The clock figures are those of the base, since the tree is frozen. The
revisions were not recorded with ``--record``, and ``signoff run
--release`` was not run on any configuration, because the clock and idle
checks and the ECO DRC are open.
