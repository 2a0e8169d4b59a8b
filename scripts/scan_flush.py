#!/usr/bin/env python3
# Scan flush through every chain

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist",
         "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
FLUSH = "0011"
MARKER = "1110100"
HEAD = 8
TAIL = 64


def fail(text):
    print(f"scan_flush: FAIL, {text}", flush=True)
    sys.exit(1)


def run(command, log, timeout, env=None):
    print(f"scan_flush: running {command[0]}, log in {log}", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s")
    return result.returncode


def read_chains(path):
    chains = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            chains.append(fields)
    if len(chains) != 8:
        fail(f"{path} lists {len(chains)} chains, 8 expected")
    return chains


# Find the delay at which scan_out repeats scan_in, with the chain's polarity
def measure(sent, seen, polarity, longest):
    for delay in range(0, longest + 1):
        window = range(delay, len(seen))
        if len(window) < TAIL:
            break
        if all(seen[cycle] == (sent[cycle - delay] ^ polarity) for cycle in window):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.time()

    # Check tools and kit
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    liberty = os.path.join(flow, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram_dir, name + ".v") for name in SRAMS + SRAM_CORES]
    for path in [liberty, args.odb] + models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Trace the chains and write the netlist
    env = dict(os.environ, CHECK_ODB=os.path.abspath(args.odb), CHECK_OUT=out)
    trace_log = os.path.join(out, "trace.log")
    trace_status = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                        os.path.join(ROOT, "scripts/scan_chains.tcl")], trace_log, 900, env)
    with open(trace_log) as handle:
        for line in handle:
            if line.startswith("scan_chains:"):
                print(line.rstrip(), flush=True)
    netlist = os.path.join(out, "netlist.v")
    chains_file = os.path.join(out, "chains.tsv")
    if not os.path.isfile(netlist) or not os.path.isfile(chains_file):
        fail("the trace wrote no netlist or chain list")
    chains = read_chains(chains_file)

    # Import the cells from Liberty
    cells = os.path.join(out, "cells.v")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                 os.path.join(out, "cells.log"), 300, dict(os.environ, TMPDIR="/tmp"))
    if status != 0:
        fail("yosys could not import the cells")

    # Build the shift simulation
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-DFUNCTIONAL", "--top-module", "scan_flush_tb", "-Mdir", objects, "-o", "scan_flush_tb",
               os.path.join(ROOT, "scripts/scan_flush_tb.sv"), os.path.join(ROOT, "scripts/clock_gate_model.v"),
               cells, netlist] + models
    built = time.time()
    if run(command, os.path.join(out, "build.log"), args.timeout) != 0:
        fail(f"verilator could not build the netlist, see {out}/build.log")
    print(f"scan_flush: built in {time.time() - built:.0f} s", flush=True)

    # Send 0011 repeated with a marker into every chain at once
    longest = max(int(chain["length"]) for chain in chains)
    cycles = longest + HEAD + len(MARKER) + TAIL
    pattern = (FLUSH * (HEAD // len(FLUSH))) + MARKER
    while len(pattern) < cycles:
        pattern += FLUSH
    sent = [int(bit) for bit in pattern[:cycles]]
    stimulus = os.path.join(out, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for bit in sent:
            handle.write(("1" if bit else "0") * 8 + "\n")

    # Shift
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    shifted = time.time()
    status = run([os.path.join(objects, "scan_flush_tb"), f"+cycles={cycles}", f"+stimulus={stimulus}",
                  f"+response={response}", "+verilator+rand+reset+2", "+verilator+seed+7"],
                 os.path.join(out, "shift.log"), args.timeout)
    if status != 0 or not os.path.isfile(response):
        fail(f"the shift simulation stopped, see {out}/shift.log")
    print(f"scan_flush: shifted {cycles} cycles in {time.time() - shifted:.0f} s", flush=True)
    with open(response) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles or any(len(word) != 8 or set(word) - set("01") for word in words):
        fail(f"{response} has {len(words)} lines of 8 bits, {cycles} expected")

    # Compare each chain
    failures = 0
    print("scan_flush: chain  clock     traced  measured  result", flush=True)
    for chain in chains:
        index = int(chain["chain"])
        seen = [int(word[7 - index]) for word in words]
        traced = int(chain["length"])
        polarity = int(chain["polarity"])
        delay = measure(sent, seen, polarity, longest + HEAD)
        result = "ok"
        if chain["status"] != "ok":
            result = f"trace: {chain['status']}"
        elif delay is None:
            result = "flush pattern not seen at scan_out"
        elif delay != traced:
            result = f"length {delay} differs from the trace"
        if result != "ok":
            failures += 1
        measured = "-" if delay is None else str(delay)
        print(f"scan_flush: {index:5d}  {chain['clock']:8s}  {traced:6d}  {measured:>8s}  {result}", flush=True)

    elapsed = time.time() - start
    if trace_status != 0 and failures == 0:
        fail("the trace found faults outside the chains, listed above")
    if failures:
        fail(f"{failures} of 8 chains broken ({elapsed:.0f} s)")
    total = sum(int(chain["length"]) for chain in chains)
    print(f"scan_flush: PASS, 8 chains with {total} flops flushed ({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
