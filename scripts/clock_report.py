#!/usr/bin/env python3
# Clock tree report over corners and modes

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCKS = ["clk", "ring_clk"]
INSERTION_LIMIT_NS = 3.0
REPORT_LIMIT = 10


def fail(text):
    print(f"clock_report: FAIL, {text}", flush=True)
    sys.exit(1)


def read_results(path):
    rows = {"insertion": {}, "slew": {}, "slew_over": [], "port_skew": {}}
    notes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "insertion" and len(fields) == 6:
                rows["insertion"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]), fields[5])
            elif kind == "slew" and len(fields) == 5:
                rows["slew"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
            elif kind == "slew_over" and len(fields) == 5:
                rows["slew_over"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif kind == "port_skew" and len(fields) == 6:
                rows["port_skew"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            elif kind in ("limits", "parasitics") and len(fields) == 2:
                notes[kind] = fields[1]
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    for kind in ("insertion", "slew", "port_skew"):
        missing = [clock for clock in CLOCKS if clock not in rows[kind]]
        if missing:
            fail(f"{path} has no {kind} figure for {', '.join(missing)}")
    for kind in ("limits", "parasitics"):
        if kind not in notes:
            fail(f"{path} does not say which {kind} were used")
    return rows, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.time()

    if shutil.which("openroad") is None:
        fail("openroad is not on the path")
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            fail(f"{name} must be set")
    if not os.path.isfile(args.odb):
        fail(f"missing {args.odb}")
    if args.spef and not os.path.isfile(args.spef):
        print(f"clock_report: no parasitics at {args.spef}, so wire delays are estimated from placement", flush=True)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Run one session for each mode and corner
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            table = os.path.join(out, name + ".tsv")
            log = os.path.join(out, name + ".log")
            if os.path.exists(table):
                os.remove(table)
            env = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_ODB=os.path.abspath(args.odb),
                       CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "", CHECK_OUT=table)
            print(f"clock_report: {mode} at {CORNER_NAMES[corner]}, log in {log}", flush=True)
            session = time.time()
            with open(log, "w") as handle:
                try:
                    status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                                             os.path.join(ROOT, "scripts/clock_report.tcl")],
                                            stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                            timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    fail(f"the {name} session ran past {args.timeout} s")
            with open(log) as handle:
                for line in handle:
                    if line.startswith("clock_report: FAIL") or line.startswith("Error"):
                        print(line.rstrip(), flush=True)
            if status != 0 or not os.path.isfile(table):
                fail(f"the {name} session stopped (exit {status}), see {log}")
            results[(mode, corner)] = read_results(table)
            print(f"clock_report: {name} done in {time.time() - session:.0f} s", flush=True)

    failures = 0
    first_notes = results[(MODES[0], CORNERS[0])][1]
    print(f"clock_report: parasitics {first_notes['parasitics']}", flush=True)
    print(f"clock_report: slew limits from {first_notes['limits']}", flush=True)

    # Insertion delay, judged at the slow corner
    print("clock_report: insertion delay (ns)", flush=True)
    print("clock_report: mode   corner            clock     earliest  latest  sinks", flush=True)
    for (mode, corner), (rows, _) in results.items():
        for clock in CLOCKS:
            earliest, latest, sinks, where = rows["insertion"][clock]
            verdict = ""
            if corner == "slow" and latest > INSERTION_LIMIT_NS:
                verdict = f"  over {INSERTION_LIMIT_NS} ns at {where}"
                failures += 1
            print(f"clock_report: {mode:6s} {CORNER_NAMES[corner]:17s} {clock:9s} {earliest:8.3f} {latest:7.3f} {sinks:6d}{verdict}",
                  flush=True)

    # Skew among the port registers
    print("clock_report: port registers, late arrival of the rising edge (ns)", flush=True)
    print("clock_report: mode   corner            clock     registers  mean    spread  from mean", flush=True)
    for (mode, corner), (rows, _) in results.items():
        for clock in CLOCKS:
            count, mean, spread, deviation = rows["port_skew"][clock]
            print(f"clock_report: {mode:6s} {CORNER_NAMES[corner]:17s} {clock:9s} {count:9d} {mean:7.3f} {spread:7.3f} {deviation:9.3f}",
                  flush=True)

    # Slew at every pin of the trees
    print("clock_report: clock-tree slew (ns)", flush=True)
    print("clock_report: mode   corner            clock     pins   worst slack  at", flush=True)
    for (mode, corner), (rows, _) in results.items():
        for clock in CLOCKS:
            pins, slack, where = rows["slew"][clock]
            print(f"clock_report: {mode:6s} {CORNER_NAMES[corner]:17s} {clock:9s} {pins:6d} {slack:12.4f}  {where}", flush=True)
        over = rows["slew_over"]
        for clock, pin, slew, limit in over[:REPORT_LIMIT]:
            print(f"clock_report: {mode} {CORNER_NAMES[corner]} {clock} slew {slew:.4f} ns over {limit:.4f} ns at {pin}",
                  flush=True)
        if len(over) > REPORT_LIMIT:
            print(f"clock_report: {mode} {CORNER_NAMES[corner]} and {len(over) - REPORT_LIMIT} more pins over their limit",
                  flush=True)
        failures += len(over)

    elapsed = time.time() - start
    if failures:
        fail(f"{failures} insertion delays or clock-pin slews over their limits ({elapsed:.0f} s)")
    print(f"clock_report: PASS, insertion at most {INSERTION_LIMIT_NS} ns at the slow corner and every clock-pin slew "
          f"within its limit in both modes at all three corners ({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(f"stopped on {type(error).__name__}: {error}")
