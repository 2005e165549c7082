#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Stimulus and expected results for the testbench
# ============================================================================

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ucn_model as m

COMMAND = "python3 model/make_cases.py"
CASES = m.ROOT / "tests" / "cases"

MAGIC = 0x55434E01
UNCHECKED = 0xFFFFFFFF
NONZERO = 0xFFFFFFFE

# Slot flags
SLOT_SKIP = 1
SLOT_FAST_ADC = 2
SLOT_UPSTREAM_ONLY = 4
SLOT_IDLE = 8

# Slot word bits 63:56 hold the count of leading samples sent at 7 ns
BURST_SHIFT = 56

# Upstream record flags above the first-record bit
RECORD_CUT = 1
RECORD_HOLD = 2

# Counter order, offsets 0x020 to 0x040
COUNTERS = ["FRAME_ERRORS", "MARKER_ERRORS", "RX_DROPS", "LOCAL_DROPS",
            "UPSTREAM_DROPS", "GRAM_DROPS", "GRAM_DISCARDS", "RECORDS_SENT",
            "FRAMES_SENT"]


# ----------------------------------------------------------------------------
# Random stimulus
# ----------------------------------------------------------------------------


def pack_iq(i_part, q_part):
    return ((i_part & 0xFFF) << 12) | (q_part & 0xFFF)


def random_taps(rng, sets, changes, limit=600):
    store = [pack_iq(rng.randint(-limit, limit), rng.randint(-limit, limit))
             for _ in range(m.TAP_WORDS)]
    result = [list(store)]
    for _ in range(sets - 1):
        store = list(store)
        for index in rng.sample(range(m.TAP_WORDS), changes):
            store[index] = pack_iq(rng.randint(-2047, 2047), rng.randint(-2047, 2047))
        result.append(store)
    return result


def random_lines(rng, count, drop_rate=0.08, low=-2048, high=2047):
    """One slot of sample lines; the first is the marker on every lane."""
    lines = []
    for n in range(count):
        valid = 0xFF
        if n > 0:
            for lane in range(m.LANES):
                if rng.random() < drop_rate:
                    valid &= ~(1 << lane)
        data = 0
        for lane in range(m.LANES):
            data |= pack_iq(rng.randint(low, high), rng.randint(low, high)) << (24 * lane)
        lines.append((valid, data))
    return lines


def edge_taps(rng):
    """Taps in steps of 1024, which put about half of all filter sums exactly
    on a rounding step, so that an error of one in a sum changes the output."""
    return [pack_iq(rng.choice([-2048, -1024, 0, 1024]), rng.choice([-2048, -1024, 0, 1024]))
            for _ in range(m.TAP_WORDS)]


def random_record(rng, limit=16000):
    fields = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(m.LAYERS)]
    return m.pack_record(fields)


def upstream_slot(rng, count, first_flag=True):
    return [(random_record(rng), n == 0 and first_flag) for n in range(count)]


def random_beats(rng, count):
    beats = []
    for _ in range(count):
        data = 0
        for k in range(4):
            data |= pack_iq(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) << (24 * k)
        beats.append(data)
    return beats


def upstream_frame(rng, epoch):
    rows = [[rng.randint(-(1 << 29), 1 << 29) for _ in range(m.GRAM_ENTRIES)]
            for _ in range(m.BINS)]
    return m.frame_words(rows, epoch)


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, slot_cycles=1000, uplink_cycles=400, marker_offset=64,
                 slot_samples=32, head=0):
        self.name = name
        self.config = {"slot_cycles": slot_cycles, "uplink_cycles": uplink_cycles,
                       "marker_offset": marker_offset, "slot_samples": slot_samples,
                       "head": head}
        self.taps = []
        self.lines = []
        self.slots = []
        self.upstream = []
        self.expect_records = []
        self.beats = []
        self.gram_up = []
        self.expect_gram = []
        self.counters = {name: UNCHECKED for name in COUNTERS}
        self.checkpoints = []

    def add_slot(self, lines, lane_mask, tap_set, upstream=None, flags=0, burst=0):
        start = len(self.upstream)
        if upstream:
            self.upstream.extend(record if len(record) == 3 else (*record, 0) for record in upstream)
        count = len(upstream) if upstream else 0
        self.lines.extend(lines)
        self.slots.append((burst << BURST_SHIFT) | (flags << 48) | (lane_mask << 40) | (tap_set << 32)
                          | (count << 16) | start)
        if flags & (SLOT_SKIP | SLOT_IDLE | SLOT_UPSTREAM_ONLY):
            return []
        return m.local_slot(lines, lane_mask, self.taps[tap_set])

    def expect(self, records, loose=False):
        for value, first in records:
            self.expect_records.append((1 if loose else 0, first, value))

    def checkpoint(self, **values):
        counters = {name: UNCHECKED for name in COUNTERS}
        counters.update(values)
        self.checkpoints.append([counters[name] for name in COUNTERS])

    def add_beats(self, beats, last=True):
        for n, data in enumerate(beats):
            flag = 1 if last and n == len(beats) - 1 else 0
            self.beats.append((flag << 96) | data)

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        config = [MAGIC, self.config["slot_cycles"], self.config["uplink_cycles"],
                  self.config["marker_offset"], self.config["slot_samples"], len(self.slots),
                  self.config["head"], len(self.expect_records), len(self.expect_gram),
                  len(self.beats), len(self.gram_up), len(self.upstream), len(self.taps)]
        config += [self.counters[name] for name in COUNTERS]
        config += [m.TAP_WORDS]
        write_hex(folder / "config.hex", config, 8)
        write_hex(folder / "taps.hex", [word for store in self.taps for word in store], 6)
        write_hex(folder / "samples.hex", [(valid << 192) | data for valid, data in self.lines], 50)
        write_hex(folder / "slots.hex", self.slots, 16)
        write_hex(folder / "upstream.hex",
                  [(flags << 129) | (first << 128) | value for value, first, flags in self.upstream], 33)
        write_hex(folder / "expect_records.hex",
                  [(loose << 129) | (first << 128) | value
                   for loose, first, value in self.expect_records], 33)
        write_hex(folder / "est.hex", self.beats, 25)
        write_hex(folder / "gram_up.hex", [(ctl << 64) | data for ctl, data in self.gram_up], 18)
        write_hex(folder / "expect_gram.hex", [(ctl << 64) | data for ctl, data in self.expect_gram], 18)
        write_hex(folder / "counters.hex", [value for row in self.checkpoints for value in row], 8)


def write_hex(path, values, digits):
    if not values:
        values = [0]
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def workload():
    rng = random.Random(101)
    case = Case("workload")
    case.taps = random_taps(rng, 2, 64)
    samples = case.config["slot_samples"]
    plan = [(0, 0), (1, 0), (1, 0)]
    for tap_set, flags in plan:
        upstream = upstream_slot(rng, samples)
        local = case.add_slot(random_lines(rng, samples), 0xFF, tap_set, upstream, flags)
        out, _, _, _ = m.pair_records(local, upstream)
        case.expect(out)

    beats = random_beats(rng, m.BINS * 8)
    case.add_beats(beats)
    frame = upstream_frame(rng, 0)
    case.gram_up = frame
    gram = m.GramSet()
    gram.add_beats(beats)
    gram.add_frame(frame)
    case.expect_gram = gram.frame(0)

    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=0,
                         UPSTREAM_DROPS=0, GRAM_DROPS=0, GRAM_DISCARDS=0,
                         RECORDS_SENT=3 * samples, FRAMES_SENT=1)
    return case


def saturation_lines(count):
    """Lanes 0 and 4 near +20000 on layer 0, lanes 1 and 5 near -20000."""
    level = {0: 1250, 4: 1250, 1: -1250, 5: -1250}
    lines = []
    for _ in range(count):
        data = 0
        for lane, value in level.items():
            data |= pack_iq(value, value) << (24 * lane)
        lines.append((0xFF, data))
    return lines


def chain():
    rng = random.Random(202)
    case = Case("chain")
    store = random_taps(rng, 1, 0)[0]
    for lane in range(m.LANES):
        for t in range(m.TAPS):
            store[(lane * m.LAYERS) * m.TAPS + t] = pack_iq(2047, -2047)
    case.taps = [store]
    samples = case.config["slot_samples"]

    # Normal slot
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])

    # Upstream first flag missing, then the next slot pairs again
    missing = upstream_slot(rng, samples, first_flag=False)
    local_missing = case.add_slot(random_lines(rng, samples), 0xFF, 0, missing)
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    out, errors, local_drops, upstream_drops = m.pair_records(local_missing + local, missing + upstream)
    assert errors == 1 and local_drops == samples and upstream_drops == samples
    case.expect(out)

    # Receive reset in mid-slot
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0], loose=True)
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])

    # Lane-sum saturation against zero upstream
    upstream = [(0, n == 0) for n in range(samples)]
    local = case.add_slot(saturation_lines(samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])
    case.checkpoint(FRAME_ERRORS=1, MARKER_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=NONZERO,
                    UPSTREAM_DROPS=NONZERO, GRAM_DROPS=0, FRAMES_SENT=0)

    # Local slot without upstream records, flushed by the next local first record
    case.add_slot(random_lines(rng, samples), 0xFF, 0, None)
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])
    case.checkpoint(FRAME_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=samples, UPSTREAM_DROPS=0,
                    RECORDS_SENT=samples)

    # Upstream slot without local records, dropped at an empty alignment buffer
    case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream_slot(rng, samples),
                  SLOT_UPSTREAM_ONLY)
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])
    case.checkpoint(FRAME_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=0, UPSTREAM_DROPS=samples,
                    RECORDS_SENT=samples)

    # Upstream record cut after its first word, then the rest of the slot
    cut = 10
    upstream = upstream_slot(rng, samples)
    upstream = [(value, first, RECORD_CUT if n == cut else 0) for n, (value, first) in enumerate(upstream)]
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local[:cut], [(value, first) for value, first, _ in upstream[:cut]])[0])
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])
    case.checkpoint(FRAME_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=samples - cut,
                    UPSTREAM_DROPS=NONZERO, RECORDS_SENT=samples + cut)

    # Transmit reset held through a slot with more upstream than local records
    upstream = upstream_slot(rng, samples + 16)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0], loose=True)
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])

    # Core reset between the two words of an upstream record
    hold = 12
    upstream = upstream_slot(rng, samples)
    upstream = [(value, first, RECORD_HOLD if n == hold else 0) for n, (value, first) in enumerate(upstream)]
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local[:hold], [(value, first) for value, first, _ in upstream[:hold]])[0],
                loose=True)
    upstream = upstream_slot(rng, samples)
    local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
    case.expect(m.pair_records(local, upstream)[0])

    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=0,
                         UPSTREAM_DROPS=NONZERO, GRAM_DROPS=0, FRAMES_SENT=0,
                         RECORDS_SENT=samples)
    return case


def lanes():
    rng = random.Random(303)
    case = Case("lanes", head=1)
    case.taps = random_taps(rng, 2, 24)
    samples = case.config["slot_samples"]
    plan = [(0b11111101, 0, 0), (0b11011110, 0, 0), (0b11011010, 1, 0), (0b11111111, 1, SLOT_FAST_ADC)]
    for mask, tap_set, flags in plan:
        upstream = upstream_slot(rng, 4)
        case.expect(case.add_slot(random_lines(rng, samples), mask, tap_set, upstream, flags))

    epoch = 0
    for _ in range(2):
        beats = random_beats(rng, m.BINS * 2)
        case.add_beats(beats)
        gram = m.GramSet()
        gram.add_beats(beats)
        case.expect_gram.extend(gram.frame(epoch))
        epoch ^= 1

    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=0,
                         UPSTREAM_DROPS=NONZERO, GRAM_DISCARDS=0,
                         RECORDS_SENT=len(plan) * samples, FRAMES_SENT=2)
    return case


def window():
    rng = random.Random(404)
    case = Case("window", slot_cycles=400, uplink_cycles=200, marker_offset=56,
                slot_samples=8, head=1)
    case.taps = [edge_taps(rng)]
    samples = case.config["slot_samples"]
    flags = [0, 0, 0, 0, SLOT_SKIP, 0, SLOT_IDLE, 0, 0, 0, 0]
    for flag in flags:
        lines = random_lines(rng, samples + 4 if flag & SLOT_SKIP else samples, low=-64, high=63)
        case.expect(case.add_slot(lines[:samples], 0xFF, 0, None, flag))
    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=1, RX_DROPS=0, LOCAL_DROPS=0,
                         GRAM_DISCARDS=0, FRAMES_SENT=0,
                         RECORDS_SENT=(len(flags) - 2) * samples)
    return case


def taps():
    rng = random.Random(505)
    case = Case("taps", head=1)
    case.taps = random_taps(rng, 4, 16)
    samples = case.config["slot_samples"]
    plan = [0, 1, 2, 2, 3, 3, 5]

    # Set 4 is loaded first and replaced by a second load of set 5, which
    # differs from it in a few words written while the first load runs.
    for changes in [16, 4]:
        store = list(case.taps[-1])
        for index in rng.sample(range(m.TAP_WORDS), changes):
            store[index] = pack_iq(rng.randint(-2047, 2047), rng.randint(-2047, 2047))
        case.taps.append(store)

    for tap_set in plan:
        case.expect(case.add_slot(random_lines(rng, samples), 0xFF, tap_set))
    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, LOCAL_DROPS=0,
                         RECORDS_SENT=len(plan) * samples, FRAMES_SENT=0)
    return case


def gram():
    rng = random.Random(606)
    case = Case("gram")
    case.taps = random_taps(rng, 1, 0)
    set_beats = 2 * m.BINS

    # Upstream frame first with est_valid low, outside any slot
    frames = [upstream_frame(rng, 0)]
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    total = m.GramSet()
    total.add_beats(local)
    total.add_frame(frames[0])
    case.expect_gram.extend(total.frame(0))

    # Complete set left unsent, then a new set discards it
    case.add_beats(random_beats(rng, m.BINS))
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    frames.append(upstream_frame(rng, 0))
    total = m.GramSet()
    total.add_beats(local)
    total.add_frame(frames[1])
    case.expect_gram.extend(total.frame(0))

    # Second frame while one is held is dropped whole, the held one is kept
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    frames.append(upstream_frame(rng, 1))
    frames.append(upstream_frame(rng, 0))
    total = m.GramSet()
    total.add_beats(local)
    total.add_frame(frames[2])
    case.expect_gram.extend(total.frame(1))
    case.checkpoint(FRAME_ERRORS=0, GRAM_DROPS=m.BINS * m.GRAM_WORDS, GRAM_DISCARDS=1,
                    FRAMES_SENT=3)

    # Core reset in mid-frame, then a frame of either epoch is adopted
    frames.append(upstream_frame(rng, 1))
    frames.append(upstream_frame(rng, 0))
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    total = m.GramSet()
    total.add_beats(local)
    total.add_frame(frames[5])
    case.expect_gram.extend(total.frame(0))

    # Receive reset before any upstream word keeps the own beats, and a
    # frame of the other epoch is taken into the set
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    frames.append(upstream_frame(rng, 0))
    total = m.GramSet()
    total.add_beats(local)
    total.add_frame(frames[6])
    case.expect_gram.extend(total.frame(0))

    # Receive reset in mid-frame: the set is discarded, a frame before the
    # next own beat is dropped and the rest of the own set is skipped
    case.add_beats(random_beats(rng, set_beats))
    frames.append(upstream_frame(rng, 1))
    frames.append(upstream_frame(rng, 1))

    # Next set with a transmit reset in mid-forward
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    frames.append(upstream_frame(rng, 0))
    total = m.GramSet()
    total.add_beats(local)
    total.add_frame(frames[9])
    case.expect_gram.extend(total.frame(0))

    case.checkpoint(FRAME_ERRORS=0, MARKER_ERRORS=0, RECORDS_SENT=0, GRAM_DROPS=NONZERO,
                    GRAM_DISCARDS=1, FRAMES_SENT=3)

    # One set as chain head. CHAIN_HEAD is cleared during the forward, and an
    # upstream frame arriving then is dropped whole.
    local = random_beats(rng, set_beats)
    case.add_beats(local)
    frames.append(upstream_frame(rng, 1))
    total = m.GramSet()
    total.add_beats(local)
    case.expect_gram.extend(total.frame(1))

    for frame in frames:
        case.gram_up.extend(frame)
    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, RECORDS_SENT=0,
                         GRAM_DROPS=m.BINS * m.GRAM_WORDS, GRAM_DISCARDS=0, FRAMES_SENT=1)
    return case


def resets():
    rng = random.Random(707)
    case = Case("resets")
    case.taps = random_taps(rng, 1, 0)
    samples = case.config["slot_samples"]
    for _ in range(5):
        upstream = upstream_slot(rng, samples)
        local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
        case.expect(m.pair_records(local, upstream)[0])
    for epoch in [0, 1, 1, 0]:
        local = random_beats(rng, m.BINS)
        case.add_beats(local)
        frame = upstream_frame(rng, epoch)
        case.gram_up.extend(frame)
        total = m.GramSet()
        total.add_beats(local)
        total.add_frame(frame)
        case.expect_gram.extend(total.frame(epoch))
    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, RX_DROPS=0, GRAM_DROPS=0,
                         GRAM_DISCARDS=0, RECORDS_SENT=2 * samples, FRAMES_SENT=2)
    return case


def reset_min():
    rng = random.Random(808)
    case = Case("reset_min")
    case.taps = random_taps(rng, 1, 0)
    samples = case.config["slot_samples"]
    for slot in range(10):
        upstream = upstream_slot(rng, samples)
        local = case.add_slot(random_lines(rng, samples), 0xFF, 0, upstream)
        case.expect(m.pair_records(local, upstream)[0], loose=slot % 2 == 0)
    case.counters.update(FRAME_ERRORS=0)
    return case


# Leading samples at 7 ns in the burst slot of the fifo case. With the bench's
# clock phases, bursts of 38 to 44 samples take the write side of the sample
# FIFO to seven entries in flight and 45 fills it, so 41 sits in the middle.
FIFO_BURST = 41


def fifo():
    rng = random.Random(909)
    # 52 samples leave the write pointer at 4 modulo 8 after slot 0, where a
    # read side that misreads it would run past the last sample
    case = Case("fifo", uplink_cycles=600, slot_samples=52, head=1)
    case.taps = random_taps(rng, 1, 0)
    samples = case.config["slot_samples"]

    # Lane 0 alone, so that its own sample FIFO paces every round
    case.expect(case.add_slot(random_lines(rng, samples), 0x01, 0))

    # Burst at 7 ns that leaves seven entries in flight at the write side
    case.expect(case.add_slot(random_lines(rng, samples), 0xFF, 0, burst=FIFO_BURST))

    case.counters.update(FRAME_ERRORS=0, MARKER_ERRORS=0, RX_DROPS=0, LOCAL_DROPS=0,
                         GRAM_DISCARDS=0, RECORDS_SENT=2 * samples, FRAMES_SENT=0)
    return case


# ----------------------------------------------------------------------------
# Lane case
# ----------------------------------------------------------------------------

# Slot lengths and tap sets of the lane bench's model run. Slot 2 keeps the
# set of slot 1, so its first round must clear samples of the slot before.
LANE_SLOTS = [(40, 0), (45, 1), (20, 1)]


def extreme_iq(rng):
    return rng.choice([-2048, 2047, rng.randint(-2048, 2047)])


def lane():
    """Tap sets, samples and filter outputs for the lane's own bench."""
    rng = random.Random(1313)
    tap_sets = []
    for _ in range(2):
        tap_sets.append([[(extreme_iq(rng), extreme_iq(rng)) for _ in range(m.TAPS)]
                         for _ in range(m.LAYERS)])
    samples = []
    expected = []
    for count, tap_set in LANE_SLOTS:
        slot = [(extreme_iq(rng), extreme_iq(rng)) for _ in range(count)]
        samples.extend(slot)
        for n, fields in enumerate(m.filter_slot(slot, tap_sets[tap_set])):
            expected.append(((1 if n == 0 else 0) << 128) | m.pack_record(fields))

    folder = CASES / "lane"
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "slots.hex", [(tap_set << 16) | count for count, tap_set in LANE_SLOTS], 8)
    write_hex(folder / "taps.hex",
              [pack_iq(*taps[layer][t]) for taps in tap_sets
               for layer in range(m.LAYERS) for t in range(m.TAPS)], 6)
    write_hex(folder / "samples.hex", [pack_iq(*sample) for sample in samples], 6)
    write_hex(folder / "expect.hex", expected, 33)


def main():
    for build in [workload, chain, lanes, window, taps, gram, resets, reset_min, fifo]:
        build().write()
    lane()


if __name__ == "__main__":
    main()
