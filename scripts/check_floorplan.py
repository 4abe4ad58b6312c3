#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed floorplan and scan chains against their targets
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

TARGET_UTILIZATION    = 0.46
UTILIZATION_TOLERANCE = 0.02
FILL_PREFIX           = "sg13g2_fill_"
ASPECT_RATIO          = 1.5
ASPECT_TOLERANCE      = 0.02
HALO_PIN_UM           = 10.0
HALO_OTHER_UM         = 40.0
PAIR_CHANNEL_UM       = 100.0
CHANNEL_TOLERANCE_UM  = (0.0, 4.0)
SURVIVOR_COLUMN_UM    = (580.0, 1283.0)
COLUMN_TOLERANCE_UM   = 1.0
CHANNEL_MAX_DENSITY   = 0.75
REGION_COUNT          = 3
REGION_MAX_DENSITY    = 0.40
CLOCK_PIN_SPAN_UM     = 60.0
CHAIN_COUNT           = 8
CORE_CHAINS           = 7
CHAIN_SPREAD          = 2
TOP_SIGNAL_LAYER      = "Metal5"
SUPPLY_PIN_LAYER      = "TopMetal2"

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

PIN_SIDES = [
    (("sb_*", "tmcc_*"), "west"),
    (("ts_*",), "east"),
    (("s_axi_*", "irq", "clk", "rst_n", "axi_clk", "axi_rst_n"), "north"),
    (("test_mode", "scan_en", "scan_in*", "scan_out*"), "south"),
]
CLOCK_PINS = ("clk", "axi_clk")

SURVIVOR_PAIRS = [("u_surv_a0", "u_surv_a1"), ("u_surv_b0", "u_surv_b1"), ("u_surv_c0", "u_surv_c1")]
BANK_PAIR      = ("u_dint_bank0", "u_dint_bank1")
CODEWORD       = "u_cw_buf"

FIRST_STAGE = re.compile(r"u_rst_(core|axi)[./]stage1_n")

# Orientation of a placed macro against the pin edge of its LEF (bottom)
PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north"}
LEGAL_ORIENTATIONS = ("N", "FS")

# ============================================================================
# Views
# ============================================================================


def kit_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
            kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
            kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"]


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            kind = re.search(r"CLASS (\w+)", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {"width": width, "height": height, "block": kind == "BLOCK", "pins": pins}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": {}, "rows": []}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    design["die"] = [value / dbu for value in die]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu + 3.78))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": int(x) / dbu, "y": int(y) / dbu, "orientation": orientation}

    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        name = unescape(found.group(1))
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name] = {
            "net": unescape(found.group(2)),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": sorted(set(re.findall(r"LAYER\s+(\S+)", entry))),
            "x": int(placed.group(1)) / dbu if placed else None,
            "y": int(placed.group(2)) / dbu if placed else None}

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        density = re.search(r"PARTIAL\s+([\d.]+)", entry)
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1 = (int(value) / dbu for value in box)
            design["blockages"].append({"box": (x0, y0, x1, y1),
                                        "density": float(density.group(1)) / 100 if density else 0.0})

    for entry in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        name = unescape(found.group(1))
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["routed_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


# ============================================================================
# Geometry
# ============================================================================


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def cell_density(design, masters, box):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["master"].startswith(FILL_PREFIX):
            continue
        x0, y0, x1, y1 = box_of(component, masters)
        if box[0] <= (x0 + x1) / 2 < box[2] and box[1] <= (y0 + y1) / 2 < box[3]:
            area += master["width"] * master["height"]
    return area / ((box[2] - box[0]) * (box[3] - box[1]))


def side_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def top_layer(layer_range):
    return layer_range.split("-")[-1]


# ============================================================================
# Checks
# ============================================================================


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, check, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append((check, message))
        return condition


def check_settings(report, reports_dir, stage_dir):
    floorplan = json.loads((reports_dir / "floorplan.json").read_text())
    report.expect("settings", floorplan["target_utilization"] == TARGET_UTILIZATION,
                  f"target utilization {floorplan['target_utilization']}, not {TARGET_UTILIZATION}")
    report.expect("settings", floorplan["aspect_ratio"] == ASPECT_RATIO,
                  f"aspect ratio {floorplan['aspect_ratio']}, not {ASPECT_RATIO}")
    report.expect("settings", floorplan["halo_pin_um"] >= HALO_PIN_UM and floorplan["halo_other_um"] >= HALO_OTHER_UM,
                  f"halos {floorplan['halo_pin_um']} and {floorplan['halo_other_um']} um")
    report.expect("settings", floorplan["pair_channel_um"] == PAIR_CHANNEL_UM,
                  f"pair channel {floorplan['pair_channel_um']} um")
    regions = json.loads((reports_dir / "regions.json").read_text())
    report.expect("settings", all(region["density"] <= REGION_MAX_DENSITY for region in regions),
                  f"late-change regions {[(region['name'], region['density']) for region in regions]}")

    common = (stage_dir / "common.tcl").read_text()
    for name in ("signal_layers", "clock_layers"):
        found = re.search(rf"^set {name}\s+(\S+)", common, re.M)
        layer = top_layer(found.group(1)) if found else "missing"
        report.expect("routing layers", layer in LAYERS and LAYERS.index(layer) <= LAYERS.index(TOP_SIGNAL_LAYER),
                      f"{name} reach {layer}")


def check_outline(report, design, masters):
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.expect("outline", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                  f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}")

    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is not None:
            area += master["width"] * master["height"]
    utilization = area / (width * height)
    report.expect("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization {100 * utilization:.1f}% against {100 * TARGET_UTILIZATION:.0f}%"
                  f" +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    return core, utilization


def find_macros(design, masters):
    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["block"]:
            continue
        prefix = re.split(r"[./]", name)[0]
        macros[prefix] = (name, component)
    return macros


def check_macros(report, design, masters, core):
    macros = find_macros(design, masters)
    expected = [name for pair in SURVIVOR_PAIRS for name in pair] + list(BANK_PAIR) + [CODEWORD]
    for prefix in expected:
        report.expect("macros", prefix in macros, f"{prefix} not found")
    for prefix, (name, component) in sorted(macros.items()):
        report.expect("macro orientation", component["orientation"] in LEGAL_ORIENTATIONS,
                      f"{name} is {component['orientation']}, only N (R0) and FS (MX) are allowed")

    def pair_channel(lower, upper):
        if lower not in macros or upper not in macros:
            return
        low_name, low = macros[lower]
        up_name, up = macros[upper]
        low_box, up_box = box_of(low, masters), box_of(up, masters)
        report.expect("macro orientation", PIN_EDGE.get(low["orientation"]) == "north",
                      f"{low_name} pins face {PIN_EDGE.get(low['orientation'])}, not its channel above")
        report.expect("macro orientation", PIN_EDGE.get(up["orientation"]) == "south",
                      f"{up_name} pins face {PIN_EDGE.get(up['orientation'])}, not its channel below")
        gap = up_box[1] - low_box[3]
        report.expect("pin channel", PAIR_CHANNEL_UM + CHANNEL_TOLERANCE_UM[0] <= gap <= PAIR_CHANNEL_UM + CHANNEL_TOLERANCE_UM[1],
                      f"channel between {lower} and {upper} is {gap:.2f} um")
        channel = (max(low_box[0], up_box[0]), low_box[3] + HALO_PIN_UM, min(low_box[2], up_box[2]), up_box[1] - HALO_PIN_UM)
        if channel[3] > channel[1]:
            density = cell_density(design, masters, channel)
            report.expect("channel density", density <= CHANNEL_MAX_DENSITY,
                          f"channel {lower}/{upper} holds cells at {100 * density:.0f}%")

    for lower, upper in SURVIVOR_PAIRS + [BANK_PAIR]:
        pair_channel(lower, upper)

    column = [macros[name][1] for pair in SURVIVOR_PAIRS for name in pair if name in macros]
    for component in column:
        box = box_of(component, masters)
        report.expect("survivor column",
                      abs(box[0] - core[0] - SURVIVOR_COLUMN_UM[0]) <= COLUMN_TOLERANCE_UM
                      and abs(box[2] - core[0] - SURVIVOR_COLUMN_UM[1]) <= COLUMN_TOLERANCE_UM,
                      f"macro at x {box[0] - core[0]:.1f} to {box[2] - core[0]:.1f} um in the core")
    heights = [box_of(macros[pair[0]][1], masters)[1] for pair in SURVIVOR_PAIRS if pair[0] in macros]
    report.expect("survivor column", heights == sorted(heights, reverse=True),
                  "pairs are not stacked A, B, C from the top")

    if CODEWORD in macros:
        name, component = macros[CODEWORD]
        box = box_of(component, masters)
        report.expect("macro orientation", PIN_EDGE.get(component["orientation"]) == "north",
                      f"{name} on the south edge has its pins facing {PIN_EDGE.get(component['orientation'])}")
        report.expect("codeword buffer", abs(box[1] - core[1]) <= 0.01, f"{name} is not on the south edge")
    return macros


def check_halos(report, design, masters, macros, core):
    hard = [blockage["box"] for blockage in design["blockages"] if blockage["density"] == 0.0]
    for prefix, (name, component) in sorted(macros.items()):
        box = box_of(component, masters)
        south = HALO_PIN_UM if PIN_EDGE.get(component["orientation"]) == "south" else HALO_OTHER_UM
        north = HALO_PIN_UM if PIN_EDGE.get(component["orientation"]) == "north" else HALO_OTHER_UM
        halo = (max(core[0], box[0] - HALO_OTHER_UM), max(core[1], box[1] - south),
                min(core[2], box[2] + HALO_OTHER_UM), min(core[3], box[3] + north))
        report.expect("halos", any(contains(blockage, halo) for blockage in hard),
                      f"{name} has no keep-out of {HALO_PIN_UM:.0f} um on its pin edge and {HALO_OTHER_UM:.0f} um elsewhere")


def check_regions(report, design, masters, reports_dir):
    regions = json.loads((reports_dir / "regions.json").read_text())
    report.expect("late-change regions", len(regions) == REGION_COUNT,
                  f"{len(regions)} regions of lower density, {REGION_COUNT} needed")
    for region in regions:
        density = cell_density(design, masters, region["box"])
        report.expect("late-change regions", region["instances"] > 0, f"region {region['name']} has no unit")
        report.expect("late-change regions", density <= REGION_MAX_DENSITY,
                      f"region {region['name']} is filled to {100 * density:.0f}%, at most {100 * REGION_MAX_DENSITY:.0f}%")
    return regions


def check_pins(report, design, macros):
    die = design["die"]
    buffer_x = None
    if CODEWORD in macros:
        buffer_x = macros[CODEWORD][1]["x"]
    middle = (die[0] + die[2]) / 2
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            report.expect("routing layers", pin["layers"] == [SUPPLY_PIN_LAYER],
                          f"supply pin {name} on {', '.join(pin['layers'])}")
            continue
        bad = [layer for layer in pin["layers"] if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
        report.expect("routing layers", not bad, f"pin {name} on {', '.join(bad)}")
        if pin["x"] is None:
            report.expect("pin sides", False, f"pin {name} is not placed")
            continue
        side = side_of(pin, die)
        wanted = next((side_name for patterns, side_name in PIN_SIDES
                       if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)), None)
        report.expect("pin sides", wanted is not None, f"pin {name} has no edge in the plan")
        if wanted is None:
            continue
        report.expect("pin sides", side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        if name in CLOCK_PINS:
            report.expect("pin sides", abs(pin["x"] - middle) <= CLOCK_PIN_SPAN_UM,
                          f"clock pin {name} is {pin['x'] - middle:+.0f} um from the middle of the north edge")
        if wanted == "south" and buffer_x is not None:
            report.expect("pin sides", pin["x"] < buffer_x, f"scan pin {name} is not west of the codeword buffer")


def check_routing(report, design):
    for name, layers in design["routed_layers"].items():
        high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
        report.expect("routing layers", not high, f"net {name} is routed on {', '.join(sorted(high))}")


def check_scan(report, design, masters, reports_dir):
    pins_on = {}
    driver_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_on.setdefault(net, []).append((inst, pin))
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            component = design["components"].get(inst)
            master = masters.get(component["master"]) if component else None
            if master and master["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def master_of(inst):
        return design["components"][inst]["master"] if inst in design["components"] else ""

    def is_buffer(inst):
        return re.match(r"sg13g2_buf_\d+$", master_of(inst)) is not None

    def source_port(net, through):
        seen = set()
        while net not in seen:
            seen.add(net)
            inst, pin = driver_of.get(net, (None, None))
            if inst == "PIN":
                return pin
            if inst is None:
                return None
            upstream = next((net_of.get((inst, name)) for name in through if (inst, name) in net_of), None)
            if upstream is None:
                return None
            net = upstream
        return None

    flops = {name for name, component in design["components"].items()
             if re.match(r"sg13g2_s?dfrbp", component["master"])}
    plain = sorted(name for name in flops if not design["components"][name]["master"].startswith("sg13g2_sdf"))
    report.expect("scan chains", not plain, f"{len(plain)} flops are not scan flops, first {plain[:3]}")

    def scan_loads_of(net):
        loads = [(inst, pin) for inst, pin in pins_on.get(net, []) if (inst, pin) != driver_of.get(net)]
        scan_loads = [inst for inst, pin in loads if pin == "SCD"]
        outputs = [pin for inst, pin in loads if inst == "PIN" and pin.startswith("scan_out")]
        buffers = [inst for inst, pin in loads if pin == "A" and is_buffer(inst)]
        return scan_loads, outputs, buffers

    # A chain's net can also feed functional buffers (an SRAM input buffer
    # on the last flop of a chain), so the walk takes the buffer whose
    # output goes on to a scan input or a scan output
    def continues(net, seen):
        if net is None or net in seen:
            return False
        seen.add(net)
        scan_loads, outputs, buffers = scan_loads_of(net)
        return bool(scan_loads or outputs) or any(continues(net_of.get((inst, "X")), seen) for inst in buffers)

    chains = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            report.expect("scan chains", False, f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        members = []
        end = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            scan_loads, outputs, buffers = scan_loads_of(net)
            buffers = [inst for inst in buffers if continues(net_of.get((inst, "X")), set(seen))]
            if scan_loads:
                members.append(scan_loads[0])
                net = net_of.get((scan_loads[0], "Q"))
            elif outputs:
                end = outputs[0]
                break
            elif buffers:
                net = net_of.get((buffers[0], "X"))
            else:
                break
        clock = source_port(net_of.get((members[0], "CLK")), ("CLK", "A")) if members else None
        report.expect("scan chains", end == f"scan_out[{index}]",
                      f"chain {index} from {port} ends at {end or 'no port'} after {len(members)} flops")
        chains.append({"chain": index, "length": len(members), "clock": clock, "members": members})
        on_chain.update(members)

        for position, inst in enumerate(members):
            if FIRST_STAGE.search(inst):
                following = members[position + 1] if position + 1 < len(members) else None
                report.expect("scan chains", following == inst.replace("stage1_n", "stage2_n"),
                              f"chain {index} continues from synchronizer stage {inst} to {following}")
        clocks = {source_port(net_of.get((inst, "CLK")), ("CLK", "A")) for inst in members}
        report.expect("scan chains", len(clocks) == 1, f"chain {index} mixes clocks {sorted(map(str, clocks))}")

    report.expect("scan chains", len(chains) == CHAIN_COUNT, f"{len(chains)} chains, {CHAIN_COUNT} needed")
    missing = flops - on_chain
    report.expect("scan chains", not missing, f"{len(missing)} scan flops on no chain")

    core = [chain for chain in chains if chain["clock"] == "clk"]
    axi = [chain for chain in chains if chain["clock"] == "axi_clk"]
    report.expect("scan chains", len(core) == CORE_CHAINS and len(axi) == CHAIN_COUNT - CORE_CHAINS,
                  f"{len(core)} chains on clk and {len(axi)} on axi_clk")
    if core:
        lengths = [chain["length"] for chain in core]
        report.expect("scan balance", max(lengths) - min(lengths) <= CHAIN_SPREAD,
                      f"clk chains from {min(lengths)} to {max(lengths)} flops")

    record = reports_dir / "scan_chains.json" if reports_dir else None
    if record and record.exists():
        listed = {entry["chain"]: entry for entry in json.loads(record.read_text())}
        for chain in chains:
            entry = listed.get(chain["chain"])
            report.expect("scan chains", entry is not None and entry["length"] == chain["length"]
                          and entry["clock"] == chain["clock"],
                          f"chain {chain['chain']} in the layout differs from the stitching record")
    return chains


# ============================================================================
# Main
# ============================================================================


def run(def_path, reports_dir, stage_dir, geometry_only=False):
    report = Report()
    masters = read_lef(kit_lefs())
    design = read_def(def_path)
    core = core_of(design)
    utilization = None
    chains = []
    if not geometry_only:
        check_settings(report, reports_dir, stage_dir)
        core, utilization = check_outline(report, design, masters)
    macros = check_macros(report, design, masters, core)
    check_halos(report, design, masters, macros, core)
    regions = [] if geometry_only else check_regions(report, design, masters, reports_dir)
    check_pins(report, design, macros)
    if not geometry_only:
        check_routing(report, design)
        chains = check_scan(report, design, masters, reports_dir)
    summary = {"core_um": [round(core[2] - core[0], 2), round(core[3] - core[1], 2)],
               "utilization": utilization and round(utilization, 4), "macros": len(macros),
               "regions": len(regions), "chains": [(chain["clock"], chain["length"]) for chain in chains]}
    return report, summary


def selftest(bad_def, stage_dir):
    # The bad floorplan is the plan with u_surv_b1 turned R180 and sb_valid
    # moved to the north edge. Its geometry must fail on exactly those two,
    # and the turned macro's keep-out no longer matches its pin edge.
    report, _ = run(bad_def, None, stage_dir, geometry_only=True)
    expected = [("macro orientation", "u_surv_b1"), ("halos", "u_surv_b1"),
                ("pin sides", "pin sb_valid is on the north edge")]
    for check, message in report.failures:
        print(f"FAIL {check}: {message}")
    missed = [item for item in expected
              if not any(check == item[0] and item[1] in message for check, message in report.failures)]
    unexpected = [failure for failure in report.failures
                  if not any(failure[0] == item[0] and item[1] in failure[1] for item in expected)]
    if missed or unexpected:
        print(f"selftest FAIL: missed {missed}, unexpected {unexpected}")
        return 1
    print("selftest PASS: the check rejects the turned macro and the misplaced pin, and nothing else")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the placed floorplan and scan chains.")
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--reports", help="folder of floorplan.json and scan_chains.json")
    parser.add_argument("--stages", default=str(Path(__file__).resolve().parent.parent / "flow" / "stages"))
    parser.add_argument("--selftest", metavar="BAD_DEF", help="run on a bad floorplan and expect failures")
    parser.add_argument("--layout", action="store_true",
                        help="judge only macro orientation, keep-outs and pin edges, as on the routed layout")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.selftest, Path(args.stages))
    if not args.def_path or not (args.reports or args.layout):
        parser.error("--def and --reports are needed")
    report, summary = run(args.def_path, args.reports and Path(args.reports), Path(args.stages),
                          geometry_only=args.layout)
    for check, message in report.failures:
        print(f"FAIL {check}: {message}")
    print(json.dumps(summary))
    print(f"{report.passes} items passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
