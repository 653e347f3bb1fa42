#!/usr/bin/env python3
"""Write the golden transaction sequence tests/cases/golden.hex from the reference model."""

import argparse
import collections
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from kvc_model import (CHANNELS, GROUP, LANES, SCAN_STEPS, Slice, effective,
                       join_beat, round_half_even)

SEED = 4821
VECTORS = 250
BASE = 126
KEY = 0
VALUE = 1
KIND_NAMES = ("key", "value")

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_EXPECT = 3
ENTRY_DIGITS = 264
MAX_ENTRIES = 4096
MAX_BYTES = 600 * 1024

GOLDEN = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden.hex"

# Vectors around each mask refresh, read back as soon as they are written
BOUNDARY = {94, 95, 96, 97, 158, 159, 160, 161, 222, 223, 224, 225}

# Events by kind and the index of the kind's next vector
SCHEDULE = [
    (KEY, 0, "hot"),
    (VALUE, 0, "hot"),
    (KEY, 30, "hot"),
    (VALUE, 30, "hot"),
    (KEY, 40, "special", 0, 16),
    (VALUE, 50, "special", 1, 16),
    (VALUE, 80, "config between beats"),
    (KEY, 100, "config", None, 3),
    (VALUE, 100, "config", None, 0),
    (KEY, 110, "special", 2, 16),
    (VALUE, 110, "special", 3, 16),
    (KEY, 120, "hot"),
    (VALUE, 120, "tie"),
    (VALUE, 130, "config", None, 8),
    (KEY, 140, "orphan", KEY),
    (VALUE, 140, "config", 0, None),
    (KEY, 165, "config", None, 12),
    (VALUE, 165, "config", None, 3),
    (KEY, 175, "special", 1, 40),
    (VALUE, 175, "special", 0, 16),
    (KEY, 185, "hot"),
    (VALUE, 185, "hot"),
    (VALUE, 190, "config", None, 8),
    (VALUE, 200, "mismatch"),
    (KEY, 205, "lone"),
    (VALUE, 210, "orphan", KEY),
    (KEY, 235, "special", 3, 40),
    (VALUE, 235, "special", 2, 16),
    (KEY, 240, "config", None, 0),
]

# Hand-picked channel values for the special vectors, by group role
TIES = [0x40F8, 0x40F0, 0xC0F0, 0x40D0, 0xC0D0, 0x40B0, 0x4090, 0xC090, 0x4060, 0xC060,
        0x4020, 0xC020, 0x3FC0, 0xBFC0, 0x3F00, 0xBF00, 0x3F40, 0x3E80, 0x4080]
TINY = [0x017F, 0x0140, 0x0160, 0x0120, 0x00C0, 0x0080, 0x80FF, 0x0001, 0x807F, 0x0000,
        0x8000]
HUGE = [0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F7F, 0xFF7F, 0x7F00, 0x7E80, 0x7E40, 0x7E20,
        0x0080, 0x3F80]
FLUSHED = [0x0000, 0x8000, 0x0001, 0x807F]
MIDDLE = [0x0080, 0x8001, 0x0000]
EXOTIC = [0xFFA5, 0x7F80, 0x8003, 0x8000, 0x7F7F, 0x0080, 0xFF80, 0x7FC0]

# Group roles (scale 127 with ties, scale clamped, scale 252, mixed) and filler exponents
ROLES = [(TIES, (100, 124)), (TINY, (0, 0)), (HUGE, (200, 250)), (MIDDLE, (60, 72))]

# Every kind must read back each of these at least once
REQUIRED = [
    "tie rounded up", "tie rounded down", "saturated positive", "saturated negative",
    "scale clamped", "scale 252", "inf quantized", "nan quantized", "subnormal flushed",
    "zero", "negative zero", "exponent 1", "exponent 254 finite",
    "outlier inf", "outlier nan", "outlier subnormal", "outlier negative zero",
    "outlier low half", "outlier high half",
    "outlier group 0", "outlier group 1", "outlier group 2", "outlier group 3",
    "outliers 0", "outliers 3", "outliers 8", "no mask yet",
    "step 63 on beat 0 keeps old mask", "abandoned vector leaves row", "rewritten row",
]


class Dice:
    """Seeded choices built on getrandbits alone, so every Python 3 gives the same file."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, limit):
        bits = max(limit - 1, 1).bit_length()
        while True:
            number = self.source.getrandbits(bits)
            if number < limit:
                return number

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def pick(self, items):
        return items[self.below(len(items))]

    def sample(self, items, count):
        pool = list(items)
        chosen = []
        for _ in range(count):
            chosen.append(pool.pop(self.below(len(pool))))
        return chosen


def bf16(sign, biased, mantissa):
    return sign << 15 | biased << 7 | mantissa


def classify(values, row):
    """Name the cases that one stored vector exercises."""
    found = set()
    outliers = row.outliers
    for channel, value in outliers.items():
        biased = value >> 7 & 0xFF
        found.add("outlier group %d" % (channel // GROUP))
        found.add("outlier low half" if channel < LANES else "outlier high half")
        if biased == 255:
            found.add("outlier nan" if value & 0x7F else "outlier inf")
        elif biased == 0 and value & 0x7F:
            found.add("outlier subnormal")
        elif value == 0x8000:
            found.add("outlier negative zero")

    for group, scale in enumerate(row.scales):
        channels = [c for c in range(GROUP * group, GROUP * group + GROUP) if c not in outliers]
        if not channels:
            continue
        top = max(effective(values[c])[1] for c in channels)
        if top <= 2:
            found.add("scale clamped")
        if scale == 252:
            found.add("scale 252")
        for c in channels:
            value = values[c]
            biased = value >> 7 & 0xFF
            if biased == 255:
                found.add("nan quantized" if value & 0x7F else "inf quantized")
            elif biased == 0:
                found.add("subnormal flushed" if value & 0x7F else
                          "negative zero" if value & 0x8000 else "zero")
                continue
            elif biased == 1:
                found.add("exponent 1")
            elif biased == 254:
                found.add("exponent 254 finite")
            sign, biased, mantissa = effective(value)
            shift = 7 - (biased - scale)
            numerator = 128 + mantissa
            rounded = round_half_even(numerator, shift)
            if numerator % (1 << shift) == 1 << shift - 1:
                found.add("tie rounded up" if rounded > numerator >> shift else "tie rounded down")
            if rounded > 7:
                found.add("saturated negative" if sign else "saturated positive")
    return found


class Sequence:
    def __init__(self, seed):
        self.dice = Dice(seed)
        self.model = Slice()
        self.entries = []
        self.hot = [{}, {}]
        self.next_slot = [0, 0]
        self.recent = []
        self.features = {}
        self.writes = collections.Counter()
        self.abandoned = set()
        self.covered = [collections.Counter(), collections.Counter()]
        self.rows_read = set()
        self.mask_changes = [[], []]
        self.vectors = 0

    # Entries

    def emit(self, op, data=0, cfg=0, kind=0, beat=0, slot=0):
        self.entries.append(op << 1052 | cfg << 1051 | kind << 1050 | beat << 1049
                            | slot << 1042 | data)

    def beat(self, kind, slot, half, lanes):
        state = self.model.kinds[kind]
        mask = state.mask
        data = join_beat(lanes)
        self.emit(OP_WRITE, data, kind=kind, beat=half, slot=slot)
        self.model.write(data, slot, kind, half)
        if state.mask is not mask:
            self.mask_changes[kind].append((state.completed, half, list(state.mask)))

    def configure(self, kind, decay=None, count=None):
        state = self.model.kinds[kind]
        decay = state.decay if decay is None else decay
        count = state.count if count is None else count
        data = count << 16 | decay
        slot = self.dice.below(128)
        half = self.dice.below(2)
        self.emit(OP_WRITE, data, cfg=1, kind=kind, beat=half, slot=slot)
        self.model.write(data, slot, kind, half, cfg=True)

    def read(self, kind, slot):
        beats = self.model.read(slot, kind)
        assert beats is not None, "read of a row never written"
        self.emit(OP_READ, kind=kind, slot=slot)
        for half, data in enumerate(beats):
            self.emit(OP_EXPECT, data, kind=kind, beat=half, slot=slot)
        covered = self.covered[kind]
        covered.update(self.features[kind, slot])
        if (kind, slot) in self.abandoned:
            covered["abandoned vector leaves row"] += 1
        if self.writes[kind, slot] > 1:
            covered["rewritten row"] += 1
        self.rows_read.add((kind, slot))

    # Channel values

    def plain_value(self):
        sign = self.dice.below(2)
        if self.dice.chance(1, 16):
            biased = self.dice.between(60, BASE - 5)
        else:
            biased = BASE - self.dice.below(5)
        return bf16(sign, biased, self.dice.below(128))

    def small_special(self):
        return self.dice.pick([
            0x0000,
            0x8000,
            bf16(self.dice.below(2), 0, self.dice.between(1, 127)),
            bf16(self.dice.below(2), 1, self.dice.below(128)),
            bf16(self.dice.below(2), 2, self.dice.below(128)),
        ])

    def ordinary(self, kind):
        hot = self.hot[kind]
        values = []
        for channel in range(CHANNELS):
            if channel not in hot:
                values.append(self.plain_value())
            elif hot[channel][1] is not None:
                values.append(bf16(0, hot[channel][0], hot[channel][1]))
            else:
                values.append(bf16(self.dice.below(2), hot[channel][0] - self.dice.below(2),
                                   self.dice.below(128)))
        if self.dice.chance(1, 3):
            quiet = [c for c in range(CHANNELS) if c not in hot]
            for channel in self.dice.sample(quiet, self.dice.between(1, 3)):
                values[channel] = self.small_special()
        return values

    def new_hot(self, kind):
        channels = []
        for group in range(CHANNELS // GROUP):
            channels += self.dice.sample(range(GROUP * group, GROUP * group + GROUP), 2)
        others = [c for c in range(CHANNELS) if c not in channels]
        channels += self.dice.sample(others, self.dice.between(1, 2))
        offsets = self.dice.sample(range(4, 14), len(channels))
        self.hot[kind] = {c: (BASE + offset, None) for c, offset in zip(channels, offsets)}

    def tie_hot(self, kind):
        # Nine channels hold one exact value, so the ranking falls back on channel order.
        channels = self.dice.sample(range(LANES), 4) + self.dice.sample(range(LANES, CHANNELS), 5)
        self.hot[kind] = {c: (BASE + 15, 0x2A) for c in channels}

    def special_values(self, kind, variant):
        state = self.model.kinds[kind]
        assert state.step is None, "special vector inside a selection scan"
        outliers = state.outliers()
        values = self.ordinary(kind)
        for rank, channel in enumerate(outliers):
            values[channel] = EXOTIC[(rank + variant) % len(EXOTIC)]

        for group in range(CHANNELS // GROUP):
            fixed, (low, high) = ROLES[(group + variant) % len(ROLES)]
            if fixed is TINY and variant % 2:
                fixed = FLUSHED
            free = [c for c in range(GROUP * group, GROUP * group + GROUP) if c not in outliers]
            for position, channel in enumerate(free):
                if position < len(fixed):
                    values[channel] = fixed[position]
                else:
                    values[channel] = bf16(self.dice.below(2), self.dice.between(low, high),
                                           self.dice.below(128))
        return values

    # Vectors and protocol errors

    def choose_slot(self, kind):
        written = [slot for (k, slot) in self.features
                   if k == kind and (k, slot) not in self.abandoned]
        if written and self.dice.chance(1, 8):
            return self.dice.pick(sorted(written))
        slot = self.next_slot[kind]
        self.next_slot[kind] = (slot + 1) % 128
        return slot

    def written_slot(self, kind):
        return self.dice.pick(sorted(slot for (k, slot) in self.features if k == kind))

    def vector(self, kind, values=None, slot=None):
        state = self.model.kinds[kind]
        index = state.completed
        values = self.ordinary(kind) if values is None else values
        slot = self.choose_slot(kind) if slot is None else slot
        on_step63 = state.step == SCAN_STEPS - 1
        had_mask = state.mask is not None
        self.beat(kind, slot, 0, values[:LANES])
        self.beat(kind, slot, 1, values[LANES:])
        row = self.model.rows[kind, slot]

        found = classify(values, row)
        found.add("outliers %d" % len(row.outliers) if had_mask else "no mask yet")
        if on_step63 and list(row.outliers) != state.outliers():
            found.add("step 63 on beat 0 keeps old mask")
        self.features[kind, slot] = found
        self.abandoned.discard((kind, slot))
        self.writes[kind, slot] += 1
        self.recent.append((kind, slot))
        self.vectors += 1

        if index in BOUNDARY or on_step63:
            self.read(kind, slot)
        if self.vectors % 5 == 0:
            self.read(*self.recent[-1])
            self.read(*self.dice.pick(self.recent[-10:]))
            self.read(*self.dice.pick(sorted(self.features)))
        return slot

    def abandoned_beat0(self, kind):
        slot = self.written_slot(kind)
        self.beat(kind, slot, 0, self.ordinary(kind)[:LANES])
        self.abandoned.add((kind, slot))
        return slot

    def run(self, kind, event):
        name = event[2]
        if name == "hot":
            self.new_hot(kind)
        elif name == "tie":
            self.tie_hot(kind)
        elif name == "config":
            self.configure(kind, event[3], event[4])
        elif name == "special":
            slot = self.vector(kind, self.special_values(kind, event[3]))
            self.read(kind, slot)
            # Clear the huge statistics so that later selections follow the hot channels.
            self.configure(kind, decay=0x7FFF)
            self.vector(kind)
            self.configure(kind, decay=event[4])
        elif name == "orphan":
            slot = self.abandoned_beat0(kind)
            self.vector(event[3])
            self.read(kind, slot)
        elif name == "config between beats":
            slot = self.abandoned_beat0(kind)
            self.configure(kind, decay=24)
            self.read(kind, slot)
        elif name == "mismatch":
            slot = self.abandoned_beat0(kind)
            other = (slot + 1) % 128
            self.beat(kind, other, 1, self.ordinary(kind)[LANES:])
            self.read(kind, slot)
        elif name == "lone":
            slot = self.written_slot(kind)
            self.beat(kind, slot, 1, self.ordinary(kind)[LANES:])
            self.read(kind, slot)
        else:
            raise ValueError("unknown event %s" % name)

    def build(self):
        due = [sorted((e for e in SCHEDULE if e[0] == kind), key=lambda e: e[1])
               for kind in (KEY, VALUE)]
        while min(state.completed for state in self.model.kinds) < VECTORS:
            if self.model.kinds[KEY].completed >= VECTORS:
                kind = VALUE
            elif self.model.kinds[VALUE].completed >= VECTORS:
                kind = KEY
            else:
                kind = self.dice.below(2)
            while due[kind] and due[kind][0][1] <= self.model.kinds[kind].completed:
                self.run(kind, due[kind].pop(0))
            self.vector(kind)
        assert not due[KEY] and not due[VALUE], "events left over"

        for row in self.dice.sample(sorted(self.features), 24):
            self.read(*row)
        self.emit(OP_END)

    def check(self):
        problems = []
        for kind in (KEY, VALUE):
            name = KIND_NAMES[kind]
            for feature in REQUIRED:
                if not self.covered[kind][feature]:
                    problems.append("%s: never read back: %s" % (name, feature))
            masks = [change[2] for change in self.mask_changes[kind]]
            if len(masks) < 3 or any(a == b for a, b in zip(masks, masks[1:])):
                problems.append("%s: masks did not change at every refresh" % name)
        if self.model.error_flags() != 0b111:
            problems.append("not every protocol error flag was set")
        if len(self.entries) > MAX_ENTRIES:
            problems.append("%d entries, more than %d" % (len(self.entries), MAX_ENTRIES))
        return problems

    def text(self):
        return "".join("%0*x\n" % (ENTRY_DIGITS, entry) for entry in self.entries)

    def summary(self):
        ops = collections.Counter(entry >> 1052 for entry in self.entries)
        lines = [
            "entries %d: write %d, read %d, expected beats %d, end %d"
            % (len(self.entries), ops[OP_WRITE], ops[OP_READ], ops[OP_EXPECT], ops[OP_END]),
            "rows read %d of %d written" % (len(self.rows_read), len(self.features)),
        ]
        for kind in (KEY, VALUE):
            changes = ", ".join("%d (step 63 on beat %d)" % (done + (half == 0), half)
                                for done, half, _ in self.mask_changes[kind])
            lines.append("%s: %d vectors, new mask first used by vector %s"
                         % (KIND_NAMES[kind], self.model.kinds[kind].completed, changes))
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, default=GOLDEN)
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing file instead of writing it")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args()

    sequence = Sequence(SEED)
    sequence.build()
    problems = sequence.check()
    text = sequence.text()
    if len(text) > MAX_BYTES:
        problems.append("%d bytes, more than %d" % (len(text), MAX_BYTES))
    for problem in problems:
        print("make_cases: " + problem, file=sys.stderr)
    if problems:
        return 1

    if not options.quiet:
        print(sequence.summary())
    if options.check:
        if not options.output.is_file():
            print("make_cases: %s is missing" % options.output, file=sys.stderr)
            return 1
        if options.output.read_text() != text:
            print("make_cases: %s differs from the model" % options.output, file=sys.stderr)
            return 1
        print("make_cases: %s matches the model" % options.output)
        return 0
    options.output.write_text(text)
    print("make_cases: wrote %s (%d bytes)" % (options.output, len(text)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
