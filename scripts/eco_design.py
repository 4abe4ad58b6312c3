#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched tree, from the project root
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched tree")
    parser.add_argument("--root", required=True, help="the patched tree, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    root = Path(args.root)

    def moved(path):
        return str(root / path) if path else path

    # Sources, benches and flow files move under the tree. The documents and
    # the bench's data folders stay, because the patches leave the documents
    # alone and the bench opens its data from the project root.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    flow = design.get("flow")
    if flow:
        flow["config"] = moved(flow.get("config"))
        flow["sdc"] = [moved(path) for path in flow.get("sdc") or []]

    missing = [path for path in design["files"] + (bench["files"] if bench else []) if not Path(path).is_file()]
    if missing:
        print(f"eco_design: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
