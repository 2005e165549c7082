# ============================================================================
# ucn_model.py  Bit-exact reference model of the combiner node
# ============================================================================

import pathlib
import re

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

ROOT = pathlib.Path(__file__).resolve().parent.parent

LANES = 8
LAYERS = 4
BINS = 64
GRAM_ENTRIES = 16
GRAM_WORDS = 8


def read_taps():
    text = (ROOT / "rtl" / "ucn_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("TAPS not found in ucn_pkg")
    return int(match.group(1))


TAPS = read_taps()
TAP_WORDS = LANES * LAYERS * TAPS

# Link control bits
CTL_VALID = 1
CTL_GRAM = 2
CTL_RECORD = 4
CTL_FRAME = 8
CTL_EPOCH = 16

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def wrap32(value):
    return signed(value, 32)


# ----------------------------------------------------------------------------
# Lane filter
# ----------------------------------------------------------------------------


def filter_slot(samples, taps):
    """samples: list of (I, Q); taps[layer][tap] = (I, Q).

    Returns one list of LAYERS (I, Q) outputs per sample. The delay line
    starts at zero for the slot's first sample."""
    outputs = []
    for n in range(len(samples)):
        layers = []
        for layer in range(LAYERS):
            acc_re = 0
            acc_im = 0
            for t in range(TAPS):
                if n - t < 0:
                    continue
                x_i, x_q = samples[n - t]
                h_i, h_q = taps[layer][t]
                acc_re += h_i * x_i - h_q * x_q
                acc_im += h_i * x_q + h_q * x_i
            layers.append((sat16((acc_re + 1024) >> 11), sat16((acc_im + 1024) >> 11)))
        outputs.append(layers)
    return outputs


def lane_taps(tap_store, lane):
    taps = []
    for layer in range(LAYERS):
        row = []
        for t in range(TAPS):
            word = tap_store[(lane * LAYERS + layer) * TAPS + t]
            row.append((signed(word >> 12, 12), signed(word, 12)))
        taps.append(row)
    return taps


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


def pack_record(fields):
    """fields[layer] = (I, Q) -> 128-bit record."""
    value = 0
    for layer, (i_part, q_part) in enumerate(fields):
        value |= (i_part & 0xFFFF) << (32 * layer + 16)
        value |= (q_part & 0xFFFF) << (32 * layer)
    return value


def unpack_record(value):
    fields = []
    for layer in range(LAYERS):
        i_part = signed(value >> (32 * layer + 16), 16)
        q_part = signed(value >> (32 * layer), 16)
        fields.append((i_part, q_part))
    return fields


def sample_fields(line_data, lane):
    word = (line_data >> (24 * lane)) & 0xFFFFFF
    return signed(word >> 12, 12), signed(word, 12)


def local_slot(lines, lane_mask, tap_store):
    """lines: list of (valid_mask, data192) from the marker on.

    Every enabled lane writes one entry a line, zero where its valid bit
    is low. The lane sum is exact in 19 bits and saturated once."""
    per_lane = {}
    for lane in range(LANES):
        if not (lane_mask >> lane) & 1:
            continue
        samples = []
        for valid, data in lines:
            if (valid >> lane) & 1:
                samples.append(sample_fields(data, lane))
            else:
                samples.append((0, 0))
        per_lane[lane] = filter_slot(samples, lane_taps(tap_store, lane))
    records = []
    for n in range(len(lines)):
        fields = []
        for layer in range(LAYERS):
            sum_i = sum(per_lane[lane][n][layer][0] for lane in per_lane)
            sum_q = sum(per_lane[lane][n][layer][1] for lane in per_lane)
            assert -(1 << 18) <= sum_i < (1 << 18) and -(1 << 18) <= sum_q < (1 << 18)
            fields.append((sat16(sum_i), sat16(sum_q)))
        records.append((pack_record(fields), n == 0))
    return records


def add_records(local, upstream):
    fields = []
    for (l_i, l_q), (u_i, u_q) in zip(unpack_record(local), unpack_record(upstream)):
        fields.append((sat16(l_i + u_i), sat16(l_q + u_q)))
    return pack_record(fields)


def pair_records(local, upstream):
    """Pair two record streams by order; each item is (value, first).

    On a first-flag mismatch both sides drop their current record and then
    every record up to their next first record. Returns the output records
    and the number of frame errors, local drops and upstream drops."""
    out = []
    frame_errors = 0
    local_drops = 0
    upstream_drops = 0
    li = 0
    ui = 0
    while li < len(local) and ui < len(upstream):
        l_value, l_first = local[li]
        u_value, u_first = upstream[ui]
        if l_first == u_first:
            out.append((add_records(l_value, u_value), l_first and u_first))
            li += 1
            ui += 1
            continue
        frame_errors += 1
        li += 1
        local_drops += 1
        while li < len(local) and not local[li][1]:
            li += 1
            local_drops += 1
        ui += 1
        upstream_drops += 1
        while ui < len(upstream) and not upstream[ui][1]:
            ui += 1
            upstream_drops += 1
    return out, frame_errors, local_drops, upstream_drops


# ----------------------------------------------------------------------------
# Gram entries
# ----------------------------------------------------------------------------

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def beat_values(data96):
    values = []
    for k in range(4):
        word = (data96 >> (24 * k)) & 0xFFFFFF
        values.append((signed(word >> 12, 12), signed(word, 12)))
    return values


def gram_entries(data96):
    values = beat_values(data96)
    entries = [a * a + b * b for a, b in values]
    for i, j in PAIRS:
        a_i, b_i = values[i]
        a_j, b_j = values[j]
        entries.append(a_i * a_j + b_i * b_j)
        entries.append(a_i * b_j - b_i * a_j)
    return entries


class GramSet:
    """Accumulated Gram rows of one set, 32-bit wrapping."""

    def __init__(self):
        self.rows = [[0] * GRAM_ENTRIES for _ in range(BINS)]

    def add_beat(self, bin_index, data96):
        row = self.rows[bin_index]
        for k, value in enumerate(gram_entries(data96)):
            row[k] = wrap32(row[k] + value)

    def add_beats(self, beats, first_index=0):
        for offset, data in enumerate(beats):
            self.add_beat((first_index + offset) % BINS, data)

    def add_frame(self, words):
        for bin_index in range(BINS):
            row = self.rows[bin_index]
            for w in range(GRAM_WORDS):
                data = words[bin_index * GRAM_WORDS + w][1]
                row[2 * w] = wrap32(row[2 * w] + signed(data, 32))
                row[2 * w + 1] = wrap32(row[2 * w + 1] + signed(data >> 32, 32))

    def frame(self, epoch):
        return frame_words(self.rows, epoch)


def frame_words(rows, epoch):
    """64 bins x 8 words of (ctl, data64)."""
    words = []
    for bin_index in range(BINS):
        for w in range(GRAM_WORDS):
            ctl = CTL_VALID | CTL_GRAM | (CTL_EPOCH if epoch else 0)
            if w == 0:
                ctl |= CTL_RECORD
                if bin_index == 0:
                    ctl |= CTL_FRAME
            low = rows[bin_index][2 * w] & 0xFFFFFFFF
            high = rows[bin_index][2 * w + 1] & 0xFFFFFFFF
            words.append((ctl, (high << 32) | low))
    return words


def record_words(value, first):
    """Link words of one partial-sum record."""
    ctl0 = CTL_VALID | CTL_RECORD | (CTL_FRAME if first else 0)
    return [(ctl0, value & ((1 << 64) - 1)), (CTL_VALID, value >> 64)]
