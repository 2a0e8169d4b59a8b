#!/usr/bin/env python3
# Unit tests of the model

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import cpe_signals as signals
import gen_cases
import run_case
from cpe_fft import (POINTS, TABLE_WORDS, Twiddles, digit_reverse, input_shift, magnitude_bits,
                     octant_table, round_shift, sat16, signed16, transform)
from cpe_model import (POWER_MAX, Accumulator, Config, Window, capture, carrier_offset, estimate_word,
                       frames_log2, nonlinearity, peak_search, run, unpack_estimate, Line,
                       ORDER_2, ORDER_4)

CASES = os.path.join(HERE, "..", "tests", "cases")


class Result:
    def __init__(self, power, exponent):
        self.power = power
        self.exponent = exponent


def float_fft(values):
    values = list(values)
    size = len(values)
    if size == 1:
        return values
    even = float_fft(values[0::2])
    odd = float_fft(values[1::2])
    out = [0j] * size
    for k in range(size // 2):
        twiddled = cmath.exp(-2j * math.pi * k / size) * odd[k]
        out[k] = even[k] + twiddled
        out[k + size // 2] = even[k] - twiddled
    return out


# Number formats

def test_round_shift():
    assert round_shift(5, 0) == 5
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -2
    assert round_shift(-6, 2) == -1
    assert round_shift(32767, 3) == 4096
    assert round_shift(-32767, 3) == -4096


def test_sat16():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32767
    assert sat16(-32768) == -32767
    assert sat16(123) == 123


def test_magnitude_and_shift():
    assert magnitude_bits(-1) == 0
    assert magnitude_bits(-4096) == 4095
    assert magnitude_bits(4096) == 4096
    assert [input_shift(value) for value in (0, 4095, 4096, 8191, 8192, 32767)] == [0, 0, 1, 1, 2, 3]


def test_nonlinearity_limits():
    assert nonlinearity(-2048, -2048, 0) == (32767, 0)
    assert nonlinearity(-2048, -2048, 1) == (0, 32767)
    assert nonlinearity(2047, 0, 1) == (16368, 0)
    assert nonlinearity(0, 12, 1) == (-1, 0)
    assert nonlinearity(113, 113, 2) == (-1, 0)
    assert nonlinearity(-2048, 0, 2) == (16384, 0)


def test_capture_maximum():
    frame = capture([(0, 12)] * POINTS, 1)
    assert frame.frame_max == 0
    frame = capture([(0, 0)] * (POINTS - 1) + [(100, -50)], 0)
    assert frame.frame_max == round_shift(12500, 8)


def test_quantize():
    assert [signals.quantize(value) for value in (5000.0, -5000.0, 2.5, -2.5, -0.4)] == [2047, -2048, 3, -2, 0]


# Octant table

def test_octant_table():
    table = octant_table()
    assert len(table) == 512
    assert table[0] == 0x00007FFF
    assert table[256] == (round(32768 * math.sin(math.pi / 8)) << 16) | round(32768 * math.cos(math.pi / 8))
    for word in table:
        cosine, sine = word & 0xFFFF, word >> 16
        assert 0 <= sine <= cosine <= 32767


def test_octant_table_file():
    with open(os.path.join(CASES, "octant_table.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    assert [int(line, 16) for line in lines[1:]] == octant_table()


# FFT

def test_impulse_is_flat():
    words = [(1000, 0)] + [(0, 0)] * (POINTS - 1)
    result = transform(words, 1000, Twiddles(octant_table()))
    assert result.exponent == 0
    assert set(result.power) == {1000000}


def test_tone_on_bin():
    twiddles = Twiddles(octant_table())
    for bin_index in (0, 1, 512, 1024, 2048, 3071, 4095):
        words = [(round(8000 * math.cos(2 * math.pi * bin_index * n / POINTS)),
                  round(8000 * math.sin(2 * math.pi * bin_index * n / POINTS))) for n in range(POINTS)]
        frame_max = 0
        for real, imag in words:
            frame_max |= magnitude_bits(real) | magnitude_bits(imag)
        power = transform(words, frame_max, twiddles).power
        assert max(range(POINTS), key=power.__getitem__) == bin_index
        assert power[bin_index] > 1000 * sorted(power)[-2]


def test_against_double_precision():
    generator = random.Random(7)
    words = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000)) for _ in range(POINTS)]
    frame_max = 0
    for real, imag in words:
        frame_max |= magnitude_bits(real) | magnitude_bits(imag)
    result = transform(words, frame_max, Twiddles(octant_table()))

    exact = float_fft(complex(real, imag) for real, imag in words)
    scale = 4.0 ** result.exponent
    signal = sum(abs(value) ** 2 for value in exact)
    error = sum((math.sqrt(result.power[k] * scale) - abs(exact[k])) ** 2 for k in range(POINTS))
    ratio_db = 10 * math.log10(signal / error)
    print(f"  FFT magnitude SNR {ratio_db:.1f} dB, E = {result.exponent}")
    assert ratio_db > 50


def test_digit_reverse():
    assert digit_reverse(1) == 1024
    assert digit_reverse(digit_reverse(1234)) == 1234
    assert digit_reverse(57, 5) == 432


# Accumulator

def test_frames_log2():
    assert [frames_log2(n) for n in (1, 2, 3, 4, 5, 1023, 1024)] == [0, 1, 2, 2, 3, 10, 10]


def test_alignment_paths():
    accumulator = Accumulator(4)
    power = [0] * POINTS
    power[0] = 1000
    power[1] = 1 << 29

    # First frame with M0 = 0 leaves the reference unset
    accumulator.add(Result(power, 3), 0, True)
    assert accumulator.reference is None and accumulator.bins[0] == 0

    # Reference from the first non-zero frame, r = 2 + 2
    accumulator.add(Result(power, 3), 5, False)
    assert accumulator.reference == 4
    assert accumulator.bins[0] == round_shift(1000, 4)
    assert not accumulator.saturated

    # Louder frame, r = 2 + 2 (4 - 7) = -4, clamps bin 1
    accumulator.add(Result(power, 7), 5, False)
    assert accumulator.bins[0] == round_shift(1000, 4) + 16000
    assert accumulator.bins[1] == POWER_MAX
    assert accumulator.saturated


def test_sum_clamp():
    accumulator = Accumulator(2)
    power = [1 << 29] * POINTS

    # Reference 1 and r = 1 + 2 (1 - 1), so each later frame adds 2^28
    accumulator.add(Result(power, 0), 1, True)
    for _ in range(15):
        accumulator.add(Result(power, 1), 1, False)
    assert not accumulator.saturated
    assert accumulator.bins[0] == (1 << 26) + 15 * (1 << 28)
    accumulator.add(Result(power, 1), 1, False)
    assert accumulator.saturated and accumulator.bins[0] == POWER_MAX


# Peak search

def test_first_maximum_in_window_order():
    bins = [1] * POINTS
    bins[4095] = 50
    bins[5] = 50
    line = peak_search(bins, Window(4000, 200), 0)
    assert line.bin == 4095
    line = peak_search(bins, Window(5, 4096), 0)
    assert line.bin == 5


def test_floor_and_threshold():
    bins = [10] * POINTS
    bins[100] = 1000
    bins[99] = 300
    bins[101] = 200
    line = peak_search(bins, Window(100, 50), 0)
    assert line.floor_count == 48 and line.floor_sum == 48 * 10
    assert line.side == -1
    line = peak_search(bins, Window(98, 5), 0)
    assert line.floor_count == 2 and line.floor_sum == 20

    # Ratio 100 exactly does not pass
    line = peak_search(bins, Window(100, 50), 100 * 256)
    assert not line.passed
    line = peak_search(bins, Window(100, 50), 100 * 256 - 1)
    assert line.passed

    # One and two bins have no floor
    assert peak_search(bins, Window(100, 1), 0).floor_count == 0
    assert not peak_search(bins, Window(100, 2), 0).passed


def test_interpolation():
    bins = [0] * POINTS
    bins[7] = 400
    line = peak_search(bins, Window(0, 4096), 0)
    assert (line.offset, line.position) == (0, 7 * 64)
    bins[8] = 400
    line = peak_search(bins, Window(0, 4096), 0)
    assert (line.side, line.offset, line.position) == (1, 32, 7 * 64 + 32)
    bins = [0] * POINTS
    bins[0] = 100
    bins[4095] = 400
    line = peak_search(bins, Window(0, 10), 0)
    assert (line.bin, line.side, line.offset, line.position) == (0, -1, 43, 64 * POINTS - 43)


# Estimate

def test_offset_rounding():
    assert carrier_offset(ORDER_2, Line(position=3)) == 2
    assert carrier_offset(ORDER_2, Line(position=64 * POINTS - 3)) == -1
    assert carrier_offset(ORDER_4, Line(position=64 * POINTS - 6)) == -1
    assert carrier_offset(ORDER_4, Line(position=131072)) == -32768


def test_estimate_word():
    word = estimate_word(0x3FFFF, -5, ORDER_4, True, False, True, 1024, count=0x1FFF)
    assert unpack_estimate(word) == {"rate": 0x3FFFF, "offset": -5, "order": 2, "saturated": 1,
                                     "pass2": 0, "pass4": 1, "frames": 1024, "count": 0x1FFF}
    assert word >> 64 == 0


def test_config_registers():
    config = Config(5, [Window(32, 992), Window(3584, 1024), Window(0, 4096)], 0x6400, 0x1234, 5)
    words = config.registers()
    assert words == [4, 0x03DF0020, 0x03FF0E00, 0x0FFF0000, 0x12346400, 5]
    assert Config.from_registers(words).registers() == words


# Case files

def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER, path
    return [int(line, 16) for line in lines[1:]]


def test_case_files_match_model():
    for name, build in gen_cases.CASES.items():
        print(f"  case {name}", flush=True)
        config, frames, table = build()
        prefix = os.path.join(CASES, name)
        assert read_words(prefix + "_config.hex") == config.registers()
        assert read_words(prefix + "_samples.hex") == [
            gen_cases.sample_word(i, q) for frame in frames for i, q in frame]
        if table is None:
            assert not os.path.exists(prefix + "_table.hex")
        else:
            assert read_words(prefix + "_table.hex") == table
        result = run(config, frames, table=table)
        assert read_words(prefix + "_estimate.hex") == [result.estimate]
        for measurement in range(3):
            path = f"{prefix}_spectrum{measurement}.hex"
            if config.stream >> measurement & 1:
                assert read_words(path) == result.spectra[measurement]
            else:
                assert not os.path.exists(path)


def test_sample_file_reads_back():
    config, frames, _ = gen_cases.CASES["levels"]()
    assert run_case.read_frames(os.path.join(CASES, "levels_samples.hex")) == frames
    assert run_case.read_words(os.path.join(CASES, "levels_config.hex")) == config.registers()
    assert run_case.read_table(os.path.join(CASES, "levels")) is None
    assert run_case.read_table(os.path.join(CASES, "signed_table")) == gen_cases.signed_table()


def test_case_calls():
    expected = {"bpsk": 1, "qpsk": 2, "tones": 1, "noise": 0, "margins": 1, "signed_table": 1}
    for name, order in expected.items():
        estimate = unpack_estimate(read_words(os.path.join(CASES, name + "_estimate.hex"))[0])
        assert estimate["order"] == order, name


def test_margins_case():
    config, frames, _ = gen_cases.CASES["margins"]()
    result = run(config, frames)

    # Check the x^2 line on the window start
    line = result.lines[1]
    assert line.bin == config.windows[1].start
    assert not config.windows[1].contains(line.bin - 1)
    assert line.below > line.floor_sum and line.side == -1 and line.passed

    # Check that H4 sits one step above the x^4 ratio
    line = result.lines[2]
    product = line.power * line.floor_count * 256
    assert (config.h4 - 1) * line.floor_sum < product <= config.h4 * line.floor_sum
    assert not line.passed


def test_signed_table_case():
    config, frames, table = gen_cases.CASES["signed_table"]()
    octant = octant_table()
    assert len(table) == TABLE_WORDS
    assert table[301] == 0xC6FA7299 and table[77] >> 16 == 0xFFFF

    # Check that the words keep the octant table's magnitudes, word 77's S aside
    negative = 0
    for index, (word, reference) in enumerate(zip(table, octant)):
        cosine, sine = signed16(word), signed16(word >> 16)
        negative += cosine < 0 or sine < 0
        assert abs(cosine) == reference & 0xFFFF, index
        assert index == 77 or abs(sine) == reference >> 16, index
    print(f"  {negative} words with C or S below 0")
    assert TABLE_WORDS // 8 < negative < TABLE_WORDS // 3

    # Check that the signs change the result
    signed_result = run(config, frames, table=table)
    octant_result = run(config, frames)
    assert signed_result.spectra != octant_result.spectra


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"ok   {name}", flush=True)
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
    print(f"{'PASS' if failures == 0 else 'FAIL'} model tests ({len(tests) - failures} of {len(tests)} passed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
