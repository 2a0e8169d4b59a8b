#!/usr/bin/env python3
# Design-review checks on the model

import argparse
import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpe_faults
import cpe_signals as signals
from cpe_fft import (BANK_WORDS, PASSES, POINTS, UNIT, butterfly_legs, octant_table, pass6_bin,
                     rotate, twiddle_coefficients, working_address, working_bank)
from cpe_model import (ORDER_2, ORDER_4, POWER_MAX, Config, Window, capture_bank, run,
                       unpack_estimate)

THRESHOLD = 100 * 256
WORKERS = 4


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def item(self, ok, text):
        print(f"  {'ok  ' if ok else 'FAIL'} {text}", flush=True)
        if not ok:
            self.failures += 1
        return ok

    def finish(self, started):
        verdict = "PASS" if self.failures == 0 else "FAIL"
        print(f"{verdict} {self.name} ({self.failures} failures, {time.time() - started:.1f} s)",
              flush=True)
        return self.failures == 0


def circular_error(position, true_bins):
    """Distance in bins between a line position (1/64 bin) and a true frequency."""
    error = (position / 64.0 - true_bins) % POINTS
    return min(error, POINTS - error)


# Bank placement

def check_banks():
    report = Report("banks")
    started = time.time()

    # Check bank and address are a one-to-one placement
    places = {(working_bank(n), working_address(n)) for n in range(POINTS)}
    report.item(len(places) == POINTS, f"{len(places)} distinct (bank, address) places for {POINTS} elements")

    # Check every butterfly of every pass
    for p in range(1, PASSES + 1):
        collisions = 0
        covered = set()
        for j in range(BANK_WORDS):
            legs = butterfly_legs(p, j)
            covered.update(legs)
            if len({working_bank(n) for n in legs}) != 4:
                collisions += 1
            if p == PASSES and len({pass6_bin(j, m) >> 10 for m in range(4)}) != 4:
                collisions += 1
        report.item(collisions == 0 and len(covered) == POINTS,
                    f"pass {p}: {collisions} butterflies without four banks, {len(covered)} elements covered")

    # Check pass 1 against the capture layout
    pass1 = all(capture_bank(butterfly_legs(1, j)[m]) == (m, j) for j in range(BANK_WORDS) for m in range(4))
    report.item(pass1, "pass 1 leg m of butterfly j is at capture bank m, address j")
    return report.finish(started)


# R7 twiddle factors

def test_vectors():
    vectors = [(16384, 0), (0, 16384), (-16384, 0), (0, -16384), (16384, 16384), (-16384, 16384),
               (16383, -16383), (12345, -6789), (-1, 1), (1, 0), (-7, -3), (4095, -4096)]
    step = 16384 // 7
    vectors += [(real, imag) for real in range(-16384, 16385, step) for imag in range(-16384, 16385, step)]
    return vectors


def check_r7():
    report = Report("R7 twiddle")
    started = time.time()
    table = octant_table()
    vectors = test_vectors()

    # Compare every angle against double precision
    worst_coefficient = 0.0
    worst_product = -1.0
    unit_errors = 0
    for angle in range(POINTS):
        theta = 2.0 * math.pi * angle / POINTS
        cosine, sine = math.cos(theta), math.sin(theta)
        coefficients = twiddle_coefficients(angle, table)

        if angle % 1024 == 0:
            exact = {0: lambda r, i: (r, i), 1: lambda r, i: (i, -r),
                     2: lambda r, i: (-r, -i), 3: lambda r, i: (-i, r)}[angle // 1024]
            for real, imag in vectors:
                if rotate(real, imag, angle, coefficients) != exact(real, imag):
                    unit_errors += 1
            continue

        if coefficients is UNIT:
            report.item(False, f"angle {angle} took the unit path")
            continue
        c, s = coefficients
        error_c = abs(c - 32768.0 * cosine)
        error_s = abs(s - 32768.0 * sine)
        worst_coefficient = max(worst_coefficient, error_c, error_s)

        # Allow half an LSB of rounding on top of the coefficient error
        for real, imag in vectors:
            out_real, out_imag = rotate(real, imag, angle, coefficients)
            bound_real = 0.5 + (abs(real) * error_c + abs(imag) * error_s) / 32768.0
            bound_imag = 0.5 + (abs(imag) * error_c + abs(real) * error_s) / 32768.0
            worst_product = max(worst_product,
                                abs(out_real - (real * cosine + imag * sine)) - bound_real,
                                abs(out_imag - (imag * cosine - real * sine)) - bound_imag)

    report.item(worst_coefficient <= 1.0, f"coefficients within {worst_coefficient:.3f} LSB of 32768 cos, sin")
    report.item(worst_product <= 1e-9, f"products within half an LSB of rounding plus the coefficient error "
                f"(largest error less bound {round(worst_product, 6) + 0.0:+.3f} LSB, {len(vectors)} inputs an angle)")
    report.item(unit_errors == 0, f"unit path exact at angles 0, 1024, 2048, 3072 ({unit_errors} mismatches)")
    diagonal = twiddle_coefficients(512, table)
    report.item(diagonal == (23170, 23170), f"angle 512 uses C = S = 23170, got {diagonal}")
    return report.finish(started)


# R2 accumulator scale law

def r2_frames(frames, frequency, amplitude):
    # Frame 0 of each measurement is zero and frames 2 on are twice the
    # amplitude of frame 1 after the nonlinearity.
    powers = [2, 2, 4]
    for measurement in range(3):
        gain = 2.0 ** (1.0 / powers[measurement])
        gains = [0.0, 1.0] + [gain] * (frames - 2)
        for index in range(frames):
            n0 = (measurement * frames + index) * POINTS
            yield [
                (signals.quantize(gains[index] * amplitude * math.cos(2.0 * math.pi * frequency * (n0 + n) / POINTS)),
                 signals.quantize(gains[index] * amplitude * math.sin(2.0 * math.pi * frequency * (n0 + n) / POINTS)))
                for n in range(POINTS)]


def check_r2(frames=1024):
    report = Report("R2 accumulator")
    started = time.time()
    frequency = 150.15
    windows = [Window(32, 992), Window(0, 4096), Window(0, 4096)]
    config = Config(frames, windows, THRESHOLD, THRESHOLD, 0)

    def progress(measurement, index):
        if (index + 1) % 256 == 0:
            print(f"  measurement {measurement}: {index + 1} of {frames} frames "
                  f"({time.time() - started:.0f} s)", flush=True)

    result = run(config, r2_frames(frames, frequency, 1200), workers=WORKERS, progress=progress)

    for measurement in range(3):
        spectrum = result.spectra[measurement]
        clamped = sum(1 for bin_index in windows[measurement].bins() if spectrum[bin_index] == POWER_MAX)
        report.item(clamped == 0, f"measurement {measurement}: {clamped} window bins at 2^32 - 1, "
                    f"largest {max(spectrum)}")
    report.item(not result.saturated, f"saturation flag {int(result.saturated)}")
    for measurement, true_bins in ((1, 2 * frequency), (2, 4 * frequency)):
        line = result.lines[measurement]
        error = circular_error(line.position, true_bins)
        report.item(error <= 1.0 / 64, f"measurement {measurement}: line {line.position / 64:.4f} "
                    f"against {true_bins:.2f}, error {error * 64:.2f}/64 bin")
    return report.finish(started)


# R4 offsets and window edges

def offset_run(order, offset):
    if order == 2:
        windows = [Window(32, 992), Window(0, 4096), Window(0, 4096)]
    else:
        windows = [Window(32, 992), Window(3584, 1024), Window(0, 4096)]
    config = Config(1, windows, THRESHOLD, THRESHOLD, 0)
    frames = signals.psk(order, 3, offset, 16.25, 1200, noise_rms=30, seed=400 + order)
    return run(config, frames)


def edge_run(window, line_bins):
    config = Config(1, [Window(32, 992), window, Window(0, 4096)], THRESHOLD, THRESHOLD, 0)
    frames = signals.tone(3, line_bins / 2.0, 1500, noise_rms=10, seed=401)
    return run(config, frames).lines[1]


OFFSETS = [(2, -600.0), (2, -2.25), (2, -0.2), (2, 0.0), (2, 0.2), (2, 600.0),
           (4, -2.25), (4, -0.2), (4, 0.0), (4, 0.2)]

EDGES = [
    (Window(1000, 200), 1000.3, "line on the first bin"),
    (Window(1000, 200), 999.8, "first bin, larger neighbour outside"),
    (Window(1000, 200), 999.3, "first bin, neighbour outside above the line"),
    (Window(1000, 200), 1199.2, "last bin, larger neighbour outside"),
    (Window(1000, 200), 1199.7, "last bin, neighbour outside above the line"),
    (Window(4000, 200), 3999.7, "wrapping window, first bin"),
    (Window(4000, 200), 103.4, "wrapping window, last bin"),
    (Window(4000, 200), 4095.6, "wrapping window, line across bin 0"),
    (Window(0, 100), 4095.8, "window from bin 0, neighbour 4095 outside"),
]


def check_r4():
    report = Report("R4 offsets and edges")
    started = time.time()

    # Check sign and size of the offset
    for order, offset in OFFSETS:
        result = offset_run(order, offset)
        fields = unpack_estimate(result.estimate)
        expected_order = ORDER_2 if order == 2 else ORDER_4
        estimate = fields["offset"] / 64.0
        error = abs(estimate - offset)
        sign_ok = (estimate > 0) == (offset > 0) and (estimate < 0) == (offset < 0)
        report.item(fields["order"] == expected_order and sign_ok and error <= 1.0 / (64 * order),
                    f"order {order} offset {offset:+.2f}: called {fields['order']}, "
                    f"estimate {estimate:+.4f}, error {error * 64:.2f}/64 bin")

    # Check lines on the window edges
    for window, line_bins, text in EDGES:
        line = edge_run(window, line_bins)
        error = circular_error(line.position, line_bins)
        report.item(error <= 1.0 / 64 and window.contains(line.bin),
                    f"window {window.start}+{window.length}, {text}: line {line.position / 64:.4f} "
                    f"against {line_bins}, bin {line.bin}, error {error * 64:.2f}/64 bin")
    return report.finish(started)


CHECKS = {"banks": check_banks, "r7": check_r7, "r4": check_r4, "r2": check_r2}

FAULT_CHECKS = [
    ("banks", "bank_sum_five_digits"),
    ("r7", "table_unit_twiddle"),
    ("r7", "truncate_twiddle"),
    ("r7", "swap_odd_octant"),
    ("r4", "unsigned_offset"),
    ("r4", "neighbours_in_window_only"),
    ("r2", "no_frame_shift"),
    ("r2", "reference_from_zero_frame"),
]


def run_check(name):
    """Return True for PASS, False for FAIL and None when the check could not run."""
    try:
        return CHECKS[name]()
    except Exception as error:
        print(f"FAIL {name} could not run: {type(error).__name__} {error}", flush=True)
        return None


def run_fault_checks(selected):
    caught = []
    for check, fault in FAULT_CHECKS:
        if check not in selected:
            continue
        print(f"check {check} with fault {fault}: {cpe_faults.KNOWN[fault]}", flush=True)
        cpe_faults.active.clear()
        cpe_faults.enable([fault])
        failed = run_check(check) is False
        cpe_faults.active.clear()
        print(f"{'PASS' if failed else 'FAIL'} fault {fault} {'caught' if failed else 'missed'} "
              f"by {check}", flush=True)
        caught.append(failed)
    return caught


def main():
    global WORKERS
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="*", default=list(CHECKS), help=", ".join(CHECKS))
    parser.add_argument("--fault", action="append", default=[], choices=sorted(cpe_faults.KNOWN),
                        help="run against a deliberately broken model")
    parser.add_argument("--faults", action="store_true",
                        help="run each check against its faults; pass only if every run fails")
    parser.add_argument("--workers", type=int, default=WORKERS, help="processes for the R2 frames")
    arguments = parser.parse_args()

    WORKERS = arguments.workers
    unknown = [name for name in arguments.checks if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")

    if arguments.faults:
        caught = run_fault_checks(arguments.checks)
        print(f"{'PASS' if all(caught) else 'FAIL'} fault checks ({sum(caught)} of {len(caught)} faults caught)")
        sys.exit(0 if caught and all(caught) else 1)

    cpe_faults.enable(arguments.fault)
    for name in arguments.fault:
        print(f"fault {name}: {cpe_faults.KNOWN[name]}", flush=True)

    results = []
    for name in arguments.checks:
        print(f"check {name}", flush=True)
        results.append(run_check(name) is True)
    print(f"{'PASS' if all(results) else 'FAIL'} model checks ({sum(results)} of {len(results)} passed)")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
