# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_07](runs/route_07.png)

Three revisions are built: the base (the RTL frozen at commit 6639b7d) and
the two late changes made on its routed database, ECO 1 (fill priority at
the context issue) and ECO 2 (transport error indicator). All figures below
come from run route_07 at commit a570b94 (runs/route_07.rst): one
uninterrupted `make signoff SIGNOFF_ARGS=--record NUM_CORES=8
OPENROAD_THREADS=8` in a fresh clone with an empty build folder. That one
make built synthesis, every stage of the base to its routed database, GDS
and views, both late changes on that base with their views, the own checks
of all three revisions, and ran `signoff` on all three. The commits after
a570b94 change only records and documents.

The block is signed off. `signoff` gave SIGNOFF PASS on `odec` (the base),
`odec_eco1` and `odec_eco2`, and every own check passes on each: clock
insertion delay 2.612, 2.608 and 2.612 ns and skew 0.430, 0.429 and 0.432
ns at slow (2.7 and 0.6 ns allowed), idle ratio 14.88%, 14.90% and 14.89%
(15% allowed), scan shift, four-state reset and layout checks. The
floorplan check of the base's placed database, which `make signoff` does
not run (`make ci` does), passed on route_07's database when run after the
make. runs/signoff.csv holds the 19 recorded figures of each of the three
from this run. signoff/pending lists nothing.

This is release 1.0, tagged v1.0. `signoff run --release` on each of the
three configurations, on route_07's build folder and record, gave SIGNOFF
PASS with every recorded figure within its bar (runs/release_1_0.rst). The
tagged commit differs from a570b94 only in records and documents.

Open, and not part of any check's verdict: `make signoff` does not run the
floorplan check of the placed database (above); the ECO stage reads hold in
the flow view with three corners in one session, which gives -0.010 ns at
fast where sign-off gives 0.033 ns (runs/route_07.rst, section 5); the idle
ratio keeps only 0.10 to 0.12 points and the insertion delay 88 ps under
their limits; ECO 1's bench catches 26 of 30 mutants, exactly the bar.

## Targets and results

Each figure names the run that produced it (runs/runs.csv and the records
beside it). Sign-off figures come from `signoff`, clock figures from the own
clock check on the extracted parasitics of the hand-off views, idle power
from the own idle-power check on the typical SPEF.

| Target | Specification | Base (route_07) | ECO 1 (route_07) | ECO 2 (route_07) | State |
|---|---|---|---|---|---|
| Decoded throughput, workload | at least 57 Mbit/s | 60.95 Mbit/s | 60.95 Mbit/s | 60.95 Mbit/s | met |
| Size | about 31,000 cells, 32 to 64 ACS units | 29,926 cells after synthesis, 32 ACS units | 30,147 cells in the patched synthesis; 84 added to the routed base | 30,387 in the patched synthesis; 32 added to the routed base | met |
| Setup, func, slow / typ / fast | no violation | 0.363 / 2.012 / 2.747 ns | 0.151 / 2.012 / 2.747 ns | 0.350 / 2.011 / 2.746 ns | met |
| Hold, func and shift, every corner | no violation | 0.033 ns at fast | 0.033 ns at fast | 0.033 ns at fast | met |
| Late-change bounds | at most 150 cells added, 300 moved | | 84 added by sign-off's count, 88 with 4 antenna diodes; 1 moved, 26 removed | 32 added by sign-off's count, 33 with 1 antenna diode; 0 moved, 10 removed | met |
| Frozen clock tree, pins, outline | sign-off's frozen group | | pass, 0 changes | pass, 0 changes | met |
| Die outline at RTL freeze | at most 3,277,848 um2 (locked goal) | 3,236,636 um2 | same outline | same outline | met |
| Pin edges, macro orientation, halos | plan section 7 | layout check passes (665 items) | passes (665 items) | passes (665 items) | met |
| Scan | 8 chains, 7 on clk, 1 on axi_clk | shift through all chains passes | shift passes | shift passes | met |
| Clock insertion delay | at most 2.7 ns | 2.612 ns at slow, 1.674 typical, 1.134 fast | 2.608 ns at slow | 2.612 ns at slow | met |
| Clock skew | within 0.6 ns | 0.430 ns at slow, 0.284 typical, 0.198 fast | 0.429 ns at slow | 0.432 ns at slow | met |
| Port skew, clock-pin slew | sign-off's clocks group | pass | pass | pass | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | pass | met |
| Routing layers, antennas | Metal1 to Metal5, clean | pass, 0 router markers | pass, 0 markers | pass, 0 markers | met |
| Static IR drop | 3% per rail | 0.14% on VDD (1.71 mV), 0.14% on VSS | 0.14% (1.71 mV) | 0.14% (1.71 mV) | met |
| Workload power | reported | 33.65 mW at typical | 33.68 mW | 33.65 mW | |
| Idle standard-cell power | at most 15% of workload | 14.88% | 14.90% | 14.89% | met |
| DRC, LVS | clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | met |
| Equivalence | RTL, synthesized and routed netlists | pass | pass, with the patched RTL | pass, with the patched RTL | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | met |
| Four-state reset check | no control output unknown | pass | pass | pass | met |
| Coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | 99.8% lines, 99.5% branches | 99.8% lines, 99.5% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 | met |

The idle ratio keeps 0.1 to 0.12 points under its limit on the three
revisions, and the insertion delay 88 ps.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `odec` |
| tb/ | Self-checking top-level testbench with its own transmitter |
| model/ | Bit-exact Python reference model and case generator |
| tests/ | Benches of the own checks; cases/ written by the project; faults/ for sign-off's fault check |
| flow/ | Synthesis settings and script, SDC, the OpenROAD stages, views |
| scripts/ | Project checks not made by `signoff`, and the outline calculation |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table, run records (with the query script of route_07), pictures, freeze record |

## Building and testing

The test command, which CI runs through `bash .ci/run`, is:

    make ci

It runs `signoff run signoff/odec.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis,
the floorplan, scan, power-grid and placement stages, `signoff run --early`
on the placed database and the floorplan check. It took 16 minutes on 15
shared cores at commit 76e95be. Other targets are `make model` (reference
model checks, about 2 minutes), `make synth`, `make place`, `make cts`,
`make final` (clock tree, routing, post-route repair and GDS), `make eco1`
and `make eco2` (each late change, patched into the routed base), `make
views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the base in
build/odec/views and of each revision in build/eco1/views and
build/eco2/views), `make checks` (the project's own checks on the base,
`make checks-eco1` and `checks-eco2` on the revisions) and `make signoff`,
which rebuilds the base and both revisions to GDS, writes their views and
runs `signoff` and the own checks on all three (3 h 32 min from an empty
build folder with NUM_CORES=8 OPENROAD_THREADS=8 on 15 cores, run
route_07). Each OpenROAD stage reruns only when the content of its
inputs changes.

The project's own checks, each of which first shows that it fails on a bad
input, are: `xcheck` (four-state Icarus simulation after reset),
`scan-shift` (a shift through every chain of the final netlist),
`idle-power` (idle against workload power on the final netlist with the
typical SPEF), `clock-check` (insertion delay and skew at every corner, on
the three SPEFs), `check-floorplan` (utilization, outline, macros, pins and
chains of the placed design) and `check-layout` (macro orientation, halos
and pin edges of the routed DEF).

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the
ihp-sg13g2 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 kit with
its SRAMs at `$PDK_ROOT`.

The design is flat, so no timing across levels is needed.
