#!/usr/bin/env python3
# ============================================================================
# outline.py
# Core and die outline from the placed design
# ============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import core_of, kit_lefs, read_def, read_lef  # noqa: E402

UTILIZATION  = 0.46
ASPECT_RATIO = 1.5


def main():
    parser = argparse.ArgumentParser(description="Outline that the placed cells fill to the planned utilization.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, before the clock tree")
    args = parser.parse_args()

    masters = read_lef(kit_lefs())
    design = read_def(args.def_path)
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["block"]:
            macros += area
        else:
            cells += area

    # The ring between core and die stays as the floorplan drew it
    core = core_of(design)
    die = design["die"]
    margin_x = (die[2] - die[0]) - (core[2] - core[0])
    margin_y = (die[3] - die[1]) - (core[3] - core[1])

    core_area = (cells + macros) / UTILIZATION
    core_width = math.sqrt(core_area * ASPECT_RATIO)
    core_height = core_width / ASPECT_RATIO
    die_width = core_width + margin_x
    die_height = core_height + margin_y
    result = {
        "def": args.def_path,
        "cell_area_um2": round(cells, 1),
        "macro_area_um2": round(macros, 1),
        "utilization": UTILIZATION,
        "aspect_ratio": ASPECT_RATIO,
        "core_um": [round(core_width, 2), round(core_height, 2)],
        "core_area_um2": round(core_area),
        "die_um": [round(die_width, 2), round(die_height, 2)],
        "die_area_um2": round(die_width * die_height),
        "drawn_core_um": [round(core[2] - core[0], 2), round(core[3] - core[1], 2)],
        "drawn_die_um": [round(die[2] - die[0], 2), round(die[3] - die[1], 2)],
        "drawn_die_area_um2": round((die[2] - die[0]) * (die[3] - die[1])),
    }
    print(json.dumps(result, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
