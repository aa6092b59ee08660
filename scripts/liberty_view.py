#!/usr/bin/env python3
# ============================================================================
# liberty_view.py  Supply pins, slew limits and derates of a view
# ============================================================================

import argparse
import math
import re
import sys

OCV_GROUP = "jrp_ocv"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty from write_timing_model, edited in place")
    parser.add_argument("--facts", required=True, help="supplies, ports and the pins on their nets")
    parser.add_argument("--constraints", required=True, help="the constraints as the timer holds them")
    parser.add_argument("--arcs", required=True, help="each port's arc change under the derates")
    parser.add_argument("--added-arcs", required=True, help="setup and hold arcs that the timing model leaves out")
    parser.add_argument("--report", help="derivation of every pin's limit")
    parser.add_argument("libraries", nargs="+", help="cell and macro Liberty of the corner")
    return parser.parse_args()


def fail(message):
    print(f"liberty_view: {message}", file=sys.stderr)
    sys.exit(1)


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    fail("unbalanced braces")


# ----------------------------------------------------------------------------
# Limits of the kit's pins
# ----------------------------------------------------------------------------

def pin_limits(paths, wanted):
    limits = {}
    cells = {cell for cell, _ in wanted}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        default = re.search(r"default_max_transition\s*:\s*\"?([0-9.eE+-]+)", text)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in cells:
                continue
            body = group_body(text, match.end() - 1)
            for cell, pin in wanted:
                if cell != match.group(1):
                    continue
                base = pin.split("[")[0]
                found = None
                for pattern in (rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{",
                                rf"\b(?:pin|bus)\s*\(\s*\"?{re.escape(base)}(?:\[[0-9:]+\])?\"?\s*\)\s*\{{"):
                    group = re.search(pattern, body)
                    if group:
                        found = re.search(r"max_transition\s*:\s*\"?([0-9.eE+-]+)",
                                          group_body(body, group.end() - 1))
                        break
                if found:
                    limits[(cell, pin)] = (float(found.group(1)), "its Liberty")
                elif default:
                    limits[(cell, pin)] = (float(default.group(1)), "the library default")
    with open(paths[0]) as handle:
        default = re.search(r"default_max_transition\s*:\s*\"?([0-9.eE+-]+)", handle.read())
    if default is None:
        fail(f"{paths[0]} gives no default_max_transition")
    limits[None] = (float(default.group(1)), "the cell library's default_max_transition")
    missing = sorted(set(wanted) - set(limits))
    if missing:
        fail(f"no slew limit found for {', '.join('/'.join(item) for item in missing[:5])}")
    return limits


# ----------------------------------------------------------------------------
# Facts and constraints
# ----------------------------------------------------------------------------

def read_facts(path):
    supplies = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "supply":
                supplies[fields[1]] = fields[2]
            elif fields[0] == "port":
                ports[fields[1]] = {"direction": fields[2], "clock": fields[3] == "1",
                                    "slew": float(fields[4]), "pins": []}
            elif fields[0] == "pin":
                ports[fields[1]]["pins"].append((fields[2], fields[3], fields[4], float(fields[5])))
    return supplies, ports


def read_constraints(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+).*?\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        for port in match.group(2).split():
            clocks[port] = match.group(1)
    limits = {"design": [], "data": [], "clock": {}, "port": {}}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["set_max_transition"]:
            continue
        value = float(next(field for field in fields[1:] if re.fullmatch(r"[0-9.]+", field)))
        objects = re.findall(r"\{([^}]+)\}", line)
        names = objects[0].split() if objects else []
        if "-clock_path" in fields:
            for name in names:
                limits["clock"][name] = value
        elif "-data_path" in fields:
            limits["data"].append(value)
        elif "current_design" in line:
            limits["design"].append(value)
        elif "get_ports" in line:
            for name in names:
                limits["port"][name] = value
        else:
            fail(f"a slew limit of a kind this script does not place: {line.strip()}")
    derates = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["set_timing_derate"] or "-cell_check" in fields:
            continue
        if len(fields) != 3:
            fail(f"a derate that one flat factor per side cannot carry: {line.strip()}")
        side = fields[1].lstrip("-")
        if derates.setdefault(side, float(fields[2])) != float(fields[2]):
            fail(f"two different {side} derates")
    return clocks, limits, derates


# ----------------------------------------------------------------------------
# Limit of every signal pin
# ----------------------------------------------------------------------------

# An input's limit is the largest slew at the port that keeps every pin on its
# net within that pin's limit, after the slew the net adds at this corner. An
# output's limit is its driver's, against which the block was checked. An
# input that reaches no pin (a reserved bit) takes the cell library's default.
def port_limits(ports, kit, default, clocks, sdc):
    results = {}
    for name, port in ports.items():
        bounds = []
        own = sdc["design"] + ([sdc["port"][name]] if name in sdc["port"] else [])
        if not port["clock"]:
            own += sdc["data"]
        clock_limit = sdc["clock"].get(clocks.get(name))
        for value in own:
            bounds.append((value, "the constraints' limit at the port"))
        if clock_limit is not None:
            bounds.append((clock_limit, f"the clock-path limit of {clocks[name]} at the port"))
        if port["direction"] == "input":
            for direction, cell, pin, slew in port["pins"]:
                if direction != "input":
                    continue
                added = max(0.0, slew - port["slew"])
                limit, source = kit[(cell, pin)]
                bounds.append((limit - added, f"{cell}/{pin} at {limit:g} ns from {source}, less {added:.4f} ns of net"))
                if clock_limit is not None:
                    bounds.append((clock_limit - added,
                                   f"{cell}/{pin} at the clock-path limit, less {added:.4f} ns of net"))
        elif port["direction"] == "output":
            for direction, cell, pin, slew in port["pins"]:
                if direction != "output":
                    continue
                limit, source = kit[(cell, pin)]
                bounds.append((limit, f"driver {cell}/{pin} at {limit:g} ns from {source}"))
        if not bounds:
            bounds.append((default[0], f"no pin on its net, {default[1]}"))
        value, reason = min(bounds)
        if value <= 0:
            fail(f"port {name} has no slew margin: {reason}")
        results[name] = (math.floor(value * 1e4) / 1e4, reason)
    return results


# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

def edit_view(text, supplies, limits, derates):
    power = [name for name, kind in supplies.items() if kind == "power"]
    ground = [name for name, kind in supplies.items() if kind == "ground"]
    if len(power) != 1 or len(ground) != 1:
        fail(f"expected one power and one ground net, found {power} and {ground}")
    voltage = re.search(r"\n([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;\n", text)
    if voltage is None:
        fail("the view gives no nominal voltage")
    indent = voltage.group(1)
    added = [f"{indent}voltage_map ({power[0]}, {voltage.group(2)});",
             f"{indent}voltage_map ({ground[0]}, 0.0);"]
    if derates:
        signed = ", ".join(f"{side} {value:g}" for side, value in sorted(derates.items()))
        added += [
            "",
            f"{indent}/* The setup, hold and clock-to-output arcs include the block's sign-off",
            f"{indent}   derates ({signed}), so no further derate applies to this cell. */",
            f"{indent}ocv_table_template ({OCV_GROUP}_depth) {{",
            f"{indent}  variable_1 : path_depth;",
            f"{indent}  index_1 (\"1\");",
            f"{indent}}}",
            f"{indent}ocv_derate ({OCV_GROUP}) {{"]
        for side in ("early", "late"):
            added += [
                f"{indent}  ocv_derate_factors ({OCV_GROUP}_depth) {{",
                f"{indent}    rf_type     : rise_and_fall;",
                f"{indent}    derate_type : {side};",
                f"{indent}    path_type   : clock_and_data;",
                f"{indent}    values (\"1\");",
                f"{indent}  }}"]
        added += [f"{indent}}}"]
    text = text[:voltage.end()] + "\n".join(added) + "\n" + text[voltage.end():]

    if derates:
        cell = re.search(r"\n([ \t]*)cell\s*\(\s*\"?\w+\"?\s*\)\s*\{\n", text)
        if cell is None:
            fail("the view holds no cell")
        text = text[:cell.end()] + f"{cell.group(1)}  ocv_derate_group : {OCV_GROUP};\n" + text[cell.end():]

    for name, kind in supplies.items():
        group = re.search(rf"\n([ \t]*)pin\(\"{re.escape(name)}\"\)\s*\{{[^{{}}]*\}}", text)
        if group is None:
            fail(f"the view has no pin {name}")
        pad = group.group(1)
        replacement = (f"\n{pad}pg_pin(\"{name}\") {{\n{pad}  voltage_name : {name};\n"
                       f"{pad}  pg_type : primary_{kind};\n{pad}}}")
        text = text[:group.start()] + replacement + text[group.end():]

    pieces = []
    last = 0
    seen = set()
    for match in re.finditer(r"\n([ \t]*)pin\(\"([^\"]+)\"\)\s*\{\n(\s*direction\s*:\s*\w+\s*;\n)", text):
        name = match.group(2)
        if name not in limits:
            fail(f"pin {name} of the view is no port of the database")
        seen.add(name)
        pad = match.group(1) + "  "
        pieces.append(text[last:match.end()])
        pieces.append(f"{pad}related_power_pin : \"{power[0]}\";\n{pad}related_ground_pin : \"{ground[0]}\";\n"
                      f"{pad}max_transition : {limits[name][0]:.4f};\n")
        last = match.end()
    pieces.append(text[last:])
    missing = sorted(set(limits) - seen)
    if missing:
        fail(f"ports missing from the view: {missing[:5]}")
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Derated arcs
# ----------------------------------------------------------------------------

ARC_KINDS = {"setup_rising": ("setup", "add", {"rise_constraint": "rise", "fall_constraint": "fall"}),
             "hold_rising": ("hold", "add", {"rise_constraint": "rise", "fall_constraint": "fall"}),
             "rising_edge": ("output", "scale", {"cell_rise": "rise", "cell_fall": "fall"})}


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            _, name, check, edge, value = line.split()
            arcs[(name, check, edge)] = float(value)
    return arcs


def move_values(body, table, change, how):
    group = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{", body)
    if group is None:
        return body, False
    inner = group_body(body, group.end() - 1)
    values = re.search(r'values\s*\(\s*"([^"]+)"\s*\)', inner)
    if values is None:
        fail(f"{table} without values")
    numbers = [float(value) for value in values.group(1).split(",")]
    moved = [value + change if how == "add" else value * change for value in numbers]
    text = ",".join(f"{value:.5f}" for value in moved)
    start = group.end() + values.start(1)
    end = group.end() + values.end(1)
    return body[:start] + text + body[end:], True


# Setup and hold values take the change of their port's figure under the
# derates, and clock-to-output tables its ratio. A pin's arc without a figure,
# or a figure for a pin without that arc, stops the view. The resets' setup
# arcs hold only the rising edge, so their falling figures go unused.
def derate_arcs(text, arcs):
    used = set()
    kinds_found = set()
    pieces = []
    last = 0
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        kinds = re.findall(r"timing_type\s*:\s*(\w+)", body)
        moved = body
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = group_body(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if kind not in ARC_KINDS:
                continue
            if kinds.count(kind) != 1:
                fail(f"pin {name} has {kinds.count(kind)} {kind} arcs")
            check, how, tables = ARC_KINDS[kind]
            kinds_found.add((name, check))
            edited = group
            for table, edge in tables.items():
                key = (name, check, edge)
                edited, found = move_values(edited, table, arcs.get(key, 0.0), how)
                if found and key not in arcs:
                    fail(f"no derated figure for the {edge} {check} arc of {name}")
                if found:
                    used.add(key)
            moved = moved.replace(group, edited, 1)
        pieces.append(text[last:match.end()])
        pieces.append(moved)
        last = match.end() + len(body)
    pieces.append(text[last:])
    unused = sorted(key for key in set(arcs) - used if key[:2] not in kinds_found)
    if unused:
        fail(f"derated figures without an arc in the view: {unused[:5]}")
    return "".join(pieces), used


# ----------------------------------------------------------------------------
# Added arcs
# ----------------------------------------------------------------------------

# Setup and hold values found outside write_timing_model, already derated,
# each with a rising and a falling value for its pin and clock
def read_added_arcs(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6 or fields[0] != "arc" or fields[3] not in ("setup", "hold") \
                    or fields[4] not in ("rise", "fall"):
                fail(f"{path}: line not understood: {line.strip()}")
            _, name, clock, check, edge, value = fields
            groups.setdefault((name, clock, check), {})[edge] = float(value)
    for key, edges in groups.items():
        if set(edges) != {"rise", "fall"}:
            fail(f"{path}: the {key[2]} arc of {key[0]} on {key[1]} has no {({'rise', 'fall'} - set(edges)).pop()} value")
    return groups


def add_arcs(text, groups):
    for (name, clock, check), edges in groups.items():
        match = re.search(rf'\n([ \t]*)pin\("{re.escape(name)}"\)\s*\{{', text)
        if match is None:
            fail(f"the view has no pin {name} for its added arcs")
        body = group_body(text, match.end() - 1)
        kind = f"{check}_rising"
        if re.search(rf'related_pin\s*:\s*"{re.escape(clock)}";\s*timing_type\s*:\s*{kind}\b', body):
            fail(f"pin {name} already has a {kind} arc on {clock}")
        pad = match.group(1) + "  "
        lines = [f"{pad}timing() {{", f"{pad}  related_pin : \"{clock}\";", f"{pad}  timing_type : {kind};"]
        for edge in ("rise", "fall"):
            lines += [f"{pad}  {edge}_constraint(scalar) {{", f"{pad}    values(\"{edges[edge]:.5f}\");", f"{pad}  }}"]
        lines.append(f"{pad}}}")
        closing = text.rfind("\n", 0, match.end() + len(body)) + 1
        text = text[:closing] + "\n".join(lines) + "\n" + text[closing:]
    return text


def main():
    arguments = parse_arguments()
    supplies, ports = read_facts(arguments.facts)
    signals = {name: port for name, port in ports.items() if name not in supplies}
    clocks, sdc, derates = read_constraints(arguments.constraints)
    wanted = {(cell, pin) for port in signals.values() for _, cell, pin, _ in port["pins"]}
    kit = pin_limits(arguments.libraries, wanted)
    limits = port_limits(signals, kit, kit.pop(None), clocks, sdc)

    with open(arguments.view) as handle:
        text = handle.read()
    arcs = read_arcs(arguments.arcs)
    text, used = derate_arcs(text, arcs)
    added = read_added_arcs(arguments.added_arcs)
    text = add_arcs(text, added)
    with open(arguments.view, "w") as handle:
        handle.write(edit_view(text, supplies, limits, derates))

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"{'port':24} {'direction':9} {'limit_ns':>8}  bound by\n")
            for name in sorted(limits):
                value, reason = limits[name]
                handle.write(f"{name:24} {signals[name]['direction']:9} {value:8.4f}  {reason}\n")
    by_direction = {}
    for name, (value, _) in limits.items():
        key = "clock" if signals[name]["clock"] else signals[name]["direction"]
        by_direction.setdefault(key, []).append(value)
    ranges = ", ".join(f"{len(values)} {key} pins {min(values):.4f} to {max(values):.4f} ns"
                       for key, values in sorted(by_direction.items()))
    derate_text = ", ".join(f"{side} {value:g}" for side, value in sorted(derates.items())) or "none"
    moves = []
    for check, unit in (("setup", "ns"), ("hold", "ns"), ("output", "times")):
        values = [arcs[key] for key in used if key[1] == check]
        if values:
            moves.append(f"{check} {min(values):+.4f} to {max(values):+.4f} {unit}" if unit == "ns"
                         else f"clock-to-output {min(values):.4f} to {max(values):.4f} {unit}")
    print(f"{arguments.view}: supplies {', '.join(sorted(supplies))} as pg_pin, slew limits on {ranges}, "
          f"derates {derate_text} in {len(used)} arcs ({', '.join(moves)}), "
          f"{len(added)} arcs added ({', '.join(f'{name} {check} on {clock}' for name, clock, check in added)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
