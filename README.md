# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_08](runs/route_08.png)

Three revisions are built: the base (the RTL frozen at commit 6639b7d) and
the two late changes made on its routed database, ECO 1 (fill priority at
the context issue) and ECO 2 (transport error indicator).

## Releases

Release 1.0 is commit 756c638. Its three revisions were signed off in run
route_07 at commit a570b94 and passed `signoff run --release`
(runs/release_1_0.rst, which also says how to rebuild it). The tag v1.0
that earlier records name is not in the repository, so the release is
named by its commit.

Release 1.1 recovers power on the footprint of release 1.0 and is not yet
released. The tree of commit 0f1ed77 was built once, in run route_08
(runs/route_08.rst): one uninterrupted `make signoff SIGNOFF_ARGS=--record
NUM_CORES=14 OPENROAD_THREADS=14` in a fresh clone with an empty build
folder. Every figure in the table below comes from that run, with release
1.0's base (route_07) beside it. The commits after 0f1ed77 add the
footprint check, a repair of the post-route stage, records and documents,
and have not yet run in a full build. The release run (one `make signoff
SIGNOFF_ARGS=--record` from a clean clone, then `signoff run --release`
on the three configurations) has not been made.

| Target of 1.1 | Bar | 1.0 base (route_07) | Base (route_08) | ECO 1 (route_08) | ECO 2 (route_08) | State |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | FAIL, electrical: one load of 309 fF against 300 fF | PASS | PASS | open |
| Workload power, sign-off's power_mw, typical | at most 32.0 mW (locked goal) | 33.65 mW | 26.39 mW | 26.42 mW | 26.39 mW | met |
| Idle standard-cell power, own check | at most 13.5% of workload | 14.88% | 13.11% | 13.15% | 13.11% | met |
| Setup, func, slow, sign-off | at least 0.2 ns | 0.363 ns | 0.493 ns | 0.306 ns | 0.487 ns | met |
| Hold, every corner, sign-off | at least 20 ps | 33 ps | 35 ps | 37 ps | 39 ps | met |
| Clock insertion delay, slow, own check | at most 2.6 ns | 2.612 ns | 2.593 ns | 2.607 ns | 2.585 ns | open (ECO 1) |
| Clock skew, slow, own check | at most 0.5 ns | 0.430 ns | 0.496 ns | 0.510 ns | 0.487 ns | open (ECO 1) |
| Footprint, own check (run after the make) | outline, pins and macros of 1.0 | | 199 pins, 9 macros equal | equal | equal | met |
| Late-change bounds, sign-off's count | at most 150 added, 300 moved | | | 84 added, 1 moved | 28 added, 0 moved | met |
| Flow slack against sign-off | within 25 ps per mode and corner | 85 ps at slow | 0 ps (run after the make) | 0 ps | 0 ps | met |

The clock network's workload power fell from 18.41 to 11.33 mW on the own
power split (runs/power_split_route_07.txt and power_split_route_08.txt),
because a clock gate now feeds up to eight leaves through one drive buffer
and each branch's H-tree spans only its own gates (runs/power_01.rst). The
specification's own limits (insertion 2.7 ns, skew 0.6 ns, idle 15%) hold
on all three revisions.

Open:

* The base failed sign-off's electrical check on one net: a buffer of the
  `scan_en` tree loads 309 fF against 300 fF at slow in mode shift. The
  post-route stage never counted slew, load or fanout misses, and stopped
  once slack was met. It now counts them on each round's extraction and
  repairs while any remain. On a copy of route_08's routed database it
  left none after a third round, with setup and hold unchanged, and
  sign-off's timing group (electrical, slack, clocks, constraints) passed
  on it (runs/route_08.rst, section 6). The change has not run in a full
  build.
* ECO 1 ends 7 ps over the insertion target and 10 ps over the skew target,
  at the TMCC capture registers on the free clk branch, which are the
  latest sinks of all three revisions.
* Release 1.1 itself: the release run has not been made.

The bench is locked in this release, and its known weaknesses stand: the
base's bench leaves mutants 4, 14 and 19 (a lost reset of
`u_outer.u_descramble.dropped`, a lost reset of `u_input.frame_pending` and
`layer_restart[2]` stuck at 0 into the traceback's restart hold) and
control mutant 98 (`bit_write` stuck at 1 in `u_ctx_b.u_byte_pack`)
undetected. ECO 1's bench also leaves mutant 13 (the write strobe of
`u_input.g_layer[2].u_buffer` inverted in the load of entry 1), which keeps
it exactly at the bar of 26 of 30; its new rate-7/8 run checks fill counts,
not data, and does not catch it.

Release 1.0's figures for every target of the requirements, with the run
that made each, are in runs/route_07.rst and doc/integration.rst, section
11. On route_08 the base's other sign-off groups pass as in 1.0: decoded
throughput 60.95 Mbit/s, 29,926 cells after synthesis, equivalence, gate
simulation, coverage 99.8% of lines and 99.5% of branches, mutants 27 of
30 and 19 of 20 in control, DRC 0, LVS clean, static drop 0.12% on VDD.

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
flow slack with its sign-off (2 h 36 min from an empty build folder
with NUM_CORES=14 OPENROAD_THREADS=14 on 15 cores, run route_08). Each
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
