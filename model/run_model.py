#!/usr/bin/env python3
# ============================================================================
# run_model.py
# Metric bound, bit-error rate and model self-check
# ============================================================================

import argparse
import filecmp
import os
import sys
import tempfile
import time

import numpy as np

from odec_model import (CODE0, CODE1, CW_BYTES, GF_EXP, MAX_ERRORS, NUM_STATES, PARITY_BYTES,
                        PRED0, PRED1, PUNCTURE, RATE_FRACTIONS, STATES, TS_BYTES, best_state,
                        branch_bits, branch_metrics, collect_codewords, compare_layers, descramble,
                        forney, frame_layout, gf_inverse, gf_mul, packets_by_layer, read_input,
                        read_output, rs_decode, run_acs, run_events, soft_distances, syndromes,
                        traceback)
from odec_transmit import (SOFT_SCALE, convolutional_encode, noise_sigma, puncture, rs_encode,
                           soft_map, ts_packet)
import make_cases

LIMIT = 127


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

# ============================================================================
# R1: candidate difference bound
# ============================================================================


def wide_distances(soft):
    """Full 4-bit distances, 0 to 15 a code bit, which the 8-bit compare cannot take."""
    return 7 - soft, soft + 8


def branch_metric_range(distances=soft_distances):
    """Range of the four branch metrics, and the largest difference between
    the two branches into one state, over every soft value and erasure of X and Y."""
    distance0, distance1 = distances(np.arange(-8, 8))
    options = list(zip(distance0.tolist(), distance1.tolist())) + [(0, 0)]
    low, high, gap = None, None, 0
    for x_option in options:
        for y_option in options:
            four = np.array([x_option[x] + y_option[y] for x in (0, 1) for y in (0, 1)])
            low = four.min() if low is None else min(low, four.min())
            high = four.max() if high is None else max(high, four.max())
            gap = max(gap, int(np.abs(four[CODE0] - four[CODE1]).max()))
    return int(low), int(high), gap, len(options) ** 2


def reach_depth():
    """Smallest d such that every state reaches every state in exactly d steps."""
    adjacency = np.zeros((NUM_STATES, NUM_STATES), dtype=np.int64)
    adjacency[PRED0, STATES] = 1
    adjacency[PRED1, STATES] = 1
    reach = np.eye(NUM_STATES, dtype=np.int64)
    for depth in range(1, NUM_STATES + 1):
        reach = ((reach @ adjacency) > 0).astype(np.int64)
        if reach.all():
            return depth
    return None


class BoundObserver:
    """Follows the unbounded metrics beside the 8-bit ACS and records the
    largest candidate difference, the largest spread and every disagreement,
    including the best-state tree against the lowest-numbered exact minimum."""

    def __init__(self, batch):
        self.metric = np.zeros((batch, NUM_STATES), dtype=np.int64)
        self.gap = 0
        self.spread = 0
        self.mismatches = 0
        self.steps = 0

    def __call__(self, branch, candidate0, candidate1, decision):
        exact0 = self.metric[:, PRED0] + branch[:, CODE0]
        exact1 = self.metric[:, PRED1] + branch[:, CODE1]
        exact_decision = exact1 < exact0
        self.metric = np.where(exact_decision, exact1, exact0)
        chosen = np.where(decision, candidate1, candidate0)
        self.mismatches += int((exact_decision != decision).sum())
        self.mismatches += int(((self.metric & 0xFF) != chosen).sum())
        self.mismatches += int((best_state(chosen) != np.argmin(self.metric, axis=1)).sum())
        self.gap = max(self.gap, int(np.abs(exact1 - exact0).max()))
        self.spread = max(self.spread, int((self.metric.max(1) - self.metric.min(1)).max()))
        self.steps += branch.shape[0]


def observed_runs(rng, streams, steps, kinds=("random", "noiseless", "noisy 2 dB"),
                  distances=soft_distances):
    """Random soft values, noiseless full-scale and noisy code, at every rate."""
    seen = {}
    for kind in kinds:
        observer = BoundObserver(streams)
        for rate in range(5):
            period = RATE_FRACTIONS[rate][0]
            length = steps - steps % period
            info = rng.randint(0, 2, (streams, length)).astype(np.uint8)
            code = puncture(*convolutional_encode(info), rate)
            if kind == "random":
                soft = rng.randint(-8, 8, code.shape)
            elif kind == "noiseless":
                soft = soft_map(code, 0.0, rng)
            else:
                soft = soft_map(code, noise_sigma(2.0, rate), rng)
            x_source, y_source, _ = frame_layout(rate, code.shape[1])
            observer.metric[:] = 0
            run_acs(branch_metrics(soft, x_source, y_source, distances), observer)
        seen[kind] = observer
    return seen


def worst_case_search(width, steps, rng):
    """Beam search over input steps for the widest gap between sibling metrics.

    Every soft pair and every single erasure is tried from each kept metric
    vector. Vectors are normalized to a minimum of 0 and the widest are kept.
    """
    distance0, distance1 = soft_distances(np.arange(-8, 8))
    options = [(a, b) for a in zip(distance0, distance1) for b in zip(distance0, distance1)]
    options += [((0, 0), b) for b in zip(distance0, distance1)]
    options += [(a, (0, 0)) for a in zip(distance0, distance1)]
    four = np.array([[x[i] + y[j] for i in (0, 1) for j in (0, 1)] for x, y in options])
    branch0 = four[:, CODE0]
    branch1 = four[:, CODE1]

    beam = np.zeros((1, NUM_STATES), dtype=np.int64)
    gap = 0
    spread = 0
    for _ in range(steps):
        exact0 = beam[:, None, PRED0] + branch0[None]
        exact1 = beam[:, None, PRED1] + branch1[None]
        gap = max(gap, int(np.abs(exact1 - exact0).max()))
        metric = np.minimum(exact0, exact1).reshape(-1, NUM_STATES)
        metric -= metric.min(axis=1, keepdims=True)
        spread = max(spread, int(metric.max()))
        metric = np.unique(metric, axis=0)
        sibling = np.abs(metric[:, 0::2] - metric[:, 1::2]).max(axis=1)
        score = sibling * 256 + metric.max(axis=1) + rng.random_sample(len(metric))
        beam = metric[np.argsort(-score)[:width]]
    return gap, spread, len(options)


def check_bound(tally, rng, quick):
    print("\n==== R1: ACS candidate difference ====")
    low, high, gap, pairs = branch_metric_range()
    depth = reach_depth()
    print(f"branch metrics {low}..{high} over {pairs} pairs of soft values and erasures")
    print(f"largest difference between the two branches into a state: {gap}")
    if depth is None:
        return tally.check("R1 bound", False, "some state never reaches every state")
    spread = depth * high
    bound = spread + gap
    print(f"every state reaches every state in exactly {depth} steps, so with branch metrics "
          f"of at least {low} the metric spread is at most {depth} x {high} = {spread} "
          f"(also before step {depth}, from equal start metrics)")
    print(f"largest candidate difference: {spread} + {gap} = {bound}, modulo compare limit {LIMIT}")
    proven = low >= 0 and bound <= LIMIT
    tally.check("R1 exhaustive bound", proven, f"largest candidate difference {bound} <= {LIMIT}")

    streams, steps = (8, 1000) if quick else (16, 4000)
    seen = observed_runs(rng, streams, steps)
    for kind, observer in seen.items():
        print(f"{kind:>12}: {observer.steps:8d} steps, largest candidate difference {observer.gap:3d}, "
              f"largest spread {observer.spread:3d}, 8-bit and exact ACS or best state disagree {observer.mismatches} times")
    width, depth_steps = (16, 60) if quick else (32, 200)
    worst_gap, worst_spread, options = worst_case_search(width, depth_steps, rng)
    print(f"  worst case: beam {width} over {depth_steps} steps and {options} inputs a step, "
          f"largest candidate difference {worst_gap:3d}, largest spread {worst_spread:3d}")
    largest = max([o.gap for o in seen.values()] + [worst_gap])
    agree = all(o.mismatches == 0 for o in seen.values())
    tally.check("R1 observed runs", agree and largest <= bound,
                f"largest candidate difference seen {largest} <= {bound}, 8-bit ACS equal to exact ACS")

    # the same argument and runs must reject distances of 0 to 15 a code bit
    wide_low, wide_high, wide_gap, _ = branch_metric_range(wide_distances)
    wide_bound = depth * wide_high + wide_gap
    wide = observed_runs(rng, 4, 1000, ("noiseless",), wide_distances)["noiseless"]
    tally.check("R1 check rejects 0..15 distances", wide_bound > LIMIT and wide.mismatches > 0,
                f"bound {wide_bound}, largest difference seen {wide.gap}, "
                f"{wide.mismatches} disagreements in {wide.steps} steps")

# ============================================================================
# R3: bit-error rate at the RS input, rate 7/8
# ============================================================================


def bit_error_rates(points, streams, blocks, seed):
    rows = []
    rate = 4
    steps = blocks * 64
    for ebn0 in points:
        rng = np.random.RandomState(seed + int(round(ebn0 * 10)))
        info = rng.randint(0, 2, (streams, steps)).astype(np.uint8)
        code = puncture(*convolutional_encode(info), rate)
        sigma = noise_sigma(ebn0, rate)
        soft = soft_map(code, sigma, rng)
        x_source, y_source, _ = frame_layout(rate, code.shape[1])
        decisions, best = run_acs(branch_metrics(soft, x_source, y_source))
        errors = []
        for start in ("best", "zero"):
            bits = traceback(decisions, best, start)
            errors.append(int((bits != info[:, :bits.shape[0]].T).sum()))
        rows.append((ebn0, sigma, bits.size, errors[0], errors[1]))
    return rows


def check_ber(tally, quick):
    print("\n==== R3: rate 7/8 bit-error rate at the RS input ====")
    print(f"Code bit 0 sends +1 and 1 sends -1. Gaussian noise of sigma = sqrt(1 / (2 R Eb/N0)) is "
          f"added, R = 7/8, and the soft value is floor({SOFT_SCALE:g} x r) saturated to -8..7, so "
          f"the noiseless values are 7 and -8 and one soft step is 1/{SOFT_SCALE:g} of the amplitude.")
    print("Traceback with 64 training steps, from the recorded best state or from state 0.")
    points = (5.0, 6.0, 7.0, 8.0) if quick else (5.0, 5.5, 6.0, 6.5, 7.0, 7.5, 8.0)
    streams, blocks = (24, 98) if quick else (96, 196)
    rows = bit_error_rates(points, streams, blocks, 3000)
    print(f"{'Eb/N0 dB':>8} {'sigma':>7} {'bits':>10} {'errors best':>12} {'BER best':>10} "
          f"{'errors 0':>9} {'BER state 0':>12}")
    for ebn0, sigma, bits, best, zero in rows:
        print(f"{ebn0:8.1f} {sigma:7.4f} {bits:10d} {best:12d} {best / bits:10.2e} {zero:9d} {zero / bits:12.2e}")
    # the best-state start must be clearly better where both have errors
    better = all(best <= zero for _, _, _, best, zero in rows)
    at6 = [row for row in rows if row[0] == 6.0][0]
    return tally.check("R3 best-state start", better and at6[3] / at6[2] < 2e-4,
                       f"BER {at6[3] / at6[2]:.1e} at 6 dB against {at6[4] / at6[2]:.1e} from state 0")

# ============================================================================
# End-to-end self-check
# ============================================================================

SELF_CHECK_CASES = ("rate12", "rate23", "rate34", "rate56", "rate78", "errors", "ratechange", "mixed")

BROKEN_PUNCTURE = PUNCTURE[:4] + (((1, 0, 0, 0, 1, 0, 1), (1, 1, 1, 0, 1, 1, 0)),)


def check_end_to_end(tally, rng):
    print("\n==== Transmit and receive ====")
    bits = rng.randint(0, 2, 4000)
    x, y = convolutional_encode(bits)
    state = 0
    wrong = 0
    for index, bit in enumerate(bits.tolist()):
        wrong += branch_bits(bit, state) != (x[index], y[index])
        state = (bit << 5) | (state >> 1)
    tally.check("encoder against the trellis branches", wrong == 0, f"{wrong} of {len(bits)} steps differ")

    for name in SELF_CHECK_CASES:
        case = make_cases.build_case(name)
        problems = make_cases.case_problems(case)
        if name == "errors":
            counts = [p["corrected"] for p in case.layers[2]]
            flags = [int(p["error"]) for p in case.layers[2]]
            if counts[0::2] != [8, 8] or flags != [0, 1, 0, 1]:
                problems.append(f"corrected {counts}, uncorrectable flags {flags}")
        packets = sum(len(p) for p in case.layers.values())
        discarded = sum(f["discarded"] for r in case.results for f in r.frames)
        tally.check(f"self-check {name}", not problems,
                    f"{packets} packets, {discarded} values of incomplete steps discarded"
                    + ("; " + "; ".join(problems[:3]) if problems else ""))

    # the same comparison must reject the DVB-T alignment, sync byte on branch 0
    case = make_cases.build_case("rate12")
    result = case.results[0]
    packets = []
    for received, taken in collect_codewords(descramble(result.deinterleaved, restart_position=0)):
        corrected, record = rs_decode(received, taken)
        packets.append({"data": corrected[:TS_BYTES], "error": record["uncorrectable"]})
    layers = {0: [], 1: [], 2: []}
    layers[result.layer] = packets
    problems = compare_layers(case.truth, layers)
    flagged = sum(p["error"] for p in packets)
    tally.check("self-check rejects the DVB-T alignment", bool(problems),
                f"{flagged} of {len(packets)} packets uncorrectable; "
                + (problems[0] if problems else "wrong alignment went unnoticed"))

    # the same comparison must reject a receiver with a wrong 7/8 pattern
    case = make_cases.build_case("rate78")
    broken = packets_by_layer(run_events(case.events, table=BROKEN_PUNCTURE))
    problems = compare_layers(case.truth, broken)
    tally.check("self-check rejects a corrupted 7/8 puncture table", bool(problems),
                problems[0] if problems else "corrupted table went unnoticed")


# ============================================================================
# RS rule for a locator of degree below L
# ============================================================================

# Syndromes S0 to S15, with the register length and degree that
# Berlekamp-Massey must reach on each
SHORT_LOCATORS = (
    ("S1 = 16", [0x00, 0x16] + [0x00] * 14, 2, 0),
    ("L 8, degree 5", list(bytes.fromhex("00 E1 00 00 02 00 56 00 00 00 00 6B 00 00 58 00")), 8, 5),
)


def gf_solve(matrix, right):
    """Solution of a square system over GF(2^8) by Gauss-Jordan elimination."""
    size = len(right)
    rows = [list(row) + [value] for row, value in zip(matrix, right)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf_inverse(rows[column][column])
        rows[column] = [gf_mul(scale, value) for value in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [a ^ gf_mul(factor, b) for a, b in zip(rows[r], rows[column])]
    return [row[size] for row in rows]


def word_with_syndromes(target, rng):
    """A codeword with 16 payload bytes changed so that its syndromes are target."""
    codeword = rs_encode(ts_packet(0, 0, rng))
    while True:
        positions = sorted(rng.choice(np.arange(4, TS_BYTES), PARITY_BYTES, replace=False).tolist())
        logs = [CW_BYTES - 1 - q for q in positions]
        matrix = [[GF_EXP[(log * i) % 255] for log in logs] for i in range(PARITY_BYTES)]
        values = gf_solve(matrix, target)
        if all(values):
            break
    received = list(codeword)
    for q, value in zip(positions, values):
        received[q] ^= value
    return received, positions


def check_rs_rule(tally, rng):
    print("\n==== RS rule: locator degree below L ====")
    for name, target, length, degree in SHORT_LOCATORS:
        received, positions = word_with_syndromes(target, rng)
        corrected, record = rs_decode(received)
        roots = len(record["positions"])
        print(f"{name}: bytes {' '.join(map(str, positions))} changed, L {record['length']}, "
              f"degree {record['degree']}, {roots} roots, "
              + (f"uncorrectable ({record['reason']})" if record["uncorrectable"] else "corrected"))

        # without the degree test (L > 8 or roots != degree) the word passes as correctable
        loose_flag = record["length"] > MAX_ERRORS or record["degree"] != roots
        loose_output = list(received)
        if not loose_flag:
            values = forney(record["syndromes"], record["locator"], record["degree"], record["positions"])
            for q, value in zip(record["positions"], values):
                loose_output[q] ^= value
        left = sum(1 for value in syndromes(loose_output) if value)
        built = (record["syndromes"] == target and record["length"] == length
                 and record["degree"] == degree and roots == degree)
        tally.check(f"RS word {name} passes without the degree test", built and not loose_flag and left > 0,
                    f"that rule changes {0 if loose_flag else roots} bytes and leaves {left} syndromes nonzero")
        tally.check(f"RS word {name} uncorrectable", record["uncorrectable"] and corrected == received,
                    f"flag {int(record['uncorrectable'])}, "
                    f"{sum(a != b for a, b in zip(corrected, received))} bytes changed")


def check_case_files(tally):
    print("\n==== Committed cases ====")
    names = [name for name, case in make_cases.CASES.items() if case.get("committed")]
    with tempfile.TemporaryDirectory() as directory:
        for name in names:
            case = make_cases.build_case(name)
            problems = make_cases.case_problems(case)
            make_cases.write_case(case, directory)
            for suffix in (".in.hex", ".out.hex", ".txt"):
                committed = os.path.join(make_cases.CASE_DIRECTORY, name + suffix)
                if not os.path.exists(committed):
                    problems.append(f"{name}{suffix} missing")
                elif not filecmp.cmp(committed, os.path.join(directory, name + suffix), shallow=False):
                    problems.append(f"{name}{suffix} differs from the generator's")
            stem = os.path.join(make_cases.CASE_DIRECTORY, name)
            if not problems:
                decoded = packets_by_layer(run_events(read_input(stem + ".in.hex")))
                problems += compare_layers(read_output(stem + ".out.hex"), decoded)
            size = sum(os.path.getsize(stem + s) for s in (".in.hex", ".out.hex")
                       if os.path.exists(stem + s))
            detail = f"{size // 1024} KiB" + ("; " + "; ".join(problems[:3]) if problems else "")
            tally.check(f"case {name}", not problems, detail)

# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Run the ODEC model checks.")
    parser.add_argument("--quick", action="store_true", help="fewer bits and shorter runs")
    arguments = parser.parse_args()

    start = time.time()
    tally = Tally()
    rng = np.random.RandomState(11)
    check_bound(tally, rng, arguments.quick)
    check_ber(tally, arguments.quick)
    check_end_to_end(tally, rng)
    check_rs_rule(tally, rng)
    check_case_files(tally)
    print(f"\nmodel checks: {tally.passed} passed, {tally.failed} failed "
          f"({time.time() - start:.0f} s)")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
