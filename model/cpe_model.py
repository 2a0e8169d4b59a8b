# Proustite-CPE reference model

import math

from cpe_faults import active as faults
from cpe_fft import (POINTS, Twiddles, magnitude_bits, octant_table, round_shift, sat16,
                     transform)

MEASUREMENTS = 3
POWER_MAX = (1 << 32) - 1
POSITION_WRAP = 64 * POINTS
ORDER_UNKNOWN, ORDER_2, ORDER_4 = 0, 1, 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Nonlinearity

def nonlinearity(i, q, measurement):
    if measurement == 0:
        return sat16(round_shift(i * i + q * q, 8)), 0
    a = sat16(round_shift(i * i - q * q, 8))
    b = sat16(round_shift(2 * i * q, 8))
    if measurement == 1:
        return a, b
    return sat16(round_shift(a * a - b * b, 14)), sat16(round_shift(2 * a * b, 14))


# Capture

class CapturedFrame:
    def __init__(self, words, frame_max, measurement, first, last):
        self.words = words
        self.frame_max = frame_max
        self.measurement = measurement
        self.first = first
        self.last = last


def capture(samples, measurement, first=True, last=True):
    """Form one frame from 4,096 raw (i, q) samples."""
    if len(samples) != POINTS:
        raise ValueError(f"a frame needs {POINTS} samples, got {len(samples)}")
    words = [nonlinearity(i, q, measurement) for i, q in samples]
    frame_max = 0
    for real, imag in words:
        frame_max |= magnitude_bits(real) | magnitude_bits(imag)
    return CapturedFrame(words, frame_max, measurement, first, last)


def capture_bank(n):
    return n >> 10, n & 1023


# Power accumulation

def frames_log2(frames):
    return (frames - 1).bit_length()


class Accumulator:
    def __init__(self, frames):
        self.shift = 0 if "no_frame_shift" in faults else frames_log2(frames)
        self.bins = [0] * POINTS
        self.reference = None
        self.saturated = False

    def align(self, power, exponent):
        if self.reference is None:
            return [0] * POINTS
        r = self.shift + 2 * (self.reference - exponent)
        if r >= 0:
            return [round_shift(value, r) for value in power]
        aligned = []
        for value in power:
            value <<= -r
            if value > POWER_MAX:
                value = POWER_MAX
                self.saturated = True
            aligned.append(value)
        return aligned

    def add(self, result, frame_max, first):
        if first:
            self.reference = None
        if self.reference is None and (frame_max != 0 or "reference_from_zero_frame" in faults):
            self.reference = result.exponent + 1
        aligned = self.align(result.power, result.exponent)

        if first:
            self.bins = aligned
            return
        for index, value in enumerate(aligned):
            total = self.bins[index] + value
            if total > POWER_MAX:
                total = POWER_MAX
                self.saturated = True
            self.bins[index] = total


# Peak search

class Window:
    def __init__(self, start, length):
        if not (0 <= start < POINTS and 1 <= length <= POINTS):
            raise ValueError(f"bad window start {start} length {length}")
        self.start = start
        self.length = length

    def contains(self, bin_index):
        return (bin_index - self.start) % POINTS < self.length

    def bins(self):
        return [(self.start + offset) % POINTS for offset in range(self.length)]

    def register(self):
        return self.start | ((self.length - 1) << 16)

    @classmethod
    def from_register(cls, word):
        return cls(word & 0xFFF, ((word >> 16) & 0xFFF) + 1)


class Line:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def signed_position(self):
        if "unsigned_offset" in faults:
            return self.position
        return self.position if self.position < POSITION_WRAP // 2 else self.position - POSITION_WRAP


def peak_search(bins, window, threshold):
    # Scan the window
    line_bin = window.start
    line_power = -1
    total = 0
    for bin_index in window.bins():
        value = bins[bin_index]
        total += value
        if value > line_power:
            line_bin = bin_index
            line_power = value

    # Read the neighbours
    below_bin = (line_bin - 1) % POINTS
    above_bin = (line_bin + 1) % POINTS
    below = bins[below_bin]
    above = bins[above_bin]
    if "neighbours_in_window_only" in faults:
        below = below if window.contains(below_bin) else 0
        above = above if window.contains(above_bin) else 0

    # Take the line out of the floor
    floor_sum = total - line_power
    floor_count = window.length - 1
    for neighbour_bin, neighbour in ((below_bin, below), (above_bin, above)):
        if window.contains(neighbour_bin):
            floor_sum -= neighbour
            floor_count -= 1
    passed = line_power * floor_count * 256 > threshold * floor_sum

    # Interpolate from magnitudes
    b = math.isqrt(line_power)
    if above >= below:
        side, a = 1, math.isqrt(above)
    else:
        side, a = -1, math.isqrt(below)
    offset = 0 if a + b == 0 else (128 * a + a + b) // (2 * (a + b))
    position = (64 * line_bin + side * offset) % POSITION_WRAP

    return Line(bin=line_bin, power=line_power, total=total, below=below, above=above,
                floor_sum=floor_sum, floor_count=floor_count, passed=passed,
                side=side, offset=offset, position=position)


# Configuration

class Config:
    def __init__(self, frames, windows, h2, h4, stream):
        if not 1 <= frames <= 1024:
            raise ValueError(f"frames {frames} out of range")
        self.frames = frames
        self.windows = list(windows)
        self.h2 = h2
        self.h4 = h4
        self.stream = stream

    def thresholds(self):
        return [0, self.h2, self.h4]

    def registers(self):
        """FRAMES, RATE_WINDOW, ORDER2_WINDOW, ORDER4_WINDOW, THRESHOLDS, STREAM."""
        return [self.frames - 1] + [window.register() for window in self.windows] + [
            self.h2 | (self.h4 << 16), self.stream]

    @classmethod
    def from_registers(cls, words):
        frames_word, rate, order2, order4, thresholds, stream = words
        return cls((frames_word & 0x3FF) + 1,
                   [Window.from_register(word) for word in (rate, order2, order4)],
                   thresholds & 0xFFFF, (thresholds >> 16) & 0xFFFF, stream & 7)


# Order and estimate

def carrier_offset(order, line):
    if order == ORDER_2:
        return (line.signed_position() + 1) >> 1
    if order == ORDER_4:
        return (line.signed_position() + 2) >> 2
    return 0


def estimate_word(rate, offset, order, saturated, pass2, pass4, frames, count=0):
    return (rate & 0x3FFFF
            | (offset & 0x3FFFF) << 18
            | order << 36
            | int(saturated) << 38
            | int(pass2) << 39
            | int(pass4) << 40
            | (frames - 1) << 41
            | (count & 0x1FFF) << 51)


def unpack_estimate(word):
    return {
        "rate": word & 0x3FFFF,
        "offset": to_signed(word >> 18, 18),
        "order": (word >> 36) & 3,
        "saturated": (word >> 38) & 1,
        "pass2": (word >> 39) & 1,
        "pass4": (word >> 40) & 1,
        "frames": ((word >> 41) & 0x3FF) + 1,
        "count": word >> 51,
    }


# Whole run

class RunResult:
    def __init__(self, lines, spectra, saturated, order, offset, estimate, frame_log):
        self.lines = lines
        self.spectra = spectra
        self.saturated = saturated
        self.order = order
        self.offset = offset
        self.estimate = estimate
        self.frame_log = frame_log


class _Transformer:
    def __init__(self, table):
        self.twiddles = Twiddles(table)

    def __call__(self, job):
        samples, measurement, first, last = job
        frame = capture(samples, measurement, first, last)
        return frame.frame_max, transform(frame.words, frame.frame_max, self.twiddles)


def frame_tags(frames):
    """Measurement, first and last flag of every frame in capture order."""
    for measurement in range(MEASUREMENTS):
        for index in range(frames):
            yield measurement, index == 0, index == frames - 1


def run(config, frame_samples, table=None, workers=1, progress=None):
    """Run 3N frames of raw samples through the estimator."""
    table = octant_table() if table is None else table
    if hasattr(frame_samples, "__len__") and len(frame_samples) != MEASUREMENTS * config.frames:
        raise ValueError(f"run needs {MEASUREMENTS * config.frames} frames, got {len(frame_samples)}")
    jobs = ((samples, measurement, first, last)
            for samples, (measurement, first, last) in zip(frame_samples, frame_tags(config.frames)))

    transformer = _Transformer(table)
    pool = None
    if workers > 1:
        import multiprocessing
        pool = multiprocessing.get_context("fork").Pool(workers)
        results = pool.imap(transformer, jobs, chunksize=4)
    else:
        results = map(transformer, jobs)

    lines = []
    spectra = []
    frame_log = []
    saturated = False
    try:
        for measurement in range(MEASUREMENTS):
            accumulator = Accumulator(config.frames)
            for index in range(config.frames):
                try:
                    frame_max, result = next(results)
                except StopIteration:
                    raise ValueError(f"run needs {3 * config.frames} frames") from None
                accumulator.add(result, frame_max, index == 0)
                frame_log.append((measurement, index, frame_max, result.shifts,
                                  result.exponent, accumulator.reference))
                if progress:
                    progress(measurement, index)
            saturated |= accumulator.saturated
            lines.append(peak_search(accumulator.bins, config.windows[measurement],
                                     config.thresholds()[measurement]))
            spectra.append(accumulator.bins)
    finally:
        if pool is not None:
            pool.terminate()

    if lines[1].passed:
        order = ORDER_2
    elif lines[2].passed:
        order = ORDER_4
    else:
        order = ORDER_UNKNOWN
    deciding = lines[1] if order == ORDER_2 else lines[2]
    offset = carrier_offset(order, deciding)
    estimate = estimate_word(lines[0].position, offset, order, saturated,
                             lines[1].passed, lines[2].passed, config.frames)
    return RunResult(lines, spectra, saturated, order, offset, estimate, frame_log)
