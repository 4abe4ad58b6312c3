#!/usr/bin/env python3
# ============================================================================
# check_footprint.py
# Block abstract and macro placements against release 1.0
# ============================================================================

import argparse
import copy
import re
import sys
import tempfile
from decimal import Decimal, InvalidOperation
from pathlib import Path

from check_floorplan import FILL_PREFIX, kit_lefs, read_lef as read_kit_lefs

# ============================================================================
# References
# ============================================================================

ROOT             = Path(__file__).resolve().parent.parent
REFERENCE_LEF    = ROOT / "tests" / "cases" / "odec_footprint_1_0.lef"
REFERENCE_MACROS = ROOT / "tests" / "cases" / "odec_macros_1_0.txt"
REFERENCE_NAME   = "release 1.0"
SRAM_PREFIX      = "RM_IHPSG13_"

# Self-test faults, with the pitch of the kit's horizontal tracks (um)
SELFTEST_PIN     = "sb_valid"
SELFTEST_MACRO   = "u_surv_b1.u_macro"
TRACK_Y_UM       = Decimal("0.42")
TURNED           = {"N": "S", "S": "N", "FS": "FN", "FN": "FS"}


class ParseError(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ParseError(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise ParseError(f"{where}: '{text}' is not a number")
    return value


def format_um(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


# ============================================================================
# LEF abstract
# ============================================================================


def statement(words, where, count=None):
    if words[-1] != ";" or (count is not None and len(words) != count + 2):
        raise ParseError(f"{where}: cannot parse '{' '.join(words)}'")
    return words[1:-1]


def set_once(target, key, value, where):
    if key in target:
        raise ParseError(f"{where}: second {key.upper()} statement")
    target[key] = value


def read_lef(path):
    path = Path(path)
    library = {}
    macros = {}
    context = ["library"]
    macro = pin = port = None
    layer = None
    ended = False

    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if ended:
            raise ParseError(f"{where}: text after END LIBRARY")
        state = context[-1]
        keyword = words[0]

        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                set_once(library, keyword.lower(), " ".join(statement(words, where, 1)), where)
            elif words == ["UNITS"]:
                context.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                if words[1] in macros:
                    raise ParseError(f"{where}: second MACRO {words[1]}")
                macro = {"name": words[1], "pins": {}}
                macros[words[1]] = macro
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}'")

        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                set_once(library, "database", number(statement(words, where, 2)[1], where), where)
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}'")

        elif state == "macro":
            if keyword == "FOREIGN":
                values = statement(words, where)
                if len(values) not in (1, 3, 4):
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                offset = [number(value, where) for value in values[1:3]] or [Decimal(0), Decimal(0)]
                set_once(macro, "foreign", (values[0], *offset, *values[3:]), where)
            elif keyword == "CLASS":
                set_once(macro, "class", " ".join(statement(words, where)), where)
            elif keyword == "ORIGIN":
                set_once(macro, "origin", tuple(number(value, where) for value in statement(words, where, 2)), where)
            elif keyword == "SIZE":
                values = statement(words, where, 3)
                if values[1] != "BY":
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                set_once(macro, "size", (number(values[0], where), number(values[2], where)), where)
            elif keyword == "SYMMETRY":
                set_once(macro, "symmetry", tuple(sorted(statement(words, where))), where)
            elif keyword == "SITE":
                set_once(macro, "site", " ".join(statement(words, where)), where)
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise ParseError(f"{where}: second PIN {words[1]}")
                pin = {"ports": []}
                macro["pins"][words[1]] = pin
                context.append(("pin", words[1]))
            elif words == ["OBS"]:
                context.append("obs")
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}'")

        elif state[0] == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                set_once(pin, keyword.lower(), " ".join(statement(words, where)), where)
            elif keyword.startswith("ANTENNA"):
                statement(words, where)
            elif words == ["PORT"]:
                port = []
                pin["ports"].append(port)
                layer = None
                context.append("port")
            elif words == ["END", state[1]]:
                context.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}'")

        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = statement(words, where)[0]
            elif keyword == "RECT":
                values = statement(words, where)
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                x1, y1, x2, y2 = (number(value, where) for value in values)
                if state == "port":
                    port.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "CLASS" and state == "port":
                statement(words, where, 1)
            elif words == ["END"]:
                context.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}'")

    if context != ["library"] or not ended:
        raise ParseError(f"{path}: ends inside {context[-1]}, without END LIBRARY")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return library, macros


def write_lef(path, header, library, macro):
    lines = [f"# {line}" if line else "#" for line in header]
    lines += [f"VERSION {library['version']} ;", f"BUSBITCHARS {library['busbitchars']} ;",
              f"DIVIDERCHAR {library['dividerchar']} ;", "UNITS",
              f"    DATABASE MICRONS {format_um(library['database'])} ;", "END UNITS", "",
              f"MACRO {macro['name']}"]
    if "foreign" in macro:
        name, x, y, *orientation = macro["foreign"]
        lines.append(f"  FOREIGN {' '.join([name, format_um(x), format_um(y), *orientation])} ;")
    lines.append(f"  CLASS {macro['class']} ;")
    if "origin" in macro:
        lines.append(f"  ORIGIN {format_um(macro['origin'][0])} {format_um(macro['origin'][1])} ;")
    lines.append(f"  SIZE {format_um(macro['size'][0])} BY {format_um(macro['size'][1])} ;")
    if "symmetry" in macro:
        lines.append(f"  SYMMETRY {' '.join(macro['symmetry'])} ;")
    if "site" in macro:
        lines.append(f"  SITE {macro['site']} ;")

    for name, pin in macro["pins"].items():
        lines.append(f"  PIN {name}")
        for key in ("direction", "use", "shape"):
            if key in pin:
                lines.append(f"    {key.upper()} {pin[key]} ;")
        for port in pin["ports"]:
            lines.append("    PORT")
            layer = None
            for shape_layer, box in port:
                if shape_layer != layer:
                    lines.append(f"      LAYER {shape_layer} ;")
                    layer = shape_layer
                lines.append(f"        RECT  {' '.join(format_um(value) for value in box)} ;")
            lines.append("    END")
        lines.append(f"  END {name}")
    lines += [f"END {macro['name']}", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Routed DEF
# ============================================================================

DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID")
DEF_SECTIONS   = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                  "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES")
PLACEMENTS     = ("PLACED", "FIXED", "COVER")
ROW_PATTERN    = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;")


def parse_component(text, dbu, where):
    words = text.split()
    if len(words) < 3 or words[0] != "-" or "+" in words[1:3]:
        raise ParseError(f"{where}: cannot parse component '{text.strip()}'")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orientation": None}
    groups = " ".join(words[3:]).split("+")
    if groups[0].strip():
        raise ParseError(f"{where}: cannot parse component '{text.strip()}'")
    for group in groups[1:]:
        fields = group.split()
        if not fields:
            raise ParseError(f"{where}: empty option in component {words[1]}")
        if fields[0] in PLACEMENTS:
            if len(fields) != 6 or fields[1] != "(" or fields[4] != ")":
                raise ParseError(f"{where}: cannot parse placement of {words[1]}")
            component.update(status=fields[0], x=Decimal(int(fields[2])) / dbu, y=Decimal(int(fields[3])) / dbu,
                             orientation=fields[5])
        elif fields == ["UNPLACED"]:
            component["status"] = "UNPLACED"
        elif fields[0] in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER") and len(fields) == 2:
            continue
        elif fields[0] in ("HALO", "ROUTEHALO", "PROPERTY"):
            continue
        else:
            raise ParseError(f"{where}: cannot parse option '+ {group.strip()}' of {words[1]}")
    return words[1], component


def read_def(path):
    path = Path(path)
    design = {"dbu": None, "die": None, "rows": [], "components": {}}
    ended = False
    with path.open() as stream:
        lines = enumerate(stream, 1)
        for line_number, raw in lines:
            where = f"{path}:{line_number}"
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if ended:
                raise ParseError(f"{where}: text after END DESIGN")
            words = line.split()
            keyword = words[0]

            if words == ["END", "DESIGN"]:
                ended = True
            elif keyword in DEF_STATEMENTS:
                if words[-1] != ";":
                    raise ParseError(f"{where}: cannot parse '{line}'")
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                        raise ParseError(f"{where}: cannot parse '{line}'")
                    design["dbu"] = Decimal(int(words[3]))
                elif keyword == "DIEAREA":
                    if design["dbu"] is None:
                        raise ParseError(f"{where}: DIEAREA before UNITS")
                    points = re.fullmatch(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", " ".join(words))
                    if not points:
                        raise ParseError(f"{where}: cannot parse '{line}'")
                    values = [Decimal(int(value)) / design["dbu"] for value in re.findall(r"-?\d+", points.group(1))]
                    design["die"] = [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]
                elif keyword == "ROW":
                    found = ROW_PATTERN.fullmatch(" ".join(words))
                    if not found:
                        raise ParseError(f"{where}: cannot parse '{line}'")
                    design["rows"].append(found.groups())
            elif keyword == "COMPONENTS":
                if len(words) != 3 or words[2] != ";" or design["dbu"] is None:
                    raise ParseError(f"{where}: cannot parse '{line}'")
                count = int(words[1])
                entry = ""
                for line_number, raw in lines:
                    where = f"{path}:{line_number}"
                    text = raw.split("#", 1)[0].strip()
                    if text == "END COMPONENTS":
                        break
                    entry += " " + text
                    while ";" in entry:
                        body, entry = entry.split(";", 1)
                        name, component = parse_component(body, design["dbu"], where)
                        if name in design["components"]:
                            raise ParseError(f"{where}: second component {name}")
                        design["components"][name] = component
                else:
                    raise ParseError(f"{path}: ends inside COMPONENTS")
                if entry.strip() or len(design["components"]) != count:
                    raise ParseError(f"{where}: {len(design['components'])} components read, {count} declared")
            elif keyword in DEF_SECTIONS:
                for line_number, raw in lines:
                    if raw.split() == ["END", keyword]:
                        break
                else:
                    raise ParseError(f"{path}: ends inside {keyword}")
            else:
                raise ParseError(f"{where}: cannot parse '{line}'")

    if not ended:
        raise ParseError(f"{path}: no END DESIGN")
    if design["die"] is None:
        raise ParseError(f"{path}: no DIEAREA")
    return design


def macros_of(design):
    return {name: component for name, component in design["components"].items()
            if component["master"].startswith(SRAM_PREFIX)}


# ============================================================================
# Macro placement reference
# ============================================================================


def read_macros(path):
    path = Path(path)
    reference = {"die": None, "macros": {}}
    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "die" and len(words) >= 5 and len(words) % 2 == 1 and reference["die"] is None:
            values = [number(value, where) for value in words[1:]]
            reference["die"] = [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]
        elif words[0] == "macro" and len(words) == 6 and words[1] not in reference["macros"]:
            reference["macros"][words[1]] = {"master": words[2], "x": number(words[3], where),
                                             "y": number(words[4], where), "orientation": words[5]}
        else:
            raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
    if reference["die"] is None or not reference["macros"]:
        raise ParseError(f"{path}: no die line or no macro lines")
    return reference


# ============================================================================
# Comparison
# ============================================================================


def describe(value):
    if value is None:
        return "absent"
    if isinstance(value, list):
        return " ".join(f"({describe(point)})" for point in value)
    if isinstance(value, tuple):
        return " ".join(format_um(part) if isinstance(part, Decimal) else part for part in value) or "absent"
    return str(value)


def shapes_of(pin):
    return sorted(sorted(port) for port in pin["ports"])


def describe_pin(pin):
    if pin is None:
        return "absent"
    shapes = "; ".join(f"{layer} {' '.join(format_um(value) for value in box)}"
                       for port in shapes_of(pin) for layer, box in port)
    return f"{pin.get('direction', 'no direction')} {pin.get('use', 'no use')}, {shapes}"


def compare(reference_macro, reference_placements, macro, design):
    failures = []
    counts = {}

    # Outline
    origin = (Decimal(0), Decimal(0))
    foreign = (reference_macro["name"], Decimal(0), Decimal(0))
    items = [("CLASS", reference_macro.get("class"), macro.get("class")),
             ("FOREIGN", reference_macro.get("foreign", foreign), macro.get("foreign", foreign)),
             ("ORIGIN", reference_macro.get("origin", origin), macro.get("origin", origin)),
             ("SIZE", reference_macro.get("size"), macro.get("size")),
             ("SYMMETRY", reference_macro.get("symmetry", ()), macro.get("symmetry", ())),
             ("DIEAREA", reference_placements["die"], design["die"])]
    for item, expected, found in items:
        if expected != found:
            failures.append(("outline", item, f"{item} is {describe(found)}, release has {describe(expected)}"))

    size = macro.get("size", origin)
    left, bottom = (-value for value in macro.get("origin", origin))
    outline = [(left, bottom), (left + size[0], bottom + size[1])]
    if design["die"] != outline:
        failures.append(("outline", "DIEAREA", f"DIEAREA is {describe(design['die'])},"
                         f" while the abstract's ORIGIN and SIZE give {describe(outline)}"))
    counts["outline"] = (len(items) + 1 - len(failures), len(items) + 1, "")

    # Pins
    reference_pins = reference_macro["pins"]
    pins = macro["pins"]
    equal = 0
    for name, expected in reference_pins.items():
        found = pins.get(name)
        if found is None:
            failures.append(("pins", name, f"pin {name} is missing"))
        elif (found.get("direction"), found.get("use"), shapes_of(found)) != \
             (expected.get("direction"), expected.get("use"), shapes_of(expected)):
            failures.append(("pins", name, f"pin {name} is {describe_pin(found)}, release has {describe_pin(expected)}"))
        else:
            equal += 1
    missing = sum(1 for name in reference_pins if name not in pins)
    extra = sorted(set(pins) - set(reference_pins))
    for name in extra:
        failures.append(("pins", name, f"pin {name} is not in the release"))
    counts["pins"] = (equal, len(reference_pins), f"{missing} missing, {len(extra)} extra" if missing or extra else "")

    # Macros
    placed = macros_of(design)
    equal = 0
    for name, expected in reference_placements["macros"].items():
        found = placed.get(name)
        wanted = (expected["master"], expected["x"], expected["y"], expected["orientation"])
        if found is None:
            failures.append(("macros", name, f"macro {name} is missing"))
        elif (found["master"], found["x"], found["y"], found["orientation"]) != wanted:
            position = "unplaced" if found["x"] is None else \
                f"at {format_um(found['x'])} {format_um(found['y'])} {found['orientation']}"
            failures.append(("macros", name, f"macro {name} is {found['master']} {position},"
                             f" release has {wanted[0]} at {format_um(wanted[1])} {format_um(wanted[2])} {wanted[3]}"))
        else:
            equal += 1
    missing = sum(1 for name in reference_placements["macros"] if name not in placed)
    extra = sorted(set(placed) - set(reference_placements["macros"]))
    for name in extra:
        failures.append(("macros", name, f"macro {name} ({placed[name]['master']}) is not in the release"))
    counts["macros"] = (equal, len(reference_placements["macros"]),
                        f"{missing} missing, {len(extra)} extra" if missing or extra else "")
    return counts, failures


def only_macro(macros, path):
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, one expected")
    return next(iter(macros.values()))


# ============================================================================
# Utilization
# ============================================================================


def utilization(design):
    paths = kit_lefs()
    masters = read_kit_lefs(paths)
    site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", paths[0].read_text(), re.S | re.M)
    row_height = Decimal(site.group(2))
    dbu = design["dbu"]
    boxes = []
    for _, _, x, y, _, count_x, _, step_x, _ in design["rows"]:
        x0, y0 = Decimal(int(x)) / dbu, Decimal(int(y)) / dbu
        boxes.append((x0, y0, x0 + int(count_x or 1) * Decimal(int(step_x or 0)) / dbu, y0 + row_height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    area = 0.0
    for component in design["components"].values():
        if component["master"].startswith(FILL_PREFIX):
            continue
        master = masters[component["master"]]
        area += master["width"] * master["height"]
    return area / float((core[2] - core[0]) * (core[3] - core[1]))


# ============================================================================
# Main
# ============================================================================


def run(lef_path, def_path, reference_lef, reference_macros, show_utilization=True):
    for path in (lef_path, def_path, reference_lef, reference_macros):
        if not Path(path).is_file():
            print(f"FAIL files: {path} not found")
            return 1, []
    try:
        _, reference = read_lef(reference_lef)
        reference_macro = only_macro(reference, reference_lef)
        placements = read_macros(reference_macros)
        _, macros = read_lef(lef_path)
        macro = macros.get(reference_macro["name"])
        if macro is None or len(macros) != 1:
            raise ParseError(f"{lef_path}: macros {sorted(macros)}, {reference_macro['name']} alone expected")
        design = read_def(def_path)
    except (ParseError, UnicodeDecodeError) as error:
        print(f"FAIL parse: {error}")
        return 1, []
    except OSError as error:
        print(f"FAIL files: {error}")
        return 1, []

    counts, failures = compare(reference_macro, placements, macro, design)
    for group, _, message in failures:
        print(f"FAIL {group}: {message}")
    for group, (equal, total, extra) in counts.items():
        print(f"{group:<12} {equal} of {total} equal" + (f", {extra}" if extra else ""))

    # The routed DEF holds the clock tree and the repair and hold buffers, so
    # its figure lies above the 46% that check_floorplan.py holds the placed
    # DEF to. It is printed for the record and not judged.
    if show_utilization:
        try:
            value = utilization(design)
            print(f"{'utilization':<12} {100 * value:.1f}% of the core without fill cells, not judged here")
        except (OSError, KeyError, AttributeError, ValueError) as error:
            print(f"{'utilization':<12} not read ({type(error).__name__}: {error}), not judged here")
    return (1 if failures else 0), failures


def selftest(reference_lef, reference_macros):
    # A copy of the release with one pin moved by one track along the west
    # edge and one survivor macro turned R180 must fail on exactly those two.
    try:
        library, macros = read_lef(reference_lef)
        macro = only_macro(macros, reference_lef)
        placements = read_macros(reference_macros)
        bad = copy.deepcopy(macro)
        layer, (x1, y1, x2, y2) = bad["pins"][SELFTEST_PIN]["ports"][0][0]
        bad["pins"][SELFTEST_PIN]["ports"][0][0] = (layer, (x1, y1 + TRACK_Y_UM, x2, y2 + TRACK_Y_UM))
        placements["macros"][SELFTEST_MACRO]["orientation"] = TURNED[placements["macros"][SELFTEST_MACRO]["orientation"]]
    except (OSError, ParseError, KeyError, IndexError) as error:
        print(f"selftest FAIL: the release's references cannot be read or lack {SELFTEST_PIN} or {SELFTEST_MACRO}"
              f" ({error})")
        return 1

    with tempfile.TemporaryDirectory() as work:
        bad_lef = Path(work) / "odec.lef"
        bad_def = Path(work) / "final.def"
        write_lef(bad_lef, ["Self-test copy"], library, bad)

        die = " ".join(f"( {int(x * 1000)} {int(y * 1000)} )" for x, y in placements["die"])
        lines = ["VERSION 5.8 ;", "DESIGN odec ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA {die} ;",
                 f"COMPONENTS {len(placements['macros'])} ;"]
        for name, entry in placements["macros"].items():
            lines.append(f"    - {name} {entry['master']} + FIXED ( {int(entry['x'] * 1000)} {int(entry['y'] * 1000)} )"
                         f" {entry['orientation']} ;")
        lines += ["END COMPONENTS", "END DESIGN", ""]
        bad_def.write_text("\n".join(lines))

        status, failures = run(bad_lef, bad_def, reference_lef, reference_macros, show_utilization=False)

    expected = {("pins", SELFTEST_PIN), ("macros", SELFTEST_MACRO)}
    found = {(group, name) for group, name, _ in failures}
    if status != 1 or found != expected:
        print(f"selftest FAIL: missed {sorted(expected - found)}, unexpected {sorted(found - expected)}")
        return 1
    print(f"selftest PASS: the check rejects {SELFTEST_PIN} moved one track and {SELFTEST_MACRO} turned, and nothing else")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the block's abstract and macro placements with release 1.0.")
    parser.add_argument("--lef", help="LEF abstract of the build")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the build")
    parser.add_argument("--reference-lef", default=str(REFERENCE_LEF))
    parser.add_argument("--reference-macros", default=str(REFERENCE_MACROS))
    parser.add_argument("--selftest", action="store_true", help="run on a faulty copy of the release and expect failures")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.reference_lef, args.reference_macros)
    if not args.lef or not args.def_path:
        parser.error("--lef and --def are needed")
    status, _ = run(args.lef, args.def_path, args.reference_lef, args.reference_macros)
    print(f"FOOTPRINT {'FAIL' if status else 'PASS'} against {REFERENCE_NAME}")
    return status


if __name__ == "__main__":
    sys.exit(main())
