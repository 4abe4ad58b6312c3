#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Idle against workload standard-cell power
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

LIMIT           = 0.15
MIN_ANNOTATED   = 0.95
SPLIT_TOLERANCE = 0.001
BENCH_TIMEOUT   = 1800
TOOL_TIMEOUT    = 3600
POWER_TCL       = "scripts/idle_power.tcl"
FLOW_COMMON     = "flow/stages/common.tcl"
SDC             = "flow/odec.sdc"
SCOPE           = "dut"
WINDOWS         = {"workload": "workload", "idle": "idle"}

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "-DUNIT_DELAY=", "-j", "2", "--threads", "1", "--trace-saif", "--trace-underscore",
]

# The bench stands unchanged under this top, which opens the activity file
# at time 0 and closes it at the requested time.
DUMP_TOP = """\
`timescale 1ns / 1ps

module power_top;

  odec_tb bench ();

  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_to_ns=%f", to_ns) && $value$plusargs("dump_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns);
      $dumpoff;
      $display("DUMP DONE %0.1f", to_ns);
      $finish;
    end
  end

endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                                timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(str(command[0])).name} ran past {timeout} s")
    Path(log).write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    return result


# ============================================================================
# Gate-level bench
# ============================================================================


def netlist_from_odb(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-exit", script], work / "write_netlist.log", 600)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist of {odb}")
    return netlist


def build_bench(netlist, design, work):
    models = work / "cells.sv"
    try:
        cell_models.write_models([LIBERTY], netlist, models)
    except cell_models.ModelError as error:
        raise CheckError(f"cell models: {error}")
    top = work / "power_top.sv"
    top.write_text(DUMP_TOP)
    bench = design["bench"]
    sources = [top] + [Path(path) for path in bench["files"]] + [netlist, models] + SRAM_MODELS
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")

    # The build takes minutes, so it is kept while its sources stay the same
    digest = hashlib.sha256()
    for source in sources:
        digest.update(Path(source).read_bytes())
    digest.update(" ".join(VERILATOR_FLAGS).encode())
    stamp = work / "bench.stamp"
    binary = work / "obj" / "power_sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    command = ["verilator"] + VERILATOR_FLAGS + ["--top-module", "power_top", "-Mdir", work / "obj",
                                                 "-o", "power_sim"] + sources
    result = run(command, work / "build.log", TOOL_TIMEOUT)
    if result.returncode != 0 or not binary.is_file():
        raise CheckError(f"verilator failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def bench_figures(binary, test, period_ns, work):
    result = run([binary, f"+test={test}", f"+period_ns={period_ns}"], work / f"{test}.log",
                 BENCH_TIMEOUT)
    output = result.stdout
    if result.returncode != 0 or "BENCH FAIL" in output or not re.search(r"^BENCH PASS$", output, re.M):
        raise CheckError(f"the bench run {test} did not pass on the netlist, see {work / f'{test}.log'}")
    figures = dict((name, float(value)) for name, value in
                   re.findall(r"^FIGURE (\w+) ([-\d.]+)$", output, re.M))
    try:
        return figures[f"{test}_start_ns"], figures[f"{test}_end_ns"]
    except KeyError:
        raise CheckError(f"the bench run {test} printed no {test}_start_ns and {test}_end_ns")


def dump(binary, test, period_ns, to_ns, path, work):
    result = run([binary, f"+test={test}", f"+period_ns={period_ns}", f"+dump_to_ns={to_ns}",
                  f"+dump_file={path}"], work / f"{path.stem}.log", BENCH_TIMEOUT)
    if result.returncode != 0 or "DUMP DONE" not in result.stdout or not path.is_file():
        raise CheckError(f"no activity dump up to {to_ns} ns for {test}, see {work / (path.stem + '.log')}")


# ============================================================================
# Activity windows
# ============================================================================

RECORD = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) "
                    r"\(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def saif_subtree(path, scope):
    duration = None
    stack = []
    body = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r"\(DURATION (\d+)\)", text)
        if match:
            duration = int(match.group(1))
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1])
        elif text == "(NET":
            stack.append("(NET")
        if stack[:len(scope)] == scope:
            body.append(line)
        if text == ")" and stack:
            stack.pop()
    if duration is None or not body:
        raise CheckError(f"{path} has no duration or no scope {'/'.join(scope)}")
    return duration, body


# Verilator accumulates from time 0, and counts a change at the file's
# opening for every signal that is not 0 then. Both files open at time 0,
# so the difference between a dump to the window's end and one to its
# start is exactly the window's activity.
def window_saif(start_file, end_file, output, scope):
    start_duration, start_body = saif_subtree(start_file, scope)
    end_duration, end_body = saif_subtree(end_file, scope)
    if len(start_body) != len(end_body):
        raise CheckError("the two activity dumps hold different signals")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "Verilator")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {end_duration - start_duration})"]
    for first, last in zip(start_body, end_body):
        first_match = RECORD.match(first)
        last_match = RECORD.match(last)
        if bool(first_match) != bool(last_match):
            raise CheckError(f"activity dumps differ at '{last.strip()}'")
        if not last_match:
            if first.strip() != last.strip():
                raise CheckError(f"activity dumps differ at '{last.strip()}'")
            lines.append(last)
            continue
        if first_match.group(2) != last_match.group(2):
            raise CheckError(f"activity dumps differ at {last_match.group(2)}")
        counts = [int(b) - int(a) for a, b in zip(first_match.groups()[2:], last_match.groups()[2:])]
        if min(counts) < 0:
            raise CheckError(f"negative activity for {last_match.group(2)}")
        lines.append(f"{last_match.group(1)}({last_match.group(2)} (T0 {counts[0]}) (T1 {counts[1]}) "
                     f"(TZ {counts[2]}) (TX {counts[3]}) (TB {counts[4]}) (TC {counts[5]}))")
    lines.append(")")
    Path(output).write_text("\n".join(lines) + "\n")


# ============================================================================
# Power
# ============================================================================


def power(odb, saif, spef, scope, work, name):
    env = dict(os.environ, POWER_ODB=str(odb), POWER_SAIF=str(saif), POWER_SPEF=str(spef or ""),
               POWER_SCOPE=scope, POWER_SDC=str(Path(SDC).resolve()), POWER_WORK=str(work),
               POWER_COMMON=str(Path(FLOW_COMMON).resolve()), POWER_NAME=name)
    log = work / f"power_{name}.log"
    result = run(["openroad", "-threads", "2", "-no_init", "-exit", Path(POWER_TCL).resolve()], log,
                 TOOL_TIMEOUT, env)
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"\[ERROR", text):
        raise CheckError(f"openroad failed on {name}, see {log}")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)",
                          text, re.M)
        if not match:
            raise CheckError(f"no {group} line in the power report of {name}")
        groups[group] = float(match.group(4))
    annotated = annotation(text, name)
    estimated = "POWER PARASITICS estimated" in text
    split = power_split(text, groups["Total"], name)
    return groups, annotated, estimated, split


# Cell count and total power of every clock group. The groups must add up to
# the report's total, so that no cell is lost or counted twice.
def power_split(text, total, name):
    if "POWER SPLIT" not in text:
        raise CheckError(f"no power split in the report of {name}")
    section = text.split("POWER SPLIT", 1)[1]
    split = {}
    for group, count, internal, switching, leakage in re.findall(
            r"^(\S+)\s+(\d+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s*$", section, re.M):
        split[group] = (int(count), float(internal) + float(switching) + float(leakage))
    found = sum(power for _, power in split.values())
    if not split or abs(found - total) > SPLIT_TOLERANCE * max(abs(total), 1e-12):
        raise CheckError(f"the power split of {name} adds up to {found * 1e3:.4f} mW, "
                         f"the report to {total * 1e3:.4f} mW")
    return split


def annotation(text, name):
    section = text.split("POWER ANNOTATION", 1)[-1].split("POWER REPORT", 1)[0]
    rows = dict((source, int(count)) for source, count in
                re.findall(r"^(\w+)\s+(\d+)\s*$", section, re.M))
    if "unannotated" not in rows:
        raise CheckError(f"no activity annotation report for {name}")
    return rows.get("saif", 0) / max(sum(rows.values()), 1)


def standard_cells(groups):
    return groups["Sequential"] + groups["Combinational"] + groups["Clock"]


# ============================================================================
# Split table
# ============================================================================

# Rows of the split table as (label, test on the group key). Every key falls
# in exactly one numbered group.
def split_rows(split):
    free_tree = "tree/clk/free/"
    axi_tree = "tree/axi_clk/free/"
    leaf_gate_kinds = ("gate_enabled", "gate_clone")
    roots = sorted(set(key.split("/")[1] for key in split
                       if key.startswith("tree/") and key.split("/")[2] in ("above", "below")))
    rows = [
        ("1 free clk tree", lambda key: key.startswith(free_tree)
         and key.split("/")[3] not in leaf_gate_kinds),
        ("  tree buffers", lambda key: key == free_tree + "buffer"),
        ("  balance gates", lambda key: key == free_tree + "gate_balance"),
        ("  leaf buffers, balance", lambda key: key == free_tree + "leaf_buffer_balance"),
        ("  leaf buffers, leaf gate", lambda key: key.startswith(free_tree + "leaf_buffer_")
         and not key.endswith("_balance")),
        ("2 axi_clk tree", lambda key: key.startswith(axi_tree)
         and key.split("/")[3] not in leaf_gate_kinds),
        ("3 gated branches", lambda key: key.startswith("tree/")
         and key.split("/")[2] in ("above", "below")),
    ]
    for root in roots:
        rows.append((f"  {root} above and at", lambda key, root=root: key.startswith(f"tree/{root}/above/")))
        rows.append((f"  {root} below", lambda key, root=root: key.startswith(f"tree/{root}/below/")))
    rows += [
        ("4 leaf gates on free clocks", lambda key: key.startswith(("tree/clk/free/", "tree/axi_clk/free/"))
         and key.split("/")[3] in leaf_gate_kinds),
        ("  clk, first of an enable", lambda key: key == free_tree + "gate_enabled"),
        ("  clk, clones", lambda key: key == free_tree + "gate_clone"),
        ("  axi_clk", lambda key: key.startswith(axi_tree) and key.split("/")[3] in leaf_gate_kinds),
        ("5 registers", lambda key: key.startswith("registers/")),
        ("  clk, always clocked", lambda key: key.startswith("registers/clk/clocked/")),
        ("  clk, behind leaf gates", lambda key: key.startswith("registers/clk/leaf_gated/")),
        ("  behind root gates", lambda key: key.startswith("registers/") and "/gated/" in key),
        ("  axi_clk", lambda key: key.startswith("registers/axi_clk/")),
        ("6 logic", lambda key: key == "logic"),
        ("7 SRAM macros", lambda key: key.startswith("macros/")),
    ]
    return rows


def split_table(results):
    idle_split = results["idle"][5]
    work_split = results["workload"][5]
    idle_cells = standard_cells(results["idle"][2])
    work_cells = standard_cells(results["workload"][2])
    keys = set(idle_split) | set(work_split)
    rows = split_rows(idle_split)
    numbered = [test for label, test in rows if not label.startswith(" ")]
    orphans = [key for key in keys if sum(1 for test in numbered if test(key)) != 1]
    if orphans:
        raise CheckError(f"power groups in no or several rows: {', '.join(sorted(orphans))}")

    lines = ["Power by group (percent of each window's standard-cell power, macros outside it)", "",
             f"{'group':<34}{'cells':>7}{'idle mW':>10}{'idle %':>8}{'work mW':>10}{'work %':>8}"]
    for label, test in rows:
        chosen = [key for key in keys if test(key)]
        count = sum(max(idle_split.get(key, (0, 0))[0], work_split.get(key, (0, 0))[0]) for key in chosen)
        idle = sum(idle_split.get(key, (0, 0.0))[1] for key in chosen)
        work = sum(work_split.get(key, (0, 0.0))[1] for key in chosen)
        lines.append(f"{label:<34}{count:>7}{idle * 1e3:>10.3f}{idle / idle_cells:>8.1%}"
                     f"{work * 1e3:>10.3f}{work / work_cells:>8.1%}")

    # Always clocked registers by unit
    lines += ["", f"{'always clocked registers':<34}{'cells':>7}{'idle mW':>10}{'idle %':>8}"]
    for key in sorted(key for key in idle_split if "/clocked/" in key):
        count, idle = idle_split[key]
        clock, unit = key.split("/")[1], key.split("/")[3]
        lines.append(f"{'  ' + clock + ' ' + unit:<34}{count:>7}{idle * 1e3:>10.3f}{idle / idle_cells:>8.1%}")
    return lines


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or final database")
    parser.add_argument("--spef", help="extracted parasitics; without them the placement gives an estimate")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--report", default="build/checks/idle_power.txt")
    parser.add_argument("--selftest", action="store_true",
                        help="also read the activity under a scope that matches nothing, which must fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    verdict = "PASS"
    try:
        odb = Path(args.odb).resolve()
        if not odb.is_file():
            raise CheckError(f"missing database {args.odb}")
        if args.spef and not Path(args.spef).is_file():
            raise CheckError(f"missing parasitics {args.spef}")
        design = json.loads(Path(args.design).read_text())
        period_ns = design["clocks"][0]["period_ns"]
        netlist = netlist_from_odb(odb, work)
        binary = build_bench(netlist, design, work)

        results = {}
        for name, test in WINDOWS.items():
            start_ns, end_ns = bench_figures(binary, test, period_ns, work)
            start_file = work / f"{name}_to_start.saif"
            end_file = work / f"{name}_to_end.saif"
            dump(binary, test, period_ns, start_ns, start_file, work)
            dump(binary, test, period_ns, end_ns, end_file, work)
            saif = work / f"{name}.saif"
            window_saif(start_file, end_file, saif, ["power_top", "bench", SCOPE])
            start_file.unlink()
            end_file.unlink()
            groups, annotated, estimated, split = power(odb, saif, args.spef, SCOPE, work, name)
            results[name] = (start_ns, end_ns, groups, annotated, estimated, split)

        lines.append(f"{'database':<14}{args.odb}")
        lines.append(f"{'parasitics':<14}" + (args.spef if args.spef else
                                               "estimated from placement (figures are estimates)"))
        lines.append(f"{'corner':<14}typical, 1.20 V, 25 C")
        lines.append("")
        lines.append(f"{'window':<10}{'from ns':>12}{'to ns':>12}{'annotated':>11}"
                     f"{'cells mW':>11}{'clock mW':>11}{'macros mW':>11}")
        for name, (start_ns, end_ns, groups, annotated, _, _) in results.items():
            lines.append(f"{name:<10}{start_ns:>12.1f}{end_ns:>12.1f}{annotated:>10.1%}"
                         f"{standard_cells(groups) * 1e3:>11.3f}{groups['Clock'] * 1e3:>11.3f}"
                         f"{groups['Macro'] * 1e3:>11.3f}")
        lines.append("")
        for name, (_, _, _, annotated, _, _) in results.items():
            if annotated < MIN_ANNOTATED:
                lines.append(f"{'problem':<14}{name}: {annotated:.1%} of pins annotated, "
                             f"{MIN_ANNOTATED:.0%} needed")
                verdict = "FAIL"
        lines += split_table(results)
        lines.append("")
        workload = standard_cells(results["workload"][2])
        idle = standard_cells(results["idle"][2])
        if workload <= 0:
            raise CheckError("the workload's standard-cell power is not positive")
        ratio = idle / workload
        lines.append(f"{'idle ratio':<14}{ratio:.2%} of the workload's standard-cell power "
                     f"(limit {LIMIT:.0%})")
        if ratio > LIMIT:
            verdict = "FAIL"

        if args.selftest:
            try:
                _, annotated, _, _ = power(odb, work / "idle.saif", args.spef, "no_such_scope", work,
                                           "selftest")
                rejected = annotated < MIN_ANNOTATED
                reason = f"{annotated:.1%} of pins annotated"
            except (CheckError, OSError, ValueError, KeyError) as error:
                rejected = True
                reason = str(error)
            if rejected:
                lines.append(f"{'self-test':<14}activity under a wrong scope rejected ({reason})")
            else:
                lines.append(f"{'self-test':<14}activity under a wrong scope was accepted")
                verdict = "FAIL"

            # A split with its largest group left out must not add up
            text = (work / "power_idle.log").read_text()
            head, section = text.split("POWER SPLIT", 1)
            rows = section.strip("\n").split("\n")
            largest = max(rows, key=lambda row: float(row.split()[-1]) + float(row.split()[-2])
                          + float(row.split()[-3]))
            rows.remove(largest)
            try:
                power_split(head + "POWER SPLIT\n" + "\n".join(rows) + "\n",
                            results["idle"][2]["Total"], "selftest")
                lines.append(f"{'self-test':<14}a power split without {largest.split()[0]} was accepted")
                verdict = "FAIL"
            except CheckError as error:
                lines.append(f"{'self-test':<14}power split with a group left out rejected ({error})")
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"{'error':<14}{error}")
        verdict = "FAIL"

    lines.append(f"{'result':<14}{verdict}")
    text = "idle_power: idle standard-cell power against the workload\n\n" + "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
