# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_11](runs/route_11.png)

Three revisions are built: the base (the RTL frozen at commit 6639b7d) and
the two late changes made on its routed database, ECO 1 (fill priority at
the context issue) and ECO 2 (transport error indicator).

## Releases

Release 1.0 is commit 756c638. Its three revisions were signed off in run
route_07 at commit a570b94 and passed `signoff run --release`
(runs/release_1_0.rst, which also says how to rebuild it). The tag v1.0
that earlier records name is not in the repository, so the release is
named by its commit.

Release 1.1 recovers power on the footprint of release 1.0. It is commit 72d85a1, run route_11: the
three revisions were signed off there and then passed `signoff run
--release` (SIGNOFF PASS, 31 passed each, the record check 21 of 21;
runs/route_11.rst, section 6). The commits after 72d85a1 add records and
documents only. To rebuild it, check out 72d85a1 in a fresh clone with an
empty build folder and run `make signoff SIGNOFF_ARGS=--record
NUM_CORES=14 OPENROAD_THREADS=14`, then `signoff run signoff/NAME.toml
--release` on each configuration.

| Target of 1.1 | Bar | 1.0 base (route_07) | Base | ECO 1 | ECO 2 | State |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | met |
| Workload power, sign-off's power_mw, typical | at most 32.0 mW (locked goal) | 33.65 mW | 25.80 mW | 25.83 mW | 25.81 mW | met |
| Idle standard-cell power, own check | at most 13.5% of workload | 14.88% | 13.24% | 13.29% | 13.27% | met |
| Setup, func, slow, sign-off | at least 0.2 ns | 0.363 ns | 0.483 ns | 0.453 ns | 0.339 ns | met |
| Hold, every corner, sign-off | at least 20 ps | 33 ps | 50 ps | 50 ps | 50 ps | met |
| Clock insertion delay, slow, own check | at most 2.6 ns | 2.612 ns | 2.400 ns | 2.400 ns | 2.408 ns | met |
| Clock skew, slow, own check | at most 0.5 ns | 0.430 ns | 0.428 ns | 0.427 ns | 0.436 ns | met |
| Footprint, own check | outline, pins and macros of 1.0 | | equal | equal | equal | met |
| Late-change bounds, sign-off's count | at most 150 added, 300 moved | | | 83 added, 1 moved | 27 added, 0 moved | met |
| Flow slack against sign-off | within 25 ps per mode and corner | 85 ps at slow | 0 ps | 0 ps | 0 ps | met |

Every figure in the three right-hand columns comes from run route_11
(runs/route_11.rst) at commit 72d85a1: one uninterrupted `make signoff
SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14` in a fresh clone
with an empty build folder. Release 1.0's figures come from route_07.
The footprint check compares the die outline, the 199 pins (name, layer
and rectangle) of the built LEF abstract, and the nine macros' positions
and orientations in the routed DEF with release 1.0's LEF abstract and
macro list in tests/cases/. Utilization stays within the floorplan
check's 46% plus or minus 2 points (46.82% as placed).

The clock network's workload power fell from 18.41 mW in release 1.0 to
10.42 mW (sign-off's clock_power_mw of the base), because a clock gate
feeds up to eight leaves through one drive buffer, each branch's H-tree
spans only its own gates (runs/power_01.rst), and a tap whose gates would
need more than eight cluster buffers is halved again instead of getting a
fanout split (runs/clock_02.rst). The own power split of the base is in
runs/power_split_route_11.txt. The specification's own limits (insertion
2.7 ns, skew 0.6 ns, idle 15%) hold on all three revisions.

Closed in 1.1, with the run that showed it: the floorplan check of the
placed database runs in `make signoff` (route_08); the post-route and ECO
stages judge slack one mode and corner a session, and agree with sign-off
to the ps (route_08 onwards); the post-route stage repairs slew, load and
fanout misses and hold under 20 ps (route_09); the ECO stage repairs setup
under 0.2 ns, which brought ECO 1 from 0.092 to 0.453 ns (route_10); two
report sessions no longer share one SPEF file (route_10, section 3).

Open: nothing of release 1.1's targets.

The bench is locked in this release, and its known weaknesses stand: the
base's bench leaves mutants 4, 14 and 19 (a lost reset of
`u_outer.u_descramble.dropped`, a lost reset of `u_input.frame_pending` and
`layer_restart[2]` stuck at 0 into the traceback's restart hold) and
control mutant 98 (`bit_write` stuck at 1 in `u_ctx_b.u_byte_pack`)
undetected. ECO 1's bench also leaves mutant 13 (the write strobe of
`u_input.g_layer[2].u_buffer` inverted in the load of entry 1), which keeps
it exactly at the bar of 26 of 30; its new rate-7/8 run checks fill counts,
not data, and does not catch it.

Release 1.1's figures for every target of the requirements, by mode and
corner, are in runs/route_11.rst and doc/integration.rst, section 11;
release 1.0's are in runs/route_07.rst. On route_11 the base's other
sign-off groups pass as in 1.0: decoded throughput 60.95 Mbit/s, 29,926
cells after synthesis, equivalence, gate simulation, coverage 99.8% of lines and 99.5% of branches,
mutants 27 of 30 and 19 of 20 in control, DRC 0, LVS clean, static drop 0.13% on VDD.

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
on the placed database and the floorplan check. It took 11 minutes on 15
shared cores at commit 756c638. Other targets are `make model` (reference
model checks, about 2 minutes), `make synth`, `make place`, `make cts`,
`make final` (clock tree, routing, post-route repair and GDS), `make eco1`
and `make eco2` (each late change, patched into the routed base), `make
views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the base in
build/odec/views and of each revision in build/eco1/views and
build/eco2/views), `make checks` (the project's own checks on the base,
`make checks-eco1` and `checks-eco2` on the revisions) and `make signoff`,
which rebuilds the base and both revisions to GDS, writes their views, runs
`signoff` and the own checks on all three, and compares each revision's
flow slack with its sign-off (2 h 47 min from an empty build folder
with NUM_CORES=14 OPENROAD_THREADS=14 on 15 cores, run route_11). Each
OpenROAD stage reruns only when the content of its inputs changes.

The project's own checks, each of which first shows that it fails on a bad
input, are: `xcheck` (four-state Icarus simulation after reset),
`scan-shift` (a shift through every chain of the final netlist),
`idle-power` (idle against workload power on the final netlist with the
typical SPEF), `power-split` (workload and idle power by clock branch,
register unit, logic unit and macro, which must add up to the idle-power
check's figures), `clock-check` (insertion delay and skew at every corner,
on the three SPEFs), `check-floorplan` (utilization, outline, macros, pins
and chains of the placed design), `check-layout` (macro orientation, halos
and pin edges of the routed DEF), `check-footprint` (outline, pins and
macro placements against release 1.0's LEF abstract and DEF, in
tests/cases/) and `slack-agreement` (the post-route or ECO stage's slack
against sign-off's, within 25 ps for each mode and corner).

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the
ihp-sg13g2 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 kit with
its SRAMs at `$PDK_ROOT`.

The design is flat, so no timing across levels is needed.
