"""Brill-TSC reference model"""

import math
from dataclasses import dataclass, replace

import numpy as np

MASK32 = 0xFFFFFFFF
NODES = 2048
PARTITIONS = 4
ROWS = 32
CHANNELS = 16
WORDS = 1024


# Sine table

def sin8(p):
    value = 127.0 * math.sin(2.0 * math.pi * p / 256.0)
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude if value >= 0 else -magnitude)


SIN = [sin8(p) for p in range(256)]
COS = [SIN[(p + 64) & 255] for p in range(256)]
SIN_NP = np.array(SIN, dtype=np.int64)
COS_NP = np.array(COS, dtype=np.int64)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp16(value):
    return max(0, min(65535, value))


def half(shift):
    return 0 if shift == 0 else 1 << (shift - 1)


def phase(index, freq):
    return ((index * freq) & MASK32) >> 24


def phase_np(index, freq):
    product = (index.astype(np.uint64) * np.uint64(freq)) & np.uint64(MASK32)
    return (product >> np.uint64(24)).astype(np.int64)


# Configuration of one frame

@dataclass(frozen=True)
class Config:
    step_log2: int = 6
    delay: int = 0
    freq1: int = 0
    freq2: int = 0
    amp1: int = 0
    amp2: int = 0
    var_shift: int = 4
    base_shift: int = 4
    threshold: int = 0x320
    var_start: int = 0x10

    @property
    def samples(self):
        return 1 << self.step_log2

    @property
    def frame_cycles(self):
        return 256 * self.samples

    def with_fields(self, **fields):
        return replace(self, **fields)


def init_trigger(previous, current, first, requested):
    if first or requested:
        return True
    keys = ("step_log2", "freq1", "freq2", "amp1", "amp2")
    return any(getattr(previous, key) != getattr(current, key) for key in keys)


# Drive synthesizer

def drive_code(index, config):
    p1 = phase(index, config.freq1)
    p2 = phase(index, config.freq2)
    return saturate((config.amp1 * COS[p1] + config.amp2 * COS[p2]) >> 7, 10)


# Magnitude

def magnitude(i_sum, q_sum, step_log2):
    i_scaled = saturate(i_sum >> (step_log2 + 2), 16)
    q_scaled = saturate(q_sum >> (step_log2 + 2), 16)
    a = abs(i_scaled)
    b = abs(q_scaled)
    m = max(a, b)
    n = min(a, b)
    return min(65535, max(m, m - (m >> 3) + (n >> 1)))


# Node update

def weight(v1, v2):
    total = v1 + v2
    if total == 0:
        return 128
    return min(255, (256 * v2) // total)


@dataclass
class NodeResult:
    base1: int
    var1: int
    base2: int
    var2: int
    delta: int
    touch: int
    weight: int


def node_update(m1, m2, base1, var1, base2, var2, config):
    threshold = config.threshold
    r1 = m1 - base1
    r2 = m2 - base2
    dip1 = r1 <= -threshold
    dip2 = r2 <= -threshold

    # Update both variances
    squares = [(r1 * r1) >> 4, (r2 * r2) >> 4]
    updated = []
    for square, variance in zip(squares, (var1, var2)):
        step = (square - variance + half(config.var_shift)) >> config.var_shift
        updated.append(clamp16(variance + step))
    u1, u2 = updated

    # A variance that decays below (thr / 2)^2, compared on the upper bits, no longer counts as disturbed
    def disturbed(update, variance, other):
        return update >> 10 > other >> 8 and (update > variance or update >> 10 >= (threshold * threshold) >> 16)

    disturbed1 = disturbed(u1, var1, var2)
    disturbed2 = disturbed(u2, var2, var1)

    # A dip counts as a touch in the weight where the other frequency dips too or is disturbed
    hold1 = dip1 and (dip2 or disturbed2)
    hold2 = dip2 and (dip1 or disturbed1)
    w = weight(var1 if hold1 else u1, var2 if hold2 else u2)
    fused = (w * r1 + (256 - w) * r2 + 128) >> 8
    delta = saturate(fused, 16)
    touch = int(delta <= -threshold)

    # A frequency that was disturbed already takes its update in every frame. Otherwise a held dip keeps the variance,
    # and a dip that is not held moves neither the baseline nor the variance beyond 1,024.
    noisy1 = var1 > 1024 and var1 >> 10 > var2 >> 8
    noisy2 = var2 > 1024 and var2 >> 10 > var1 >> 8

    def stored(hold, dip, noisy, variance, update):
        if noisy:
            return update
        if hold:
            return variance
        if dip and not noisy:
            return variance if variance >= 1024 else min(update, 1024)
        return update

    v1 = stored(hold1, dip1, noisy1, var1, u1)
    v2 = stored(hold2, dip2, noisy2, var2, u2)
    bases = []
    for residual, base, kept in ((r1, base1, dip1 and not noisy1), (r2, base2, dip2 and not noisy2)):
        if touch or kept:
            bases.append(base)
        else:
            bases.append(clamp16(base + ((residual + half(config.base_shift)) >> config.base_shift)))
    return NodeResult(bases[0], v1, bases[1], v2, delta, touch, w)


def node_init(m1, m2, config):
    return NodeResult(m1, config.var_start, m2, config.var_start, 0, 0, weight(config.var_start, config.var_start))


class NodeState:
    """Both node SRAMs of every partition, indexed by node number 512 P + 16 T + c."""

    def __init__(self):
        self.base = np.zeros((2, NODES), dtype=np.int64)
        self.var = np.zeros((2, NODES), dtype=np.int64)

    def frame(self, mags, config, initialise):
        deltas = [0] * NODES
        touches = [0] * NODES
        weights = [0] * NODES
        for node in range(NODES):
            m1 = int(mags[0, node])
            m2 = int(mags[1, node])
            if initialise:
                result = node_init(m1, m2, config)
            else:
                result = node_update(m1, m2, int(self.base[0, node]), int(self.var[0, node]),
                                     int(self.base[1, node]), int(self.var[1, node]), config)
            self.base[0, node] = result.base1
            self.var[0, node] = result.var1
            self.base[1, node] = result.base2
            self.var[1, node] = result.var2
            deltas[node] = result.delta
            touches[node] = result.touch
            weights[node] = result.weight
        return deltas, touches, weights


# Window integration

def integrate(samples, pairs, config):
    """Integrate one frame of ADC words into magnitudes.

    samples has shape (4 partitions, 2 lanes, 256 N) and holds the words of the 32 windows in order.
    pairs has shape (4, 256 N) and holds the receiver's channel-pair counter for each word.
    The result has shape (2 frequencies, 2,048 nodes).
    """
    words = 8 * config.samples
    index = np.arange(32 * words, dtype=np.int64)
    row = index // words
    references = []
    for freq in (config.freq1, config.freq2):
        p = phase_np(index, freq)
        references.append((COS_NP[p], SIN_NP[p]))

    mags = np.zeros((2, NODES), dtype=np.int64)
    for partition in range(PARTITIONS):
        for f, (cos_ref, sin_ref) in enumerate(references):
            i_sums = np.zeros(ROWS * CHANNELS, dtype=np.int64)
            q_sums = np.zeros(ROWS * CHANNELS, dtype=np.int64)
            for lane in range(2):
                slot = row * CHANNELS + 2 * pairs[partition] + lane
                x = samples[partition, lane].astype(np.int64)
                i_sums += _sum_by_slot(slot, x * cos_ref)
                q_sums += _sum_by_slot(slot, x * sin_ref)
            for slot in range(ROWS * CHANNELS):
                mags[f, 512 * partition + slot] = magnitude(int(i_sums[slot]), int(q_sums[slot]), config.step_log2)
    return mags


def _sum_by_slot(slot, values):
    # Products stay below 2^20 and sums below 2^30, so float64 bins are exact.
    sums = np.bincount(slot, weights=values.astype(np.float64), minlength=ROWS * CHANNELS)
    return np.rint(sums).astype(np.int64)


# Frame buffer and stream

def frame_words(deltas):
    words = []
    for i in range(WORDS):
        low = deltas[2 * i] & 0xFFFF
        high = deltas[2 * i + 1] & 0xFFFF
        words.append((high << 16) | low)
    return words


def touch_count(touches):
    return sum(touches) & 0xFFF


# Register file and interrupt

ID_VALUE = 0x54534340
CTRL_RUN = 1 << 0
CTRL_INIT = 1 << 1
CTRL_IRQ_EN = 1 << 8
CTRL_OVR_IRQ_EN = 1 << 9
STATUS_INIT_DONE = 1 << 2
STATUS_OVERRUN = 1 << 3
STATUS_IRQ = 1 << 4
STICKY = STATUS_INIT_DONE | STATUS_OVERRUN | STATUS_IRQ


def sticky_next(status, events, cleared):
    """Sticky STATUS bits after one pclk edge: an event that sets a bit wins over a write that clears it."""
    return ((status & ~cleared) | events) & STICKY


def irq_frame(status, ctrl):
    """Level that the irq_frame register loads from the STATUS bits and CTRL as they stand before an edge."""
    frame = bool(status & STATUS_IRQ) and bool(ctrl & CTRL_IRQ_EN)
    overrun = bool(status & STATUS_OVERRUN) and bool(ctrl & CTRL_OVR_IRQ_EN)
    return int(frame or overrun)


# Hand-worked checks

def _check(label, seen, expected):
    status = "ok" if seen == expected else "FAIL"
    print(f"{status:4s} {label}: {seen} (expected {expected})")
    return seen == expected


def self_test():
    config = Config()
    results = []

    # Check tables and drive code
    results.append(_check("sin and cos at 0, 64, 128", (SIN[0], SIN[64], SIN[128], COS[0], COS[128]), (0, 127, 0, 127, -127)))
    full = Config(freq1=0, freq2=0, amp1=384, amp2=384)
    results.append(_check("drive code saturates high", drive_code(0, full), 511))
    results.append(_check("drive code saturates low", drive_code(1, full.with_fields(freq1=1 << 31, freq2=1 << 31)), -512))
    results.append(_check("drive code floor", drive_code(0, Config(amp1=1)), 0))
    results.append(_check("drive code negative floor", drive_code(1, Config(amp1=1, freq1=1 << 31)), -1))

    # Check magnitude
    results.append(_check("magnitude of I alone", magnitude(256000, 0, 6), 1000))
    results.append(_check("magnitude at 45 degrees", magnitude(256000, -256000, 6), 1375))
    results.append(_check("magnitude floors negative sums", magnitude(-256001, 0, 6), 1001))
    results.append(_check("magnitude saturates", magnitude(1 << 30, 1 << 30, 6), 45055))
    results.append(_check("magnitude scale at N = 2048", magnitude(8192 * 1000, 0, 11), 1000))

    # Check weight limits
    results.append(_check("weight (0, 0)", weight(0, 0), 128))
    results.append(_check("weight (0, 1)", weight(0, 1), 255))
    results.append(_check("weight (0, 0xFFFF)", weight(0, 0xFFFF), 255))
    results.append(_check("weight (1, 0)", weight(1, 0), 0))
    results.append(_check("weight (0xFFFF, 0xFFFF)", weight(0xFFFF, 0xFFFF), 128))
    results.append(_check("weight (1, 3)", weight(1, 3), 192))

    # Check a quiet update with rounding in both directions
    result = node_update(16016, 15984, 16000, 16, 16000, 16, config)
    results.append(_check("quiet update", (result.var1, result.var2, result.weight, result.delta, result.touch,
                                           result.base1, result.base2), (16, 16, 128, 0, 0, 16001, 15999)))

    # Check the hold and the touch at the threshold
    result = node_update(15200, 15200, 16000, 100, 16000, 300, config)
    results.append(_check("touch holds variance and baseline", (result.var1, result.var2, result.weight, result.delta,
                                                                result.touch, result.base1, result.base2),
                          (100, 300, 192, -800, 1, 16000, 16000)))

    # Check one frequency above -thr: a lone dip enters the weight alone, and counts where the other frequency is disturbed
    result = node_update(15200, 16000, 16000, 100, 16000, 300, config)
    results.append(_check("a lone dip enters the weight, and the variance up to 1,024", (result.var1, result.var2, result.weight, result.touch,
                                                                  result.base1),
                          (1024, 300 + ((0 - 300 + 8) >> 4), weight(100 + ((40000 - 100 + 8) >> 4), 281), 0, 16000)))
    result = node_update(15200, 15201, 16000, 100, 16000, 300, config)
    results.append(_check("a dip counts where the other frequency turns disturbed", (result.var1, result.var2,
                                                                                     result.weight),
                          (100, 2775, weight(100, 2775))))
    result = node_update(16379, 15100, 16000, 9000, 16000, 10, config)
    results.append(_check("a variance that decays below (thr / 2)^2 is not disturbed", (result.var1, result.var2,
                                                                                        result.touch),
                          (8999, 1024, 0)))
    result = node_update(16379, 15100, 16000, 12000, 16000, 10, config)
    results.append(_check("a variance at (thr / 2)^2 or more is disturbed", (result.var1, result.var2, result.touch),
                          (12000 + ((8978 - 12000 + 8) >> 4), 10, 1)))
    result = node_update(16379, 15100, 16000, 1000, 16000, 10, config.with_fields(var_shift=1))
    results.append(_check("a rising variance is disturbed", (result.var1, result.touch), (1000 + ((8978 - 1000 + 1) >> 1), 1)))
    result = node_update(15000, 15000, 16000, 4000, 16000, 10, config)
    results.append(_check("a frequency disturbed already takes its update in a held dip", (result.var1, result.var2,
                                                                                           result.touch),
                          (4000 + ((62500 - 4000 + 8) >> 4), 10, 1)))
    result = node_update(15000, 16000, 16000, 4000, 16000, 10, config)
    results.append(_check("a dip of a disturbed frequency enters its variance and baseline",
                          (result.var1, result.base1, result.touch),
                          (4000 + ((62500 - 4000 + 8) >> 4), 16000 + ((-1000 + 8) >> 4), 0)))

    # Check variance rounding half up
    quiet = config.with_fields(threshold=0xFFFF)
    results.append(_check("variance rounds 0.5 up", node_update(16, 0, 0, 0, 0, 0, quiet).var1, 1))
    results.append(_check("variance rounds below 0.5 down", node_update(11, 0, 0, 0, 0, 0, quiet).var1, 0))
    results.append(_check("variance falls with rounding", node_update(0, 0, 0, 24, 0, 25, quiet).var1, 23))
    results.append(_check("variance falls, second case", node_update(0, 0, 0, 24, 0, 25, quiet).var2, 23))
    results.append(_check("quiet variance floor of 8", node_update(0, 0, 0, 8, 0, 9, quiet).var1, 8))

    # Check clamps and saturation
    big = quiet.with_fields(var_shift=0)
    results.append(_check("variance clamps at 0xFFFF", node_update(65535, 0, 0, 0, 0, 0, big).var1, 65535))
    results.append(_check("kv = 0 takes the square", node_update(5, 4, 0, 77, 0, 99, big).var1, 1))
    deep = config.with_fields(threshold=1)
    result = node_update(0, 0, 65535, 0, 65535, 0, deep)
    results.append(_check("delta saturates", (result.delta, result.touch), (-32768, 1)))
    result = node_update(65535, 65535, 0, 0, 0, 0, config)
    results.append(_check("delta saturates high", result.delta, 32767))
    results.append(_check("baseline moves up by rounded step", result.base1, (65535 + 8) >> 4))

    # Check the fused rounding
    result = node_update(1, 0, 0, 0, 0, 0, quiet.with_fields(var_start=0))
    results.append(_check("fused rounds half up", result.delta, (result.weight * 1 + 128) >> 8))

    # Check initialisation and its triggers
    result = node_init(1234, 4321, config)
    results.append(_check("init writes magnitude and start variance", (result.base1, result.var1, result.base2,
                                                                       result.var2, result.delta), (1234, 16, 4321, 16, 0)))
    results.append(_check("init on change of N", init_trigger(config, config.with_fields(step_log2=7), False, False), True))
    results.append(_check("no init on change of D", init_trigger(config, config.with_fields(delay=3), False, False), False))
    results.append(_check("no init on change of kb", init_trigger(config, config.with_fields(base_shift=1), False, False),
                          False))
    results.append(_check("init on amplitude", init_trigger(config, config.with_fields(amp2=3), False, False), True))

    # Check stream word order
    deltas = list(range(NODES))
    deltas[1] = -1
    words = frame_words(deltas)
    results.append(_check("stream word order", (words[0], words[1], words[1023]), (0xFFFF0000, 0x00030002, 0x07FF07FE)))

    # Check the interrupt sources and the sticky bits
    both = STATUS_IRQ | STATUS_OVERRUN
    levels = [irq_frame(status, ctrl) for status in (0, STATUS_IRQ, STATUS_OVERRUN, both)
              for ctrl in (0, CTRL_IRQ_EN, CTRL_OVR_IRQ_EN, CTRL_IRQ_EN | CTRL_OVR_IRQ_EN)]
    results.append(_check("irq_frame over sources and enables", levels,
                          [0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1, 1]))
    results.append(_check("irq_frame ignores run, init and busy",
                          irq_frame(0x7, CTRL_RUN | CTRL_INIT | CTRL_IRQ_EN | CTRL_OVR_IRQ_EN), 0))
    results.append(_check("set wins over clear", sticky_next(STATUS_OVERRUN, STATUS_OVERRUN, STATUS_OVERRUN),
                          STATUS_OVERRUN))
    results.append(_check("clear of one sticky bit", sticky_next(both, 0, STATUS_IRQ), STATUS_OVERRUN))
    results.append(_check("busy and running are not sticky", sticky_next(0x3, 0, 0), 0))

    failed = results.count(False)
    print(f"model self-test: {len(results) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    raise SystemExit(0 if self_test() else 1)
