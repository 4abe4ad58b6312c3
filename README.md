# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_04](runs/route_04.png)

The design is **not signed off**. Three revisions are built: the base (the
RTL frozen at commit 6639b7d) and the two late changes made on its routed
database, ECO 1 (fill priority at the context issue) and ECO 2 (transport
error indicator). The base figures come from route_04, one uninterrupted
`make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 99dfb3d
(runs/route_04.rst). Every sign-off check of the base passes on that
database: the run's verdict was SIGNOFF FAIL only because its copy of
signoff/pending still listed route_03's setup and slew misses, and
`signoff --only slack,electrical` with the rows removed passes. The ECO
figures come from run eco_01 on route_04's database at commit 0b69ece
(runs/eco_01.rst). Open are the clock insertion delay and skew at the slow
corner and the idle power ratio of the project's own checks, on all three
revisions, and the DRC of the two ECO revisions, which was not run. A
post-route clock balance, now part of the post-route stage, met both clock
targets in one trial on route_04's routed database (runs/clock_01.rst) but
has not been through sign-off. The sign-off runs of the two revisions left
out only the DRC group and gave SIGNOFF PARTIAL with 29 groups passed and
none failed. No configuration has been run with `--release`, and no release
tag is set, because items are open. Since route_04, the post-route stage has
gained the clock balance and `make signoff` also builds and signs off both
revisions; neither change has been through one full run yet. Every open item
stands in signoff/pending with its figure and cause.

## Targets and results

Each figure names the run that produced it (runs/runs.csv and the records
beside it). Sign-off figures come from `signoff`, clock figures from the own
clock check on the extracted parasitics of the hand-off views, idle power
from the own idle-power check on the typical SPEF.

| Target | Specification | Base (route_04) | ECO 1 (eco_01) | ECO 2 (eco_01) | State |
|---|---|---|---|---|---|
| Decoded throughput, workload | at least 57 Mbit/s | 60.95 Mbit/s | 60.95 Mbit/s | 60.95 Mbit/s | met |
| Size | about 31,000 cells, 32 to 64 ACS units | 29,926 cells after synthesis, 32 ACS units | 30,147 cells in the patched synthesis; 84 added to the routed base | 30,387 in the patched synthesis; 33 added to the routed base | met |
| Setup, func, slow / typ / fast | no violation | 0.373 / 1.993 / 2.711 ns | 0.289 / 1.993 / 2.711 ns | 0.373 / 1.993 / 2.711 ns | met |
| Hold, func and shift, every corner | no violation | 0.029 ns at fast | 0.029 ns at fast | 0.029 ns at fast | met |
| Late-change bounds | at most 150 cells added, 300 moved | | 84 added, 1 moved, 25 removed | 33 added, 0 moved, 10 removed | met |
| Frozen clock tree, pins, outline | sign-off's frozen group | | pass (2 new flops listed) | pass (1 new flop listed) | met |
| Die outline at RTL freeze | at most 3,277,848 um2 (locked goal) | 3,236,636 um2 | same outline | same outline | met |
| Pin edges, macro orientation, halos | plan section 7 | layout check passes (665 items) | passes (665 items) | passes (665 items) | met |
| Scan | 8 chains, 7 on clk, 1 on axi_clk | 779/778 flops on clk, 339 on axi_clk; shift through all chains passes | shift passes, 5,791 flops | shift passes, axi_clk chain 340 flops | met |
| Clock insertion delay | at most 2.7 ns | 2.772 ns at slow, 1.742 typical, 1.191 fast | 2.771 ns at slow | 2.771 ns at slow | open |
| Clock skew | within 0.6 ns | 0.693 ns at slow, 0.392 typical, 0.264 fast | 0.692 ns at slow | 0.693 ns at slow | open |
| Port skew, clock-pin slew | sign-off's clocks group | pass | pass | pass | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | pass | met |
| Routing layers, antennas | Metal1 to Metal5, clean | pass, 0 router markers | pass, 0 markers | pass, 0 markers | met |
| Static IR drop | 3% per rail | 0.14% on VDD (1.70 mV), 0.14% on VSS | 0.14% (1.70 mV) | 0.14% (1.70 mV) | met |
| Workload power | reported | 33.49 mW at typical | 33.52 mW | 33.49 mW | |
| Idle standard-cell power | at most 15% of workload | 15.63% | 15.65% | 15.64% | open |
| DRC, LVS | clean | DRC 0, LVS clean | DRC not run, LVS clean | DRC not run, LVS clean | base met, ECO DRC open |
| Equivalence | RTL, synthesized and routed netlists | pass | pass, with the patched RTL | pass, with the patched RTL | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | met |
| Four-state reset check | no control output unknown | pass | pass | pass | met |
| Coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | pass | pass | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 | met |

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
| runs/ | Run table, run records, pictures, freeze record |

## Building and testing

The test command, which CI runs through `bash .ci/run`, is:

    make ci

It runs `signoff run signoff/odec.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis,
the floorplan, scan, power-grid and placement stages, `signoff run --early`
on the placed database and the floorplan check. It took 20 minutes on 15
shared cores at commit 0b69ece. Other targets are `make model` (reference
model checks, about 2 minutes), `make synth`, `make place`, `make cts`,
`make final` (clock tree, routing, post-route repair and GDS), `make eco1`
and `make eco2` (each late change, patched into the routed base), `make
views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the base in
build/odec/views and of each revision in build/eco1/views and
build/eco2/views), `make checks` (the project's own checks on the base,
`make checks-eco1` and `checks-eco2` on the revisions) and `make signoff`,
which rebuilds the base and both revisions to GDS, writes their views and
runs `signoff` and the own checks on all three (about four hours from an
empty build folder). Each OpenROAD stage reruns only when the content of its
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
