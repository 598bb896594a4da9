# Release, residence, filter and histogram

import enum

from .bits import MASK32, MASK64, signed64

HISTOGRAM_BINS = 256
RATE_ONE = 1 << 16
RATE_LIMIT = 2 << 16
TX_RATE_RESET = 0xD1A1
WORD_PERIOD_NS = 1.2214
CORE_PERIOD_NS = 1.0
CYCLES_PER_CELL_LIMIT = 19.6


class Release(enum.Enum):
    WAIT = 0
    RELEASE = 1
    LATE = 2
    DISCARD = 3


def old_epoch_time(time, header_epoch, current_epoch, step):
    return (time + (step if header_epoch != current_epoch else 0)) & MASK64


def release_time(ingress_time, header_epoch, current_epoch, step, target_delay):
    return (old_epoch_time(ingress_time, header_epoch, current_epoch, step) + target_delay) & MASK64


def lateness(tod, release):
    return signed64(tod - release)


def release_decision(tod, release, late_limit):
    late_by = lateness(tod, release)
    if late_by > late_limit:
        return Release.DISCARD
    if late_by > 0:
        return Release.LATE
    if late_by == 0:
        return Release.RELEASE
    return Release.WAIT


def release_due(tod, release):
    return lateness(tod, release) >= 0


def residence(stamp, ingress_time, step=0, old_epoch=False):
    span = signed64(stamp - ingress_time - (step if old_epoch else 0))
    return min(max(span, 0), MASK32)


def filter_step(value, sample, shift):
    if not 0 <= shift <= 15:
        raise ValueError("FILTER_SHIFT is 0..15")
    # Python's >> floors, which is the arithmetic shift of the 33-bit difference.
    return (value + ((sample - value) >> shift)) & MASK32


def filter_run(samples, shift, value=0):
    outputs = []
    for sample in samples:
        value = filter_step(value, sample, shift)
        outputs.append(value)
    return outputs


def histogram_bin(residence_value, base, shift):
    if residence_value < base:
        return 0
    return min((residence_value - base) >> shift, HISTOGRAM_BINS - 1)


def count_increment(count):
    return min(count + 1, MASK32)


class RateLimiter:
    def __init__(self, rate=TX_RATE_RESET):
        self.rate = rate
        self.accumulator = 0

    def cycle(self, want=True):
        enter = want and self.accumulator >= RATE_ONE
        self.accumulator = min(self.accumulator + self.rate - (RATE_ONE if enter else 0), RATE_LIMIT)
        return enter


def cycles_per_cell(word_period=WORD_PERIOD_NS, core_period=CORE_PERIOD_NS, words=16):
    return words * word_period / core_period
