#!/usr/bin/env python3
# ============================================================================
# slack_agreement.py
# Flow slack against sign-off by mode and corner
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS   = 25
MODES          = ("func", "shift")
NEEDED_CORNERS = ("slow", "fast")
KINDS          = ("setup", "hold")

# Record keys of the post-route stage and of the ECO stage
FLOW_KEYS = (
    {"setup": "setup_slack_after_ns", "hold": "hold_slack_after_ns"},
    {"setup": "setup_slack_ns", "hold": "hold_slack_ns"},
)

SIGNOFF_KEY = re.compile(r"^(setup|hold)_slack_(func|shift)_([a-z]+)_\w+_ns$")


class CheckError(Exception):
    pass


# ============================================================================
# Records
# ============================================================================


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise CheckError(f"missing {path}")
    except json.JSONDecodeError as error:
        raise CheckError(f"unreadable {path}: {error}")


def flow_slacks(record, path):
    for keys in FLOW_KEYS:
        if all(key in record for key in keys.values()):
            break
    else:
        raise CheckError(f"{path} holds no after-repair slack record")
    slacks = {}
    for kind, key in keys.items():
        for mode, corners in record[key].items():
            if not isinstance(corners, dict):
                raise CheckError(f"{path}: {key} has no corners under mode {mode}")
            for corner, value in corners.items():
                if not isinstance(value, (int, float)):
                    raise CheckError(f"{path}: {key} {mode} {corner} is not a number")
                slacks[(kind, mode, corner)] = float(value)
    return slacks


def signoff_slacks(report, path):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise CheckError(f"{path} has no figures")
    slacks = {}
    for key, value in figures.items():
        match = SIGNOFF_KEY.match(key)
        if match:
            slacks[match.groups()] = float(value)
    if not slacks:
        raise CheckError(f"{path} has no slack figure by mode and corner")
    return slacks


# ============================================================================
# Comparison
# ============================================================================


def compare(flow, signoff):
    rows = []
    problems = []
    for kind in KINDS:
        for mode in MODES:
            corners = sorted({key[2] for key in flow if key[:2] == (kind, mode)}
                             | set(NEEDED_CORNERS))
            for corner in corners:
                key = (kind, mode, corner)
                if key not in flow:
                    problems.append(f"flow has no {kind} slack of mode {mode} at {corner}")
                    continue
                if key not in signoff:
                    problems.append(f"sign-off has no {kind} slack of mode {mode} at {corner}")
                    continue
                difference = round(1000 * (flow[key] - signoff[key])) + 0
                verdict = "ok" if abs(difference) <= TOLERANCE_PS else "FAIL"
                if verdict != "ok":
                    problems.append(f"{kind} {mode} {corner}: flow {flow[key]:.3f} ns, "
                                    f"sign-off {signoff[key]:.3f} ns")
                rows.append((kind, mode, corner, flow[key], signoff[key], difference, verdict))
    return rows, problems


def table(rows):
    lines = [f"{'check':<8}{'mode':<8}{'corner':<8}{'flow ns':>10}{'sign-off ns':>13}"
             f"{'diff ps':>10}  verdict"]
    for kind, mode, corner, flow, signoff, difference, verdict in rows:
        lines.append(f"{kind:<8}{mode:<8}{corner:<8}{flow:>10.3f}{signoff:>13.3f}"
                     f"{difference:>+10d}  {verdict}")
    return lines


# ============================================================================
# Self-test
# ============================================================================


# Sign-off's own figures must pass, and with one of them moved past the
# tolerance, or left out, must fail
def selftest(signoff):
    key = ("setup", "func", "slow")
    if key not in signoff:
        raise CheckError("self-test: sign-off has no setup slack of mode func at slow")
    inside = dict(signoff)
    inside[key] += (TOLERANCE_PS - 1) / 1000
    moved = dict(signoff)
    moved[key] += (TOLERANCE_PS + 1) / 1000
    missing = dict(signoff)
    del missing[("hold", "shift", "fast")]
    lines = []
    for name, record, passes in ((f"setup func slow moved {TOLERANCE_PS - 1} ps", inside, True),
                                 (f"setup func slow moved {TOLERANCE_PS + 1} ps", moved, False),
                                 ("hold shift fast left out", missing, False)):
        _, problems = compare(record, signoff)
        if passes and problems:
            raise CheckError(f"self-test: {name} was rejected ({problems[0]})")
        if not passes and not problems:
            raise CheckError(f"self-test: {name} was not rejected, so the check is blind")
        lines.append(f"self-test: {name}: " + ("accepted" if passes else f"rejected ({problems[0]})"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flow slack against sign-off by mode and corner")
    parser.add_argument("--flow", required=True, help="fix.json or eco.json of the revision")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the revision")
    parser.add_argument("--selftest", action="store_true",
                        help="also compare a record with one figure moved and one left out")
    args = parser.parse_args()

    try:
        flow = flow_slacks(load_json(args.flow), args.flow)
        signoff = signoff_slacks(load_json(args.signoff), args.signoff)
        lines = [f"flow      {args.flow}", f"sign-off  {args.signoff}",
                 f"tolerance {TOLERANCE_PS} ps", ""]
        if args.selftest:
            lines += selftest(signoff) + [""]
        rows, problems = compare(flow, signoff)
        lines += table(rows)
    except CheckError as error:
        print(f"SLACK AGREEMENT FAIL: {error}")
        return 1
    print("\n".join(lines))
    print()
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"SLACK AGREEMENT FAIL: {len(problems)} of {len(rows)} figures")
        return 1
    print(f"SLACK AGREEMENT PASS: {len(rows)} figures within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
