.. ============================================================================
.. eco_02.rst
.. ECO 2 enable register and ECO 1 rate-7/8 priority run
.. ============================================================================

=============================================================
Run eco_02: ECO 2 Enable Register and ECO 1 Priority at 7/8
=============================================================

1 Changes
=========

ECO 2's ``tei_enable`` took the internal AXI reset into its next-state
logic, only so that synthesis would find no enable on it. The register is
now written plainly, with its asynchronous reset and a load on
``write_ctrl``. That strobe already loads the three layer-enable flops of
``CTRL``, and a group of four gets a leaf clock gate from synthesis
(``LEAF_GATE_MIN_FLOPS``), which the frozen clock tree cannot take. The
patch therefore adds ``LEAF_GATE_EXCLUDE = u_regs.ctrl_tei_enable_reg`` to
the tree's ``flow/config.mk``, and the tree's ``flow/synth.tcl`` moves the
enable of each named flop into a multiplexer (``dffunmap -ce-only``) before
the ``clockgate`` pass. A name that matches no flop stops synthesis. The
base's own scripts are unchanged, so its database still rebuilds as it was.

ECO 1's directed run drove rate 1/2 only, where every step takes one beat.
The bench model now counts the soft values that each step takes from the
layer's puncture pattern, so that a beat leaves the buffer with the step
that takes its second value. A new run, ``priority78``, sends the beats of
the rate-1/2 run at rate 7/8. Because the bench holds twelve runs at most,
it follows ``noiseless`` in one run (``+test=noiseless +then=priority78``).

2 Runs
======

Every run was made in a checkout of 756c638 with the changes above, on the
patched trees that make builds (``build/eco1``, ``build/eco2``). The ECO
stage opened a copy of route_07's routed base and its synthesized netlist
in ``build/base_r7``::

    make build/eco2/synth/1_2_yosys.v NUM_CORES=4
    make build/ctl/eco2/synth/1_2_yosys.v ECO_BUILD=build/ctl ECO_REVISIONS=eco2 NUM_CORES=4 LEAF_GATE_EXCLUDE=
    signoff run signoff/odec_eco2.toml --only design,bench -j 3 --out build/sim/eco2_bench
    signoff run signoff/odec_eco1.toml --only design,bench -j 4 --out build/sim/eco1_bench
    make build/eco2/pnr/final.odb ECO_BASE_PNR=build/base_r7 ECO_BASE_SYNTH=build/base_r7/synth.v ECO_THREADS=4 NUM_CORES=4
    signoff run signoff/odec_eco2.toml -D base_pnr=build/base_r7 --only frozen,goals,equiv,structure -j 4 --out build/sim/eco2_check2
    make build/eco1/pnr/edit.tcl ECO_BASE_PNR=build/base_r7 ECO_BASE_SYNTH=build/base_r7/synth.v NUM_CORES=4
    make xcheck-eco1 xcheck-eco2
    signoff run signoff/odec_eco1.toml --only coverage -j 4 --out build/sim/eco1_coverage
    signoff run signoff/odec_eco2.toml --only coverage -j 4 --out build/sim/eco2_coverage
    signoff run signoff/odec_eco1.toml --only mutants -j 4 --out build/sim/eco1_mutants
    signoff run signoff/odec_eco2.toml --only mutants -j 4 --out build/sim/eco2_mutants

The second synthesis clears the exclusion and is the control. The ECO 2
stage and its sign-off groups ran twice, before and after the engine change
of section 4.

3 Synthesis of ECO 2
====================

The leaf gates and flops of each netlist are listed below. A group is the
set of flops behind one gate.

==========================  =====  ======  ======  ==========================
Netlist                     Gates  Flops   Cells   Groups not in the base
==========================  =====  ======  ======  ==========================
Base, route_07              236    5,789   29,926
ECO 2, route_07             236    5,790   30,387  none
ECO 2, this run             236    5,790   30,260  none
ECO 2, exclusion cleared    237    5,790   30,201  ``ctrl_layer_en[2:0]`` and
                                                   ``ctrl_tei_enable``
==========================  =====  ======  ======  ==========================

With the exclusion, ``u_regs.ctrl_tei_enable_reg`` and the three
layer-enable flops are clocked by ``axi_clk`` directly, as in the base.

4 ECO 2 on the routed base
==========================

The first ECO 2 stage on the new netlist ended cleanly with 18 cells added,
but sign-off's equivalence check failed::

    FAIL  equiv        5 of 6 items passed, 111 s
            fail registers: 1 of 5795 registers' next states differ from the synthesised netlist: u_regs.s_axi_rdata[3]_reg

The engine had taken two cut points. One paired the patched net that ORs
``tei_enable`` into bit 3 of the read data (``_19476_``, with the new flop
at 0) with the routed net ``_19064_``, which also carries bit 3 of the
``PKT_A`` counter. The pairing rests on the engine's random simulation of
8,192 patterns. The ``PKT_A`` address decode is true in 13 of them, and the
counter bit happened to be 0 in all 13, so the two nets simulated alike and
the patch dropped the counter bit from reads of ``PKT_A``. The later
comparison of endpoints uses the same patterns and missed it too.

``scripts/eco_patch.py`` now proves every cut pair with the new registers
at 0, by the SAT miter that already checks reused nets, before the routed
net takes the new driver. A refused pair is left out of the next round's
cut search. On this netlist the check refused ``_19476_`` against
``_19064_`` in the first round, the plan with cut points then needed 26
cells, and the plan without cut points (22 cells, the shape of route_07's)
was taken. The figures of route_07's ECO 2 stage and of the second stage
of this run are given below.

==============================  ==================  ==================
Figure                          route_07            This run
==============================  ==================  ==================
Cells from the patch            26                  22
Cut points, nets reused         0, 27               0, 27
Cells added, stage              33                  28
Cells added, sign-off's count   32 (at most 150)    27 (at most 150)
Cells moved / removed           0 / 10              0 / 10
Nets rerouted, sign-off         not recorded        125
Setup, slow, stage              0.350 ns            0.389 ns
Hold, fast, stage flow view     -0.010 ns           -0.010 ns
Stage time                      1,656 s, 8 threads  1,842 s, 4 threads
==============================  ==================  ==================

The stage's last line reads::

    [INFO FLW-0083] cells added 28, moved 0, removed 10, router markers 0, antenna nets 0, setup 0.389 ns, hold -0.010 ns

Sign-off then passed ``equiv`` (6 of 6 items), ``structure`` (7 of 7) and
``frozen`` (6 of 6). The frozen group found 0 changes to ports, pins, pin
order and outline, and the one clock-tree change that ``frozen.except``
allows (the new flop on the free ``axi_clk`` leaf by the register file,
6 sinks). In the goals group ``cells_added`` (27) and ``cells_moved`` (0)
passed, and the two goals whose figures come from groups left out of the
run (``bench_decoded_mbps``, ``die_area_um2``) gave errors, so that group
is not judged. The stage's hold in the flow view is the reading of
section 5 of runs/route_07.rst.

5 Benches and ECO 1
===================

Both revisions passed ``design`` and ``bench`` (16 of 16 items each) on the
final patches. The twelve runs took 17.6 s together on ECO 1 and 20.7 s on
ECO 2. The four-state reset check passed on both trees, and coverage
passed on both (99.8% of lines and 99.5% of branches on each). Mutants
passed with the survivors of route_07: 26 of 30 and 19 of 20 on ECO 1
(survivors 4, 13, 14, 19 and 98) and 27 of 30 and 19 of 20 on ECO 2
(survivors 4, 15, 20 and 98). The new run does not catch ECO 1's mutant 13,
an inverted load strobe of one entry of layer C's buffer, because it checks
fill counts and not the values that reach the array. ECO 1's rate-1/2
run gives the counts of route_07 to the digit, and the new run gives the
counts below.

===================================  ============  ==============  =======
Decision                             1/2           7/8             Bar 7/8
===================================  ============  ==============  =======
Wins of one urgent layer             9             18              9
Wins of two urgent layers            15            50              25
Decisions among three                14            68              30
Turns within ties                    49            169             80
Returns to round robin               4             4               2
Priority steps that took no beat     0             81              40
FILL reads                           72            124             60
Steps A, B, C                        96, 100, 80   168, 175, 140
===================================  ============  ==============  =======

The new run was also built on two copies of the patched RTL with the mark
of ``odec_issue`` changed, and failed on both::

    mark 13: BENCH FAIL: FILL 0x05040d at cycle 133784, model 0x05050c (test priority78, cycle 133787)
    mark 11: BENCH FAIL: FILL 0x06060e at cycle 133744, model 0x06050e (test priority78, cycle 133747)

ECO 1's RTL is unchanged. Its functional patch, computed again with the
changed engine on the same base, proved its four cut pairs and gave an
``edit.tcl`` identical to route_07's (79 cells, 4 cut points, 39 nets
reused), so its stage was not run again.

6 Not run
=========

Gate-level simulation, the ``rtl`` check, crossings and every timing,
power, IR, DRC and LVS check were not run on either revision, ECO 2's GDS,
views and own layout checks were not built or run, and no full sign-off
run was made. The README and integration figures remain those of
route_07 until the next ``make signoff``.
