# ODEC outer decoder

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
turns soft bits from the demapper into 188-byte transport packets for layers
A, B and C: a K=7 Viterbi decoder whose add-compare-select array is shared by
the three layer contexts, traceback from survivor SRAMs, the twelve-branch
byte deinterleaver with energy-dispersal removal, and an RS(204,188) decoder
that tags each packet with its layer and flags the uncorrectable ones. It is
implemented flat in IHP SG13G2 at 121.905 MHz with nine kit SRAMs.

![Routed ODEC, run route_12](runs/route_12.png)

Three revisions are built: the base (the RTL frozen at commit 6639b7d, with
the decoder repairs of commit 489d3a6) and the two late changes made on its
routed database, ECO 1 (fill priority at the context issue) and ECO 2
(transport error indicator).

## State of the repaired decoder

The RTL of all three revisions carries two repairs made after release 1.1.
The descrambler takes the frame alignment of ARIB STD-B31, in which the
first byte of a frame is the byte next to a sync byte (*ODEC Outer
Decoder: Specification*, section 2.11), and the RS decoder flags a codeword
whose locator has fewer roots than its register length (section 2.12).
Releases 1.0 and 1.1 have neither: they deliver every packet of a broadcast
that follows ARIB STD-B31 as uncorrectable, and pass some uncorrectable
codewords as good.

The three revisions were laid out again from the repaired RTL and signed
off in run route_12 (runs/route_12.rst) at commit aab8228: SIGNOFF PASS on
odec, odec_eco1 and odec_eco2, 30 passed each. Its synthesis and the stages
up to detailed routing come from run route_12a (runs/route_12a.rst) at
commit 489d3a6, whose inputs were the same by content. route_12 ran `make
signoff SIGNOFF_ARGS=--record NUM_CORES=14 OPENROAD_THREADS=14` from the
post-route stage on, in the same clone and build folder. No release run was
made. The figures below are route_12's, against release 1.1's targets.

| Target of 1.1 | Bar | 1.1 base (route_11) | Base | ECO 1 | ECO 2 | State |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | met |
| Workload power, sign-off's power_mw, typical | at most 32.0 mW (locked goal) | 25.80 mW | 26.58 mW | 26.62 mW | 26.58 mW | met |
| Idle standard-cell power, own check | at most 13.5% of workload | 13.24% | 13.55% | 13.60% | 13.57% | missed |
| Setup, func, slow, sign-off | at least 0.2 ns | 0.483 ns | 0.337 ns | 0.347 ns | 0.337 ns | met |
| Hold, every corner, sign-off | at least 20 ps | 50 ps | 41 ps | 43 ps | 40 ps | met |
| Clock insertion delay, slow, own check | at most 2.6 ns | 2.400 ns | 2.430 ns | 2.432 ns | 2.429 ns | met |
| Clock skew, slow, own check | at most 0.5 ns | 0.428 ns | 0.492 ns | 0.480 ns | 0.490 ns | met |
| Footprint, own check | outline, pins and macros of 1.0 | equal | 151 of 199 pins | 151 of 199 pins | 151 of 199 pins | missed |
| Late-change bounds, sign-off's count | at most 150 added, 300 moved | | | 84 added, 9 moved | 24 added, 0 moved | met |
| Flow slack against sign-off | within 25 ps per mode and corner | 0 ps | 0 ps | 0 ps | 0 ps | met |

Open:

- Footprint. route_12's floorplan stage derived the outline from the
  netlist, and the repaired netlist (30,170 cells against 29,926) made the
  core three sites wider (die 2,196.96 against 2,195.52 um). The east-edge
  pins moved by 1.44 um, the north-edge pins by up to 2.4 um and the
  codeword buffer by 0.96 um, so the parent cannot take route_12's views in
  place of 1.1's. Commit 9cc45da fixes the outline at release 1.0's. `make
  ci` places it at 46.89% utilization and the floorplan check passes, but
  it has not been routed or signed off. The next `make signoff` lays the
  design out again from the floorplan. signoff/pending lists this miss.
- Idle ratio. 13.55 to 13.60% against 1.1's 13.5%. The specification's 15%
  holds. The cause of the rise (idle cell power up 0.15 mW, workload cell
  power up 0.53 mW against route_11) was not studied.

route_12's make ended with exit status 2 on its own checks alone: the
footprint check on all three revisions, and the floorplan check, which
followed the wrong buffer at the end of one scan chain. Commit a3bf2ef
mends that check, and run again on route_12's placed database it passed.
The other own checks passed on all three: clock, idle power, power split
(runs/power_split_route_12.txt), scan shift, four-state reset, layout and
slack agreement (every difference 0 ps).

The testbench follows the repairs. Its run alignment sends a noiseless
ARIB STD-B31 broadcast of layer A at rate 1/2 and needs every packet as
sent, and its rs run adds three codewords whose locator degree is below
the register length. Both fail on the RTL of release 1.1, and sign-off's
faults check puts each defect back (descramble_sync_on_frame_slot,
rs_locator_below_length) and sees the bench fail. The bench leaves the
base's mutants 4, 14 and 19 (a lost reset of `u_outer.u_descramble.dropped`,
a lost reset of `u_input.frame_pending` and `layer_restart[2]` stuck at 0
into the traceback's restart hold) and control mutant 98 (`bit_write` stuck
at 1 in `u_ctx_b.u_byte_pack`) undetected, and the same four changes on each
revision, so each has 27 of 30 and 19 of 20. ECO 1's mutant 13, which
route_11 left, is now caught.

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

Release 1.1 met every one of its targets.

The figures of route_12 for every target of the requirements, by mode and
corner, are in runs/route_12.rst and doc/integration.rst, section 11.
Release 1.1's are in runs/route_11.rst, and release 1.0's in
runs/route_07.rst. On route_11 the base's other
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
