# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_13](runs/route_13.png)

Three revisions are built: the base (the RTL frozen at commit 6639b7d, with
the decoder repairs of commit 489d3a6) and the two late changes made on its
routed database, ECO 1 (fill priority at the context issue) and ECO 2
(transport error indicator).

## State

The three revisions are signed off. One uninterrupted `make signoff
SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14`, run route_13
(runs/route_13.rst), was made in a fresh clone of commit 29b3078 with an
empty build folder. It built the base and both late changes on the
committed floorplan, which keeps release 1.0's outline, and gave SIGNOFF
PASS on odec, odec_eco1 and odec_eco2 (30 passed each). Every own check
passed on all three, the footprint check against release 1.0 included. The
commits after 29b3078 change only this README, doc/integration.rst, runs/
and signoff/pending, which lists nothing. No release run
was made.

The table gives route_13's figures against release 1.1's targets.

| Target of 1.1 | Bar | 1.1 base (route_11) | Base | ECO 1 | ECO 2 | State |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | met |
| Workload power, sign-off's power_mw, typical | at most 32.0 mW (locked goal) | 25.80 mW | 27.18 mW | 27.22 mW | 27.18 mW | met |
| Idle standard-cell power, own check | at most 13.5% of workload | 13.24% | 13.20% | 13.24% | 13.21% | met |
| Setup, func, slow, sign-off | at least 0.2 ns | 0.483 ns | 0.431 ns | 0.447 ns | 0.432 ns | met |
| Hold, every corner, sign-off | at least 20 ps | 50 ps | 31 ps | 31 ps | 31 ps | met |
| Clock insertion delay, slow, own check | at most 2.6 ns | 2.400 ns | 2.397 ns | 2.399 ns | 2.397 ns | met |
| Clock skew, slow, own check | at most 0.5 ns | 0.428 ns | 0.431 ns | 0.433 ns | 0.431 ns | met |
| Footprint, own check | outline, pins and macros of 1.0 | equal | equal | equal | equal | met |
| Late-change bounds, sign-off's count | at most 150 added, 300 moved | | | 85 added, 1 moved | 24 added, 0 moved | met |
| Flow slack against sign-off | within 25 ps per mode and corner | 0 ps | 0 ps | 0 ps | 0 ps | met |

The specification's own limits (insertion 2.7 ns, skew 0.6 ns, idle 15%)
hold on all three. The base's other sign-off groups in route_13: decoded
throughput 60.95 Mbit/s, 30,170 cells after synthesis, equivalence, gate
simulation, coverage 99.77% of lines and 99.32% of branches, DRC 0 on 862
rules, LVS clean and a static drop of 0.13% on VDD. Utilization is 46.89%
as placed. The figures for every target of the requirements, by mode and
corner, are in runs/route_13.rst and doc/integration.rst, section 11. The
own power split of the base is in runs/power_split_route_13.txt.

The RTL carries two repairs made after release 1.1. The descrambler takes
the frame alignment of ARIB STD-B31, in which the first byte of a frame is
the byte next to a sync byte (*ODEC Outer Decoder: Specification*, section
2.11), and the RS decoder flags a codeword whose locator has fewer roots
than its register length (section 2.12). Releases 1.0 and 1.1 have
neither. They deliver every packet of a broadcast that follows ARIB
STD-B31 as uncorrectable, and pass some uncorrectable codewords as good.
The testbench's alignment run and the rs run's short-locator codewords fail
on the RTL of release 1.1, and sign-off's faults check puts each defect
back (descramble_sync_on_frame_slot, rs_locator_below_length) and sees the
bench fail.

Known weaknesses:

- The bench leaves the base's mutants 4, 14 and 19 (a lost reset of
  `u_outer.u_descramble.dropped`, a lost reset of `u_input.frame_pending`
  and `layer_restart[2]` stuck at 0 into the traceback's restart hold) and
  control mutant 98 (`bit_write` stuck at 1 in `u_ctx_b.u_byte_pack`)
  undetected, and the same four changes on each revision, so each has 27
  of 30 and 19 of 20.
- The worst setup path at slow (0.431 ns) runs from
  `u_ctx_c.u_traceback.read_count[2]` to `block_free` through a buf_1 and
  an inv_2 of over 1.1 ns each. Its cause was not studied.
- Workload power rose from 1.1's 25.80 mW to 27.18 mW, 0.93 mW of it in the
  clock network. The cause was not studied.

The clock network's workload power is 11.35 mW (sign-off's clock_power_mw
of the base), against 18.41 mW in release 1.0, because a clock gate feeds
up to eight leaves through one drive buffer, each branch's H-tree spans
only its own gates (runs/power_01.rst), and a tap whose gates would need
more than eight cluster buffers is halved again instead of getting a
fanout split (runs/clock_02.rst).

The flow holds no ECO or metal change made for one layout. The post-route
and ECO stages repair what each run's extraction shows. The only script
outside the build and CI is runs/route_07_port_hold.tcl, a timing query that
reads the routed database of run route_07, built at commit a570b94.

## Releases

Release 1.0 is commit 756c638. Its three revisions were signed off in run
route_07 at commit a570b94 and passed `signoff run --release`
(runs/release_1_0.rst, which also says how to rebuild it). Release 1.1,
which recovers power on the footprint of release 1.0, is commit 72d85a1.
Its three revisions were signed off in run route_11 and then passed
`signoff run --release` (runs/route_11.rst, section 6). To rebuild either,
check out its commit in a fresh clone with an empty build folder and run
`make signoff SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14`, then
`signoff run signoff/NAME.toml --release` on each configuration. Neither
release has the decoder repairs above.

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
on the placed database and the floorplan check. It took 21 minutes on 15
cores at commit a3bf2ef, while sign-off runs took most of them. Other targets are `make model` (reference
model checks, about 2 minutes), `make synth`, `make place`, `make cts`,
`make final` (clock tree, routing, post-route repair and GDS), `make eco1`
and `make eco2` (each late change, patched into the routed base), `make
views` (GDS, LEF, Liberty, netlist, SPEF and SDC of the base in
build/odec/views and of each revision in build/eco1/views and
build/eco2/views), `make checks` (the project's own checks on the base,
`make checks-eco1` and `checks-eco2` on the revisions) and `make signoff`,
which rebuilds the base and both revisions to GDS, writes their views, runs
`signoff` and the own checks on all three, and compares each revision's
flow slack with its sign-off (2 h 53 min from an empty build folder
with NUM_CORES=14 OPENROAD_THREADS=14 on 15 cores, run route_13). Each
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
