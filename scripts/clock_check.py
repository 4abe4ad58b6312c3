#!/usr/bin/env python3
# ============================================================================
# clock_check.py
# Clock insertion delay and skew at every corner
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

INSERTION_LIMIT_NS = 2.7
SKEW_LIMIT_NS      = 0.6
CORNERS            = ("slow", "typical", "fast")
CLOCKS             = ("clk", "axi_clk")
SPEF_CORNER        = {"slow": "slow", "typical": "typ", "fast": "fast"}
CLOCK_TCL          = "scripts/clock_tree.tcl"
FLOW_COMMON        = "flow/stages/common.tcl"
SDC                = "flow/odec.sdc"
TIMEOUT_S          = 1800

# The self-test loads this root gate's output until its branch is late
LATE_BRANCH        = "u_clock_ctrl.u_cg_acs.u_cell"
LATE_MIN_NS        = 0.3


class CheckError(Exception):
    pass


# ============================================================================
# Arrivals
# ============================================================================


def arrivals(odb, corner, spef, work, late_branch=""):
    name = corner + ("_late" if late_branch else "")
    table = work / f"{name}.tsv"
    log = work / f"{name}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_ODB=str(odb), CLOCK_SPEF=spef,
               CLOCK_SDC=str(Path(SDC).resolve()), CLOCK_WORK=str(work),
               CLOCK_COMMON=str(Path(FLOW_COMMON).resolve()), CLOCK_TABLE=str(table),
               CLOCK_LATE_BRANCH=late_branch)
    command = ["openroad", "-threads", "1", "-no_init", "-exit", str(Path(CLOCK_TCL).resolve())]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {TIMEOUT_S} s at the {corner} corner")
    log.write_text(result.stdout + result.stderr)
    output = result.stdout
    if result.returncode != 0 or re.search(r"^\[ERROR", output, re.M):
        raise CheckError(f"openroad failed at the {corner} corner, see {log}")
    count = re.search(r"^CLOCK SINKS (\d+) MISSING (\d+)$", output, re.M)
    if not count or not table.is_file():
        raise CheckError(f"no sink table at the {corner} corner, see {log}")
    sinks, missing = int(count.group(1)), int(count.group(2))
    if missing:
        raise CheckError(f"{missing} of {sinks} sinks have no clock arrival at the {corner} corner")
    rows = read_table(table)
    if len(rows) != sinks or sinks == 0:
        raise CheckError(f"{len(rows)} rows for {sinks} sinks at the {corner} corner")
    estimated = "CLOCK PARASITICS estimated" in output
    return rows, estimated


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "kind", "pin", "arrival_ns", "root_gate", "leaf_gates"]:
        raise CheckError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"unread line in {path}: {line}")
        clock, kind, pin, arrival, root, leaves = fields
        if clock not in CLOCKS:
            raise CheckError(f"sink {pin} is clocked by '{clock}'")
        rows.append({"clock": clock, "kind": kind, "pin": pin, "arrival": float(arrival),
                     "root": root, "leaf": leaves != "-"})
    return rows


# ============================================================================
# Verdict
# ============================================================================


def branch_name(row):
    if row["kind"] == "macro":
        return f"{row['clock']} macros"
    root = row["root"].replace("u_clock_ctrl.", "").replace(".u_cell", "") if row["root"] != "-" else "free"
    return f"{row['clock']} {root}" + (" leaf" if row["leaf"] else "")


def summarize(rows):
    values = np.array([row["arrival"] for row in rows])
    latest = max(rows, key=lambda row: row["arrival"])
    earliest = min(rows, key=lambda row: row["arrival"])
    summary = {"insertion": values.max(), "skew": values.max() - values.min(),
               "latest": latest["pin"], "earliest": earliest["pin"], "branches": {}}
    for clock in CLOCKS:
        clocked = np.array([row["arrival"] for row in rows if row["clock"] == clock])
        if clocked.size == 0:
            raise CheckError(f"no sink on {clock}")
        summary[clock] = (clocked.size, clocked.min(), clocked.max())
    groups = {}
    for row in rows:
        groups.setdefault(branch_name(row), []).append(row["arrival"])
    for name, group in groups.items():
        group = np.array(group)
        summary["branches"][name] = (group.size, group.min(), group.mean(), group.max())
    return summary


def corner_lines(corner, summary):
    lines = [f"Corner {corner}", ""]
    lines.append(f"{'branch':<26}{'sinks':>7}{'min ns':>9}{'mean ns':>9}{'max ns':>9}{'vs free':>9}")
    for name in sorted(summary["branches"]):
        count, low, mean, high = summary["branches"][name]
        clock = name.split()[0]
        free = summary["branches"].get(f"{clock} free")
        offset = f"{mean - free[2]:+9.3f}" if free else f"{'':>9}"
        lines.append(f"{name:<26}{count:>7}{low:>9.3f}{mean:>9.3f}{high:>9.3f}{offset}")
    lines.append("")
    for clock in CLOCKS:
        count, low, high = summary[clock]
        lines.append(f"{clock:<26}{count:>7}{low:>9.3f}{'':>9}{high:>9.3f}  skew {high - low:.3f}")
    lines.append(f"{'both clocks':<26}{'':>7}{'':>9}{'':>9}{summary['insertion']:>9.3f}  "
                 f"skew {summary['skew']:.3f}")
    lines.append(f"{'':<26}latest {summary['latest']}, earliest {summary['earliest']}")
    lines.append("")
    return lines


def judge(summary, corner):
    problems = []
    if summary["insertion"] > INSERTION_LIMIT_NS:
        problems.append(f"{corner}: insertion {summary['insertion']:.3f} ns over {INSERTION_LIMIT_NS} ns")
    if summary["skew"] > SKEW_LIMIT_NS:
        problems.append(f"{corner}: skew {summary['skew']:.3f} ns over {SKEW_LIMIT_NS} ns")
    return problems


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database with a built clock tree")
    parser.add_argument("--spef", default="",
                        help="extracted parasitics, with {corner} for one file a corner")
    parser.add_argument("--work", default="build/checks/clock_check")
    parser.add_argument("--report", default="build/checks/clock_check.txt")
    parser.add_argument("--selftest", action="store_true",
                        help=f"also time the tree with {LATE_BRANCH} loaded late, which must fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"{'database':<14}{args.odb}"]
    problems = []
    verdict = "PASS"
    try:
        odb = Path(args.odb).resolve()
        if not odb.is_file():
            raise CheckError(f"missing database {args.odb}")
        spef = {corner: args.spef.replace("{corner}", SPEF_CORNER[corner]) for corner in CORNERS}
        for corner, path in spef.items():
            if path and not Path(path).is_file():
                raise CheckError(f"missing parasitics {path}")

        jobs = [(corner, "") for corner in CORNERS]
        if args.selftest:
            jobs.append(("typical", LATE_BRANCH))
        with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
            futures = {job: pool.submit(arrivals, odb, job[0], spef[job[0]], work, job[1]) for job in jobs}
            results = {job: future.result() for job, future in futures.items()}

        estimated = any(estimated for _, estimated in results.values())
        lines.append(f"{'parasitics':<14}" + ("estimated from placement (figures are estimates)"
                                               if estimated else args.spef))
        lines.append(f"{'arrivals':<14}rising edge, propagated, without derates")
        lines.append(f"{'limits':<14}insertion {INSERTION_LIMIT_NS} ns, skew {SKEW_LIMIT_NS} ns "
                     f"over every sink of both clocks")
        lines.append("")
        summaries = {}
        for corner in CORNERS:
            summary = summarize(results[(corner, "")][0])
            summaries[corner] = summary
            lines += corner_lines(corner, summary)
            problems += judge(summary, corner)

        for problem in problems:
            lines.append(f"{'problem':<14}{problem}")
        if problems:
            verdict = "FAIL"

        if args.selftest:
            late = summarize(results[("typical", LATE_BRANCH)][0])
            branch = LATE_BRANCH.replace("u_clock_ctrl.", "").replace(".u_cell", "")
            normal_max = max(value[3] for name, value in summaries["typical"]["branches"].items()
                             if branch in name)
            late_max = max(value[3] for name, value in late["branches"].items() if branch in name)
            late_problems = judge(late, "typical")
            if late_max - normal_max >= LATE_MIN_NS and any("skew" in text for text in late_problems):
                lines.append(f"{'self-test':<14}{branch} branch made {late_max - normal_max:.3f} ns late: "
                             f"rejected, skew {late['skew']:.3f} ns")
            else:
                lines.append(f"{'self-test':<14}{branch} branch made {late_max - normal_max:.3f} ns late: "
                             f"not rejected for skew, so the check is blind")
                verdict = "FAIL"
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"{'error':<14}{error}")
        verdict = "FAIL"

    lines.append(f"{'result':<14}{verdict}")
    text = "clock_check: clock insertion delay and skew\n\n" + "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
