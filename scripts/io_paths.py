#!/usr/bin/env python3
"""Worst I/O paths of one or more revisions"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "io_paths.tcl"

# Port groups: name, label, direction, ports
GROUPS = [
    ("samples", "samples in", "in", "smp_*"),
    ("spec_ready", "spec_ready in", "in", "spec_ready"),
    ("spectrum", "spectrum out", "out", "spec_valid spec_power[*] spec_bin[*]"),
    ("estimate", "estimate out", "out", "est_*"),
    ("ring_in", "ring in", "in", "ring_in_*"),
    ("ring_out", "ring out", "out", "ring_out_*"),
]
CHECKS = ["setup", "hold"]


def fail(message):
    print(f"io_paths: FAIL, {message}")
    sys.exit(1)


def parse_revision(text):
    name, _, folder = text.partition("=")
    if not name or not folder:
        fail(f"'{text}' is not REVISION=FOLDER")
    return name, Path(folder)


def run_session(revision, folder, mode, corner, work):
    odb = folder / f"{revision}.odb"
    spef = folder / f"{revision}_{corner}.spef"
    sdc = folder / f"{revision}_{mode}_{corner}.sdc"
    for needed in (odb, spef, sdc):
        if not needed.is_file() or needed.stat().st_size == 0:
            fail(f"{revision}: no {needed}")
    # Refuse a copy of the source SDC, whose helper would time the ports
    # without the tree, since this session does not mark it built
    for line in sdc.read_text().splitlines():
        if re.search(r"\b(source|at_mean_arrival|mean_clock_arrival|CPE_REVISION)\b", line):
            fail(f"{revision}: {sdc} is not a written SDC of make views, it holds '{line.strip()}'")
    rows_file = work / f"{revision}_{mode}_{corner}.tsv"
    log_file = work / f"{revision}_{mode}_{corner}.log"
    rows_file.unlink(missing_ok=True)
    groups = " ".join(f"{{{name} {direction} {{{ports}}}}}" for name, _, direction, ports in GROUPS)
    env = dict(os.environ, IO_CORNER=corner, IO_MODE=mode, IO_ODB=str(odb), IO_SPEF=str(spef),
               IO_SDC=str(sdc), IO_GROUPS=groups, IO_OUT=str(rows_file), TMPDIR="/tmp")
    start = time.time()
    with open(log_file, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(SESSION)],
                                cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_file.read_text()
    if status != 0 or "io_paths: wrote" not in text:
        print("\n".join(text.splitlines()[-5:]))
        fail(f"{revision} {mode} {corner}: the session failed (exit {status}), log in {log_file}")
    print(f"io_paths: {revision} {mode} {corner} in {time.time() - start:.0f} s")
    return read_rows(rows_file, f"{revision} {mode} {corner}")


def read_rows(rows_file, label):
    found = {}
    for line in rows_file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{label}: unreadable row '{line}' in {rows_file}")
        group, direction, check, slack, port, register = fields
        if not port or not register:
            fail(f"{label}: {group} {check} has no port or register")
        found[(group, check)] = (direction, float(slack), port, register)
    for group, _, _, _ in GROUPS:
        for check in CHECKS:
            if (group, check) not in found:
                fail(f"{label}: no {check} path of group {group}")
    return found


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(out, revisions, modes, corners, results, source):
    names = [name for name, _ in revisions]
    header = ["group", "check", "mode", "corner"]
    header += [f"{name} slack (ns)" for name in names]
    for name in names:
        header += [f"{name} port", f"{name} register pin"]
    rows = []
    for group, label, _, _ in GROUPS:
        for check in CHECKS:
            for mode in modes:
                for corner in corners:
                    row = [label, check, mode, corner]
                    paths = [results[(name, mode, corner)][(group, check)] for name in names]
                    row += [f"{slack:.3f}" for _, slack, _, _ in paths]
                    for _, _, port, register in paths:
                        row += [f"``{port}``", f"``{register}``"]
                    rows.append(row)
    groups = [[label, ", ".join(f"``{ports}``" for ports in patterns.split())] for _, label, _, patterns in GROUPS]
    quoted = [f"``{name}``" for name in names]
    listed = quoted[0] if len(quoted) == 1 else ", ".join(quoted[:-1]) + " and " + quoted[-1]
    text = [
        "Worst I/O paths",
        "===============",
        "",
        "This file is generated by ``make io-paths`` (``scripts/io_paths.py``); do not edit it.",
        f"It gives the worst setup and hold path of each port group of {listed}, from the final",
        "layout, sign-off's extraction and the mode's SDC as ``make views`` writes it, in one",
        "OpenROAD session for each mode and corner with only that corner's views loaded, as",
        "sign-off times the block.",
    ]
    if source:
        text += [f"The layouts and their extraction are those of {source}."]
    text += [""]
    text += table(["group", "ports"], groups)
    text += [
        "",
        "An input's path runs from the port to the register pin, and an output's from the",
        "register pin to the port.",
        "",
    ]
    text += table(header, rows)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revisions", nargs="+", metavar="REVISION=FOLDER",
                        help="a revision and its views folder, with REVISION.odb, REVISION_CORNER.spef and REVISION_MODE_CORNER.sdc")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--source", default="", help="the run that made the layouts, named in the table's header")
    args = parser.parse_args()

    revisions = [parse_revision(text) for text in args.revisions]
    if len({name for name, _ in revisions}) != len(revisions):
        fail("a revision is named twice")
    args.work.mkdir(parents=True, exist_ok=True)

    # Time each revision, mode and corner in a session of its own
    results = {}
    for name, folder in revisions:
        for mode in args.modes:
            for corner in args.corners:
                results[(name, mode, corner)] = run_session(name, folder, mode, corner, args.work)

    write_table(args.out, revisions, args.modes, args.corners, results, args.source)
    print(f"io_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
