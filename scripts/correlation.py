#!/usr/bin/env python3
"""Stage and sign-off correlation tables"""

import argparse
import csv
import statistics
import sys


def read(path):
    values = {"setup": {}, "hold": {}, "branch": {}}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["kind"] not in values:
                raise SystemExit(f"correlation: FAIL, unknown kind {row['kind']} in {path}")
            values[row["kind"]][row["name"]] = float(row["value"])
    for kind, found in values.items():
        if not found and kind != "branch":
            raise SystemExit(f"correlation: FAIL, no {kind} rows in {path}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="table of sign-off's parasitics, from scripts/correlation.tcl")
    parser.add_argument("stages", nargs="+", help="LABEL=table of a stage")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    reference = read(args.signoff)
    stages = []
    for entry in args.stages:
        label, path = entry.split("=", 1)
        stages.append((label, read(path)))

    # Compare the worst endpoints and every branch
    width = max(len(label) for label, _ in stages)
    for kind in ("setup", "hold", "branch"):
        if kind == "branch":
            names = sorted(reference[kind])
            title = "mean clock arrival of each branch at slow (ns)"
        else:
            names = sorted(reference[kind], key=reference[kind].get)[: args.count]
            title = f"worst {args.count} {kind} endpoints at sign-off (ns)"
        print(f"\n{title}")
        header = f"{'endpoint':60s} {'sign-off':>9s}" + "".join(f" {label:>{max(width, 9)}s}" for label, _ in stages)
        print(header)
        for name in names:
            line = f"{name[-60:]:60s} {reference[kind][name]:9.3f}"
            for _, values in stages:
                value = values[kind].get(name)
                line += f" {value:{max(width, 9)}.3f}" if value is not None else f" {'-':>{max(width, 9)}s}"
            print(line)
        summary = f"{'difference from sign-off, mean and largest':60s} {'':9s}"
        for label, values in stages:
            differences = [values[kind][name] - reference[kind][name] for name in names if name in values[kind]]
            if differences:
                largest = max(differences, key=abs)
                summary += f" {statistics.mean(differences):+.2f}/{largest:+.2f}".rjust(max(width, 9) + 1)
            else:
                summary += f" {'-':>{max(width, 9)}s}"
        print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
