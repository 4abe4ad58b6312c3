# ============================================================================
# odec_transmit.py
# ISDB-T outer-code transmitter for ODEC test cases
# ============================================================================

import numpy as np

from odec_model import (BRANCHES, BRANCH_UNIT, CW_BYTES, DROP_PACKETS, GF_EXP, PARITY_BYTES,
                        PRBS_INIT, PUNCTURE, RATE_FRACTIONS, TS_BYTES, gf_mul, prbs_byte)

# ============================================================================
# TS packets and RS(204,188)
# ============================================================================

SYNC_BYTE = 0x47


def ts_packet(layer, counter, rng):
    pid = 0x100 + layer
    header = [SYNC_BYTE, (pid >> 8) & 0x1F, pid & 0xFF, 0x10 | (counter & 15)]
    return header + rng.randint(0, 256, TS_BYTES - 4).tolist()


def rs_generator():
    """Generator with roots alpha^0 to alpha^15, highest degree first."""
    generator = [1]
    for i in range(PARITY_BYTES):
        root = GF_EXP[i]
        generator = [a ^ gf_mul(b, root) for a, b in zip(generator + [0], [0] + generator)]
    return generator


RS_GENERATOR = rs_generator()


def rs_encode(message):
    parity = [0] * PARITY_BYTES
    for byte in message:
        feedback = byte ^ parity[0]
        parity = parity[1:] + [0]
        if feedback:
            for i in range(PARITY_BYTES):
                parity[i] ^= gf_mul(feedback, RS_GENERATOR[i + 1])
    return list(message) + parity


def inject_errors(codeword, count, rng):
    """Replace count distinct bytes by other values."""
    damaged = list(codeword)
    positions = sorted(rng.choice(CW_BYTES, count, replace=False).tolist())
    for position in positions:
        damaged[position] ^= int(rng.randint(1, 256))
    return damaged, positions

# ============================================================================
# Energy dispersal, delay adjustment, byte interleaver
# ============================================================================


def prbs_masks(byte_count):
    """Sequence byte of each byte position after the generator is loaded."""
    register = PRBS_INIT
    masks = []
    for _ in range(byte_count):
        mask, register = prbs_byte(register)
        masks.append(mask)
    return masks


def delay_adjustment(packets_per_frame):
    """Packets of delay ahead of the interleaver, k N - 11 for the smallest k,
    so that the transmitter and receiver together delay a layer by k frames."""
    return (-DROP_PACKETS) % packets_per_frame


def frame_position(packet, packets_per_frame):
    """Packet p at the interleaver input left the dispersal restart
    (p + 11) mod N packets earlier. Packet 0 holds the first frame's
    frame-first byte (its byte 1), and the delay adjustment is a whole
    number of packets, so every frame starts at byte 1 of a packet."""
    return (packet + DROP_PACKETS) % packets_per_frame


def scramble(codeword, position, masks):
    """Byte q >= 1 takes sequence byte q - 1 of its packet's frame position.
    The sync byte is the last byte of the previous packet's sequence slot and
    stays as it is."""
    base = position * CW_BYTES - 1
    return [codeword[0]] + [byte ^ masks[base + q] for q, byte in enumerate(codeword) if q > 0]


INTERLEAVER_LEAD = BRANCH_UNIT * (BRANCHES - 1) * BRANCHES


def interleave(stream):
    """Path j delays by 17 x j of its own bytes.

    The stream starts 2,244 bytes (the longest path) ahead of the first
    frame-first byte, and the output starts at that byte on path 0, so every
    path holds real bytes as in a continuous broadcast.
    """
    stream = np.asarray(stream, dtype=np.uint8)
    slots = np.arange(INTERLEAVER_LEAD, len(stream))
    path = (slots - INTERLEAVER_LEAD) % BRANCHES
    return stream[slots - BRANCH_UNIT * BRANCHES * path]

# ============================================================================
# Inner code, puncturing, soft mapping
# ============================================================================


def convolutional_encode(bits):
    """X and Y of every step from state 0. In state terms X uses inputs
    u, p[5], p[4], p[3], p[0] and Y uses u, p[4], p[3], p[1], p[0], where
    p[5] is the previous input and p[0] the input six steps back."""
    bits = np.asarray(bits, dtype=np.uint8)

    def delayed(k):
        shifted = np.zeros_like(bits)
        shifted[..., k:] = bits[..., :bits.shape[-1] - k]
        return shifted

    x = bits ^ delayed(1) ^ delayed(2) ^ delayed(3) ^ delayed(6)
    y = bits ^ delayed(2) ^ delayed(3) ^ delayed(5) ^ delayed(6)
    return x, y


def puncture(x, y, rate, table=PUNCTURE):
    """Transmitted code bits of a frame that starts at step 0 of the period."""
    x_row, y_row = table[rate]
    steps = x.shape[-1]
    keep = np.stack([np.resize(np.array(x_row, bool), steps),
                     np.resize(np.array(y_row, bool), steps)], axis=-1).reshape(-1)
    both = np.stack([x, y], axis=-1).reshape(x.shape[:-1] + (2 * steps,))
    return both[..., keep]


def values_for_steps(steps, rate, table=PUNCTURE):
    x_row, y_row = table[rate]
    period = len(x_row)
    whole, rest = divmod(steps, period)
    return whole * (sum(x_row) + sum(y_row)) + sum(x_row[:rest]) + sum(y_row[:rest])


def first_step_values(steps, rate, table=PUNCTURE):
    """Values needed by the step that would follow."""
    x_row, y_row = table[rate]
    phase = steps % len(x_row)
    return x_row[phase] + y_row[phase]


def noise_sigma(ebn0_db, rate):
    """Noise standard deviation for unit amplitude per code bit."""
    k, n = RATE_FRACTIONS[rate]
    return float(np.sqrt(1.0 / (2.0 * (k / n) * 10.0 ** (ebn0_db / 10.0))))


SOFT_SCALE = 8.0


def soft_map(code_bits, sigma, rng, scale=SOFT_SCALE):
    """Code bit 0 sends +1, bit 1 sends -1. The received level r gives the
    soft value floor(scale x r), saturated to -8..7, so a noiseless 0 gives 7
    and a noiseless 1 gives -8."""
    level = 1.0 - 2.0 * np.asarray(code_bits, dtype=np.float64)
    if sigma > 0:
        level = level + sigma * rng.standard_normal(level.shape)
    return np.clip(np.floor(scale * level), -8, 7).astype(np.int64)

# ============================================================================
# Layer stream
# ============================================================================


class LayerPlan:
    """One layer of a case.

    rates holds one code rate per frame (the last repeats). deliver is the
    number of packets expected after the 11 dropped ones. errors maps a
    delivered packet index to a count of injected byte errors. junk steps
    of random bits close every frame, and the receiver drops them with the
    partial byte.
    """

    def __init__(self, layer, rates, packets_per_frame, deliver, errors=None,
                 ebn0_db=None, segments=1, junk=0):
        self.layer = layer
        self.rates = list(rates) if isinstance(rates, (list, tuple)) else [rates]
        self.packets_per_frame = packets_per_frame
        self.deliver = deliver
        self.errors = dict(errors or {})
        self.ebn0_db = ebn0_db
        self.segments = segments
        self.junk = junk

    def rate(self, frame):
        return self.rates[min(frame, len(self.rates) - 1)]


def build_layer(plan, rng, table=PUNCTURE):
    """Frames of soft values for one layer, and the packets the receiver must deliver."""
    frame_bytes = plan.packets_per_frame * CW_BYTES
    needed_steps = (plan.deliver + DROP_PACKETS) * CW_BYTES * 8

    # packets, RS, errors, dispersal
    packet_count = plan.deliver + DROP_PACKETS + 2
    masks = prbs_masks(plan.packets_per_frame * CW_BYTES)
    truth = []
    stream = []
    for packet in range(packet_count):
        data = ts_packet(plan.layer, packet, rng)
        codeword = rs_encode(data)
        count = plan.errors.get(packet, 0)
        if count:
            codeword, _ = inject_errors(codeword, count, rng)
        if packet < plan.deliver:
            error = count > 8
            truth.append({"layer": plan.layer, "data": (codeword if error else data)[:TS_BYTES],
                          "error": error, "codeword": codeword, "injected": count})
        stream.extend(scramble(codeword, frame_position(packet, plan.packets_per_frame), masks))

    # packets ahead of the first frame
    history = []
    for packet in range(-DROP_PACKETS, 0):
        codeword = rs_encode(ts_packet(plan.layer, packet, rng))
        history.extend(scramble(codeword, frame_position(packet, plan.packets_per_frame), masks))

    # interleave from byte 1 of packet -11, so that packet 0's sync byte
    # leaves path 11 just ahead of the first frame
    interleaved = interleave((history + stream)[1:])
    data_bits = np.unpackbits(interleaved)

    # frame lengths: whole packets plus junk steps, then a tail for the traceback
    frame_data = frame_bytes * 8
    pieces = []
    used = 0
    steps = 0
    total = None
    while total is None or steps < total:
        if total is None and used + frame_data >= needed_steps:
            decoded = steps + needed_steps - used
            total = (-(-decoded // 64) + 1) * 64
        length = frame_data + plan.junk
        last = total is not None and steps + length >= total
        if last:
            length = total - steps
            while values_for_steps(length, plan.rate(len(pieces)), table) % 2:
                length += 1
        data = min(length, frame_data) if not last else length
        junk = rng.randint(0, 2, length - data).astype(np.uint8)
        pieces.append(np.concatenate([data_bits[used:used + data], junk]))
        used += data
        steps += length
        if last:
            break

    # inner code, puncturing and soft values
    x, y = convolutional_encode(np.concatenate(pieces))
    frames = []
    start = 0
    for frame, piece in enumerate(pieces):
        rate = plan.rate(frame)
        end = start + len(piece)
        code = puncture(x[start:end], y[start:end], rate, table)
        sigma = 0.0 if plan.ebn0_db is None else noise_sigma(plan.ebn0_db, rate)
        values = soft_map(code, sigma, rng).tolist()
        if len(values) % 2:
            if first_step_values(len(piece), rate, table) < 2:
                raise ValueError(f"layer {plan.layer} frame {frame}: pad value would complete a step")
            values.append(0)
        frames.append((rate, values))
        start = end
    return frames, truth, {"bits": np.concatenate(pieces), "interleaved": interleaved}


# ============================================================================
# Beat stream
# ============================================================================


def tmcc_field(rate, segments):
    modulation = {0: 1, 1: 1, 2: 2, 3: 3, 4: 3}[rate]
    interleave_length = 2
    return (modulation << 10) | (rate << 7) | (interleave_length << 4) | segments


def tmcc_word(plans, frame):
    word = 0
    for layer in range(3):
        plan = next((p for p in plans if p.layer == layer), None)
        field = 0x1FFF if plan is None else tmcc_field(plan.rate(frame), plan.segments)
        word |= field << (26 - 13 * layer)
    return word


def merge_layers(plans, layer_frames, rng, discard_every=0, frame_on_discard=()):
    """Beats of all layers, frame by frame, mixed in proportion.

    Every OFDM frame starts with an sb_frame beat. A frame listed in
    frame_on_discard gets that mark on an extra beat with sb_layer = 3.
    A TMCC strobe sits half way through a frame when the next frame's word
    differs.
    """
    events = [("idle", 4), ("tmcc", tmcc_word(plans, 0))]
    frame_count = max(len(frames) for frames in layer_frames.values())
    for frame in range(frame_count):
        pairs = {}
        for layer, frames in layer_frames.items():
            if frame < len(frames):
                values = frames[frame][1]
                pairs[layer] = list(zip(values[0::2], values[1::2]))
        total = sum(len(p) for p in pairs.values())
        sent = {layer: 0 for layer in pairs}
        next_word = tmcc_word(plans, frame + 1)
        strobe_at = total // 2 if next_word != tmcc_word(plans, frame) else -1
        first = True
        if frame in frame_on_discard:
            events.append(("beat", int(rng.randint(-8, 8)), int(rng.randint(-8, 8)), 3, 1))
            first = False
        for count in range(total):
            layer = min((l for l in pairs if sent[l] < len(pairs[l])),
                        key=lambda l: ((sent[l] + 0.5) / len(pairs[l]), l))
            soft0, soft1 = pairs[layer][sent[layer]]
            sent[layer] += 1
            events.append(("beat", int(soft0), int(soft1), layer, int(first)))
            first = False
            if count == strobe_at:
                events.append(("tmcc", next_word))
            if discard_every and count % discard_every == discard_every - 1:
                events.append(("beat", int(rng.randint(-8, 8)), int(rng.randint(-8, 8)), 3, 0))
    return events
