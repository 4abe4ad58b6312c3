#!/usr/bin/env python3
# ============================================================================
# odec_model.py
# Bit-exact reference model of the ODEC receiver
# ============================================================================

import argparse
import signal
import sys

import numpy as np

# ============================================================================
# Code and format constants
# ============================================================================

RATE_NAMES = ("1/2", "2/3", "3/4", "5/6", "7/8")
RATE_FRACTIONS = ((1, 2), (2, 3), (3, 4), (5, 6), (7, 8))

# X row and Y row of each pattern, one entry per step of the period
PUNCTURE = (
    ((1,), (1,)),
    ((1, 0), (1, 1)),
    ((1, 0, 1), (1, 1, 0)),
    ((1, 0, 1, 0, 1), (1, 1, 0, 1, 0)),
    ((1, 0, 0, 0, 1, 0, 1), (1, 1, 1, 1, 0, 1, 0)),
)

NUM_STATES = 64
BLOCK_STEPS = 64
METRIC_MASK = 0xFF
METRIC_HALF = 0x80

LAYER_NAMES = "ABC"
BRANCHES = 12
BRANCH_UNIT = 17
LAYER_BYTES = 1122
DROP_PACKETS = 11

CW_BYTES = 204
TS_BYTES = 188
PARITY_BYTES = 16
MAX_ERRORS = 8
FIELD_POLY = 0x11D
PRBS_INIT = 0b000000010101001

KIND_BEAT = 0
KIND_TMCC = 1
KIND_IDLE = 2
KIND_END = 15

# ============================================================================
# Trellis
# ============================================================================

STATES = np.arange(NUM_STATES)
PRED0 = (2 * STATES) % NUM_STATES
PRED1 = PRED0 + 1


def branch_bits(input_bit, prev_state):
    x = (input_bit ^ (prev_state >> 5) ^ (prev_state >> 4) ^ (prev_state >> 3) ^ prev_state) & 1
    y = (input_bit ^ (prev_state >> 4) ^ (prev_state >> 3) ^ (prev_state >> 1) ^ prev_state) & 1
    return x, y


_x0, _y0 = branch_bits(STATES >> 5, PRED0)
_x1, _y1 = branch_bits(STATES >> 5, PRED1)
CODE0 = 2 * _x0 + _y0
CODE1 = 2 * _x1 + _y1

# ============================================================================
# Depuncturer and branch metrics
# ============================================================================


def frame_layout(rate, value_count, table=PUNCTURE):
    """Value index feeding X and Y of every complete step of one frame.

    An erasure has index -1. Values after the last complete step are
    left unused and are discarded by the caller.
    """
    x_row, y_row = table[rate]
    period = len(x_row)
    if sum(x_row) + sum(y_row) == 0:
        raise ValueError("puncture pattern transmits nothing")
    x_source = []
    y_source = []
    index = 0
    step = 0
    while True:
        phase = step % period
        if index + x_row[phase] + y_row[phase] > value_count:
            break
        x_source.append(index if x_row[phase] else -1)
        index += x_row[phase]
        y_source.append(index if y_row[phase] else -1)
        index += y_row[phase]
        step += 1
    return np.array(x_source, dtype=np.int64), np.array(y_source, dtype=np.int64), index


def soft_distances(soft):
    return (7 - soft) >> 1, (soft + 8) >> 1


def branch_metrics(soft, x_source, y_source, distances=soft_distances):
    """Four branch metrics per step, indexed 2 x + y, shape (steps, batch, 4)."""
    soft = np.atleast_2d(np.asarray(soft, dtype=np.int64))
    distance0, distance1 = distances(soft)

    def pick(distance, source):
        picked = distance[:, np.maximum(source, 0)]
        picked[:, source < 0] = 0
        return picked

    x0 = pick(distance0, x_source)
    x1 = pick(distance1, x_source)
    y0 = pick(distance0, y_source)
    y1 = pick(distance1, y_source)
    metrics = np.stack([x0 + y0, x0 + y1, x1 + y0, x1 + y1], axis=-1)
    return np.ascontiguousarray(metrics.transpose(1, 0, 2))

# ============================================================================
# ACS array and best-state search
# ============================================================================


def modulo_less(a, b):
    """a < b in the 8-bit modulo order of the ACS compare."""
    return ((a - b) & METRIC_MASK) >= METRIC_HALF


def best_state(metric):
    """Pairwise tree, lower state kept unless the higher one is strictly smaller."""
    index = np.broadcast_to(STATES, metric.shape)
    value = metric
    while value.shape[1] > 1:
        take_high = modulo_less(value[:, 1::2], value[:, 0::2])
        value = np.where(take_high, value[:, 1::2], value[:, 0::2])
        index = np.where(take_high, index[:, 1::2], index[:, 0::2])
    return index[:, 0]


def run_acs(metrics, observer=None):
    """Decisions of every step and the best state at every block end."""
    steps, batch, _ = metrics.shape
    path = np.zeros((batch, NUM_STATES), dtype=np.int64)
    decisions = np.zeros((steps, batch, NUM_STATES), dtype=np.uint8)
    best = np.zeros((steps // BLOCK_STEPS, batch), dtype=np.int64)
    for step in range(steps):
        branch = metrics[step]
        candidate0 = (path[:, PRED0] + branch[:, CODE0]) & METRIC_MASK
        candidate1 = (path[:, PRED1] + branch[:, CODE1]) & METRIC_MASK
        decision = modulo_less(candidate1, candidate0)
        path = np.where(decision, candidate1, candidate0)
        decisions[step] = decision
        if step % BLOCK_STEPS == BLOCK_STEPS - 1:
            best[step // BLOCK_STEPS] = best_state(path)
        if observer is not None:
            observer(branch, candidate0, candidate1, decision)
    return decisions, best

# ============================================================================
# Traceback
# ============================================================================


def traceback(decisions, best, start="best"):
    """Decoded bits of blocks 0 to B-2, where B blocks are complete.

    Pass (t, t-1) trains over block t from its recorded best state (or
    from state 0) and decodes block t-1.
    """
    steps, batch, _ = decisions.shape
    blocks = steps // BLOCK_STEPS
    bits = np.zeros((max(blocks - 1, 0) * BLOCK_STEPS, batch), dtype=np.uint8)
    rows = np.arange(batch)
    for block in range(1, blocks):
        if start == "best":
            state = best[block].copy()
        else:
            state = np.zeros(batch, dtype=np.int64)

        # training
        for step in range(block * BLOCK_STEPS + BLOCK_STEPS - 1, block * BLOCK_STEPS - 1, -1):
            state = ((state << 1) & 63) | decisions[step, rows, state]

        # decoding
        for step in range(block * BLOCK_STEPS - 1, (block - 1) * BLOCK_STEPS - 1, -1):
            bits[step] = state >> 5
            state = ((state << 1) & 63) | decisions[step, rows, state]
    return bits

# ============================================================================
# Byte packing, deinterleaver, descrambler
# ============================================================================


def pack_bytes(bits, first):
    """Bytes MSB first, restarted at every frame-flagged bit."""
    packed = []
    started = False
    value = 0
    count = 0
    byte_first = False
    for bit, flag in zip(bits.tolist(), first.tolist()):
        if flag:
            started = True
            value = 0
            count = 0
            byte_first = True
        if not started:
            continue
        value = (value << 1) | bit
        count += 1
        if count == 8:
            packed.append((value, byte_first))
            value = 0
            count = 0
            byte_first = False
    return packed


def delay_address(layer, branch, pointer):
    return layer * LAYER_BYTES + BRANCH_UNIT * (11 * branch - branch * (branch - 1) // 2) + pointer


def deinterleave(packed, layer, memory):
    """Byte leaving in each slot, with the frame-first mark of the byte entering."""
    pointers = [0] * BRANCHES
    branch = 0
    out = []
    for value, first in packed:
        if first:
            branch = 0
        if branch == BRANCHES - 1:
            leaving = value
        else:
            address = delay_address(layer, branch, pointers[branch])
            leaving = memory[address]
            memory[address] = value
            pointers[branch] = (pointers[branch] + 1) % (BRANCH_UNIT * (BRANCHES - 1 - branch))
        out.append((leaving, first, branch))
        branch = (branch + 1) % BRANCHES
    return out


def prbs_byte(register):
    """Eight sequence bits, first bit in the MSB, and the new register."""
    mask = 0
    for _ in range(8):
        bit = ((register >> 13) ^ (register >> 14)) & 1
        register = ((register << 1) | bit) & 0x7FFF
        mask = (mask << 1) | bit
    return mask, register


def descramble(stream, restart_position=1):
    """Descrambled bytes with their packet position and whether they pass to RS.

    A restart byte follows a sync byte, so it takes position 1 and sequence
    bits 1 to 8. The sync byte (position 0) only clocks the generator. The
    first 11 packet ends after the layer start are dropped. A restart_position
    of 0 gives the DVB-T alignment, with the sync byte on branch 0.
    """
    register = PRBS_INIT
    position = None
    dropped = 0
    out = []
    for value, restart, _ in stream:
        if restart:
            register = PRBS_INIT
            position = restart_position
        if position is None:
            out.append((value, None, False))
            continue
        mask, register = prbs_byte(register)
        passed = dropped == DROP_PACKETS
        out.append((value if position == 0 else value ^ mask, position, passed))
        if position == CW_BYTES - 1 and not passed:
            dropped += 1
        position = (position + 1) % CW_BYTES
    return out


def collect_codewords(descrambled):
    """Buffer contents of every completed codeword, with the bytes that formed
    its syndromes.

    A slot is taken at a sync byte and completed at position 203. A restart
    byte inside a codeword (a frame that is not a whole number of packets)
    is written as byte 1 of the slot being filled, while the syndromes go on
    over every byte since the sync byte. This follows the RTL, whose packets
    for such frames are not specified.
    """
    codewords = []
    buffer = None
    taken = []
    for value, position, passed in descrambled:
        if not passed:
            continue
        if position == 0:
            buffer = [0] * CW_BYTES
            taken = []
        if buffer is None:
            continue
        buffer[position] = value
        taken.append(value)
        if position == CW_BYTES - 1:
            codewords.append((buffer, taken))
            buffer = None
    return codewords

# ============================================================================
# GF(2^8) and RS(204,188)
# ============================================================================

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inverse(a):
    return GF_EXP[255 - GF_LOG[a]]


def poly_eval(coefficients, x):
    """Coefficients lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def syndromes(codeword):
    result = []
    for i in range(PARITY_BYTES):
        root = GF_EXP[i]
        value = 0
        for byte in codeword:
            value = gf_mul(value, root) ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    locator = [1] + [0] * PARITY_BYTES
    previous = [1] + [0] * PARITY_BYTES
    length = 0
    shift = 1
    last = 1
    for n in range(PARITY_BYTES):
        delta = syndrome[n]
        for i in range(1, length + 1):
            delta ^= gf_mul(locator[i], syndrome[n - i])
        if delta == 0:
            shift += 1
            continue
        scale = gf_mul(delta, gf_inverse(last))
        saved = locator[:]
        for i in range(shift, PARITY_BYTES + 1):
            locator[i] ^= gf_mul(scale, previous[i - shift])
        if 2 * length <= n:
            length = n + 1 - length
            previous = saved
            last = delta
            shift = 1
        else:
            shift += 1
    return locator, length


def chien_positions(locator):
    """Byte positions whose location is a root of the locator."""
    positions = []
    for q in range(CW_BYTES):
        exponent = CW_BYTES - 1 - q
        if poly_eval(locator, GF_EXP[(255 - exponent) % 255]) == 0:
            positions.append(q)
    return positions


def forney(syndrome, locator, degree, positions):
    """Error value at each position, first root alpha^0."""
    evaluator = [0] * PARITY_BYTES
    for i in range(PARITY_BYTES):
        for j in range(min(i, degree) + 1):
            evaluator[i] ^= gf_mul(syndrome[i - j], locator[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, degree + 1)]
    values = []
    for q in positions:
        exponent = CW_BYTES - 1 - q
        location = GF_EXP[exponent]
        inverse = GF_EXP[(255 - exponent) % 255]
        denominator = poly_eval(derivative, inverse)
        values.append(gf_mul(gf_mul(location, poly_eval(evaluator, inverse)), gf_inverse(denominator)))
    return values


def rs_decode(received, taken=None):
    """Corrected codeword and a record of the decoding.

    taken holds the bytes that formed the syndromes when they differ from the
    buffer contents (a codeword cut by a frame start).
    """
    syndrome = syndromes(received if taken is None else taken)
    record = {"syndromes": syndrome, "length": 0, "degree": 0, "locator": [1], "positions": [],
              "values": [], "uncorrectable": False, "reason": "",
              "cut": taken is not None and len(taken) != CW_BYTES}
    if not any(syndrome):
        return list(received), record

    locator, length = berlekamp_massey(syndrome)
    degree = max(i for i, c in enumerate(locator) if c)
    positions = chien_positions(locator)
    record["length"] = length
    record["degree"] = degree
    record["locator"] = locator[:degree + 1]
    record["positions"] = positions

    # A word whose locator has fewer than L roots is beyond distance 8 of
    # every codeword, even when the roots match a degree below L.
    if length > MAX_ERRORS:
        record["reason"] = "L > 8"
    elif degree < length:
        record["reason"] = "degree < L"
    elif degree != len(positions):
        record["reason"] = "roots != degree"
    if record["reason"]:
        record["uncorrectable"] = True
        return list(received), record

    corrected = list(received)
    record["values"] = forney(syndrome, locator, degree, positions)
    for q, value in zip(positions, record["values"]):
        corrected[q] ^= value
    return corrected, record

# ============================================================================
# Layer chain
# ============================================================================


class LayerResult:
    """Output and intermediate traces of one layer from its start."""

    def __init__(self, layer):
        self.layer = layer
        self.frames = []
        self.first = np.zeros(0, dtype=bool)
        self.best = np.zeros(0, dtype=np.int64)
        self.bits = np.zeros(0, dtype=np.uint8)
        self.packed = []
        self.deinterleaved = []
        self.descrambled = []
        self.codewords = []
        self.records = []
        self.packets = []


def decode_layer(layer, frames, memory, table=PUNCTURE):
    """Run one layer's frames, each (rate, soft values), through the chain."""
    result = LayerResult(layer)

    # depuncture
    metric_parts = []
    first_parts = []
    for rate, values in frames:
        x_source, y_source, used = frame_layout(rate, len(values), table)
        steps = len(x_source)
        result.frames.append({"rate": rate, "values": len(values), "steps": steps,
                              "discarded": len(values) - used})
        if steps == 0:
            continue
        metric_parts.append(branch_metrics(values, x_source, y_source))
        flags = np.zeros(steps, dtype=bool)
        flags[0] = True
        first_parts.append(flags)
    if not metric_parts:
        return result
    metrics = np.concatenate(metric_parts)
    result.first = np.concatenate(first_parts)

    # trellis and traceback
    decisions, best = run_acs(metrics)
    result.bits = traceback(decisions, best)[:, 0]
    result.best = best[:, 0]

    # bytes to packets
    result.packed = pack_bytes(result.bits, result.first[:len(result.bits)])
    result.deinterleaved = deinterleave(result.packed, layer, memory)
    result.descrambled = descramble(result.deinterleaved)
    collected = collect_codewords(result.descrambled)
    result.codewords = [received for received, _ in collected]
    for received, taken in collected:
        corrected, record = rs_decode(received, taken)
        result.records.append(record)
        result.packets.append({"layer": layer, "data": corrected[:TS_BYTES],
                               "error": record["uncorrectable"],
                               "corrected": 0 if record["uncorrectable"] else len(record["positions"])})
    return result

# ============================================================================
# Soft-bit input and TMCC
# ============================================================================


def tmcc_rate(word, layer):
    return (word >> (33 - 13 * layer)) & 7


def tmcc_segments(word, layer):
    return (word >> (26 - 13 * layer)) & 15


def layer_used(word, layer, ctrl):
    segments = tmcc_segments(word, layer)
    return 1 <= segments <= 13 and tmcc_rate(word, layer) <= 4 and (ctrl >> layer) & 1 == 1


def signed4(value):
    return value - 16 if value & 8 else value


class Receiver:
    """Beat-level TMCC and frame rules, with one layer chain per layer start.

    A chain is decoded to its end when its layer stops being used. The RTL
    drops the data still in its pipeline at that point, so its output for a
    layer before a restart is a prefix of the model's.
    """

    def __init__(self, ctrl=0b111, table=PUNCTURE):
        self.ctrl = ctrl
        self.table = table
        self.received_word = 0
        self.frame_word = 0
        self.used = [False] * 3
        self.pending_first = [False] * 3
        self.pending_rate = [0] * 3
        self.frames = [None] * 3
        self.memory = bytearray(3 * LAYER_BYTES)
        self.results = []
        self.frame_beats = 0

    def tmcc(self, word):
        self.received_word = word

    def beat(self, soft0, soft1, layer, frame):
        if frame:
            self.frame_beats += 1
            self.frame_word = self.received_word
            for index in range(3):
                used = layer_used(self.frame_word, index, self.ctrl)
                if used != self.used[index]:
                    self._close(index)
                    self.used[index] = used
                    if used:
                        self.frames[index] = []
                if used:
                    self.pending_first[index] = True
                    self.pending_rate[index] = tmcc_rate(self.frame_word, index)
        if layer > 2 or not self.used[layer]:
            return
        if self.pending_first[layer]:
            self.frames[layer].append((self.pending_rate[layer], []))
            self.pending_first[layer] = False
        self.frames[layer][-1][1].extend((soft0, soft1))

    def _close(self, layer):
        if self.frames[layer] is not None:
            self.results.append(decode_layer(layer, self.frames[layer], self.memory, self.table))
            self.frames[layer] = None

    def finish(self):
        for layer in range(3):
            self._close(layer)
        return self.results


def run_events(events, ctrl=0b111, table=PUNCTURE):
    receiver = Receiver(ctrl, table)
    for event in events:
        if event[0] == "beat":
            receiver.beat(*event[1:])
        elif event[0] == "tmcc":
            receiver.tmcc(event[1])
    return receiver.finish()


def packets_by_layer(results):
    layers = {0: [], 1: [], 2: []}
    for result in results:
        layers[result.layer].extend(result.packets)
    return layers

# ============================================================================
# Transport error indicator (revision eco2)
# ============================================================================

CTRL_TEI_EN = 0x8


def mark_error_indicator(results, ctrl, eco2=False):
    """Set bit 7 of byte 1 of every uncorrectable packet while CTRL.TEI_EN is 1.

    The RTL samples the bit once per packet, at its second byte. The model has
    no time, so the bit holds one value for the whole run.
    """
    if not eco2 or not ctrl & CTRL_TEI_EN:
        return results
    for result in results:
        for packet in result.packets:
            if packet["error"]:
                data = list(packet["data"])
                data[1] |= 0x80
                packet["data"] = data
    return results

# ============================================================================
# Case files
# ============================================================================


def read_input(path):
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            kind = word >> 60
            if kind == KIND_BEAT:
                events.append(("beat", signed4(word & 15), signed4((word >> 4) & 15),
                               (word >> 8) & 3, (word >> 10) & 1))
            elif kind == KIND_TMCC:
                events.append(("tmcc", word & ((1 << 40) - 1)))
            elif kind == KIND_IDLE:
                events.append(("idle", word & 0xFFFFFFFF))
            elif kind == KIND_END:
                break
            else:
                raise ValueError(f"{path}: unknown kind {kind}")
    return events


def write_input(path, events, comments=()):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}\n")
        for event in events:
            if event[0] == "beat":
                _, soft0, soft1, layer, frame = event
                word = (frame << 10) | (layer << 8) | ((soft1 & 15) << 4) | (soft0 & 15)
            elif event[0] == "tmcc":
                word = (KIND_TMCC << 60) | event[1]
            elif event[0] == "idle":
                word = (KIND_IDLE << 60) | event[1]
            handle.write(f"{word:016X}\n")
        handle.write(f"{KIND_END << 60:016X}\n")


def write_output(path, layers, comments=()):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}\n")
        for layer in range(3):
            for packet in layers[layer]:
                for index, byte in enumerate(packet["data"]):
                    word = ((index == 0) << 11) | (packet["error"] << 10) | (layer << 8) | byte
                    handle.write(f"{word:04X}\n")
        handle.write("FFFF\n")


def read_output(path):
    layers = {0: [], 1: [], 2: []}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            if word == 0xFFFF:
                break
            layer = (word >> 8) & 3
            if word >> 11 & 1:
                current = {"layer": layer, "data": [], "error": bool(word >> 10 & 1)}
                layers[layer].append(current)
            current["data"].append(word & 0xFF)
    return layers


def compare_layers(expected, actual):
    """Differences between two per-layer packet lists, as text lines."""
    problems = []
    for layer in range(3):
        want = expected[layer]
        got = actual[layer]
        if len(want) != len(got):
            problems.append(f"layer {LAYER_NAMES[layer]}: {len(got)} packets, expected {len(want)}")
        for index, (a, b) in enumerate(zip(want, got)):
            if list(a["data"]) != list(b["data"]) or bool(a["error"]) != bool(b["error"]):
                problems.append(f"layer {LAYER_NAMES[layer]} packet {index} differs")
    return problems

# ============================================================================
# Traces
# ============================================================================


def print_traces(results, kinds, layers, out=sys.stdout):
    for result in results:
        if result.layer not in layers:
            continue
        name = LAYER_NAMES[result.layer]
        print(f"==== layer {name} ====", file=out)

        if "steps" in kinds:
            start = 0
            for index, frame in enumerate(result.frames):
                print(f"{name} frame {index:3d} rate {RATE_NAMES[frame['rate']]} values {frame['values']:6d} "
                      f"steps {start:7d}+{frame['steps']:<6d} discarded {frame['discarded']}", file=out)
                start += frame["steps"]

        if "bits" in kinds:
            for block in range(len(result.bits) // BLOCK_STEPS):
                low = block * BLOCK_STEPS
                chunk = result.bits[low:low + BLOCK_STEPS]
                value = int("".join(str(b) for b in chunk), 2)
                flags = [str(low + i) for i in np.flatnonzero(result.first[low:low + BLOCK_STEPS])]
                mark = f" frame@{','.join(flags)}" if flags else ""
                print(f"{name} block {block:5d} addr {low % 256:3d} start {result.best[block + 1]:2d} "
                      f"bits {value:016x}{mark}", file=out)

        if "bytes" in kinds:
            for index, (value, first) in enumerate(result.packed):
                print(f"{name} byte {index:6d} {value:02x}{' first' if first else ''}", file=out)

        if "deint" in kinds:
            for slot, ((value, restart, branch), (plain, position, passed)) in enumerate(
                    zip(result.deinterleaved, result.descrambled)):
                note = " restart" if restart else ""
                dropped = "" if passed else " dropped"
                print(f"{name} slot {slot:6d} branch {branch:2d} out {value:02x} descrambled {plain:02x} "
                      f"q {position}{note}{dropped}", file=out)

        if "rs" in kinds:
            for index, record in enumerate(result.records):
                syndrome = " ".join(f"{s:02x}" for s in record["syndromes"])
                if record["uncorrectable"]:
                    state = f"uncorrectable ({record['reason']})"
                else:
                    state = f"corrected {len(record['positions'])}"
                cut = " cut by a frame start" if record["cut"] else ""
                print(f"{name} codeword {index:4d} syndromes {syndrome} L {record['length']} "
                      f"degree {record['degree']} positions {record['positions']} {state}{cut}", file=out)

        if "packets" in kinds:
            for index, packet in enumerate(result.packets):
                head = " ".join(f"{b:02x}" for b in packet["data"][:8])
                print(f"{name} packet {index:4d} error {int(packet['error'])} corrected {packet['corrected']} "
                      f"data {head} ...", file=out)


def main():
    parser = argparse.ArgumentParser(description="Run an ODEC case through the reference model.")
    parser.add_argument("case", help="case input file (NAME.in.hex) or its NAME prefix")
    parser.add_argument("--trace", default="",
                        help="comma list of steps, bits, bytes, deint, rs, packets")
    parser.add_argument("--layer", default="ABC", help="layers to trace, for example A or BC")
    parser.add_argument("--check", action="store_true", help="compare with NAME.out.hex")
    parser.add_argument("--write", metavar="FILE", help="write the model's output file")
    arguments = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    stem = arguments.case[:-len(".in.hex")] if arguments.case.endswith(".in.hex") else arguments.case
    results = run_events(read_input(stem + ".in.hex"))
    layers = packets_by_layer(results)

    kinds = {kind for kind in arguments.trace.split(",") if kind}
    if kinds:
        print_traces(results, kinds, {LAYER_NAMES.index(c) for c in arguments.layer.upper()})

    for layer in range(3):
        packets = layers[layer]
        if packets:
            errors = sum(p["error"] for p in packets)
            fixed = sum(1 for p in packets if p["corrected"])
            print(f"layer {LAYER_NAMES[layer]}: {len(packets)} packets, {errors} uncorrectable, "
                  f"{fixed} with corrected bytes")

    if arguments.write:
        write_output(arguments.write, layers)
    if arguments.check:
        problems = compare_layers(read_output(stem + ".out.hex"), layers)
        for problem in problems:
            print(problem)
        print("check", "FAIL" if problems else "PASS")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
