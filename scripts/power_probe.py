#!/usr/bin/env python3
# ============================================================================
# power_probe.py  Workload power estimate of a placed or later netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PLATFORM_LIB = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"))
CELL_LIBERTY = PLATFORM_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")

# The project's own clock-gate model, the one the RTL testbench runs
GATE_MODELS = Path("tests/sim_cells.sv")

TOP = "jrp_power_probe"
SCOPE = f"{TOP}/bench/dut/netlist"
MIN_ANNOTATED_PCT = 95.0

# Stages before the clock tree have ideal clocks and no clock buffers
STAGES_WITHOUT_TREE = ("floorplan", "scan", "pdn", "global_place", "stitch", "placed")

VERILATOR = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
             "--x-assign", "unique"]


def fail(message):
    print(f"probe FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models from the typical Liberty
# ----------------------------------------------------------------------------

# The kit's own Verilog models clock their flops through sequential UDPs and
# $setuphold delayed signals, which Verilator 5.046 leaves unclocked, so
# every flop stays at its reset value. The netlist runs on models written
# from the Liberty functions instead.

def liberty_expression(text):
    """A Liberty boolean function as a SystemVerilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    output = []
    previous = None
    for token in tokens:
        if token == "'":
            previous = ")"
            depth = 0
            for index in range(len(output) - 1, -1, -1):
                depth += {")": 1, "(": -1}.get(output[index], 0)
                if depth == 0:
                    break
            output[index:] = ["~(", *output[index:], ")"]
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", token):
            raise ValueError(f"unexpected '{token}' in function '{text}'")
        # Two operands side by side are ANDed
        if previous and re.fullmatch(r"[\w)]+", previous) and re.fullmatch(r"[\w(!]+", token):
            output.append("&")
        previous = token
        output.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return "".join(output)


def read_liberty_cells(path, wanted):
    """Pins, functions and flop groups of the wanted cells."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = None
                    if name in wanted:
                        cell = {"pins": {}, "ff": None, "latch": None, "gate": False}
                        cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    group = {"states": [part.strip() for part in name.split(",")]}
                    cell[kind if kind != "statetable" else "gate"] = group
                if stripped.endswith("}"):
                    stack.pop()
                continue
            if stripped.startswith("}"):
                kind = stack.pop() if stack else None
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if kind in ("ff", "latch", "statetable") and len(stack) == 2:
                    group = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if cell is None or attribute is None:
                continue
            key, value = attribute.groups()
            if group is not None and len(stack) == 3:
                group[key] = value
            elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                pin[key] = value
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = True
    return cells


def edge(function):
    """The event of a Liberty clock, clear or preset function."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", function)
    if match is None or (match.group(1) and match.group(3)):
        raise ValueError(f"'{function}' is not a single pin or its complement")
    return f"{'negedge' if match.group(1) or match.group(3) else 'posedge'} {match.group(2)}"


def cell_model(name, cell):
    """One SystemVerilog module for a Liberty cell."""
    pins = {pin: record for pin, record in cell["pins"].items() if record["direction"] in ("input", "output")}
    ports = [f"input  logic {pin}" for pin, record in sorted(pins.items()) if record["direction"] == "input"]
    ports += [f"output logic {pin}" for pin, record in sorted(pins.items()) if record["direction"] == "output"]
    body = []
    if cell["gate"] or cell["latch"]:
        raise ValueError(f"{name} is a latch or clock gate without a model in {GATE_MODELS}")
    if cell["ff"]:
        flop = cell["ff"]
        state, inverse = flop["states"]
        if "clocked_on" not in flop or "next_state" not in flop:
            raise ValueError(f"{name} has a flop group without clock or next state")
        events = [edge(flop["clocked_on"])]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop:
                events.append(edge(flop[key]))
                branches.append((liberty_expression(flop[key]), value))
        body.append(f"  logic {state};")
        body.append("")
        body.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for condition, value in branches:
            body.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        next_state = liberty_expression(flop["next_state"])
        body.append(f"    else {state} <= {next_state};" if branches else f"    {state} <= {next_state};")
        body.append("  end")
        body.append("")
        if any(inverse in (record["function"] or "") for record in pins.values()):
            body.append(f"  wire {inverse} = ~{state};")
    for pin, record in sorted(pins.items()):
        if record["direction"] == "output":
            if not record["function"]:
                raise ValueError(f"{name} output {pin} has no function")
            body.append(f"  assign {pin} = {liberty_expression(record['function'])};")
    text = f"module {name} (\n  " + ",\n  ".join(ports) + "\n);\n" if ports else f"module {name};\n"
    if body:
        text += "\n" + "\n".join(body) + "\n"
    return text + "\nendmodule\n"


def write_models(netlist, out):
    """Models of every kit cell that the netlist uses."""
    text = netlist.read_text()
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M))
    if not used:
        fail(f"{netlist} instantiates no kit cell")
    own = set(re.findall(r"^module\s+(\w+)", GATE_MODELS.read_text(), re.M))
    cells = read_liberty_cells(CELL_LIBERTY, used - own)
    missing = sorted(used - own - set(cells))
    if missing:
        fail(f"cells without a Liberty view: {' '.join(missing)}")
    models = ["// Generated by scripts/power_probe.py from " + CELL_LIBERTY.name, ""]
    for name in sorted(cells):
        try:
            models.append(cell_model(name, cells[name]))
        except ValueError as error:
            fail(str(error))
    path = out / "cell_models.sv"
    path.write_text("\n".join(models))
    return path, len(cells)


# ----------------------------------------------------------------------------
# Workload simulation
# ----------------------------------------------------------------------------

# The testbench is left as it is. A wrapper above it opens the activity file,
# so the whole run, reset included, is the window.
WRAPPER = """module {top};
  jrp_tb bench ();
  initial begin
    $dumpfile("{saif}");
    $dumpvars(0, bench.dut);
  end
endmodule
"""


# Verilator 5.046 stops with an internal error (V3Localize, AstVarRef not
# under function) at a fork in the testbench whenever the netlist is traced
# with its inputs driven straight from the testbench. The netlist therefore
# runs inside a shell that takes the testbench's place of the block and
# passes each input through an XOR with a public zero, which Verilator
# cannot fold away.
def write_shell(netlist, out):
    """The netlist renamed, and a shell of the block's name around it."""
    text = netlist.read_text()
    header = re.search(r"^module\s+jrp\s*\(", text, re.M)
    if header is None:
        fail(f"{netlist} holds no module jrp")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    renamed = out / "netlist.v"
    renamed.write_text(text[:header.start()] + "module jrp_netlist (" + text[header.end():])
    lines = ["module jrp ("]
    lines.append(",\n".join(f"  {direction:<6} logic {width + ' ' if width else ''}{name}"
                            for direction, width, name in ports))
    lines += [");", "", "  logic zero /*verilator public_flat_rw*/ = 1'b0;", ""]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"  wire {width + ' ' if width else ''}{name}_pass = {name} ^ {{$bits({name}){{zero}}}};")
            connections.append(f"    .{name}({name}_pass)")
        else:
            connections.append(f"    .{name}({name})")
    lines += ["", "  jrp_netlist netlist (", ",\n".join(connections), "  );", "", "endmodule", ""]
    shell = out / "shell.sv"
    shell.write_text("\n".join(lines))
    return renamed, shell


def simulate(args, out):
    design = json.loads(Path("design.json").read_text())
    bench = [Path(name) for name in design["bench"]["files"]]
    models, count = write_models(args.netlist, out)
    saif = (out / "activity.saif").resolve()
    wrapper = out / "wrapper.sv"
    wrapper.write_text(WRAPPER.format(top=TOP, saif=saif))
    netlist, shell = write_shell(args.netlist, out)
    sram = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [SRAM_MODELS / f"{m}.v" for m in MACROS]
    sources = [models, GATE_MODELS, *sram, netlist, shell, *bench, wrapper]

    start = time.time()
    command = VERILATOR + ["--top-module", TOP, "-j", str(args.threads), "--Mdir", str(out / "obj"), "-o", "bench"]
    command += [str(source) for source in sources]
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((out / "build.log").read_text()[-3000:])
        fail(f"the netlist bench did not build ({out / 'build.log'})")
    built = time.time()

    saif.unlink(missing_ok=True)
    command = [str(out / "obj" / "bench"), "+test=workload", f"+cases={args.cases}", "+seed=1",
               "+verilator+rand+reset+2", "+verilator+seed+1"]
    with open(out / "simulation.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    log = (out / "simulation.log").read_text()
    if status != 0 or not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^(ERROR|%Error)", log, re.M):
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the workload did not pass on {args.netlist} ({out / 'simulation.log'})")
    figures = re.findall(r"^FIGURE .*$", log, re.M)
    print(f"probe simulation {count} cell models, build {built - start:.0f} s, run {time.time() - built:.0f} s, "
          + ", ".join(line.split(None, 1)[1] for line in figures))
    return saif


# Verilator writes the testbench and its package beside the block, and
# OpenSTA reads only one top instance, so the block's subtree is kept with
# its parents' names.
def keep_block(source, target):
    """Copy of a SAIF with only the block's subtree, and its count of instances."""
    scope = SCOPE.split("/")
    names = []
    frames = []
    kept = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                names.append(stripped.split(None, 1)[1])
                width = min(len(names), len(scope))
                written = names[:width] == scope[:width]
                kept += written and len(names) > len(scope)
                frames.append(("instance", written))
            elif stripped == "(NET":
                frames.append(("net", names[:len(scope)] == scope))
                written = frames[-1][1]
            elif stripped == ")" and frames:
                kind, written = frames.pop()
                if kind == "instance":
                    names.pop()
            else:
                written = not frames or frames[-1] == ("net", True)
            if written:
                writer.write(line)
    return kept


# ----------------------------------------------------------------------------
# Power in OpenROAD
# ----------------------------------------------------------------------------

def analyse(args, activity, out):
    report = out / "power.txt"
    report.unlink(missing_ok=True)
    tree = "no" if args.stage in STAGES_WITHOUT_TREE else "yes"
    environment = dict(os.environ, PROBE_ODB=str(args.odb), PROBE_SPEF=str(args.spef or ""),
                       PROBE_ACTIVITY=str(activity), PROBE_SCOPE=SCOPE, PROBE_REPORT=str(report),
                       PROBE_CLOCK_TREE=tree, BUILD_DIR=os.environ.get("BUILD_DIR", "build/jrp"))
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit",
               "-log", str(out / "power.log"), "scripts/power_probe.tcl"]
    start = time.time()
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "power.out").write_text(result.stdout)
    if result.returncode != 0 or not report.is_file():
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"the power analysis did not finish ({out / 'power.out'})")
    figures = {}
    for line in report.read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    figures["seconds"] = time.time() - start
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--activity", type=Path, help="a SAIF of the workload in place of the simulation")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for path in (args.odb, args.spef):
        if path is not None and not path.is_file():
            fail(f"{path} does not exist")
    start = time.time()

    if args.activity is not None:
        activity = args.activity
    elif args.netlist is None or not args.netlist.is_file():
        fail(f"no netlist to simulate ({args.netlist})")
    else:
        activity = simulate(args, args.out)
    if not activity.is_file() or activity.stat().st_size == 0:
        fail(f"activity file {activity} is missing or empty")
    block = args.out / "block.saif"
    if keep_block(activity, block) == 0:
        fail(f"activity file {activity} holds no instance under {SCOPE}")

    figures = analyse(args, block, args.out)
    tree = "missing before cts" if args.stage in STAGES_WITHOUT_TREE else "built"
    parasitics = f"SPEF {args.spef}" if args.spef else "placement estimate"
    if figures["pins"] == 0:
        fail(f"no pin of {args.odb} was found for annotation")
    share = 100.0 * figures["annotated_pins"] / figures["pins"]

    lines = [
        f"probe stage {args.stage}, clock tree {tree}, parasitics {parasitics}, typical corner",
        f"probe power_mw {figures['total_mw']:.2f}",
        f"probe clock_mw {figures['clock_mw']:.2f} sequential_mw {figures['sequential_mw']:.2f} "
        f"combinational_mw {figures['combinational_mw']:.2f} macro_mw {figures['macro_mw']:.2f}",
        f"probe internal_mw {figures['internal_mw']:.2f} switching_mw {figures['switching_mw']:.2f} "
        f"leakage_mw {figures['leakage_mw']:.3f}",
        f"probe annotated {share:.2f} % of {figures['pins']:.0f} pins",
        f"probe seconds {time.time() - start:.0f} (power analysis {figures['seconds']:.0f})",
        "probe is an estimate: only the sign-off's power check gives the release figure",
    ]
    (args.out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if share < MIN_ANNOTATED_PCT:
        fail(f"{share:.2f} % of pins annotated from {activity}, at least {MIN_ANNOTATED_PCT:.0f} % needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
