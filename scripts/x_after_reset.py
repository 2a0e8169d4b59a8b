#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist",
         "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
OUTPUTS = ["est_valid", "spec_valid", "ring_out_strobe", "ring_out_data", "scan_out"]

# Give every flop and latch of the kit's models a clock-to-output delay of 100 ps.
# With zero delays, a flop behind a deeper branch of the tree samples data that a
# flop on a shorter branch has already updated in the same time step.
Q_DELAY = [("buf (Q, int_fwire_IQ);", "buf #(0.1) (Q, int_fwire_IQ);"),
           ("buf (Q_N, int_fwire_IQN);", "buf #(0.1) (Q_N, int_fwire_IQN);")]


def fail(text):
    print(f"x_after_reset: FAIL, {text}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json when left out")
    parser.add_argument("--source-root", default=ROOT, help="folder that holds design.json and the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    start = time.time()

    # Check tools and kit files
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    cell_model = os.path.join(flow, "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v")
    cell_liberty = os.path.join(flow, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_verilog = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sram_liberty = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    sram_models = [os.path.join(sram_verilog, name + ".v") for name in SRAMS + SRAM_CORES]
    sram_libs = [os.path.join(sram_liberty, name + "_typ_1p20V_25C.lib") for name in SRAMS]
    for path in [cell_model, cell_liberty] + sram_models + sram_libs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    if args.netlist:
        # Simulate the netlist on the kit's cell models, with a delay on every flop output
        design = os.path.abspath(args.netlist)
        if not os.path.isfile(design):
            fail(f"missing {design}")
        with open(cell_model) as handle:
            text = handle.read()
        for old, new in Q_DELAY:
            if old not in text:
                fail(f"{cell_model} no longer holds '{old}', so the flop delay cannot be added")
            text = text.replace(old, new)
        cells = os.path.join(out, "sg13g2_stdcell_q_delay.v")
        with open(cells, "w") as handle:
            handle.write(text)
        label = f"netlist {args.netlist}"
    else:
        # Elaborate the RTL with Yosys, which gives Icarus plain Verilog
        source_root = os.path.abspath(args.source_root)
        with open(os.path.join(source_root, "design.json")) as handle:
            files = [os.path.join(source_root, name) for name in json.load(handle)["files"]]
        for path in files:
            if not os.path.isfile(path):
                fail(f"missing {path}")
        design = os.path.join(out, "rtl_model.v")
        script = (f"read_liberty -lib {cell_liberty} {' '.join(sram_libs)}; "
                  f"read_slang --ignore-assertions --top proustite_cpe {' '.join(files)}; "
                  f"hierarchy -top proustite_cpe; proc; opt_expr -mux_undef; opt_clean; "
                  f"write_verilog -noattr {design}")
        print("x_after_reset: elaborating the RTL with Yosys", flush=True)
        if run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"), args.timeout) != 0:
            fail(f"yosys could not elaborate the RTL, see {out}/yosys.log")
        cells = cell_model
        label = f"RTL of {source_root}"

    # Compile and run the testbench
    print(f"x_after_reset: compiling {label}", flush=True)
    simulation = os.path.join(out, "x_after_reset.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "x_after_reset_tb", "-o", simulation,
               os.path.join(ROOT, "scripts/x_after_reset_tb.sv"), design, cells] + sram_models
    if run(command, os.path.join(out, "iverilog.log"), args.timeout) != 0:
        fail(f"iverilog could not compile the design, see {out}/iverilog.log")

    log = os.path.join(out, "simulation.log")
    print(f"x_after_reset: simulating, log in {log}", flush=True)
    status = run(["vvp", "-n", simulation], log, args.timeout)
    verdict = None
    counts = {}
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if not line.startswith("x_after_reset_tb:"):
                continue
            print(line, flush=True)
            match = re.match(r"x_after_reset_tb: (\S+)\s+(in reset|after reset)\s+(\d+) unknown samples$", line)
            if match:
                counts[(match.group(1), match.group(2))] = int(match.group(3))
            if line.startswith("x_after_reset_tb: PASS"):
                verdict = "PASS"
            elif line.startswith("x_after_reset_tb: FAIL"):
                verdict = "FAIL"

    # Judge from the summary, which must list every output in both phases
    elapsed = time.time() - start
    missing = [f"{name} {phase}" for name in OUTPUTS for phase in ("in reset", "after reset") if (name, phase) not in counts]
    if status != 0 or verdict is None or missing:
        fail(f"the simulation did not finish its summary (exit {status}, missing {', '.join(missing) or 'verdict'})")
    if verdict != "PASS" or any(counts.values()):
        unknown = [f"{name} {phase}" for (name, phase), count in counts.items() if count]
        fail(f"unknown control outputs on the {label}: {', '.join(unknown) or 'see the bench lines above'} ({elapsed:.0f} s)")
    print(f"x_after_reset: PASS, no control output unknown on the {label} ({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
