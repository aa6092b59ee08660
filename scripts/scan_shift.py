#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
CFG_CHAIN = 7
TESTBENCH = Path("tests/scan_shift_tb.sv")


def kit_models():
    root = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells = root / "sg13g2_stdcell" / "verilog"
    srams = root / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
              srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              srams / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
              srams / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
    for model in models:
        if not model.is_file():
            raise SystemExit(f"FAIL kit model {model} not found\n0 passed, 1 failed")
    return models


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def count_scan_flops(path):
    return len(re.findall(r"^\s*sg13g2_sdfr\w+\s", Path(path).read_text(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report written by the stitch stage")
    parser.add_argument("--out", required=True, help="folder for the simulation and its log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    passed = 0
    failed = 0

    # Chain table against the netlist
    chains = read_chains(args.chains)
    for index in range(CHAINS):
        clock = "cfg_clk" if index == CFG_CHAIN else "core_clk"
        if index not in chains or chains[index][0] != clock:
            print(f"FAIL chain {index} missing from {args.chains} or not on {clock}")
            print(f"0 passed, {CHAINS} failed")
            return 1
    flops = count_scan_flops(args.netlist)
    stitched = sum(length for _, length in chains.values())
    if flops == stitched:
        passed += 1
        print(f"PASS netlist holds {flops} scan flops, all in the {CHAINS} chains")
    else:
        failed += 1
        print(f"FAIL netlist holds {flops} scan flops, the chains {stitched}")

    # Compile and shift
    executable = out / "scan_shift.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(executable), "-s", "scan_shift_tb",
               str(TESTBENCH), args.netlist] + [str(model) for model in kit_models()]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL compile, see {compile_log}")
        print(f"{passed} passed, {failed + CHAINS} failed")
        return 1

    plusargs = [f"+length{index}={chains[index][1]}" for index in range(CHAINS)]
    run_log = out / "shift.log"
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", str(executable)] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None

    # Results, one line per chain
    lines = run_log.read_text(errors="replace").splitlines()
    seen = 0
    for line in lines:
        if re.match(r"(PASS|FAIL) chain \d", line):
            print(line)
            seen += 1
            if line.startswith("PASS"):
                passed += 1
            else:
                failed += 1
    if returncode != 0 or seen != CHAINS:
        reason = "timed out" if returncode is None else f"ended with status {returncode}"
        print(f"FAIL simulation {reason} after reporting {seen} of {CHAINS} chains, see {run_log}")
        failed += max(CHAINS - seen, 1)

    print(f"run time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
