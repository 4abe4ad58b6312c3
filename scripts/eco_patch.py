#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch of a routed database from two netlists
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import (ALL_ONES, CONST0, CONST1, Netlist, Simulator, load_library, plain,  # noqa: E402
                         read_def, read_verilog, verilog_expression)

SCAN_FLOP   = "sg13g2_sdfrbpq_1"
MUX_CELL    = "sg13g2_mux2_1"
INV_CELL    = "sg13g2_inv_1"
BUF_CELL    = "sg13g2_buf_1"
TIE_LOW     = "sg13g2_tielo"
TIE_HIGH    = "sg13g2_tiehi"
DIODE_CELL  = "sg13g2_antennanp"
LEAF_LIMIT  = 8
CHECK_ROUNDS = 8
MEND_COST   = 4


class PatchError(Exception):
    pass


def odb_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def generated(name):
    return bool(re.match(r"^(_\d+_|\$)", name))


# ============================================================================
# Clocks
# ============================================================================


# Root of a clock net and the enables of the gates on its way there. A gate
# whose enable is constant 1 (a balance cell of the tree) passes the clock
# like a buffer.
def clock_path(netlist, sim, net, roots):
    enables = []
    for _ in range(200):
        source = netlist.driver.get(net)
        if source is None:
            return "?" + str(net), enables
        cell, pin = source
        if cell == "port":
            return "P:" + pin, enables
        kind = netlist.kind(cell)
        pins = netlist.cells[cell][1]
        if kind == "gate":
            if cell in roots:
                return "G:" + cell, enables
            # A copy of a named gate made by the tree builder stands for it
            clone_of = root_enables(netlist, sim, roots).get(sim.value(pins["GATE"]))
            if clone_of:
                return "G:" + clone_of, enables
            if sim.value(pins["GATE"]) != ALL_ONES:
                enables.append(pins["GATE"])
            net = pins["CLK"]
            continue
        if kind == "comb" and netlist.library.functions[netlist.cells[cell][0]].get(pin) == "A":
            net = pins["A"]
            continue
        return "X:" + cell, enables
    raise PatchError(f"clock path from {net} does not end")


def root_enables(netlist, sim, roots):
    if getattr(sim, "root_enables", None) is None:
        sim.root_enables = {}
        for root in sorted(roots):
            if root in netlist.cells:
                sim.root_enables.setdefault(sim.value(netlist.cells[root][1]["GATE"]), root)
    return sim.root_enables


def enable_value(sim, enables):
    value = ALL_ONES
    for net in enables:
        value &= sim.value(net)
    return value


def root_port(netlist, root, roots):
    while root.startswith("G:"):
        gate = root[2:]
        root, _ = clock_path(netlist, DummySim(), netlist.cells[gate][1]["CLK"], roots)
    return root[2:] if root.startswith("P:") else None


class DummySim:
    root_enables = {}

    def value(self, net):
        return ALL_ONES


# ============================================================================
# Endpoints that changed
# ============================================================================


def register_state(netlist, sim, flop, roots):
    pins = netlist.cells[flop][1]
    root, enables = clock_path(netlist, sim, pins["CLK"], roots)
    enable = enable_value(sim, enables)
    data = sim.value(pins["D"])
    hold = sim.value(pins["Q"]) if pins.get("Q") else 0
    state = (enable & data) | (~enable & ALL_ONES & hold)
    reset = sim.value(pins["RESET_B"]) if "RESET_B" in pins else ALL_ONES
    return {"root": root, "enables": enables, "enable": enable, "state": state, "reset": reset,
            "data": data}


def compare(base, patched, base_sim, patched_sim, roots):
    changes = {"registers": {}, "new": [], "removed": [], "ports": [], "pins": []}
    base_flops = set(base.flops())
    for flop in patched.flops():
        after = register_state(patched, patched_sim, flop, roots)
        if flop not in base_flops:
            changes["new"].append(flop)
            changes["registers"][flop] = after
            continue
        before = register_state(base, base_sim, flop, roots)
        # Data is compared alone too where the enables agree, because a
        # rarely enabled register hides most of a data change
        if before["root"] != after["root"] or before["state"] != after["state"] \
                or before["reset"] != after["reset"] \
                or (before["enable"] == after["enable"] and before["data"] != after["data"]):
            after["enable_changed"] = before["enable"] != after["enable"]
            changes["registers"][flop] = after
    changes["removed"] = sorted(base_flops - set(patched.flops()))

    # Scan outputs follow the chains, which only the layout has
    for port, direction in patched.ports.items():
        if direction != "output" or port not in base.ports or port.startswith("scan_out"):
            continue
        if base_sim.value(base.port_net[port]) != patched_sim.value(patched.port_net[port]):
            changes["ports"].append(port)

    # Macro inputs and the enables of named clock gates
    for cell, (master, pins) in patched.cells.items():
        kind = patched.kind(cell)
        if kind not in ("macro", "gate") or cell not in base.cells:
            continue
        if kind == "gate" and generated(cell):
            continue
        for pin, net in pins.items():
            if patched.library.direction(master, pin) != "input" or pin in ("CLK", "SCE"):
                continue
            if re.search(r"_CLK$", pin) and kind == "macro":
                continue
            base_net = base.cells[cell][1].get(pin)
            if base_sim.value(base_net) != patched_sim.value(net):
                changes["pins"].append((cell, pin))
    return changes


# ============================================================================
# Routed design as a mutable netlist
# ============================================================================


class Edit:
    def __init__(self, routed, sim, tag):
        self.routed = routed
        self.sim = sim
        self.tag = tag
        self.new_cells = {}        # name -> [master, {pin: net}]
        self.new_nets = set()
        self.rewired = []          # (cell, pin, old net, new net)
        self.port_rebind = []      # (port, old net, new net)
        self.removed = []
        self.location = {}
        self.count = 0

    def cell_name(self, hint="c"):
        self.count += 1
        return f"eco_{self.tag}_{hint}{self.count}"

    def net_name(self):
        self.count += 1
        name = f"eco_{self.tag}_n{self.count}"
        self.new_nets.add(name)
        return name


class Mapper:
    """Maps nets of the patched netlist into the routed design.

    A net maps to a register output by name, to a routed net of equal
    random-simulation signature (checked by SAT later), to the complement
    of one through a new inverter, or to a copy of its driving gate.
    """

    def __init__(self, patched, patched_sim, routed, routed_sim, edit, new_flops, blocked, exclude=()):
        self.patched = patched
        self.patched_sim = patched_sim
        self.routed = routed
        self.routed_sim = routed_sim
        self.edit = edit
        self.new_flops = new_flops
        self.blocked = blocked
        self.memo = {}
        self.costs = {}
        self.reused = []           # (patched net, routed net, inverted)
        self.index = {}
        for net, (cell, pin) in routed.driver.items():
            if net in exclude:
                continue
            if cell != "port" and routed.kind(cell) == "gate":
                continue
            if cell != "port" and routed.cells[cell][0] in (TIE_LOW, TIE_HIGH):
                continue
            self.index.setdefault(routed_sim.value(net), []).append(net)
        self.ties = {TIE_LOW: [], TIE_HIGH: []}
        for cell, (master, pins) in routed.cells.items():
            if master in self.ties and pins.get("L_LO" if master == TIE_LOW else "L_HI"):
                self.ties[master].append(pins.get("L_LO" if master == TIE_LOW else "L_HI"))

    def position(self, net):
        source = self.routed.driver.get(net)
        if source is None:
            return None
        cell, pin = source
        if cell == "port":
            return self.routed.location.get("port:" + pin)
        return self.routed.location.get(cell)

    def nearest(self, nets, near):
        if near is None or len(nets) == 1:
            return nets[0]
        def distance(net):
            place = self.position(net)
            if place is None:
                return 1e12
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        return min(nets, key=distance)

    # A patched net that failed the SAT check is copied, never reused
    def candidates(self, value, net):
        if net in self.blocked:
            return []
        return self.index.get(value, [])

    def cost(self, net, depth=0):
        if net in (CONST0, CONST1) or net in self.memo:
            return 0
        if net in self.costs:
            return self.costs[net]
        self.costs[net] = self.own_cost(net, depth)
        return self.costs[net]

    def own_cost(self, net, depth):
        source = self.patched.driver.get(net)
        if source is None or source[0] == "port":
            return 0
        cell, pin = source
        if self.patched.kind(cell) == "flop":
            return 0
        value = self.patched_sim.value(net)
        if self.candidates(value, net):
            return 0
        if self.patched.kind(cell) != "comb" or depth > 40:
            return 1
        inverted = self.candidates(ALL_ONES ^ value, net)
        own = 1 + sum(self.cost(input_net, depth + 1)
                      for input_pin, input_net in self.patched.cells[cell][1].items() if input_pin != pin)
        return min(own, 1) if inverted else own

    def map(self, net, near):
        if net in self.memo:
            return self.memo[net]
        if net in (CONST0, CONST1):
            master = TIE_HIGH if net == CONST1 else TIE_LOW
            mapped = self.nearest(self.ties[master], near) if self.ties[master] else self.tie(master, near)
            self.memo[net] = mapped
            return mapped
        source = self.patched.driver.get(net)
        if source is not None and source[0] != "port" and self.patched.kind(source[0]) == "flop":
            flop = source[0]
            if flop in self.new_flops:
                mapped = self.new_flops[flop]
            elif flop in self.routed.cells:
                mapped = self.routed.cells[flop][1]["Q"]
            else:
                raise PatchError(f"register {flop} is neither routed nor new")
            self.memo[net] = mapped
            return mapped

        value = self.patched_sim.value(net)
        equal = self.candidates(value, net)
        if equal:
            mapped = self.nearest(equal, near)
            self.reused.append((net, mapped, False))
            self.memo[net] = mapped
            return mapped
        if source is None or source[0] == "port":
            raise PatchError(f"input {net} of the patched netlist has no routed net")
        cell, pin = source
        master, pins = self.patched.cells[cell]
        if self.patched.kind(cell) != "comb":
            raise PatchError(f"net {net} is driven by {master} {cell}, which the routed design lacks")

        inverted = self.candidates(ALL_ONES ^ value, net)
        if inverted and 1 + sum(self.cost(input_net) for input_pin, input_net in pins.items() if input_pin != pin) > 1:
            source_net = self.nearest(inverted, near)
            self.reused.append((net, source_net, True))
            mapped = self.edit.net_name()
            self.memo[net] = mapped
            self.edit.new_cells[self.edit.cell_name()] = [INV_CELL, {"A": source_net, "Y": mapped}]
            return mapped

        mapped = self.edit.net_name()
        self.memo[net] = mapped
        connections = {pin: mapped}
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                connections[input_pin] = self.map(input_net, near)
        self.edit.new_cells[self.edit.cell_name()] = [master, connections]
        return mapped

    def tie(self, master, near):
        mapped = self.edit.net_name()
        pin = "L_HI" if master == TIE_HIGH else "L_LO"
        self.edit.new_cells[self.edit.cell_name()] = [master, {pin: mapped}]
        self.ties[master].append(mapped)
        return mapped


# ============================================================================
# Equivalence of reused nets
# ============================================================================


def cone_assigns(netlist, sim, nets, prefix, leaves, lines, done):
    stack = list(nets)
    while stack:
        net = stack.pop()
        if (prefix, net) in done or net in (CONST0, CONST1, None):
            continue
        done.add((prefix, net))
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist.kind(source[0]) != "comb":
            key = sim.leaf_key(net)
            if key in sim.held:
                lines.append(f"  assign {prefix}{wire_id(net)} = 1'b{sim.held[key]};")
            else:
                leaf = leaves.setdefault(key, f"leaf{len(leaves)}")
                lines.append(f"  assign {prefix}{wire_id(net)} = {leaf};")
            continue
        cell, pin = source
        master, pins = netlist.cells[cell]
        function = netlist.library.functions[master][pin]
        names = {name: (wire_ref(prefix, pins.get(name))) for name in set(re.findall(r"[A-Za-z_]\w*", function))}
        lines.append(f"  assign {prefix}{wire_id(net)} = {verilog_expression(function, names)};")
        for name in names:
            stack.append(pins.get(name))


def wire_id(net):
    return re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}", net)


def wire_ref(prefix, net):
    if net == CONST0:
        return "1'b0"
    if net == CONST1:
        return "1'b1"
    return f"{prefix}{wire_id(net)}"


def check_reused(patched, patched_sim, routed, routed_sim, pairs, work):
    if not pairs:
        return []
    lines = []
    leaves = {}
    done = set()
    cone_assigns(patched, patched_sim, [pair[0] for pair in pairs], "p_", leaves, lines, done)
    cone_assigns(routed, routed_sim, [pair[1] for pair in pairs], "r_", leaves, lines, done)
    wires = sorted({text.split()[1] for text in lines})
    header = ["module reuse_miter(" + ", ".join(list(leaves.values()) + [f"diff{i}" for i in range(len(pairs))]) + ");"]
    header += [f"  input {leaf};" for leaf in leaves.values()]
    header += [f"  output diff{i};" for i in range(len(pairs))]
    header += [f"  wire {wire};" for wire in wires]
    outputs = []
    for index, (net, source, inverted) in enumerate(pairs):
        operator = "~^" if inverted else "^"
        outputs.append(f"  assign diff{index} = p_{wire_id(net)} {operator} r_{wire_id(source)};")
    work.mkdir(parents=True, exist_ok=True)
    (work / "reuse_miter.v").write_text("\n".join(header + lines + outputs + ["endmodule", ""]))
    script = ["read_verilog reuse_miter.v", "hierarchy -top reuse_miter", "opt_clean"]
    script += [f"sat -prove diff{i} 0" for i in range(len(pairs))]
    (work / "reuse_check.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "reuse_check.log", "reuse_check.ys"], cwd=work,
                            capture_output=True, text=True, timeout=3600)
    log = (work / "reuse_check.log").read_text() if (work / "reuse_check.log").exists() else ""
    verdicts = re.findall(r"SAT (?:proof|solving) finished - (no model found|model found)", log)
    if result.returncode != 0 or len(verdicts) != len(pairs):
        raise PatchError(f"the SAT check of reused nets did not finish, see {work / 'reuse_check.log'}")
    return [pairs[i] for i, verdict in enumerate(verdicts) if verdict == "model found"]


# ============================================================================
# Patch
# ============================================================================


# A reused net paired with a routed net of another function must be refused
def selftest(patched, patched_sim, routed, routed_sim, reused, work):
    if not reused:
        return "no reused net to pair wrongly"
    net, source, inverted = reused[0]
    wrong = next(other for other in routed.driver
                 if routed.driver[other][0] != "port" and routed.kind(routed.driver[other][0]) == "comb"
                 and routed_sim.value(other) not in (routed_sim.value(source), ALL_ONES ^ routed_sim.value(source)))
    failed = check_reused(patched, patched_sim, routed, routed_sim, [(net, wrong, inverted)], work)
    if not failed:
        raise PatchError(f"the SAT check took {wrong} for {net}, so it is blind")
    return f"{net} paired with {wrong}: refused"


def plan_patch(args, library, base, patched, routed):
    held = {"scan_en": 0}
    patched_sim = Simulator(patched, held)
    routed_sim = Simulator(routed, held)
    roots = {cell for cell in patched.cells if patched.kind(cell) == "gate" and not generated(cell)}
    chains = json.loads(Path(args.chains).read_text())
    regions = json.loads(Path(args.regions).read_text()) if args.regions else []

    # Plans with and without cut points; the smaller one that checks wins.
    # Either may fail alone, because without cut points every register whose
    # leaf enable changed needs a free leaf, and a tree can run out of them.
    best = None
    failures = []
    for use_cuts in (True, False):
        label = "with" if use_cuts else "without"
        try:
            outcome = checked_plan(args, patched, patched_sim, routed, routed_sim, roots, chains, regions, held,
                                   use_cuts)
        except PatchError as error:
            print(f"{label:<8}cut points: {error}")
            failures.append(f"{label} cut points: {error}")
            continue
        print(f"{label:<8}cut points: {len(outcome[1]['edit'].new_cells)} cells")
        if best is None or len(outcome[1]["edit"].new_cells) < len(best[1]["edit"].new_cells):
            best = outcome
    if best is None:
        raise PatchError("; ".join(failures))
    changes, plan = best
    plan["notes"] = plan["notes"] + failures
    if args.selftest:
        plan["selftest"] = selftest(patched, patched_sim, plan["model"], plan["model_sim"], plan["mapper"].reused,
                                    Path(args.work) / "selftest")
    return changes, plan


def checked_plan(args, patched, patched_sim, routed, routed_sim, roots, chains, regions, held, use_cuts):
    blocked = set()
    tag = "cut" if use_cuts else "end"
    for round_index in range(CHECK_ROUNDS):
        changes, plan = build_edit(args, patched, patched_sim, routed, routed_sim, roots, chains, regions,
                                   blocked, held, use_cuts)
        # Checks can only add cells, so a plan over the limit is refused at once
        if len(plan["edit"].new_cells) > args.max_cells:
            plan["checked"] = 0
            plan["selftest"] = None
            return changes, plan
        failed = []
        for mapper, model, model_sim in plan["checks"]:
            failed += check_reused(patched, patched_sim, model, model_sim, mapper.reused,
                                   Path(args.work) / f"{tag}{round_index}_{len(failed)}")

        # A cut pairs nets by their simulated values alone, which an address
        # decode can match by chance, so each pair is proved with the new
        # registers at 0 before its routed net takes the new driver.
        if plan["edit"].cuts:
            zero = dict(held)
            for flop in patched.flops():
                if flop not in routed.cells:
                    zero[f"Q:{flop}"] = 0
            pairs = [(net, root, False) for net, root in sorted(plan["edit"].cuts.items())]
            failed += check_reused(patched, Simulator(patched, zero), routed, routed_sim, pairs,
                                   Path(args.work) / f"{tag}{round_index}_cuts")
        plan["checked"] = sum(len(mapper.reused) for mapper, _, _ in plan["checks"])
        if not failed:
            plan["selftest"] = None
            return changes, plan
        for net, _, _ in failed:
            blocked.add(net)
    raise PatchError(f"reused nets still differ after {CHECK_ROUNDS} rounds")


# ============================================================================
# Cut points
# ============================================================================


def buffer_root(netlist, net):
    for _ in range(100):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return net
        cell, pin = source
        master = netlist.cells[cell][0]
        if netlist.kind(cell) != "comb" or netlist.library.functions[master].get(pin) != "A":
            return net
        net = netlist.cells[cell][1]["A"]
    return net


def buffer_tree(netlist, root):
    nets = {root}
    stack = [root]
    while stack:
        net = stack.pop()
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port" or netlist.kind(cell) != "comb":
                continue
            master, pins = netlist.cells[cell]
            for output, function in netlist.library.functions[master].items():
                if function == "A" and pins.get(output) and pins[output] not in nets:
                    nets.add(pins[output])
                    stack.append(pins[output])
    return nets


def comb_fanout(netlist, roots):
    """Nets driven, through logic alone, by the nets roots, roots included."""
    nets = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port" or netlist.kind(cell) != "comb":
                continue
            master, pins = netlist.cells[cell]
            for output in netlist.library.functions[master]:
                if pins.get(output) and pins[output] not in nets:
                    nets.add(pins[output])
                    stack.append(pins[output])
    return nets


# Minimum vertex cut by augmenting paths, on a graph of a few hundred nodes
def min_cut(edges, capacity, source, sink):
    flow = {}
    graph = {}
    for head, tail in edges:
        graph.setdefault(head, set()).add(tail)
        graph.setdefault(tail, set()).add(head)

    def residual(head, tail):
        return capacity.get((head, tail), 0) - flow.get((head, tail), 0)

    while True:
        parent = {source: None}
        queue = [source]
        for node in queue:
            if sink in parent:
                break
            for other in graph.get(node, ()):
                if other not in parent and residual(node, other) > 0:
                    parent[other] = node
                    queue.append(other)
        if sink not in parent:
            return set(parent)
        path = []
        node = sink
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        amount = min(residual(head, tail) for head, tail in path)
        if amount >= float("inf"):
            raise PatchError("no finite cut separates the new registers")
        for head, tail in path:
            flow[(head, tail)] = flow.get((head, tail), 0) + amount
            flow[(tail, head)] = flow.get((tail, head), 0) - amount


# Where the new registers sit at 0, the patched logic mostly behaves as the
# base. A patched net that depends on a new register, and whose value with
# the new registers at 0 equals a routed net, is the changed version of that
# net: the routed net gets a new driver, and its fan-out is kept. The cut
# points are the fewest such nets that separate the new registers from the
# changed old endpoints, where mending an endpoint alone costs MEND_COST.
def find_cuts(patched, patched_sim, routed, routed_sim, new_flops, held, blocked):
    if not new_flops:
        return {}
    zero = dict(held)
    for flop in new_flops:
        zero[f"Q:{flop}"] = 0
    zero_sim = Simulator(patched, zero)
    index = {}
    for net, (cell, pin) in routed.driver.items():
        if cell == "port" or routed.kind(cell) != "comb":
            continue
        if routed.cells[cell][0] in (TIE_LOW, TIE_HIGH):
            continue
        index.setdefault(routed_sim.value(net), []).append(net)

    changed = set()
    for net, (cell, pin) in patched.driver.items():
        if cell == "port" or patched.kind(cell) != "comb":
            continue
        if patched_sim.value(net) != zero_sim.value(net):
            changed.add(net)

    candidates = {}
    for net in changed:
        value = zero_sim.value(net)
        if value in (0, ALL_ONES) or value not in index or net in blocked:
            continue
        roots = {buffer_root(routed, other) for other in index[value]}
        roots = [root for root in roots if routed.driver.get(root, ("port",))[0] != "port"
                 and routed.kind(routed.driver[root][0]) == "comb"]
        if roots:
            candidates[net] = max(roots, key=lambda root: len(buffer_tree(routed, root)))

    # Nets split into an entry and an exit node, which a candidate joins at
    # unit cost and any other net at no finite cost
    infinite = float("inf")
    new_outputs = {patched.cells[flop][1]["Q"] for flop in new_flops}
    edges = []
    capacity = {}

    def edge(head, tail, amount):
        edges.append((head, tail))
        capacity[(head, tail)] = capacity.get((head, tail), 0) + amount

    for net in changed:
        edge(("in", net), ("out", net), 1 if net in candidates else infinite)
        cell, pin = patched.driver[net]
        for input_pin, input_net in patched.cells[cell][1].items():
            if input_pin == pin:
                continue
            if input_net in new_outputs:
                edge("source", ("in", net), infinite)
            elif input_net in changed:
                edge(("out", input_net), ("in", net), infinite)
        for load, load_pin in patched.loads.get(net, []):
            if load == "port":
                edge(("out", net), "sink", MEND_COST)
            elif load not in new_flops and patched.kind(load) != "comb":
                edge(("out", net), "sink", MEND_COST)
    if not edges:
        return {}
    reached = min_cut(edges, capacity, "source", "sink")
    cuts = {}
    for net in sorted(candidates):
        if ("in", net) in reached and ("out", net) not in reached and candidates[net] not in cuts.values():
            cuts[net] = candidates[net]
    return cuts


# Routed nets that carry a cut net's old function, or its complement, apart
# from the cut's own fan-out (the net ahead of an output inverter, say). Each
# follows the new driver through a buffer or an inverter.
def cut_siblings(routed, routed_sim, roots):
    fanout = comb_fanout(routed, roots)
    siblings = {}
    for root in roots:
        value = routed_sim.value(root)
        for net, (cell, pin) in routed.driver.items():
            if net in fanout or net in siblings or cell == "port" or routed.kind(cell) != "comb":
                continue
            if routed.cells[cell][0] in (TIE_LOW, TIE_HIGH) or not routed.loads.get(net):
                continue
            other = routed_sim.value(net)
            if other == value or other == ALL_ONES ^ value:
                siblings[net] = (root, other != value)
    return siblings


def model_of(routed, edit):
    model = Netlist(routed.library)
    model.cells = dict(routed.cells)
    model.raw = routed.raw
    model.ports = routed.ports
    model.port_net = dict(routed.port_net)
    model.location = routed.location
    model.net_raw = routed.net_raw
    for cell, pin, old, new in edit.rewired:
        master, pins = model.cells[cell]
        pins = dict(pins)
        if new is None:
            pins.pop(pin, None)
        else:
            pins[pin] = new
        model.cells[cell] = [master, pins]
    for cell, (master, pins) in edit.new_cells.items():
        model.cells[cell] = [master, {pin: net for pin, net in pins.items() if net is not None}]
    for port, old, new in edit.port_rebind:
        model.port_net[port] = new
    model.build()
    return model


def build_edit(args, patched, patched_sim, routed, routed_sim, roots, chains, regions, blocked, held, use_cuts):
    edit = Edit(routed, routed_sim, args.tag)
    new_flops = {flop: edit.net_name() for flop in patched.flops() if flop not in routed.cells}
    alias = {net: f"Q:{flop}" for flop, net in new_flops.items()}
    checks = []

    # Cut points get new drivers first
    if use_cuts:
        cuts = find_cuts(patched, patched_sim, routed, routed_sim, new_flops, held, blocked)
        siblings = cut_siblings(routed, routed_sim, set(cuts.values()))
        pairs = [(net, root, inverted) for net, (root, inverted) in sorted(siblings.items())]
        for net, _, _ in check_reused(routed, routed_sim, routed, routed_sim, pairs,
                                      Path(args.work) / "siblings"):
            siblings.pop(net)
        # The whole fan-out of a cut changes function, so none of it is reused
        exclude = comb_fanout(routed, set(cuts.values()) | set(siblings))
        cut_mapper = Mapper(patched, patched_sim, routed, routed_sim, edit, new_flops, blocked, exclude)
        for net, root in cuts.items():
            cut_mapper.memo[net] = root
        for net, root in cuts.items():
            cell, pin = patched.driver[net]
            master, pins = patched.cells[cell]
            near = routed.location.get(routed.driver[root][0])
            connections = {pin: root}
            for input_pin, input_net in pins.items():
                if input_pin != pin:
                    connections[input_pin] = cut_mapper.map(input_net, near)
            edit.new_cells[edit.cell_name()] = [master, connections]
            old_cell, old_pin = routed.driver[root]
            edit.rewired.append((old_cell, old_pin, root, None))
        for net, (root, inverted) in sorted(siblings.items()):
            edit.new_cells[edit.cell_name()] = [INV_CELL if inverted else BUF_CELL, {"A": root, "Y" if inverted else "X": net}]
            old_cell, old_pin = routed.driver[net]
            edit.rewired.append((old_cell, old_pin, net, None))
        checks.append((cut_mapper, routed, routed_sim))
        edit.cuts = dict(cuts)
        edit.siblings = sorted(siblings)
    else:
        edit.cuts = {}
        edit.siblings = []

    # What still differs after the cuts is mended at its endpoints
    model = model_of(routed, edit)
    model_sim = Simulator(model, held, leaf_alias=alias)
    changes = compare(model, patched, model_sim, patched_sim, roots)
    changes["new"] = [flop for flop in changes["new"] if flop in new_flops]
    mapper = Mapper(patched, patched_sim, model, model_sim, edit, new_flops, blocked)
    checks.append((mapper, model, model_sim))
    registers = changes["registers"]
    leaf_users = {}
    moved_flops = []
    notes = []

    # Registers: rewire in place, or join a free leaf with a hold multiplexer
    for flop, state in registers.items():
        pins = patched.cells[flop][1]
        near = routed.location.get(flop) if flop in routed.cells else None
        needs_leaf = flop in new_flops
        hold_mux = bool(state["enables"])
        if flop in routed.cells:
            root, enables = clock_path(routed, routed_sim, routed.cells[flop][1]["CLK"], roots)
            enable = enable_value(routed_sim, enables)
            if root == state["root"] and enable == state["enable"]:
                hold_mux = False
            elif root == state["root"] and enable == ALL_ONES:
                hold_mux = True
            else:
                needs_leaf = True
                moved_flops.append(flop)
                notes.append(f"{flop} leaves its gated leaf for a free one with a hold multiplexer")
        if needs_leaf and state["enables"]:
            notes.append(f"{flop} takes its enable by a hold multiplexer on a free leaf")

        data_net = mapper.map(pins["D"], near)
        if hold_mux:
            enable_net = state["enables"][0]
            if len(state["enables"]) > 1:
                raise PatchError(f"{flop} has {len(state['enables'])} leaf gates in series")
            hold = new_flops[flop] if flop in new_flops else routed.cells[flop][1]["Q"]
            mux_out = edit.net_name()
            edit.new_cells[edit.cell_name()] = [MUX_CELL, {
                "A0": hold, "A1": data_net, "S": mapper.map(enable_net, near), "X": mux_out}]
            data_net = mux_out

        if flop in new_flops:
            reset_net = mapper.map(pins["RESET_B"], near) if "RESET_B" in pins else mapper.map(CONST1, near)
            edit.new_cells[odb_name(flop)] = [SCAN_FLOP, {
                "D": data_net, "RESET_B": reset_net, "Q": new_flops[flop], "CLK": None,
                "SCD": None, "SCE": None}]
            leaf_users[flop] = state["root"]
        else:
            old = routed.cells[flop][1]["D"]
            if old != data_net:
                edit.rewired.append((flop, "D", old, data_net))
            if flop in moved_flops:
                leaf_users[flop] = state["root"]

    # Output ports: the port buffer takes the new function
    for port in changes["ports"]:
        port_net = routed.port_net[port]
        near = routed.location.get("port:" + port)
        new_net = mapper.map(patched.port_net[port], near)
        source = routed.driver.get(port_net)
        if source and source[0] != "port" and routed.library.functions[routed.cells[source[0]][0]].get(source[1]) == "A":
            cell = source[0]
            edit.rewired.append((cell, "A", routed.cells[cell][1]["A"], new_net))
        else:
            edit.port_rebind.append((port, port_net, new_net))

    for cell, pin in changes["pins"]:
        near = routed.location.get(cell)
        new_net = mapper.map(patched.cells[cell][1][pin], near)
        edit.rewired.append((cell, pin, routed.cells[cell][1].get(pin), new_net))

    # Places of new cells from their neighbours
    place_cells(edit, routed)
    leaves = assign_leaves(edit, routed, routed_sim, roots, leaf_users, regions)
    sweep(edit, routed, changes["removed"])
    gone_flops = [flop for flop in changes["removed"] if flop in edit.removed]
    chain_records = stitch(edit, routed, roots, chains, leaf_users, gone_flops)
    return changes, {"edit": edit, "mapper": mapper, "leaves": leaves, "chains": chain_records,
                     "notes": notes, "moved_flops": moved_flops, "checks": checks, "model": model,
                     "model_sim": model_sim}


def net_pins(edit, routed):
    """Cells on each net after the edit, old and new."""
    members = {}
    rewired = {(cell, pin): new for cell, pin, _, new in edit.rewired}
    for cell, (master, pins) in routed.cells.items():
        for pin, net in pins.items():
            net = rewired.get((cell, pin), net)
            if net is not None:
                members.setdefault(net, []).append(cell)
    for cell, (master, pins) in edit.new_cells.items():
        for pin, net in pins.items():
            if net is not None:
                members.setdefault(net, []).append(cell)
    return members


def place_cells(edit, routed):
    members = net_pins(edit, routed)
    for net, cells in members.items():
        if len(cells) > 40:
            members[net] = [cell for cell in cells if cell in edit.new_cells] + \
                [cell for cell in cells if cell not in edit.new_cells][:40]
    location = {}
    for cell in edit.new_cells:
        location[cell] = None
    for _ in range(30):
        for cell, (master, pins) in edit.new_cells.items():
            xs, ys = [], []
            for net in pins.values():
                for other in members.get(net, []):
                    if other == cell:
                        continue
                    place = routed.location.get(other) or location.get(other)
                    if place:
                        xs.append(place[0])
                        ys.append(place[1])
            if xs:
                location[cell] = (sum(xs) / len(xs), sum(ys) / len(ys))
    for cell, place in location.items():
        edit.location[cell] = place


def assign_leaves(edit, routed, routed_sim, roots, leaf_users, regions):
    if not leaf_users:
        return {}
    sinks = {}
    for cell, (master, pins) in routed.cells.items():
        if routed.kind(cell) in ("flop", "gate") and pins.get("CLK"):
            sinks.setdefault(pins["CLK"], []).append(cell)
    free = []
    for net, cells in sinks.items():
        if not any(routed.kind(cell) == "flop" for cell in cells) or len(cells) >= LEAF_LIMIT:
            continue
        root, enables = clock_path(routed, routed_sim, net, roots)
        if enables:
            continue
        places = [routed.location[cell] for cell in cells if cell in routed.location]
        centre = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        region = next((r["name"] for r in regions if r["box"][0] <= centre[0] <= r["box"][2]
                       and r["box"][1] <= centre[1] <= r["box"][3]), None)
        free.append({"net": net, "root": root, "sinks": len(cells), "centre": centre, "region": region})

    chosen = {}
    for flop, root in leaf_users.items():
        name = odb_name(flop) if odb_name(flop) in edit.new_cells else flop
        want = edit.location.get(name) or routed.location.get(flop)
        options = [leaf for leaf in free if leaf["root"] == root and leaf["sinks"] < LEAF_LIMIT]
        if not options:
            raise PatchError(f"no free leaf of {root} for {flop}")

        # The late-change regions are kept free for new registers, so a leaf
        # in one is always taken, the nearest first
        def distance(leaf):
            return abs(leaf["centre"][0] - want[0]) + abs(leaf["centre"][1] - want[1])
        in_region = [leaf for leaf in options if leaf["region"]]
        leaf = min(in_region or options, key=distance)
        leaf["sinks"] += 1
        chosen[flop] = {"net": leaf["net"], "region": leaf["region"], "sinks": leaf["sinks"],
                        "root": root}
        # The flop sits by its leaf, and its logic follows it
        edit.location[name] = leaf["centre"]
        if name in edit.new_cells:
            edit.new_cells[name][1]["CLK"] = leaf["net"]
        else:
            edit.rewired.append((flop, "CLK", routed.cells[flop][1]["CLK"], leaf["net"]))
    place_cells_after_flops(edit, routed, chosen)
    return chosen


def place_cells_after_flops(edit, routed, chosen):
    fixed = {odb_name(flop) if odb_name(flop) in edit.new_cells else flop: edit.location[
        odb_name(flop) if odb_name(flop) in edit.new_cells else flop] for flop in chosen}
    members = net_pins(edit, routed)
    for _ in range(30):
        for cell, (master, pins) in edit.new_cells.items():
            if cell in fixed:
                continue
            xs, ys = [], []
            for net in pins.values():
                for other in members.get(net, [])[:40]:
                    if other == cell:
                        continue
                    place = fixed.get(other) or routed.location.get(other) or edit.location.get(other)
                    if place:
                        xs.append(place[0])
                        ys.append(place[1])
            if xs:
                edit.location[cell] = (sum(xs) / len(xs), sum(ys) / len(ys))


# ============================================================================
# Scan chains
# ============================================================================


def stitch(edit, routed, roots, chains, leaf_users, removed):
    records = [dict(chain, flops=[plain(flop) for flop in chain["flops"]]) for chain in chains]
    position = {}
    for record in records:
        for index, flop in enumerate(record["flops"]):
            position[flop] = record["chain"]

    def chain_of(flop):
        return next(record for record in records if record["chain"] == position[flop])

    # Removed registers leave their chain
    for flop in removed:
        if flop not in position:
            continue
        record = chain_of(flop)
        index = record["flops"].index(flop)
        scan_in = routed.cells[flop][1]["SCD"]
        if index + 1 < len(record["flops"]):
            follower = record["flops"][index + 1]
            edit.rewired.append((follower, "SCD", routed.cells[follower][1]["SCD"], scan_in))
        else:
            buffer = f"scan_out_buffer_{record['chain']}"
            edit.rewired.append((buffer, "A", routed.cells[buffer][1]["A"], scan_in))
        record["flops"].pop(index)

    # New registers go in ahead of the nearest chain flop of their clock
    for flop in leaf_users:
        name = odb_name(flop)
        if name not in edit.new_cells:
            continue
        clock = root_port(routed, leaf_users[flop], roots)
        want = edit.location[name]
        options = []
        for record in records:
            if record["clock"] != clock:
                continue
            for index, member in enumerate(record["flops"]):
                if re.search(r"stage[12]_n", member) or member not in routed.location:
                    continue
                if index > 0 and re.search(r"stage1_n", record["flops"][index - 1]):
                    continue
                place = routed.location[member]
                options.append((abs(place[0] - want[0]) + abs(place[1] - want[1]), record["chain"], member))
        if not options:
            raise PatchError(f"no scan chain on {clock} for {flop}")
        _, chain, member = min(options)
        member_pins = routed.cells[member][1]
        scan_in = next((new for cell, pin, _, new in edit.rewired if cell == member and pin == "SCD"),
                       member_pins["SCD"])
        edit.new_cells[name][1]["SCD"] = scan_in
        edit.new_cells[name][1]["SCE"] = member_pins["SCE"]
        edit.rewired = [entry for entry in edit.rewired if not (entry[0] == member and entry[1] == "SCD")]
        edit.rewired.append((member, "SCD", member_pins["SCD"], edit.new_cells[name][1]["Q"]))
        record = next(record for record in records if record["chain"] == chain)
        record["flops"].insert(record["flops"].index(member), flop)
        position[flop] = chain

    for record in records:
        record["flops"] = [odb_name(flop) for flop in record["flops"]]
        record["length"] = len(record["flops"])
    return records


# ============================================================================
# Dead logic
# ============================================================================


def sweep(edit, routed, removed):
    rewired = {(cell, pin): new for cell, pin, _, new in edit.rewired}
    loads = {}
    drivers = {}
    for cell, (master, pins) in list(routed.cells.items()) + list(edit.new_cells.items()):
        for pin, net in pins.items():
            net = rewired.get((cell, pin), net)
            if net is None:
                continue
            # Diodes and scan links keep nothing alive, because a register
            # that only feeds its chain successor is dead
            if routed.library.direction(master, pin) == "output":
                drivers.setdefault(net, []).append(cell)
            elif master != DIODE_CELL and pin != "SCD" and not cell.startswith("scan_out_buffer_"):
                loads.setdefault(net, set()).add(cell)
    for port, direction in routed.ports.items():
        if direction == "output":
            net = routed.port_net.get(port)
            for entry in edit.port_rebind:
                if entry[0] == port:
                    net = entry[2]
            loads.setdefault(net, set()).add("port:" + port)

    gone = set()
    work = [old for _, _, old, _ in edit.rewired if old] + [old for _, old, _ in edit.port_rebind]
    for flop in removed:
        if flop in routed.cells:
            work.append(routed.cells[flop][1].get("Q"))
    candidates = set(flop for flop in removed if flop in routed.cells)
    candidates |= {cell for cell, _, _, new in edit.rewired if new is None}
    while work or candidates:
        if candidates:
            cell = candidates.pop()
        else:
            net = work.pop()
            for cell in drivers.get(net, []):
                candidates.add(cell)
            continue
        if cell in gone or cell not in routed.cells:
            continue
        master, pins = routed.cells[cell]
        kind = routed.kind(cell)
        if kind not in ("comb", "flop") or (kind == "flop" and cell not in removed):
            continue
        outputs = [rewired.get((cell, pin), net) for pin, net in pins.items()
                   if routed.library.direction(master, pin) == "output"]
        outputs = [net for net in outputs if net]
        if any(loads.get(net, set()) - gone - {cell} for net in outputs):
            continue
        gone.add(cell)
        for pin, net in pins.items():
            net = rewired.get((cell, pin), net)
            if net and routed.library.direction(master, pin) != "output":
                loads.get(net, set()).discard(cell)
                work.append(net)
    # Diodes on nets that lose their driver go too
    dead_nets = set()
    for cell in gone:
        master, pins = routed.cells[cell]
        for pin, net in pins.items():
            net = rewired.get((cell, pin), net)
            if net and routed.library.direction(master, pin) == "output":
                dead_nets.add(net)
    for cell, (master, pins) in routed.cells.items():
        if master == DIODE_CELL and pins.get("A") in dead_nets:
            gone.add(cell)
    edit.removed = sorted(gone)
    edit.dead_nets = sorted(dead_nets)


# ============================================================================
# Edit script
# ============================================================================


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise PatchError(f"name {text} cannot be quoted for Tcl")
    return "{" + text + "}"


def write_tcl(path, plan, routed):
    edit = plan["edit"]
    lines = ["set block [ord::get_db_block]", "set db    [ord::get_db]",
             "set dbu   [$block getDbUnitsPerMicron]", "set eco_new_cells {}", "set eco_touched_nets {}", ""]
    raw = routed.net_raw

    def net_ref(net):
        if net in edit.new_nets:
            return f"$net({net})"
        return f"[eco_net {tcl_word(raw.get(net, odb_name(net)))}]"

    lines += ["proc eco_net {name} {",
              "  set net [[ord::get_db_block] findNet $name]",
              "  if {$net eq \"NULL\"} {",
              "    utl::error FLW 301 \"no net $name in the routed database\"",
              "  }",
              "  return $net",
              "}",
              "proc eco_inst {name} {",
              "  set inst [[ord::get_db_block] findInst $name]",
              "  if {$inst eq \"NULL\"} {",
              "    utl::error FLW 302 \"no cell $name in the routed database\"",
              "  }",
              "  return $inst",
              "}", ""]

    lines.append("# New nets")
    for net in sorted(edit.new_nets):
        lines.append(f"set net({net}) [odb::dbNet_create $block {tcl_word(net)}]")
        lines.append(f"$net({net}) setSigType SIGNAL")
    lines.append("")

    lines.append("# New cells")
    for cell, (master, pins) in edit.new_cells.items():
        x, y = edit.location.get(cell) or (0.0, 0.0)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(cell)}]")
        lines.append(f"$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append("lappend eco_new_cells $inst")
        for pin, net in pins.items():
            if net is None:
                raise PatchError(f"pin {pin} of new cell {cell} is left open")
            lines.append(f"[$inst findITerm {pin}] connect {net_ref(net)}")
    lines.append("")

    lines.append("# Rewired pins")
    for cell, pin, old, new in edit.rewired:
        name = routed.raw.get(cell, odb_name(cell))
        lines.append(f"set iterm [[eco_inst {tcl_word(name)}] findITerm {pin}]")
        lines.append("if {[$iterm getNet] ne \"NULL\"} {")
        lines.append("  lappend eco_touched_nets [[$iterm getNet] getName]")
        lines.append("}")
        lines.append("$iterm disconnect")
        if new is not None:
            lines.append(f"$iterm connect {net_ref(new)}")
    for port, old, new in edit.port_rebind:
        lines.append(f"set bterm [$block findBTerm {tcl_word(odb_name(port))}]")
        lines.append("lappend eco_touched_nets [[$bterm getNet] getName]")
        lines.append("$bterm disconnect")
        lines.append(f"$bterm connect {net_ref(new)}")
    lines.append("")

    lines.append("# Dead logic")
    for cell in edit.removed:
        name = routed.raw.get(cell, odb_name(cell))
        lines.append(f"set inst [eco_inst {tcl_word(name)}]")
        lines.append("foreach iterm [$inst getITerms] {")
        lines.append("  if {[$iterm getNet] ne \"NULL\" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {")
        lines.append("    lappend eco_touched_nets [[$iterm getNet] getName]")
        lines.append("  }")
        lines.append("}")
        lines.append("odb::dbInst_destroy $inst")
    for net in edit.dead_nets:
        lines.append(f"set dead [$block findNet {tcl_word(raw.get(net, odb_name(net)))}]")
        lines.append("if {$dead ne \"NULL\" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {")
        lines.append("  odb::dbNet_destroy $dead")
        lines.append("}")
    lines.append("")
    lines.append("set eco_touched_nets [lsort -unique $eco_touched_nets]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--regions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--tag", default="eco")
    parser.add_argument("--max-cells", type=int, default=150)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="also pair one reused net with a wrong routed net, which the check must refuse")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    library = load_library(args.liberty, args.lef)
    base = read_verilog(args.base_synth, library)
    patched = read_verilog(args.patched_synth, library)
    routed = read_def(args.def_file, library)

    report = {"verdict": "FAIL"}
    try:
        changes, plan = plan_patch(args, library, base, patched, routed)
        edit = plan["edit"]
        added = len(edit.new_cells)
        by_master = {}
        for master, _ in edit.new_cells.values():
            by_master[master] = by_master.get(master, 0) + 1
        report.update({
            "registers_changed": sorted(flop for flop in changes["registers"] if flop not in changes["new"]),
            "registers_new": changes["new"],
            "registers_removed": changes["removed"],
            "ports_changed": changes["ports"],
            "pins_changed": [f"{cell}/{pin}" for cell, pin in changes["pins"]],
            "cells_added": added,
            "cells_added_by_master": by_master,
            "cells_removed": len(edit.removed),
            "pins_rewired": len(edit.rewired) + len(edit.port_rebind),
            "cut_nets": sorted(edit.cuts.values()),
            "cut_points": len(edit.cuts),
            "cut_siblings": edit.siblings,
            "nets_reused": plan["checked"],
            "nets_reused_checked": plan["checked"],
            "leaves": plan["leaves"],
            "notes": plan["notes"],
            "selftest": plan["selftest"],
            "max_cells": args.max_cells,
        })
        if not (changes["registers"] or changes["ports"] or changes["pins"]):
            raise PatchError("the two netlists have the same function")
        if added > args.max_cells:
            raise PatchError(f"{added} cells added, {args.max_cells} allowed")
        write_tcl(args.tcl, plan, routed)
        chains_out = [{"chain": record["chain"], "clock": record["clock"], "length": record["length"],
                       "flops": record["flops"]} for record in plan["chains"]]
        Path(args.chains_out).write_text(json.dumps(chains_out, indent=1) + "\n")
        report["verdict"] = "PASS"
    except PatchError as error:
        report["error"] = str(error)
    Path(args.report).write_text(json.dumps(report, indent=2) + "\n")
    for key in ("registers_changed", "registers_new", "registers_removed", "ports_changed", "pins_changed"):
        if key in report:
            print(f"{key:<22}{len(report[key]):>6}  {' '.join(report[key][:6])}")
    for key in ("cells_added", "cells_removed", "pins_rewired", "cut_points", "nets_reused", "selftest",
                "error", "verdict"):
        if key in report:
            print(f"{key:<22}{report[key]}")
    return 0 if report["verdict"] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
