#!/usr/bin/env python3
# Model run on case files

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpe_fft import POINTS, TABLE_WORDS
from cpe_model import Config, run, to_signed, unpack_estimate


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split("\n")
                if line.strip() and not line.startswith("//")]


def read_frames(path):
    words = read_words(path)
    if len(words) % POINTS:
        raise ValueError(f"{path}: {len(words)} samples is not a whole number of frames")
    samples = [(to_signed(word, 12), to_signed(word >> 12, 12)) for word in words]
    return [samples[start:start + POINTS] for start in range(0, len(samples), POINTS)]


# Read the case's own table, or return None for the octant table
def read_table(prefix):
    path = prefix + "_table.hex"
    if not os.path.exists(path):
        return None
    words = read_words(path)
    if len(words) != TABLE_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {TABLE_WORDS}")
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="case name, for example bpsk")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    prefix = os.path.join(arguments.cases, arguments.name)

    # Run the model on the case's own files
    config = Config.from_registers(read_words(prefix + "_config.hex"))
    frames = read_frames(prefix + "_samples.hex")
    table = read_table(prefix)
    print(f"case {arguments.name}: N = {config.frames}, {len(frames)} frames", flush=True)
    if table is not None:
        signed = sum(1 for word in table if word & 0x8000_8000)
        print(f"  own table, {signed} words with C or S below 0", flush=True)
    result = run(config, frames, table=table)

    for measurement, line in enumerate(result.lines):
        print(f"  measurement {measurement}: bin {line.bin}, position {line.position} "
              f"({line.position / 64:.4f} bins), side {line.side}, d {line.offset}, "
              f"floor {line.floor_sum}/{line.floor_count}, passed {int(line.passed)}")
    fields = unpack_estimate(result.estimate)
    print(f"  estimate {result.estimate:016x} " + ", ".join(f"{key} {value}" for key, value in fields.items()))

    # Compare with the expected files
    mismatches = 0
    if read_words(prefix + "_estimate.hex") != [result.estimate]:
        print("  estimate differs from the case file")
        mismatches += 1
    for measurement in range(3):
        path = f"{prefix}_spectrum{measurement}.hex"
        if os.path.exists(path) and read_words(path) != result.spectra[measurement]:
            print(f"  spectrum {measurement} differs from the case file")
            mismatches += 1
    print(f"{'PASS' if mismatches == 0 else 'FAIL'} case {arguments.name}")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
