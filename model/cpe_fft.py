# Radix-4 FFT with bank placement

import math

from cpe_faults import active as faults

POINTS = 4096
PASSES = 6
BANK_WORDS = 1024
TABLE_WORDS = 512
DIAGONAL = 23170


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32767, min(32767, value))


def magnitude_bits(value):
    return value ^ (value >> 15)


def input_shift(block_max):
    return max(0, block_max.bit_length() - 12)


def digits(n, count=6):
    return [(n >> (2 * position)) & 3 for position in range(count)]


def digit_reverse(n, count=6):
    result = 0
    for digit in digits(n, count):
        result = (result << 2) | digit
    return result


# Data placement

def working_bank(n):
    used = digits(n)
    if "bank_sum_five_digits" in faults:
        used = used[:5]
    return sum(used) % 4


def working_address(n):
    return n >> 2


def butterfly_base(p, j):
    fixed = 6 - p
    base = 0
    counter_digits = digits(j, 5)
    positions = [position for position in range(6) if position != fixed]
    for position, digit in zip(positions, counter_digits):
        base |= digit << (2 * position)
    return base


def butterfly_legs(p, j):
    stride = 4 ** (6 - p)
    base = butterfly_base(p, j)
    return [base + m * stride for m in range(4)]


def twiddle_angles(p, j):
    if p == PASSES:
        return [0, 0, 0, 0]
    k = butterfly_base(p, j) % (4 ** (6 - p))
    return [(m * k * 4 ** (p - 1)) % POINTS for m in range(4)]


def pass6_bin(j, m):
    return BANK_WORDS * m + digit_reverse(j, 5)


# Octant table

def octant_word(index):
    angle = 2.0 * math.pi * index / POINTS
    cosine = min(math.floor(32768.0 * math.cos(angle) + 0.5), 32767)
    sine = min(math.floor(32768.0 * math.sin(angle) + 0.5), 32767)
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def octant_table():
    return [octant_word(index) for index in range(TABLE_WORDS)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Twiddle unit

UNIT = None


def twiddle_coefficients(angle, table):
    """Return (c, s) of the angle, or UNIT for the exact unit path."""
    octant = angle >> 9
    remainder = angle & 511
    if octant & 1 and "swap_odd_octant" not in faults:
        reduced = 512 - remainder
    else:
        reduced = remainder

    if reduced == 0 and "table_unit_twiddle" not in faults:
        return UNIT
    if reduced == 512:
        big, small = DIAGONAL, DIAGONAL
    else:
        word = table[reduced]
        big, small = signed16(word), signed16(word >> 16)

    return {
        0: (big, small),
        1: (small, big),
        2: (-small, big),
        3: (-big, small),
        4: (-big, -small),
        5: (-small, -big),
        6: (small, -big),
        7: (big, -small),
    }[octant]


def rotate(real, imag, angle, coefficients):
    if coefficients is UNIT:
        quarter = angle >> 10
        if quarter == 0:
            return real, imag
        if quarter == 1:
            return imag, -real
        if quarter == 2:
            return -real, -imag
        return -imag, real

    cosine, sine = coefficients
    if "truncate_twiddle" in faults:
        return (real * cosine + imag * sine) >> 15, (imag * cosine - real * sine) >> 15
    return (round_shift(real * cosine + imag * sine, 15),
            round_shift(imag * cosine - real * sine, 15))


class Twiddles:
    def __init__(self, table):
        self.table = list(table)
        self.coefficients = [twiddle_coefficients(angle, self.table) for angle in range(POINTS)]


# Butterfly schedules

_schedules = {}


def schedule(p):
    """Butterflies of pass p in issue order, as flat bank indices and angles."""
    key = (p, frozenset(faults))
    if key in _schedules:
        return _schedules[key]

    steps = []
    for j in range(BANK_WORDS):
        legs = butterfly_legs(p, j)
        working = [working_bank(n) * BANK_WORDS + working_address(n) for n in legs]
        if p == 1:
            reads = [m * BANK_WORDS + j for m in range(4)]
        else:
            reads = working
        if p == PASSES:
            writes = [pass6_bin(j, m) for m in range(4)]
        else:
            writes = working
        angles = twiddle_angles(p, j)
        steps.append(tuple(reads) + tuple(writes) + tuple(angles[1:]))

    _schedules[key] = steps
    return steps


# Frame transform

class FrameTransform:
    def __init__(self, power, shifts, output_max):
        self.power = power
        self.shifts = shifts
        self.output_max = output_max
        self.exponent = sum(shifts)


def transform(words, frame_max, twiddles):
    """Transform one captured frame (4,096 (re, im) in sample order)."""
    source_real = [word[0] for word in words]
    source_imag = [word[1] for word in words]
    work_real = [0] * POINTS
    work_imag = [0] * POINTS
    coefficients = twiddles.coefficients
    shifts = []
    output_maxima = []
    block_max = frame_max
    power = None

    for p in range(1, PASSES + 1):
        shift = input_shift(block_max)
        shifts.append(shift)
        half = (1 << (shift - 1)) if shift else 0
        last = p == PASSES
        if last:
            power = [0] * POINTS
        output_max = 0

        for i0, i1, i2, i3, o0, o1, o2, o3, a1, a2, a3 in schedule(p):
            x0r, x1r, x2r, x3r = source_real[i0], source_real[i1], source_real[i2], source_real[i3]
            x0i, x1i, x2i, x3i = source_imag[i0], source_imag[i1], source_imag[i2], source_imag[i3]
            if shift:
                x0r = (x0r + half) >> shift
                x1r = (x1r + half) >> shift
                x2r = (x2r + half) >> shift
                x3r = (x3r + half) >> shift
                x0i = (x0i + half) >> shift
                x1i = (x1i + half) >> shift
                x2i = (x2i + half) >> shift
                x3i = (x3i + half) >> shift

            # Butterfly adds
            sum02r = x0r + x2r
            sum02i = x0i + x2i
            sum13r = x1r + x3r
            sum13i = x1i + x3i
            diff02r = x0r - x2r
            diff02i = x0i - x2i
            diff13r = x1r - x3r
            diff13i = x1i - x3i
            y0r = sum02r + sum13r
            y0i = sum02i + sum13i
            y1r = diff02r + diff13i
            y1i = diff02i - diff13r
            y2r = sum02r - sum13r
            y2i = sum02i - sum13i
            y3r = diff02r - diff13i
            y3i = diff02i + diff13r

            if last:
                power[o0] = y0r * y0r + y0i * y0i
                power[o1] = y1r * y1r + y1i * y1i
                power[o2] = y2r * y2r + y2i * y2i
                power[o3] = y3r * y3r + y3i * y3i
                continue

            # Twiddle multiply
            y1r, y1i = rotate(y1r, y1i, a1, coefficients[a1])
            y2r, y2i = rotate(y2r, y2i, a2, coefficients[a2])
            y3r, y3i = rotate(y3r, y3i, a3, coefficients[a3])

            work_real[o0] = y0r
            work_imag[o0] = y0i
            work_real[o1] = y1r
            work_imag[o1] = y1i
            work_real[o2] = y2r
            work_imag[o2] = y2i
            work_real[o3] = y3r
            work_imag[o3] = y3i
            output_max |= ((y0r ^ (y0r >> 15)) | (y0i ^ (y0i >> 15))
                           | (y1r ^ (y1r >> 15)) | (y1i ^ (y1i >> 15))
                           | (y2r ^ (y2r >> 15)) | (y2i ^ (y2i >> 15))
                           | (y3r ^ (y3r >> 15)) | (y3i ^ (y3i >> 15)))

        if not last:
            output_maxima.append(output_max)
            block_max = output_max
            source_real = work_real
            source_imag = work_imag

    return FrameTransform(power, shifts, output_maxima)
