# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_03](runs/route_03.png)

The design is **not signed off**. The RTL is frozen at commit 6639b7d
(runs/freeze.rst). The last full run, route_03, is `make signoff
SIGNOFF_ARGS=--record` in a clean clone: synthesis to routing from commit
504d4ab, then the post-route stage, views and `signoff` from commit 8d80b49.
Its verdict was SIGNOFF FAIL with 27 groups passed: setup misses by 0.061 ns
at the slow corner and one SRAM address pin has 0.614 ns of slew (0.595
allowed), and the mutants group is open at 25 of 30. DRC, LVS, equivalence,
gate-level simulation, clocks, IR drop and antennas passed, and the workload
draws 33.8 mW. Of the own checks, the clock skew at slow (0.613 ns) and the
idle power ratio (16.84%) are over their limits. Every open item stands in
signoff/pending with its figure and cause.

## Targets and results

Each figure names the run that produced it (runs/runs.csv and the records
beside it). Bench figures come from `signoff` in route_03. Clock figures of
the own check use the extracted parasitics of the hand-off views.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Decoded throughput, workload | at least 57 Mbit/s | 60.95 Mbit/s | route_03, bench `workload` | met |
| Size | about 31,000 cells, 32 to 64 ACS units | 29,926 cells after synthesis, 32 ACS units | route_03 | met |
| Setup, 8.203 ns, every corner | no violation | -0.061 ns at slow, 2 endpoints; typical and fast met | route_03 | open |
| Hold, every corner and mode | no violation | met | route_03 | met |
| Utilization and outline | 46%, 1.5:1 | 46.6% placed, 2,175.36 x 1,451.52 um core | route_03 | met |
| Die outline at RTL freeze | goal in signoff/odec.toml | 3,236,636 um2 drawn, goal at most 3,277,848 um2 | route_03 | met |
| Pin edges, macro orientation, halos | plan section 7 | routed layout check passes (665 items) | route_03 | met |
| Scan | 8 chains, 7 on clk, 1 on axi_clk | 779/778 flops on clk, 339 on axi_clk; shift simulation through all 8 chains of the routed netlist passes | route_03 | met |
| Clock insertion delay | at most 2.7 ns | 2.652 ns at slow (extracted) | route_03, clock check | met |
| Clock skew | within 0.6 ns | 0.613 ns at slow, 0.416 ns at typical, 0.319 ns at fast (extracted); 0.502 ns at slow on placement parasitics | route_03, clock check | open |
| Port skew, clock-pin slew | sign-off's clocks group | pass | route_03 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | one SRAM address pin at 0.614 ns (0.595 allowed) | route_03 | open |
| Routing layers, antennas | Metal1 to Metal5, clean | pass, 0 router markers | route_03 | met |
| Static IR drop | 3% per rail | 0.11% on VDD, 1.37 mV on VSS (block share, supplies on the TopMetal2 pins) | route_03 | met |
| Idle standard-cell power | at most 15% of workload | 16.84% (typical SPEF of the routed block; 23.48% on route_02) | route_03, idle power | open |
| DRC, LVS | clean | DRC 0 (3 of 3 items), LVS clean | route_03 | met |
| Equivalence | RTL, synthesized and routed netlists | pass | route_03 | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | route_03 | met |
| Four-state reset check | no control output unknown | pass, 825 core cycles after reset | route_03 | met |
| Coverage | 90% of lines and branches | pass, also in CI | route_03 | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | route_03 | open |

The two late changes have not been started.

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
on the placed database and the floorplan check. It takes about 13 minutes on
15 cores. Other targets are `make model` (reference model checks, about 2
minutes), `make synth`, `make place`, `make cts`, `make final` (clock tree,
routing, post-route repair and GDS), `make views` (GDS, LEF, Liberty,
netlist, SPEF and SDC of the routed block in build/odec/views), `make
checks` (the project's own checks) and `make signoff`, which rebuilds to
GDS, writes the views and runs `signoff` and the own checks (about three
hours from an empty build folder). Each OpenROAD stage reruns only when the
content of its inputs changes.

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
