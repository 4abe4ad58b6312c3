#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Testbench case generator for ODEC
# ============================================================================

import argparse
import os
import sys

import numpy as np

from odec_model import (CW_BYTES, LAYER_NAMES, PUNCTURE, RATE_NAMES, compare_layers,
                        packets_by_layer, run_events, write_input, write_output)
from odec_transmit import (SOFT_SCALE, LayerPlan, build_layer, delay_adjustment, merge_layers,
                           noise_sigma)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ============================================================================
# Case definitions
# ============================================================================

# Layers: (layer, rates, packets per frame, delivered packets, options)
CASES = {
    "noise78": {
        "seed": 7802,
        "layers": [(0, 4, 12, 20, {"ebn0_db": 4.0, "segments": 13})],
        "committed": True,
        "about": "Layer A alone at rate 7/8 with Gaussian noise. The Viterbi decoder leaves "
                 "byte errors in every delivered packet and RS corrects all of them.",
    },
    "mixed": {
        "seed": 3301,
        "layers": [(0, 1, 4, 2, {"junk": 2, "segments": 1}),
                   (1, 3, 8, 2, {"segments": 6}),
                   (2, 4, 3, 2, {"segments": 6})],
        "discard_every": 997,
        "frame_on_discard": (1,),
        "committed": True,
        "about": "Three layers at 2/3, 5/6 and 7/8 without noise. Layer A closes every frame "
                 "with two junk steps, so its last step is incomplete and its last byte partial. "
                 "Beats with sb_layer 3 are mixed in, and frame 1 is marked on one of them.",
    },
    "rate12": {"seed": 1201, "layers": [(0, 0, 6, 3, {})],
               "about": "Layer A at rate 1/2 without noise."},
    "rate23": {"seed": 2301, "layers": [(1, 1, 6, 3, {"junk": 2})],
               "about": "Layer B at rate 2/3 without noise, two junk steps a frame."},
    "rate34": {"seed": 3401, "layers": [(2, 2, 6, 3, {"junk": 3})],
               "about": "Layer C at rate 3/4 without noise, three junk steps a frame."},
    "rate56": {"seed": 5601, "layers": [(0, 3, 8, 3, {})],
               "about": "Layer A at rate 5/6 without noise."},
    "rate78": {"seed": 7811, "layers": [(1, 4, 7, 3, {})],
               "about": "Layer B at rate 7/8 without noise."},
    "errors": {"seed": 8901, "layers": [(2, 2, 6, 4, {"errors": {0: 8, 1: 9, 2: 8, 3: 9}})],
               "about": "Layer C at rate 3/4 without noise, with 8 and 9 byte errors injected "
                        "after RS encoding in alternate packets."},
    "ratechange": {"seed": 9901, "layers": [(1, [2, 2, 4], 7, 4, {})],
                   "about": "Layer B at 3/4 for two frames, then 7/8 after a TMCC strobe "
                            "half way through frame 1."},
}

# ============================================================================
# Building a case
# ============================================================================


class Case:
    pass


def build_case(name, table=PUNCTURE):
    """Transmit a case, decode it with the model and check the model against the truth."""
    definition = CASES[name]
    rng = np.random.RandomState(definition["seed"])
    plans = [LayerPlan(layer, rates, per_frame, deliver, **options)
             for layer, rates, per_frame, deliver, options in definition["layers"]]

    case = Case()
    case.name = name
    case.definition = definition
    case.plans = plans
    case.frames = {}
    case.truth = {0: [], 1: [], 2: []}
    for plan in plans:
        case.frames[plan.layer], case.truth[plan.layer], _ = build_layer(plan, rng, table)
    case.events = merge_layers(plans, case.frames, rng, definition.get("discard_every", 0),
                               definition.get("frame_on_discard", ()))

    case.results = run_events(case.events)
    case.layers = packets_by_layer(case.results)
    case.problems = compare_layers(case.truth, case.layers)

    # byte errors at the RS input of every delivered packet
    case.byte_errors = {}
    for result in case.results:
        counts = []
        for received, truth in zip(result.codewords, case.truth[result.layer]):
            counts.append(sum(a != b for a, b in zip(received, truth["codeword"])))
        case.byte_errors[result.layer] = counts
    return case


def noise_problems(case):
    """A noise case must leave 1 to 8 byte errors in every packet, and 4 or more in some."""
    problems = []
    for layer, counts in case.byte_errors.items():
        if any(count < 1 or count > 8 for count in counts):
            problems.append(f"layer {LAYER_NAMES[layer]}: byte errors outside 1..8: {counts}")
        if max(counts, default=0) < 4:
            problems.append(f"layer {LAYER_NAMES[layer]}: no packet with 4 or more byte errors")
    return problems


def clean_problems(case):
    """A layer without noise must reach the RS decoder with no byte errors
    beyond the injected ones, the first packet's sync byte included."""
    problems = []
    for plan in case.plans:
        counts = case.byte_errors.get(plan.layer, [])
        if plan.ebn0_db is None and any(counts):
            problems.append(f"layer {LAYER_NAMES[plan.layer]}: byte errors at the RS input "
                            f"without noise: {counts}")
    return problems


def case_problems(case):
    problems = list(case.problems) + clean_problems(case)
    if any(plan.ebn0_db is not None for plan in case.plans):
        problems += noise_problems(case)
    return problems

# ============================================================================
# Case files
# ============================================================================


def describe(case):
    definition = case.definition
    beats = sum(1 for event in case.events if event[0] == "beat")
    strobes = sum(1 for event in case.events if event[0] == "tmcc")
    frames = sum(1 for event in case.events if event[0] == "beat" and event[4])
    lines = [f"{case.name}", "", definition["about"], "",
             f"Made by model/make_cases.py, seed {definition['seed']}. "
             f"{beats} beats, {frames} frame starts, {strobes} TMCC strobes.",
             f"Soft values are floor({SOFT_SCALE:g} x r) saturated to -8..7, where r is +1 for a "
             f"code bit 0 and -1 for a 1, plus Gaussian noise where stated.",
             "Every frame starts at byte 1 of a packet, where energy dispersal restarts. "
             "The 11 packets ahead of the first frame fill the interleaver as in a continuous "
             "broadcast, so the first delivered packet needs no correction.", ""]
    for plan in case.plans:
        name = LAYER_NAMES[plan.layer]
        rates = ", ".join(RATE_NAMES[rate] for rate in plan.rates)
        delay = delay_adjustment(plan.packets_per_frame)
        lines.append(f"Layer {name}: rate {rates}, {plan.packets_per_frame} packets a frame "
                     f"({plan.packets_per_frame * CW_BYTES} bytes), delay adjustment of "
                     f"{delay} packet{'' if delay == 1 else 's'}, {plan.junk} junk steps a frame.")
        if plan.ebn0_db is not None:
            sigma = noise_sigma(plan.ebn0_db, plan.rates[0])
            lines.append(f"  Eb/N0 {plan.ebn0_db} dB, noise sigma {sigma:.4f} on unit amplitude.")
        if plan.errors:
            injected = ", ".join(f"packet {p}: {n}" for p, n in sorted(plan.errors.items()))
            lines.append(f"  Injected byte errors: {injected}.")
        packets = case.layers[plan.layer]
        uncorrectable = sum(p["error"] for p in packets)
        fixed = sum(1 for p in packets if p["corrected"])
        lines.append(f"  Expected: {len(packets)} packets after the 11 dropped, {uncorrectable} "
                     f"uncorrectable, {fixed} with corrected bytes.")
        counts = case.byte_errors.get(plan.layer, [])
        if any(counts):
            lines.append(f"  Byte errors at the RS input, per packet: {' '.join(map(str, counts))}.")
    return lines


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    stem = os.path.join(directory, case.name)
    header = [f"{case.name}: made by model/make_cases.py, see {case.name}.txt"]
    write_input(stem + ".in.hex", case.events, header)
    write_output(stem + ".out.hex", case.layers, header)
    with open(stem + ".txt", "w") as handle:
        handle.write("\n".join(describe(case)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write ODEC testbench cases.")
    parser.add_argument("names", nargs="*", help=f"cases to write, from: {', '.join(CASES)}")
    parser.add_argument("--out", default=CASE_DIRECTORY, help="directory for the case files")
    arguments = parser.parse_args()

    names = arguments.names or [name for name, case in CASES.items() if case.get("committed")]
    failed = False
    for name in names:
        case = build_case(name)
        problems = case_problems(case)
        for problem in problems:
            print(f"{name}: {problem}")
        if problems:
            failed = True
            continue
        write_case(case, arguments.out)
        print(f"{name}: written to {os.path.normpath(arguments.out)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
