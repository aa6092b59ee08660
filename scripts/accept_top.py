# ============================================================================
# accept_top.py  Top-level acceptance of the committed jrp views
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
import tomllib

CORNERS = {"slow": "setup", "fast": "hold"}

# The register port and scan chain 7 are on cfg_clk, every other port on core_clk
CFG_PORTS = ["csr_*", "cfg_rst_n", "scan_in[[]7]", "scan_out[[]7]"]

# The resets are bounded from the pin by set_max_delay in the block, which the
# Liberty view turns into a setup value against the clock, so their figures
# are not the same quantity and are not compared
RESETS = ["core_rst_n", "cfg_rst_n"]

# scan_en is held constant in functional mode. The views carry its setup and
# hold, and the port files its figure against the flow constraints' bound,
# which the top applies too.
SCAN_ENABLE = "scan_en"

# Tolerance between the top's port slack and the block's own (Cassowary-JRP
# Specification, Section Timing views). The views count the budget's drive
# once more. An input's values already hold the block's own sg13g2_buf_2, and
# the top adds its driver's delay into the view's pin capacitance, which the
# kit's table gives as the slope below times that capacitance (exact up to
# 46.8 fF, less above). An output's table starts from the block's arrival at
# the budget's load, and the top reads it at that load on top of the block's
# wire, so the view's own table gives the difference. Only the rounding of the
# views and port files is left.
DRIVE_SLOPE = {"slow": 2.50, "fast": 1.00}
ROUNDING = 0.001


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="views")
    parser.add_argument("--lef", help="abstract to accept, default the committed one")
    parser.add_argument("--straps", help="strap settings in place of the integration notes' own")
    parser.add_argument("--out", default="build/accept_top")
    parser.add_argument("--margin", type=float, default=201.6)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Budgets and figures
# ----------------------------------------------------------------------------

def port_budgets():
    entries = []
    for path in ["signoff/jrp.limits.toml", "signoff/jrp.toml"]:
        with open(path, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    with open("signoff/jrp.limits.toml", "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    periods = {clock["name"]: clock["period_ns"] for clock in clocks if "func" in clock.get("modes", ["func"])}
    uncertainty = {clock["name"]: clock["uncertainty_ns"] for clock in clocks if clock["name"] in periods}
    budgets = [entry for entry in entries if "func" in entry.get("modes", ["func"])]
    return budgets, periods, uncertainty


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "corner":
                continue
            corner, name, value = fields
            figures[(corner, name)] = None if value == "none" else float(value)
    return figures


# Linear in the load between the axis points and beyond the ends, as the timer reads a table
def table_value(axis, values, load):
    index = max(1, min(len(axis) - 1, next((i for i, point in enumerate(axis) if point >= load), len(axis) - 1)))
    fraction = (load - axis[index - 1]) / (axis[index] - axis[index - 1])
    return values[index - 1] + (values[index] - values[index - 1]) * fraction


def port_clock(name):
    return "cfg_clk" if any(fnmatch.fnmatchcase(name, pattern) for pattern in CFG_PORTS) else "core_clk"


# ----------------------------------------------------------------------------
# Top constraints
# ----------------------------------------------------------------------------

# Budgets count from the block's reference register arrival, as its own
# constraints do: the late slow arrival for setup and the early fast arrival
# for hold, on inputs and outputs alike
def write_constraints(path, ports, budgets, periods, uncertainty, reference):
    lines = [f"create_clock -name {name} -period {period} [get_ports {name}]" for name, period in periods.items()]
    for name, (hold, setup) in uncertainty.items():
        lines.append(f"set_clock_uncertainty -setup {setup} [get_clocks {name}]")
        lines.append(f"set_clock_uncertainty -hold {hold} [get_clocks {name}]")
    lines.append("set_propagated_clock [all_clocks]")

    # The chip's 5% on-chip variation, as the block's sign-off applies it. The
    # block's arcs already include it, so the block is left out.
    for side, factor in (("early", 0.95), ("late", 1.05)):
        lines.append(f"set_timing_derate -{side} -cell_delay {factor}")
        lines.append(f"set_timing_derate -{side} -net_delay {factor}")
        lines.append(f"set_timing_derate -{side} -cell_delay 1.0 [get_cells u_jrp]")
    constrained = 0
    for name, direction in sorted(ports.items()):
        entry = next((entry for entry in budgets if fnmatch.fnmatchcase(name, entry["name"])), None)
        if entry is None:
            continue
        clock = port_clock(name)
        key = "input" if direction == "input" else "output"
        target = "{" + name + "}"
        if key == "input" and "driver" in entry and name not in periods:
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin X [get_ports {target}]")
        if key == "output" and "load_ff" in entry:
            lines.append(f"set_load {entry['load_ff'] / 1000:.4f} [get_ports {target}]")
        if f"{key}_ns" in entry:
            low, high = entry[f"{key}_ns"]
        elif f"{key}_pct" in entry:
            low, high = (value * periods[clock] / 100 for value in entry[f"{key}_pct"])
        else:
            continue
        if key == "input":
            slow = high + reference[("slow", f"late_{clock}")]
            fast = low + reference[("fast", f"early_{clock}")]
            command = "set_input_delay"
        else:
            slow = high - reference[("slow", f"late_{clock}")]
            fast = low - reference[("fast", f"early_{clock}")]
            command = "set_output_delay"
        lines.append(f"{command} -clock {clock} -max {slow:.4f} [get_ports {target}]")
        lines.append(f"{command} -clock {clock} -min {fast:.4f} [get_ports {target}]")
        constrained += 1

    # Resets as in the block's constraints, a bound from the pin and no hold
    lines.append("set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]")
    lines.append("set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]")

    # scan_en with the bound and input delays that the block's port files give
    # it, the late slow and early fast reference arrival added as for a
    # budget. The clocks are asynchronous, so it keeps no hold check against
    # the clock that does not launch it, as in the block.
    bound = reference.get(("slow", f"{SCAN_ENABLE}_max_delay"))
    if bound is not None:
        launching = set()
        for (corner, name), value in sorted(reference.items()):
            match = re.fullmatch(rf"{SCAN_ENABLE}_input_(max|min)_(\w+)", name)
            if not match or corner != ("slow" if match.group(1) == "max" else "fast"):
                continue
            side, clock = match.groups()
            arrival = value + reference[(corner, f"{'late' if side == 'max' else 'early'}_{clock}")]
            lines.append(f"set_input_delay -clock {clock} -{side} {arrival:.4f} -add_delay [get_ports {{{SCAN_ENABLE}}}]")
            launching.add(clock)
        lines.append(f"set_max_delay {bound:.4f} -from [get_ports {{{SCAN_ENABLE}}}]")
        for clock in sorted(set(periods) - launching):
            lines.append(f"set_false_path -hold -from [get_ports {{{SCAN_ENABLE}}}] -to [get_clocks {clock}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return constrained


# ----------------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    start = time.time()

    lef = arguments.lef or os.path.join(arguments.views, "jrp.lef")
    references = [os.path.join(arguments.views, f"jrp_{corner}_ports.txt") for corner in CORNERS]
    for path in [lef] + references + [os.path.join(arguments.views, f"jrp_{corner}.lib") for corner in CORNERS]:
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1
    reference = {}
    for path in references:
        reference.update(read_figures(path))
    for corner in CORNERS:
        for clock in ("early_core_clk", "late_core_clk", "early_cfg_clk", "late_cfg_clk"):
            if (corner, clock) not in reference:
                print(f"FAIL the block's figures give no reference arrival of {clock} at {corner}")
                return 1

    ports = {}
    with open(lef) as handle:
        name = None
        for line in handle:
            fields = line.split()
            if fields[:1] == ["PIN"]:
                name = fields[1]
            elif fields[:1] == ["DIRECTION"] and name:
                ports[name] = fields[1].lower()
            elif fields[:1] == ["USE"] and fields[1] in ("POWER", "GROUND") and name:
                ports.pop(name, None)
    budgets, periods, uncertainty = port_budgets()
    capacitance = {}
    clock_to_output = {}
    scan_arcs = {}
    for corner in CORNERS:
        with open(os.path.join(arguments.views, f"jrp_{corner}.lib")) as handle:
            text = handle.read()
        for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(input|output)\s*;[^{}]*?\bcapacitance\s*:\s*([0-9.]+)',
                                 text):
            capacitance[(corner, match.group(1))] = float(match.group(3))
        scan_arcs[corner] = re.search(rf'pin\("{SCAN_ENABLE}"\)\s*\{{[^{{}}]*timing\(\)\s*\{{\s*related_pin', text) is not None
        for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output\s*;', text):
            body = text[match.end():text.find("\n    pin(", match.end())]
            for table in re.finditer(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', body):
                axis = [float(value) for value in table.group(1).split(",")]
                values = [float(value) for value in table.group(2).split(",")]
                clock_to_output.setdefault((corner, match.group(1)), []).append((axis, values))
        print(f"tolerance {corner}: {DRIVE_SLOPE[corner]:.2f} ns/pF times an input's pin capacitance, or an "
              f"output's table from its pin capacitance to that plus its load, plus {ROUNDING:.3f} ns")
    bounded = [corner for corner in CORNERS if (corner, f"{SCAN_ENABLE}_max_delay") in reference]
    if any(scan_arcs.values()) or bounded:
        if sorted(bounded) != sorted(CORNERS) or not all(scan_arcs.values()):
            failures.append(f"{SCAN_ENABLE} has arcs in the views at {[c for c, arc in scan_arcs.items() if arc]} "
                            f"and a bound in the port files at {bounded}, so it cannot be compared at every corner")
    else:
        print(f"NOTE {SCAN_ENABLE} has no arc in the views and no bound in the port files, so the top does not time it")
    constraints = os.path.join(arguments.out, "top.sdc")
    constrained = write_constraints(constraints, ports, budgets, periods, uncertainty, reference)
    print(f"{len(ports)} signal pins in {lef}, {constrained} with a port budget")

    environment = dict(os.environ, ACCEPT_LEF=lef, ACCEPT_OUT=arguments.out, ACCEPT_VIEWS=arguments.views,
                       ACCEPT_MARGIN=str(arguments.margin), ACCEPT_SDC=constraints)
    if arguments.straps:
        environment["ACCEPT_STRAPS"] = os.path.abspath(arguments.straps)
    for stale in ("build.txt", "ports.txt"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))
    log = os.path.join(arguments.out, "openroad.log")
    command = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), "scripts/accept_top.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timed out"
    with open(log) as handle:
        for line in handle:
            if line.startswith(("FAIL ", "PASS ")) or "signal pins" in line or "supply crossings" in line \
                    or "TopMetal2 straps" in line or "routing violations" in line:
                print(line.rstrip())
                if line.startswith("FAIL "):
                    failures.append(line[5:].strip())
    if status != 0:
        failures.append(f"openroad ended with {status}, log in {log}")

    # Port figures against the block's own
    top_file = os.path.join(arguments.out, "ports.txt")
    if os.path.isfile(top_file):
        top = read_figures(top_file)
        worst = {}
        least = {}
        compared = 0
        for corner, check in CORNERS.items():
            for name in sorted(ports):
                block_value = reference.get((corner, name))
                top_value = top.get((corner, name))
                if (corner, name) not in reference or (corner, name) not in top:
                    failures.append(f"{check} at {corner}: {name} has no figure")
                    continue
                if (block_value is None) != (top_value is None):
                    failures.append(f"{check} at {corner}: {name} timed in only one of block and top "
                                    f"(block {block_value}, top {top_value})")
                    continue
                if block_value is None or name in RESETS:
                    continue
                compared += 1
                difference = top_value - block_value
                group = name.split("[")[0]
                for prefix in ("s_desc_", "m_axi_", "dsp_", "sts_", "m_cpl_", "csr_", "scan_"):
                    if name.startswith(prefix) and name != SCAN_ENABLE:
                        group = prefix
                key = (corner, group)
                old = worst.get(key, (None, None, 0.0, 0))
                worst[key] = (top_value if old[0] is None else min(old[0], top_value),
                              block_value if old[1] is None else min(old[1], block_value),
                              max(old[2], abs(difference)), old[3] + 1)
                if top_value < 0:
                    failures.append(f"{check} at {corner}: {name} misses its budget at the top by {-top_value:.4f} ns")
                wire = capacitance.get((corner, name))
                if wire is None:
                    failures.append(f"{check} at {corner}: jrp_{corner}.lib gives {name} no capacitance")
                    continue
                if ports[name] == "input":
                    limit = DRIVE_SLOPE[corner] * wire + ROUNDING
                else:
                    entry = next((entry for entry in budgets if fnmatch.fnmatchcase(name, entry["name"])), {})
                    load = entry.get("load_ff", 0.0) / 1000
                    tables = clock_to_output.get((corner, name), [])
                    if not tables:
                        failures.append(f"{check} at {corner}: jrp_{corner}.lib gives {name} no clock-to-output table")
                        continue
                    limit = max(table_value(axis, values, wire + load) - table_value(axis, values, wire)
                                for axis, values in tables) + ROUNDING
                if corner not in least or limit - abs(difference) < least[corner][0]:
                    least[corner] = (limit - abs(difference), name, check)
                if abs(difference) > limit:
                    failures.append(f"{check} at {corner}: {name} slack {top_value:.4f} ns at the top, "
                                    f"{block_value:.4f} ns in the block, {difference:+.4f} ns apart "
                                    f"(tolerance {limit:.3f})")
        print(f"{'corner':6} {'check':5} {'ports':8} {'count':>5} {'top worst':>10} {'block worst':>12} {'max diff':>9}")
        for (corner, group), (top_worst, block_worst, difference, count) in sorted(worst.items()):
            print(f"{corner:6} {CORNERS[corner]:5} {group:8} {count:5d} {top_worst:10.4f} {block_worst:12.4f} "
                  f"{difference:9.4f}")
        print(f"{compared} port figures compared, resets left out")
        for corner, (margin, name, check) in sorted(least.items()):
            print(f"least margin at {corner}: {margin:+.4f} ns, {check} of {name}")
    elif status == 0:
        failures.append(f"no port figures in {top_file}")

    print(f"accept-top: {time.time() - start:.0f} s")
    with open(os.path.join(arguments.out, "failures.txt"), "w") as handle:
        handle.write("".join(f"FAIL {failure}\n" for failure in failures))
    if failures:
        shown = [failure for failure in failures if failure.startswith(("setup", "hold"))][:20]
        for failure in shown:
            print(f"FAIL {failure}")
        print(f"FAIL {len(failures)} acceptance failures")
        return 1
    print("PASS the top level accepts the jrp abstract and its timing views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
