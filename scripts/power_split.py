#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Routed power by group for the workload and idle windows
# ============================================================================

import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import CheckError, annotation, run

MIN_ANNOTATED   = 0.95
SUM_TOLERANCE   = 0.001
TOOL_TIMEOUT    = 3600
THREADS         = 2
SPLIT_TCL       = "scripts/power_split.tcl"
FLOW_COMMON     = "flow/stages/common.tcl"
SDC             = "flow/odec.sdc"
SCOPE           = "dut"
WINDOWS         = ("idle", "workload")

# The reference check prints milliwatts to three places
REFERENCE_RESOLUTION_MW = 0.0005

BRANCHES   = ("u_cg_acs", "u_cg_ctx_a", "u_cg_ctx_b", "u_cg_ctx_c", "u_cg_dint", "u_cg_rs", "clk",
              "axi_clk")
TREE_KINDS = ("root", "delay", "htree", "tap", "split", "gate_first", "gate_clone", "gate_balance",
              "balance_tie", "drive", "leaf", "pad", "antenna", "other")
SECTIONS   = ("clock", "registers", "logic", "macros", "physical", "other")

BRANCH = "|".join(BRANCHES)
GROUP = re.compile(rf"^(clock/({BRANCH})/({'|'.join(TREE_KINDS)})|registers/({BRANCH})/\w+|logic/\w+"
                   rf"|macros/\w+|physical/(filler|antenna)|other/\w+)$")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
LISTING_LINE = re.compile(rf"^(\S+)\t(\w+)\t(\S+)\t({NUMBER})\t({NUMBER})\t({NUMBER})$")
REPORT_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


# ============================================================================
# One window
# ============================================================================


def split_window(odb, saif, spef, scope, work, name):
    if not Path(saif).is_file():
        raise CheckError(f"missing activity file {saif}")
    if spef and not Path(spef).is_file():
        raise CheckError(f"missing parasitics {spef}")
    listing = work / f"cells_{name}.tsv"
    if listing.exists():
        listing.unlink()
    env = dict(os.environ, POWER_ODB=str(odb), POWER_SAIF=str(Path(saif).resolve()),
               POWER_SPEF=str(Path(spef).resolve()) if spef else "",
               POWER_SCOPE=scope, POWER_SDC=str(Path(SDC).resolve()), POWER_WORK=str(work),
               POWER_COMMON=str(Path(FLOW_COMMON).resolve()), POWER_LISTING=str(listing))
    log = work / f"power_{name}.log"
    result = run(["openroad", "-threads", THREADS, "-no_init", "-exit", Path(SPLIT_TCL).resolve()], log,
                 TOOL_TIMEOUT, env)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"\[ERROR", text):
        raise CheckError(f"openroad failed on {name}, see {log}")

    annotated = annotation(text, name)
    if annotated < MIN_ANNOTATED:
        raise CheckError(f"{name}: {annotated:.1%} of pins annotated from {saif} under scope {scope}, "
                         f"{MIN_ANNOTATED:.0%} needed")
    report = power_report(text, name)
    match = re.search(r"^POWER CELLS (\d+)$", text, re.M)
    if not match or not listing.is_file():
        raise CheckError(f"no cell listing from openroad for {name}, see {log}")
    groups = parse_listing(listing.read_text().splitlines(), int(match.group(1)), name)
    check_sum(groups, report["Total"], name)
    return {"annotated": annotated, "estimated": "POWER PARASITICS estimated" in text,
            "report": report, "groups": groups, "listing": listing}


def power_report(text, name):
    section = text.split("POWER REPORT", 1)[-1]
    report = {}
    for group in REPORT_GROUPS:
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s",
                          section, re.M)
        if not match:
            raise CheckError(f"no {group} line in the power report of {name}")
        report[group] = float(match.group(4))
    return report


# Every line must parse and carry a known group, so that a cell is never
# dropped from a sum without notice
def parse_listing(lines, expected, name):
    groups = {}
    names = set()
    for number, line in enumerate(lines, 1):
        match = LISTING_LINE.match(line)
        if not match:
            raise CheckError(f"{name}: listing line {number} does not parse: '{line[:120]}'")
        instance, _, group = match.group(1, 2, 3)
        if not GROUP.match(group):
            raise CheckError(f"{name}: listing line {number} has an unknown group '{group}'")
        if instance in names:
            raise CheckError(f"{name}: {instance} is listed twice")
        names.add(instance)
        powers = [float(match.group(index)) for index in (4, 5, 6)]
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(powers, 1):
            entry[index] += value
    if len(names) != expected:
        raise CheckError(f"{name}: {len(names)} cells listed, openroad has {expected}")
    missing = [branch for branch in BRANCHES
               if not any(group.startswith(f"clock/{branch}/") for group in groups)]
    if missing:
        raise CheckError(f"{name}: no clock cells found for {', '.join(missing)}")
    return groups


def check_sum(groups, total, name):
    found = sum(sum(entry[1:]) for entry in groups.values())
    if abs(found - total) > SUM_TOLERANCE * max(abs(total), 1e-12):
        raise CheckError(f"the groups of {name} add up to {found * 1e3:.4f} mW, "
                         f"report_power to {total * 1e3:.4f} mW")
    return found


# ============================================================================
# Reference figures
# ============================================================================


def reference_figures(path):
    figures = {}
    for window in WINDOWS:
        match = re.search(rf"^{window}\s+[\d.]+\s+[\d.]+\s+[\d.]+%\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$",
                          Path(path).read_text(), re.M)
        if not match:
            raise CheckError(f"no {window} line in {path}")
        figures[window] = dict(zip(("cells", "clock", "macros"), map(float, match.groups())))
    return figures


def window_figures(report):
    return {"cells": (report["Sequential"] + report["Combinational"] + report["Clock"]) * 1e3,
            "clock": report["Clock"] * 1e3, "macros": report["Macro"] * 1e3}


# ============================================================================
# Table
# ============================================================================


def group_order(group):
    parts = group.split("/")
    section = SECTIONS.index(parts[0])
    if parts[0] == "clock":
        return (section, BRANCHES.index(parts[1]), TREE_KINDS.index(parts[2]), "")
    if parts[0] == "registers":
        return (section, BRANCHES.index(parts[1]), 0, parts[2])
    if parts[0] == "logic":
        return (section, 0, int(parts[1] == "top"), parts[1])
    return (section, 0, 0, "/".join(parts[1:]))


def table_row(label, count, idle, work, totals):
    return (f"{label:<36}{count:>8}{idle * 1e3:>11.3f}{work * 1e3:>11.3f}"
            f"{idle / totals['idle']:>9.2%}{work / totals['workload']:>9.2%}")


def split_table(results):
    idle_groups = results["idle"]["groups"]
    work_groups = results["workload"]["groups"]
    if {group: entry[0] for group, entry in idle_groups.items()} != \
            {group: entry[0] for group, entry in work_groups.items()}:
        raise CheckError("the two windows give different groups or cell counts")
    totals = {window: results[window]["report"]["Total"] for window in WINDOWS}
    heading = f"{'group':<36}{'cells':>8}{'idle mW':>11}{'work mW':>11}{'idle %':>9}{'work %':>9}"
    rows = []
    estimate = ", estimated parasitics" if results["idle"]["estimated"] else ""
    lines = [f"Power by group (percent of each window's total, macros included{estimate})", "", heading]
    for group in sorted(idle_groups, key=group_order):
        idle = sum(idle_groups[group][1:])
        work = sum(work_groups[group][1:])
        rows.append((group, idle_groups[group][0], idle, work))
        lines.append(table_row(group, idle_groups[group][0], idle, work, totals))

    # Subtotals
    lines += ["", "Subtotals by branch and section", "", heading]
    labels = [(f"clock tree, {branch}", lambda group, branch=branch: group.startswith(f"clock/{branch}/"))
              for branch in BRANCHES]
    labels += [(section, lambda group, section=section: group.startswith(f"{section}/"))
               for section in SECTIONS]
    labels.append(("all groups", lambda group: True))
    for label, test in labels:
        chosen = [row for row in rows if test(row[0])]
        lines.append(table_row(label, sum(row[1] for row in chosen), sum(row[2] for row in chosen),
                               sum(row[3] for row in chosen), totals))
    lines.append(f"{'report_power total':<36}{'':>8}{totals['idle'] * 1e3:>11.3f}"
                 f"{totals['workload'] * 1e3:>11.3f}")
    return lines, rows, totals


def write_csv(path, results, rows, totals):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "cells"] + [f"{window}_{part}" for window in WINDOWS
                                              for part in ("internal_mw", "switching_mw", "leakage_mw",
                                                           "total_mw", "percent")])
        for group, count, _, _ in rows:
            row = [group, count]
            for window in WINDOWS:
                entry = results[window]["groups"][group]
                row += [f"{value * 1e3:.6f}" for value in entry[1:]]
                row += [f"{sum(entry[1:]) * 1e3:.6f}", f"{100 * sum(entry[1:]) / totals[window]:.4f}"]
            writer.writerow(row)


# ============================================================================
# Self-test
# ============================================================================


def selftest(odb, saifs, spef, work, results):
    lines = []
    failed = False

    # Wrong scope
    try:
        split_window(odb, saifs["idle"], spef, "no_such_scope", work, "selftest")
        lines.append(f"{'self-test':<14}activity under a wrong scope was accepted")
        failed = True
    except CheckError as error:
        lines.append(f"{'self-test':<14}activity under a wrong scope rejected ({error})")

    # Listing without its largest group
    listing = results["idle"]["listing"].read_text().splitlines()
    groups = results["idle"]["groups"]
    largest = max(groups, key=lambda group: sum(groups[group][1:]))
    kept = [line for line in listing if line.split("\t")[2] != largest]
    try:
        partial = parse_listing(kept, len(kept), "selftest")
        check_sum(partial, results["idle"]["report"]["Total"], "selftest")
        lines.append(f"{'self-test':<14}a split without {largest} was accepted")
        failed = True
    except CheckError as error:
        lines.append(f"{'self-test':<14}split without {largest} rejected ({error})")

    # Listing with one garbled line
    garbled = list(listing)
    garbled[len(garbled) // 2] = garbled[len(garbled) // 2].replace("\t", " ", 1)
    try:
        parse_listing(garbled, len(garbled), "selftest")
        lines.append(f"{'self-test':<14}a listing with a garbled line was accepted")
        failed = True
    except CheckError as error:
        lines.append(f"{'self-test':<14}garbled listing rejected ({error})")
    return lines, failed


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/odec/pnr/final.odb")
    parser.add_argument("--spef", default="build/odec/views/odec_typ.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placement instead of reading --spef")
    parser.add_argument("--workload-saif", default="build/checks/idle_power/workload.saif")
    parser.add_argument("--idle-saif", default="build/checks/idle_power/idle.saif")
    parser.add_argument("--reference", help="idle_power report whose window figures must match")
    parser.add_argument("--work", default="build/checks/power_split")
    parser.add_argument("--report", default="build/checks/power_split.txt")
    parser.add_argument("--csv", default="build/checks/power_split.csv")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    saifs = {"workload": args.workload_saif, "idle": args.idle_saif}
    spef = None if args.estimate else args.spef
    lines = []
    verdict = "PASS"
    try:
        odb = Path(args.odb).resolve()
        if not odb.is_file():
            raise CheckError(f"missing database {args.odb}")
        if spef and not Path(spef).is_file():
            raise CheckError(f"missing parasitics {spef}")
        for window in WINDOWS:
            if not Path(saifs[window]).is_file():
                raise CheckError(f"missing activity file {saifs[window]}, make idle-power writes it")
        results = {}
        for window in WINDOWS:
            results[window] = split_window(odb, saifs[window], spef, SCOPE, work, window)

        lines.append(f"{'database':<14}{args.odb}")
        lines.append(f"{'parasitics':<14}" + (spef if spef else
                                               "estimated from placement (figures are estimates)"))
        lines.append(f"{'activity':<14}{saifs['workload']} and {saifs['idle']}, scope {SCOPE}")
        lines.append(f"{'corner':<14}typical, 1.20 V, 25 C")
        lines.append("")
        lines.append(f"{'window':<10}{'annotated':>11}{'total mW':>11}{'cells mW':>11}{'clock mW':>11}"
                     f"{'macros mW':>11}")
        for window in WINDOWS:
            figures = window_figures(results[window]["report"])
            lines.append(f"{window:<10}{results[window]['annotated']:>11.1%}"
                         f"{results[window]['report']['Total'] * 1e3:>11.3f}{figures['cells']:>11.3f}"
                         f"{figures['clock']:>11.3f}{figures['macros']:>11.3f}")
        lines.append("")
        table, rows, totals = split_table(results)
        lines += table
        lines.append("")

        if args.reference:
            reference = reference_figures(args.reference)
            for window in WINDOWS:
                figures = window_figures(results[window]["report"])
                for key in ("cells", "clock", "macros"):
                    expected = reference[window][key]
                    allowed = max(SUM_TOLERANCE * expected, REFERENCE_RESOLUTION_MW)
                    agrees = abs(figures[key] - expected) <= allowed
                    lines.append(f"{'reference':<14}{window} {key} {figures[key]:.4f} mW, "
                                 f"{args.reference} {expected:.3f} mW, "
                                 + ("agrees" if agrees else f"differs by more than {allowed:.4f} mW"))
                    if not agrees:
                        verdict = "FAIL"

        if args.selftest:
            test_lines, failed = selftest(odb, saifs, spef, work, results)
            lines += test_lines
            if failed:
                verdict = "FAIL"

        write_csv(args.csv, results, rows, totals)
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"{'error':<14}{error}")
        verdict = "FAIL"

    lines.append(f"{'result':<14}{verdict}")
    text = "power_split: power by group at the typical corner\n\n" + "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
