"""Transaction-level reference model of the kvc_slice write and read ports."""

CHANNELS = 128
LANES = 64
GROUP = 32
OUTLIERS = 8
SCAN_STEPS = 64
SELECTION_PERIOD = 64
DECAY_RESET = 16
COUNT_RESET = 8
LARGEST_FINITE = 0x7F7F


# BF16 fields

def exponent(value):
    return value >> 7 & 0xFF


def magnitude(value):
    if exponent(value) == 0:
        return 0
    if exponent(value) == 255:
        return LARGEST_FINITE
    return value & 0x7FFF


def effective(value):
    """Return sign, E' and m of a channel as the quantizer sees it."""
    sign = value >> 15 & 1
    if exponent(value) == 0:
        return sign, 0, 0
    if exponent(value) == 255:
        return sign, 254, 0x7F
    return sign, exponent(value), value & 0x7F


# Beats

def split_beat(data):
    return [data >> 16 * lane & 0xFFFF for lane in range(LANES)]


def join_beat(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= value << 16 * lane
    return data


# Quantization

def round_half_even(numerator, shift):
    quotient = numerator >> shift
    remainder = numerator - (quotient << shift)
    half = 1 << shift - 1
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def group_scale(values):
    if not values:
        return 0
    top = max(effective(value)[1] for value in values)
    return max(top - 2, 1)


def quantize(value, scale):
    sign, biased, mantissa = effective(value)
    if biased == 0:
        return 0
    shift = 7 - (biased - scale)
    assert shift >= 5, "channel above its group scale"
    code = min(round_half_even(128 + mantissa, shift), 7)
    return -code if sign else code


def dequantize(code, scale):
    if code == 0:
        return 0x0000
    size = abs(code)
    power = size.bit_length() - 1
    biased = scale + power
    assert 1 <= biased <= 254, "dequantized value not normal"
    mantissa = size << 7 - power & 0x7F
    sign = 0x8000 if code < 0 else 0
    return sign | biased << 7 | mantissa


class Row:
    """One stored vector: INT4 codes, group scales and exact outlier values."""

    def __init__(self, values, outliers):
        self.outliers = {channel: values[channel] for channel in outliers}
        self.codes = [0] * CHANNELS
        self.scales = []
        for first in range(0, CHANNELS, GROUP):
            channels = [c for c in range(first, first + GROUP) if c not in self.outliers]
            scale = group_scale([values[c] for c in channels])
            for c in channels:
                self.codes[c] = quantize(values[c], scale)
            self.scales.append(scale)

    def channel(self, c):
        if c in self.outliers:
            return self.outliers[c]
        return dequantize(self.codes[c], self.scales[c // GROUP])

    def beats(self):
        values = [self.channel(c) for c in range(CHANNELS)]
        return join_beat(values[:LANES]), join_beat(values[LANES:])


# Outlier selection

def offer(ranked, channel, stat):
    """Offer one channel to a ranked list of (stat, channel), largest first."""
    if len(ranked) == OUTLIERS and stat <= ranked[-1][0]:
        return
    position = len(ranked)
    while position > 0 and ranked[position - 1][0] < stat:
        position -= 1
    ranked.insert(position, (stat, channel))
    del ranked[OUTLIERS:]


class Kind:
    """Statistics, selection scan, mask and configuration of keys or of values."""

    def __init__(self):
        self.stats = [0] * CHANNELS
        self.decay = DECAY_RESET
        self.count = COUNT_RESET
        self.completed = 0
        self.step = None
        self.ranked = []
        self.mask = None

    def outliers(self):
        if self.mask is None:
            return []
        return self.mask[:min(self.count, OUTLIERS)]

    def data_beat(self, half, lanes):
        # The scan reads the statistics before this beat updates them.
        if self.step is not None:
            for channel in (2 * self.step, 2 * self.step + 1):
                offer(self.ranked, channel, self.stats[channel])
            self.step += 1
            if self.step == SCAN_STEPS:
                self.mask = [channel for _, channel in self.ranked]
                self.step = None

        for lane, value in enumerate(lanes):
            channel = LANES * half + lane
            decayed = max(self.stats[channel] - self.decay, 0)
            self.stats[channel] = max(magnitude(value), decayed)

    def vector_done(self):
        self.completed += 1
        if self.completed % SELECTION_PERIOD == 0:
            assert self.step is None, "selection restarted before it finished"
            self.step = 0
            self.ranked = []


class Pending:
    def __init__(self, slot, kind, lanes, outliers):
        self.slot = slot
        self.kind = kind
        self.lanes = lanes
        self.outliers = outliers


class Slice:
    """The slice as seen at its ports, one transfer at a time."""

    def __init__(self):
        self.rows = {}
        self.reset()

    def reset(self):
        """Core reset: everything but the stored rows."""
        self.kinds = [Kind(), Kind()]
        self.pending = None
        self.lone_beat1 = False
        self.orphan_beat0 = False
        self.cfg_between = False

    def error_flags(self):
        """USER_BIST bits 21 to 19."""
        return self.cfg_between << 2 | self.orphan_beat0 << 1 | self.lone_beat1

    def write(self, data, slot=0, kind=0, beat=0, cfg=False):
        if cfg:
            if self.pending is not None:
                self.cfg_between = True
                self.pending = None
            self.kinds[kind].decay = data & 0x7FFF
            self.kinds[kind].count = data >> 16 & 0xF
            return

        lanes = split_beat(data)
        if beat == 0:
            if self.pending is not None:
                self.orphan_beat0 = True
            state = self.kinds[kind]
            outliers = state.outliers()
            state.data_beat(0, lanes)
            self.pending = Pending(slot, kind, lanes, outliers)
            return

        pending = self.pending
        if pending is None:
            self.lone_beat1 = True
            return
        self.pending = None
        if (pending.slot, pending.kind) != (slot, kind):
            self.lone_beat1 = True
            self.orphan_beat0 = True
            return

        state = self.kinds[kind]
        state.data_beat(1, lanes)
        self.rows[kind, slot] = Row(pending.lanes + lanes, pending.outliers)
        state.vector_done()

    def read(self, slot, kind):
        """Return both response beats, or None for a row never written."""
        row = self.rows.get((kind, slot))
        if row is None:
            return None
        return row.beats()
