#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by unit, kind, gate and pin
# ============================================================================

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PORTS = ("core_clk", "cfg_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|tiehi|tielo|antennanp)$")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
COMBINATIONAL = re.compile(r"sg13g2_(buf|inv|nand|nor|and|or|xor|xnor|mux|a21o|a21oi|a22oi|o21ai)\w*$")
HOLD_NAME = re.compile(r"hold\d+$")

# Clock tree buffers by the flow step that placed them
TREE_ROLES = (
    ("arrival pads", re.compile(r"clock_(pad|trim)_\d+$")),
    ("balancing delay buffers", re.compile(r"delaybuf_")),
    ("trunk and branches", re.compile(r"clock_(trunk|branch)")),
    ("SRAM taps", re.compile(r"macro_clock_buffer_")),
    ("tree buffers", re.compile(r"")),
)

# Gate copies carry the region they were made for
COPY_SUFFIX = re.compile(r"_(west|east|middle)_\d+$")

TOLERANCE = 0.01

# A macro_mw entry may differ from its macro's mean missing access power by this share
MACRO_MW_TOLERANCE = 0.05

# Sign-off figures that hold the macro_mw entries
FIGURES_WITH_ENTRIES = ("power_mw", "macro_power_mw")

# Ungated registers below this many D toggles a cycle are counted as rarely written
RARE_WRITES = 0.02

KINDS = (
    "clock tree, ungated",
    "clock tree, gated",
    "clock gate",
    "flop behind a gate",
    "flop on an ungated branch",
    "hold buffer",
    "SRAM",
    "other combinational",
    "tie, filler, antenna",
)

# Sign-off power groups of each kind
GROUP_OF_KIND = {
    "clock tree, ungated": "clock",
    "clock tree, gated": "clock",
    "clock gate": "clock",
    "flop behind a gate": "sequential",
    "flop on an ungated branch": "sequential",
    "SRAM": "macro",
}

# Input buses and the valid that qualifies them
DATA_PORTS = (
    ("m_axi_rdata", "m_axi_rvalid"),
    ("m_axi_rid", "m_axi_rvalid"),
    ("m_axi_rresp", "m_axi_rvalid"),
    ("m_axi_rlast", "m_axi_rvalid"),
    ("sts_data", "sts_valid"),
    ("s_desc_tdata", "s_desc_tvalid"),
    ("csr_wdata", "csr_req"),
    ("dsp_credit", None),
)

# Accesses that the function needs, from the specification's memories and job flow
SRAM_NEEDS = (
    ("u_desc_cache.", "4 reads per job, 4 writes per line fill"),
    ("u_prefetch.", "1 read per table job, 1 write per table entry fetched"),
    ("u_key_store.", "1 read per key request, 1 write per key fill"),
    ("u_cpl_tracker.", "1 write per job at allocation, 1 read per job at retire"),
)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:=]")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    netlist = Netlist()
    tokens = TOKEN.findall(path.read_text())
    position = 0

    def net_at(index):
        name = plain(tokens[index])
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and not tokens[index].startswith("\\"):
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("module", "wire"):
            position = tokens.index(";", position) + 1
            continue
        if token in ("input", "output"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            if words[0] == "[":
                high, low = int(words[1]), int(words[3])
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{plain(words[5])}[{bit}]"] = token
            else:
                netlist.ports[plain(words[0])] = token
            position = end + 1
            continue
        if token == "assign":
            end = tokens.index(";", position)
            target, index = net_at(position + 1)
            source, _ = net_at(index + 1)
            netlist.loads[source].append(("", target))
            position = end + 1
            continue

        # Cell instance: CELL NAME ( .PIN(NET) , .PIN({NET, ...}) ... ) ;
        cell, name = token, plain(tokens[position + 1])
        end = tokens.index(";", position)
        connections = {}
        index = position + 3
        while index < end:
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == "{":
                nets = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    net, index = net_at(index)
                    nets.append(net)
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
                index += 1
            elif tokens[index] != ")":
                net, index = net_at(index)
                connections[pin] = net
        netlist.cells[name] = cell
        netlist.pins[name] = connections
        position = end + 1

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("", port)
    for name, connections in netlist.pins.items():
        macro = netlist.cells[name].startswith("RM_")
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (macro and pin.startswith("A_DOUT")):
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"no activity in {path}")
    return activity


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: not a power table of instances")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4:
            raise Failure(f"{path}:{number}: cannot read '{line[:80]}'")
        rows[fields[0]] = (fields[1], *values)
    return rows


def read_macro_mw(path):
    try:
        settings = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    entries = settings.get("power", {}).get("macro_mw", {})
    for cell, value in entries.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            raise Failure(f"{path}: macro_mw.{cell} is not a power in mW")
    return {cell: float(value) for cell, value in entries.items()}


def read_bench_log(path):
    text = path.read_text()
    cycles = re.search(r"^SIGNOFF clock core_clk (\S+) (\d+)", text, re.M)
    rate = re.search(r"^FIGURE cycles_per_job (\S+)", text, re.M)
    if not cycles or not rate:
        raise Failure(f"{path}: no 'SIGNOFF clock core_clk' or 'FIGURE cycles_per_job' line")
    return int(cycles.group(2)), float(rate.group(1))


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


def register_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def bank_of(gate):
    return re.sub(r"\.u_gate$", "", COPY_SUFFIX.sub("", gate))


def family_of(bank):
    return re.sub(r"\[\d+\]", "[*]", bank)


def port_bus(port):
    return re.sub(r"\[\d+\]$", "", port)


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

class Clocks:
    def __init__(self):
        self.tree = {}
        self.gate = {}
        self.flop = {}
        self.sram = {}
        self.other = []
        self.pins = []
        self.children = collections.defaultdict(list)


def trace_clocks(netlist):
    clocks = Clocks()
    for port in CLOCK_PORTS:
        if netlist.ports.get(port) != "input":
            raise Failure(f"clock port {port} is not an input of the netlist")
        clocks.pins.append(port)
        stack = [(port, port, None, port)]
        while stack:
            net, clock, bank, parent = stack.pop()
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells.get(name, "")
                if not name:
                    clocks.other.append((f"port {pin}", clock))
                    continue
                # An antenna diode on a clock net is no sink of the tree
                if PHYSICAL.match(cell):
                    continue
                clocks.children[parent].append(name)
                record = (clock, bank, parent)
                if TREE_CELL.match(cell) and pin == "A":
                    clocks.tree[name] = record
                    clocks.pins.append(f"{name}.A")
                    output = "X" if "X" in netlist.pins[name] else "Y"
                    stack.append((netlist.pins[name][output], clock, bank, name))
                elif cell == GATE_CELL and pin == "CLK":
                    clocks.gate[name] = record
                    clocks.pins.append(f"{name}.CLK")
                    stack.append((netlist.pins[name]["GCLK"], clock, bank_of(name), name))
                elif cell in FLOP_CELLS and pin == "CLK":
                    clocks.flop[name] = record
                    clocks.pins.append(f"{name}.CLK")
                elif cell.startswith("RM_") and pin == "A_CLK":
                    clocks.sram[name] = record
                    clocks.pins.append(f"{name}.A_CLK")
                else:
                    clocks.other.append((f"{name}/{pin} ({cell})", clock))
    return clocks


# ----------------------------------------------------------------------------
# Unit attribution of unnamed cells
# ----------------------------------------------------------------------------

def attribute_units(netlist, logic, fixed_unit):
    """Unit of each unnamed logic cell: that of the sinks it drives when they
    are of one unit, else that of its sources when they are of one unit."""

    def closure(start_cells, neighbours):
        memo = {}
        for start in start_cells:
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in memo:
                    continue
                following = neighbours(name)
                if not expanded:
                    stack.append((name, True))
                    stack.extend((other, False) for other in following
                                 if other in logic and other not in memo)
                    continue
                units = set()
                for other in following:
                    if other in logic:
                        units |= memo.get(other, set())
                    elif fixed_unit.get(other):
                        units.add(fixed_unit[other])
                memo[name] = frozenset(units)
        return memo

    def forward(name):
        found = []
        for pin, net in netlist.pins[name].items():
            if pin in OUTPUT_PINS:
                found.extend(load for load, _ in netlist.loads.get(net, []) if load)
        return found

    def backward(name):
        found = []
        for pin, net in netlist.pins[name].items():
            if pin not in OUTPUT_PINS:
                source = netlist.driver.get(net, ("", ""))[0]
                if source:
                    found.append(source)
        return found

    unnamed = [name for name in logic if not unit_of(name)]
    sinks = closure(unnamed, forward)
    sources = closure(unnamed, backward)
    units = {}
    for name in unnamed:
        if len(sinks[name]) == 1:
            units[name] = next(iter(sinks[name]))
        elif len(sources[name]) == 1:
            units[name] = next(iter(sources[name]))
        else:
            units[name] = "top/unattributed"
    return units


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def least_squares(rows, values):
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for row in range(size):
            if row != column and normal[column][column]:
                factor = normal[row][column] / normal[column][column]
                normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
                right[row] -= factor * right[column]
    coefficients = [right[i] / normal[i][i] if normal[i][i] else 0.0 for i in range(size)]
    mean = sum(values) / len(values)
    residual = sum((value - sum(c * x for c, x in zip(coefficients, row))) ** 2
                   for row, value in zip(rows, values))
    total = sum((value - mean) ** 2 for value in values)
    return coefficients, 1.0 - residual / total if total else 0.0


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def write_table(directory, name, header, rows):
    with open(directory / f"{name}.tsv", "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(format_value(value) for value in row) + "\n")


def format_value(value):
    if isinstance(value, float):
        return f"{value:.6f}" if abs(value) < 100 else f"{value:.1f}"
    return str(value)


def mw(watts):
    return watts * 1e3


def ratio(part, whole):
    return part / whole if part and whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off's power down by unit, kind, gate and pin")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--activity", type=Path, required=True)
    parser.add_argument("--instances", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--bench-log", type=Path, required=True)
    parser.add_argument("--records", type=Path,
                        help="expected completion records of the workload, one line per job")
    parser.add_argument("--macro-liberty", type=Path, nargs="*", default=[],
                        help="Liberty views of the SRAMs that the sign-off's power used")
    parser.add_argument("--config", type=Path, default=Path("signoff/jrp.toml"),
                        help="sign-off configuration whose [power] macro_mw entries apply")
    parser.add_argument("--check-macro-mw", action="store_true",
                        help="only hold the macro_mw entries to the run's missing SRAM access power")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.check_macro_mw:
            check_macro_mw(arguments)
        else:
            if arguments.netlist is None or arguments.out is None:
                parser.error("the breakdown needs --netlist and --out")
            analyse(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    return 0


def analyse(arguments):
    for path in (arguments.netlist, arguments.activity, arguments.instances, arguments.report,
                 arguments.bench_log, arguments.records, arguments.config, *arguments.macro_liberty):
        if path is not None and not path.is_file():
            raise Failure(f"missing input {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    entries = read_macro_mw(arguments.config)

    figures = json.loads(arguments.report.read_text()).get("figures", {})
    cycles, cycles_per_job = read_bench_log(arguments.bench_log)
    netlist = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity)
    power = read_instances(arguments.instances)

    # The workload holds set-up, fills and a drain besides its measured segment
    if arguments.records:
        jobs = sum(1 for line in arguments.records.read_text().splitlines()
                   if line.strip() and not line.startswith("//"))
        jobs_rule = f"record lines of {arguments.records.name}"
    else:
        jobs, jobs_rule = round(cycles / cycles_per_job), "workload cycles / cycles_per_job, an upper bound"

    # Activity per core cycle
    for port in CLOCK_PORTS:
        if port not in activity:
            raise Failure(f"clock port {port} has no activity")
    cycle_rate = activity["core_clk"][0] / 2.0

    def toggles(pin):
        return activity[pin][0] / cycle_rate if pin in activity else None

    def duty(pin):
        return activity[pin][1] if pin in activity else None

    # Clock network
    clocks = trace_clocks(netlist)
    if clocks.other:
        raise Failure(f"cannot classify the clock load {clocks.other[0][0]} of {clocks.other[0][1]}")
    for pin in clocks.pins:
        if pin not in activity:
            raise Failure(f"clock pin {pin} has no activity")

    # Kind of every instance of the power table
    kind = {}
    for name, (cell, *_) in power.items():
        if name not in netlist.cells:
            raise Failure(f"cannot classify {name} ({cell}): not in the netlist")
        if netlist.cells[name] != cell:
            raise Failure(f"cannot classify {name}: {cell} in the power table, {netlist.cells[name]} in the netlist")
        if name in clocks.tree:
            kind[name] = "clock tree, gated" if clocks.tree[name][1] else "clock tree, ungated"
        elif name in clocks.gate:
            kind[name] = "clock gate"
        elif name in clocks.flop:
            kind[name] = "flop behind a gate" if clocks.flop[name][1] else "flop on an ungated branch"
        elif name in clocks.sram:
            kind[name] = "SRAM"
        elif cell in FLOP_CELLS or cell == GATE_CELL or cell.startswith("RM_"):
            raise Failure(f"cannot classify {name} ({cell}): its clock pin is not reached from {' or '.join(CLOCK_PORTS)}")
        elif PHYSICAL.match(cell):
            kind[name] = "tie, filler, antenna"
        elif HOLD_NAME.match(name) and COMBINATIONAL.match(cell):
            kind[name] = "hold buffer"
        elif COMBINATIONAL.match(cell):
            kind[name] = "other combinational"
        else:
            raise Failure(f"cannot classify {name} ({cell}): unknown cell")
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        raise Failure(f"{len(missing)} netlist instances are not in the power table, {missing[0]} first")

    # Sums against the sign-off
    def total(names, column=4):
        return sum(power[name][column] for name in names)

    checks = [
        ("power_mw", list(power), 4),
        ("internal_power_mw", list(power), 1),
        ("switching_power_mw", list(power), 2),
        ("leakage_power_mw", list(power), 3),
    ]
    for group in ("clock", "sequential", "macro", "combinational"):
        members = [name for name in power if GROUP_OF_KIND.get(kind[name], "combinational") == group]
        checks.append((f"{group}_power_mw", members, 4))
    # The sign-off adds each macro_mw entry to every instance of its macro in
    # power_mw and macro_power_mw, and leaves the power table without it. A run
    # made before the entries were committed matches the table alone.
    added = sum(entries.get(cell, 0.0) for cell, *_ in power.values())
    for figure in FIGURES_WITH_ENTRIES:
        if figure not in figures:
            raise Failure(f"report has no figure {figure}")
    stated_power = figures["power_mw"]
    table_power = mw(total(list(power)))
    included = abs(stated_power - table_power - added) <= abs(stated_power - table_power)
    sums = []
    for figure, names, column in checks:
        if figure not in figures:
            raise Failure(f"report has no figure {figure}")
        measured = mw(total(names, column))
        stated = figures[figure]
        extra = added if included and figure in FIGURES_WITH_ENTRIES else 0.0
        sums.append((figure, stated, measured, extra))
        if abs(measured + extra - stated) > TOLERANCE * abs(stated):
            entry_text = f" and {extra:.3f} mW of macro_mw entries" if extra else ""
            raise Failure(f"{figure}: the instances sum to {measured:.3f} mW{entry_text}, "
                          f"the sign-off states {stated:.3f} mW")

    # Sinks below every clock node, for the tree's share of each sink
    sinks_below = {}

    def sinks_of(node):
        if node in sinks_below:
            return sinks_below[node]
        order, stack = [], [node]
        while stack:
            current = stack.pop()
            order.append(current)
            stack.extend(clocks.children.get(current, []))
        for current in reversed(order):
            if current in clocks.tree:
                found = []
                for child in clocks.children.get(current, []):
                    found.extend(sinks_below[child] if child in clocks.tree else [child])
                sinks_below[current] = found
        return sinks_below[node]

    tree_share = collections.defaultdict(float)
    for name, (clock, bank, _) in clocks.tree.items():
        below = sinks_of(name)
        if bank is None and below:
            for sink in below:
                tree_share[sink] += power[name][4] / len(below)

    # Units
    fixed_unit = {}
    for name in netlist.cells:
        if kind.get(name) in ("flop behind a gate", "flop on an ungated branch", "SRAM", "clock gate") or \
                (kind.get(name) in ("other combinational", "hold buffer") and unit_of(name)):
            fixed_unit[name] = unit_of(name) or "top/unattributed"
    logic = {name for name, value in kind.items() if value in ("other combinational", "hold buffer")}
    unit = dict(fixed_unit)
    unit.update(attribute_units(netlist, logic, fixed_unit))
    for name, (clock, bank, _) in clocks.tree.items():
        if bank:
            unit[name] = unit_of(bank)
        else:
            owners = {unit_of(sink) for sink in sinks_of(name)}
            unit[name] = next(iter(owners)) if len(owners) == 1 and None not in owners else "clock tree, shared"
    for name in power:
        unit.setdefault(name, unit_of(name) or ("no unit (filler, tie, antenna)" if kind[name] == "tie, filler, antenna"
                                                else "top/unattributed"))

    directory = arguments.out

    # Sign-off figures
    workload = [
        ("workload_cycles", cycles, "bench log"),
        ("workload_ns", figures.get("workload_ns"), "report.json"),
        ("cycles_per_job", cycles_per_job, "bench log"),
        ("jobs", jobs, jobs_rule),
    ]
    write_table(directory, "signoff", ("figure", "sign-off", "sum of instances", "macro_mw entries", "source"),
                [(figure, stated, measured, extra, "report.json") for figure, stated, measured, extra in sums] +
                [(figure, value, "", "", source) for figure, value, source in workload])

    # Units and kinds
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit_kind = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, whole) in power.items():
        for table, key in ((by_unit, unit[name]), (by_kind, kind[name])):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += whole
        by_unit_kind[(unit[name], kind[name])] += whole
    all_power = total(power)
    write_table(directory, "units",
                ("unit", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct") + KINDS,
                [(key, value[0], mw(value[1]), mw(value[2]), mw(value[3]), mw(value[4]), 100 * value[4] / all_power,
                  *(mw(by_unit_kind[(key, kind_name)]) for kind_name in KINDS))
                 for key, value in sorted(by_unit.items(), key=lambda item: -item[1][4])])
    kind_rows = []
    cell_counts = collections.defaultdict(collections.Counter)
    for name, value in kind.items():
        cell_counts[value][power[name][0].replace("sg13g2_", "")] += 1
    for key in KINDS:
        value = by_kind.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        cells = ", ".join(f"{count} {cell}" for cell, count in cell_counts[key].most_common(4))
        kind_rows.append((key, value[0], mw(value[1]), mw(value[2]), mw(value[3]), mw(value[4]),
                          100 * value[4] / all_power, cells))
    write_table(directory, "kinds",
                ("kind", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct", "main cells"),
                kind_rows)

    # Ungated tree by what it feeds
    feeds = collections.defaultdict(lambda: [0, 0.0])
    for sink, share in tree_share.items():
        clock = (clocks.flop.get(sink) or clocks.gate.get(sink) or clocks.sram.get(sink))[0]
        label = f"{clock}: " + ("flop" if sink in clocks.flop else "clock gate copy" if sink in clocks.gate else "SRAM")
        feeds[label][0] += 1
        feeds[label][1] += share
    write_table(directory, "ungated_tree", ("sinks of the ungated tree", "count", "tree_mw_by_sink_count"),
                [(key, value[0], mw(value[1])) for key, value in sorted(feeds.items())])

    # Tree buffers by clock and flow step
    roles = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (clock, bank, _) in clocks.tree.items():
        role = next(label for label, pattern in TREE_ROLES if pattern.match(name))
        entry = roles[(clock, "gated" if bank else "ungated", role)]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2][netlist.cells[name].replace("sg13g2_", "")] += 1
    write_table(directory, "tree", ("clock", "branch", "buffers", "count", "total_mw", "cells"),
                [(*key, value[0], mw(value[1]), ", ".join(f"{count} {cell}" for cell, count in value[2].most_common()))
                 for key, value in sorted(roles.items())])

    # Clock gates by bank
    banks = collections.defaultdict(lambda: {"copies": [], "flops": [], "tree": []})
    for name in clocks.gate:
        banks[bank_of(name)]["copies"].append(name)
    for name, (_, bank, _) in clocks.flop.items():
        if bank:
            banks[bank]["flops"].append(name)
    for name, (_, bank, _) in clocks.tree.items():
        if bank:
            banks[bank]["tree"].append(name)
    gate_rows = []
    for bank, members in banks.items():
        copies = members["copies"]
        enable = sum(ratio(toggles(f"{copy}.GCLK"), toggles(f"{copy}.CLK")) for copy in copies) / len(copies)
        gate_duty = duty(f"{copies[0]}.GATE")
        flop_power = total(members["flops"])
        tree_power = total(members["tree"])
        gate_power = total(copies)
        feed_power = sum(tree_share[copy] for copy in copies)
        gate_rows.append((bank, clocks.gate[copies[0]][0], len(copies), len(members["flops"]), enable, gate_duty,
                          mw(flop_power), mw(tree_power), mw(gate_power), mw(feed_power),
                          mw(flop_power + tree_power + gate_power + feed_power)))
    gate_rows.sort(key=lambda row: -row[-1])
    gate_header = ("bank", "clock", "copies", "flops", "enable_duty", "gate_pin_duty", "flops_mw",
                   "gated_tree_mw", "gate_mw", "ungated_tree_share_mw", "total_mw")
    write_table(directory, "gates", gate_header, gate_rows)
    families = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for row in gate_rows:
        entry = families[family_of(row[0])]
        entry[0] += 1
        entry[1] += row[2]
        entry[2] += row[3]
        entry[3] += row[4] * row[3]
        for index, value in enumerate(row[6:], start=4):
            entry[index] += value
    write_table(directory, "gate_families",
                ("bank family", "banks", "copies", "flops", "enable_duty_by_flop", "flops_mw", "gated_tree_mw",
                 "gate_mw", "ungated_tree_share_mw", "total_mw"),
                [(key, value[0], value[1], value[2], value[3] / value[2] if value[2] else 0.0, *value[4:])
                 for key, value in sorted(families.items(), key=lambda item: -item[1][8])])

    # Flops with no gate
    ungated = [name for name in clocks.flop if not clocks.flop[name][1]]
    by_register = collections.defaultdict(list)
    for name in ungated:
        by_register[register_of(name)].append(name)

    def flop_row(key, names):
        data = sum(toggles(f"{name}.D") or 0.0 for name in names) / len(names)
        output = sum(toggles(f"{name}.Q") or 0.0 for name in names) / len(names)
        share = sum(tree_share[name] for name in names)
        return (key, clocks.flop[names[0]][0], len(names), mw(total(names)), mw(share), data, output)

    flop_header = ("register", "clock", "flops", "flops_mw", "ungated_tree_share_mw", "d_toggles_per_cycle",
                   "q_toggles_per_cycle")
    write_table(directory, "ungated_registers", flop_header,
                sorted((flop_row(key, names) for key, names in by_register.items()), key=lambda row: -row[3] - row[4]))
    by_flop_unit = collections.defaultdict(list)
    for name in ungated:
        by_flop_unit[unit[name]].append(name)
    write_table(directory, "ungated_units", ("unit",) + flop_header[1:],
                sorted((flop_row(key, names) for key, names in by_flop_unit.items()), key=lambda row: -row[3] - row[4]))

    # Flop internal power against pin toggles
    fits = {}
    fit_rows = []
    split = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, ""])
    for cell in FLOP_CELLS:
        names = [name for name in clocks.flop if netlist.cells[name] == cell]
        if len(names) < 10:
            continue
        rates = {name: [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("CLK", "D", "SCD")]
                 for name in names}
        values = [power[name][1] for name in names]
        coefficients, r2 = least_squares([rates[name] for name in names], values)
        fits[cell] = coefficients
        parts = [sum(c * rates[name][index] for name in names) for index, c in enumerate(coefficients)]
        fit_rows.append((cell, len(names), *(c * 1e15 for c in coefficients), r2, mw(sum(values)),
                         *(mw(part) for part in parts)))
        for name in names:
            bank = clocks.flop[name][1]
            entry = split[register_of(name)]
            entry[0] += 1
            for index in range(3):
                entry[1 + index] += coefficients[index] * rates[name][index]
            entry[4] += power[name][1]
            entry[5] += rates[name][1] / cycle_rate
            entry[6] = family_of(bank) if bank else "ungated"
    write_table(directory, "flop_fit", ("cell", "flops", "clk_fj_per_toggle", "d_fj_per_toggle", "scd_fj_per_toggle",
                                        "r2", "internal_mw", "clk_part_mw", "d_part_mw", "scd_part_mw"), fit_rows)
    split_rows = sorted(((key, value[6], value[0], mw(value[1]), mw(value[2]), mw(value[3]), mw(value[4]),
                          value[5] / value[0]) for key, value in split.items()), key=lambda row: -row[4])
    write_table(directory, "flop_pins", ("register", "gate", "flops", "clk_part_mw", "d_part_mw", "scd_part_mw",
                                         "internal_mw", "d_toggles_per_cycle"), split_rows)

    # Input ports against their valid
    port_rows = []
    for bus, valid in DATA_PORTS:
        bits = [port for port, direction in netlist.ports.items() if direction == "input" and port_bus(port) == bus]
        if not bits:
            raise Failure(f"input port {bus} is not in the netlist")
        rate = sum(toggles(bit) or 0.0 for bit in bits) / len(bits)
        valid_duty = duty(valid) if valid else None
        captured = {}
        for bit in bits:
            captured.update(first_registers(netlist, bit, kind))
        capture = "; ".join(f"{register} ({'gated' if clocks.flop[example][1] else 'ungated'})"
                            for register, example in sorted(captured.items())) or "none"
        port_rows.append((bus, valid or "none", len(bits), rate,
                          "" if valid_duty is None else valid_duty,
                          "" if valid_duty is None else 0.5 * valid_duty, capture))
    write_table(directory, "ports", ("port", "valid", "bits", "toggles_per_cycle_per_bit", "valid_duty",
                                     "toggles_if_held_while_idle", "first registers"), port_rows)

    # D pins toggling while the clock is stopped, and their sources
    sources = Sources(netlist, activity, kind)
    stopped = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter(), ""])
    for name, (clock, bank, _) in clocks.flop.items():
        data = toggles(f"{name}.D") or 0.0
        clocked = ratio(toggles(f"{name}.CLK"), toggles(clock))
        coefficients = fits.get(netlist.cells[name], (0.0, 0.0, 0.0))
        entry = stopped[register_of(name)]
        entry[0] += 1
        entry[1] += data
        entry[2] += clocked
        entry[3] += coefficients[1] * data * max(0.0, 1.0 - clocked) * cycle_rate
        entry[4][sources.of(netlist.pins[name].get("D"))] += 1
        entry[5] = family_of(bank) if bank else "ungated"
    stopped_rows = []
    for key, value in stopped.items():
        count = value[0]
        named = ", ".join(f"{source} ({bits})" for source, bits in value[4].most_common(3))
        stopped_rows.append((key, value[5], count, value[1] / count, value[2] / count, mw(value[3]), named))
    stopped_rows.sort(key=lambda row: -row[5])
    write_table(directory, "stopped_data", ("register", "gate", "flops", "d_toggles_per_cycle", "clock_enable_duty",
                                            "d_part_while_stopped_mw", "dominant sources (bits)"), stopped_rows)

    # Combinational power by the register or port whose toggles drive it
    by_source = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in logic:
        outputs = [net for pin, net in netlist.pins[name].items() if pin in OUTPUT_PINS]
        entry = by_source[sources.of(outputs[0]) if outputs else "unconnected"]
        entry[0] += 1
        entry[1] += power[name][2]
        entry[2] += power[name][4]
    write_table(directory, "logic_sources", ("dominant source", "cells", "switching_mw", "total_mw"),
                sorted(((key, value[0], mw(value[1]), mw(value[2])) for key, value in by_source.items()),
                       key=lambda row: -row[3]))

    # SRAMs
    energies = read_macro_liberty(arguments.macro_liberty)
    sram_rows = []
    for name in sorted(clocks.sram):
        pins = {pin: duty(f"{name}.{pin}") for pin in ("A_MEN", "A_REN", "A_WEN")}
        for pin, value in pins.items():
            if value is None:
                raise Failure(f"SRAM pin {name}.{pin} has no activity")
        need = next((text for prefix, text in SRAM_NEEDS if name.startswith(prefix)), "not stated")
        row = [name.replace(".u_macro", ""), mw(power[name][4]), pins["A_MEN"], pins["A_REN"], pins["A_WEN"],
               pins["A_MEN"] * cycles / jobs, pins["A_REN"] * cycles / jobs, pins["A_WEN"] * cycles / jobs, need]
        if energies:
            cell = netlist.cells[name]
            if cell not in energies:
                raise Failure(f"no Liberty view of {cell} among --macro-liberty")
            parts = sram_parts(name, energies[cell], activity)
            row.extend(mw(part) for part in parts)
            row.extend((mw(parts[3] - parts[0]), entries.get(cell, 0.0)))
        sram_rows.append(row)
    sram_header = ["macro", "power_mw", "men_duty", "ren_duty", "wen_duty", "accesses_per_job", "reads_per_job",
                   "writes_per_job", "function needs"]
    if energies:
        sram_header += ["clock_as_signed_off_mw", "din_mw", "other_pins_mw", "clock_by_access_mw",
                        "missing_mw", "macro_mw_entry"]
    write_table(directory, "srams", sram_header, sram_rows)

    # Summary
    print(f"power {figures['power_mw']:.2f} mW over {cycles} core cycles, {jobs} jobs ({jobs_rule})")
    if included and added:
        print(f"  the sign-off's power_mw and macro_power_mw include {added:.3f} mW of macro_mw entries "
              f"from {arguments.config}; every table holds the power table without them")
    elif added:
        print(f"  the run was made without the {added:.3f} mW of macro_mw entries of {arguments.config}")
    for figure, stated, measured, extra in sums:
        entry_text = f"  macro_mw {extra:8.3f}" if extra else ""
        print(f"  {figure:<24} sign-off {stated:8.3f}  instances {measured:8.3f}{entry_text}")
    for key in KINDS[:7]:
        print(f"{key:<28} {by_kind[key][0]:6d} instances {mw(by_kind[key][4]):7.2f} mW")
    for label, value in sorted(feeds.items()):
        print(f"ungated tree feeds {label:<30} {value[0]:6d}  {mw(value[1]):6.2f} mW by sink count")
    rare = [name for name in ungated if (toggles(f"{name}.D") or 0.0) < RARE_WRITES]
    print(f"ungated flops with D under {RARE_WRITES} toggles a cycle: {len(rare)}, {mw(total(rare)):.2f} mW "
          f"and {mw(sum(tree_share[name] for name in rare)):.2f} mW of ungated tree")
    for row in sorted(stopped_rows, key=lambda row: -row[5])[:3]:
        print(f"D toggles while stopped: {row[0]} {row[5]:.2f} mW, from {row[6]}")
    for key, value in sorted(by_source.items(), key=lambda item: -item[1][2])[:3]:
        print(f"logic driven by {key}: {value[0]} cells, {mw(value[2]):.2f} mW")
    for row in fit_rows:
        print(f"fit {row[0]}: CLK {row[2]:.1f} fJ, D {row[3]:.1f} fJ, SCD {row[4]:.1f} fJ per toggle, r2 {row[5]:.4f}; "
              f"internal {row[6]:.2f} mW = CLK {row[7]:.2f} + D {row[8]:.2f} + SCD {row[9]:.2f}")
    if energies:
        signed = sum(row[9] for row in sram_rows)
        model = sum(row[9] + row[10] + row[11] for row in sram_rows)
        print(f"SRAM internal {mw(sum(power[name][1] for name in clocks.sram)):.2f} mW, Liberty model {model:.2f} mW: "
              f"clock {signed:.2f} mW as signed off, {sum(row[12] for row in sram_rows):.2f} mW by access; "
              f"A_DIN {sum(row[10] for row in sram_rows):.2f} mW")
        print(f"SRAM access power missing from the power table {sum(row[13] for row in sram_rows):.2f} mW, "
              f"macro_mw entries {sum(row[14] for row in sram_rows):.2f} mW")
    print(f"tables in {directory}")


def read_macro_liberty(paths):
    """Scalar internal energies (pJ) of each pin of the SRAM views, with their conditions."""
    group = re.compile(r'internal_power\s*\(\s*\)\s*\{\s*(?:when\s*:\s*"([^"]*)"\s*;?)?\s*'
                       r'rise_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)\s*;\s*\}\s*'
                       r'fall_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)\s*;')
    header = re.compile(r"\b(pin|bus)\s*\(\s*([A-Z_]+)")
    energies = {}
    for path in paths:
        text = path.read_text()
        cell = re.search(r"\bcell\s*\(\s*(\S+?)\s*\)", text)
        if not cell:
            raise Failure(f"{path}: no cell")
        pins = collections.defaultdict(list)
        starts = [(match.start(), match.group(2)) for match in header.finditer(text)]
        for (start, pin), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            for when, rise, fall in group.findall(text[start:end]):
                pins[pin].append((when.strip(), float(rise) * 1e-12, float(fall) * 1e-12))
        if "A_CLK" not in pins:
            raise Failure(f"{path}: no internal power on A_CLK")
        energies[cell.group(1)] = pins
    return energies


def sram_parts(name, pins, activity):
    """SRAM internal power as the sign-off weighs it, where each condition's
    probability is the product of its pins' duties, and the clock energy
    again with every read and write taken as one access."""
    duties = {pin: activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN")}

    def probability(when):
        value = 1.0
        for term in re.findall(r"!?\s*A_\w+", when):
            pin = term.lstrip("! ")
            if pin not in duties:
                return 0.0
            value *= 1.0 - duties[pin] if term.startswith("!") else duties[pin]
        return value

    edges = activity[f"{name}.A_CLK"][0] / 2.0
    signed = sum(probability(when) * rise for when, rise, _ in pins["A_CLK"]) * edges
    access = 0.0
    for when, rise, _ in pins["A_CLK"]:
        terms = set(re.sub(r"\s", "", when).split("&"))
        if terms == {"A_MEN", "!A_WEN", "A_REN"}:
            access += duties["A_REN"] * rise * edges
        elif terms == {"A_MEN", "A_WEN", "!A_REN"}:
            access += duties["A_WEN"] * rise * edges
    data = other = 0.0
    for key, (rate, _) in activity.items():
        if not key.startswith(name + "."):
            continue
        pin = re.sub(r"\[\d+\]$", "", key[len(name) + 1:])
        if pin == "A_CLK" or pin not in pins:
            continue
        energy = sum(probability(when) * (rise + fall) / 2.0 for when, rise, fall in pins[pin])
        if pin == "A_DIN":
            data += rate * energy
        else:
            other += rate * energy
    return signed, data, other, access


def access_energies(cell, pins):
    """A_CLK energy (J) of one read and one write of the macro."""
    found = {}
    for when, rise, _ in pins["A_CLK"]:
        terms = frozenset(re.sub(r"\s", "", when).split("&"))
        if terms == {"A_MEN", "!A_WEN", "A_REN"}:
            found["read"] = rise
        elif terms == {"A_MEN", "A_WEN", "!A_REN"}:
            found["write"] = rise
    if len(found) < 2:
        raise Failure(f"the Liberty view of {cell} has no A_CLK energy for a plain read and a plain write")
    return found["read"], found["write"]


def check_macro_mw(arguments):
    for path in (arguments.activity, arguments.instances, arguments.report, arguments.bench_log,
                 arguments.config, *arguments.macro_liberty):
        if not path.is_file():
            raise Failure(f"missing input {path}")
    if not arguments.macro_liberty:
        raise Failure("no --macro-liberty given")
    figures = json.loads(arguments.report.read_text()).get("figures", {})
    for figure in ("power_mw", "workload_ns"):
        if figure not in figures:
            raise Failure(f"report has no figure {figure}")
    cycles, _ = read_bench_log(arguments.bench_log)
    activity = read_activity(arguments.activity)
    power = read_instances(arguments.instances)
    energies = read_macro_liberty(arguments.macro_liberty)
    entries = read_macro_mw(arguments.config)
    workload_s = figures["workload_ns"] * 1e-9

    # Missing access power of each instance
    print(f"SRAM access power on {cycles} core cycles, {figures['workload_ns']:.0f} ns of workload")
    print(f"{'instance':<40} {'macro':<32} {'reads':>6} {'writes':>6} {'access':>8} {'counted':>8} {'missing':>8}")
    missing = collections.defaultdict(list)
    for name, (cell, *_) in sorted(power.items()):
        if not cell.startswith("RM_"):
            continue
        if cell not in energies:
            raise Failure(f"no Liberty view of {cell} among --macro-liberty")
        for pin in ("A_CLK", "A_MEN", "A_REN", "A_WEN"):
            if f"{name}.{pin}" not in activity:
                raise Failure(f"SRAM pin {name}.{pin} has no activity")
        enable, read, write = (activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_REN", "A_WEN"))

        # Counts from duties hold only while every enabled cycle is exactly one read or one write
        if abs(enable - read - write) > 0.001:
            raise Failure(f"{name}: A_MEN duty {enable:.4f} is not A_REN {read:.4f} plus A_WEN {write:.4f}")
        read_energy, write_energy = access_energies(cell, energies[cell])
        edges = activity[f"{name}.A_CLK"][0] / 2.0
        reads, writes = read * edges * workload_s, write * edges * workload_s
        access = mw((reads * read_energy + writes * write_energy) / workload_s)
        counted = mw(sram_parts(name, energies[cell], activity)[0])
        missing[cell].append(access - counted)
        print(f"{name.replace('.u_macro', ''):<40} {cell:<32} {reads:6.0f} {writes:6.0f} "
              f"{access:8.3f} {counted:8.3f} {access - counted:8.3f}")
    if not missing:
        raise Failure(f"{arguments.instances} holds no SRAM macro")

    # Each entry against its macro's mean
    failures = []
    print(f"rule: every macro_mw entry of {arguments.config} within {100 * MACRO_MW_TOLERANCE:.0f}% "
          f"of its macro's mean missing power")
    for cell, values in sorted(missing.items()):
        mean = sum(values) / len(values)
        entry = entries.get(cell)
        if entry is None:
            failures.append(f"macro_mw.{cell} is not set, the run's mean is {mean:.3f} mW")
            continue
        off = (entry - mean) / mean
        verdict = "ok" if abs(off) <= MACRO_MW_TOLERANCE else "over the rule"
        print(f"{cell:<32} {len(values)} instances, missing {min(values):.3f} to {max(values):.3f} mW, "
              f"mean {mean:.4f} mW; macro_mw {entry:.3f} mW ({100 * off:+.1f}%) {verdict}")
        if verdict != "ok":
            failures.append(f"macro_mw.{cell} = {entry:.3f} is {100 * abs(off):.1f}% from the run's mean "
                            f"of {mean:.3f} mW, more than {100 * MACRO_MW_TOLERANCE:.0f}%")
    for cell in sorted(set(entries) - set(missing)):
        failures.append(f"macro_mw.{cell} names no macro of the run")

    # Totals
    table = mw(sum(row[4] for row in power.values()))
    count = collections.Counter(row[0] for row in power.values())
    entered = sum(value * count[cell] for cell, value in entries.items())
    absent = sum(sum(values) for values in missing.values())
    applied = figures["power_mw"] - table
    print(f"sign-off power_mw                     {figures['power_mw']:8.3f} mW (power table plus "
          f"{applied:.3f} mW of macro_mw that the run applied)")
    print(f"sign-off power table, no macro_mw     {table:8.3f} mW")
    print(f"power table plus the entries checked  {table + entered:8.3f} mW ({entered:.3f} mW from {arguments.config})")
    print(f"corrected, each instance's own part   {table + absent:8.3f} mW ({absent:.3f} mW of missing access power)")
    if failures:
        for text in failures[:-1]:
            print(f"FAIL {text}")
        raise Failure(failures[-1])
    print("every macro_mw entry is within the rule")


def first_registers(netlist, net, kind):
    """Registers whose D pin the net reaches through buffers and inverters."""
    found, stack, seen = {}, [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if not name:
                continue
            if kind.get(name, "").startswith("flop") and pin == "D":
                found[register_of(name)] = name
            elif TREE_CELL.match(netlist.cells[name]) and kind.get(name) in ("other combinational", "hold buffer"):
                output = "X" if "X" in netlist.pins[name] else "Y"
                stack.append(netlist.pins[name][output])
    return found


class Sources:
    """Walks back from a net, always along the input that toggles most, to
    the register, SRAM or port that drives its cone. A multiplexer is
    followed through its data inputs, since its select only chooses."""

    def __init__(self, netlist, activity, kind):
        self.netlist = netlist
        self.activity = activity
        self.kind = kind
        self.found = {}

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]

    def of(self, net):
        path = []
        result = "deep cone"
        for _ in range(200):
            if net in self.found:
                result = self.found[net]
                break
            if net is None:
                result = "unconnected"
                break
            path.append(net)
            name, pin = self.netlist.driver.get(net, ("", net))
            if not name:
                result = port_bus(pin) if pin in self.netlist.ports else "undriven"
                break
            cell = self.netlist.cells[name]
            if self.kind.get(name, "").startswith("flop"):
                result = register_of(name)
                break
            if cell.startswith("RM_"):
                result = name.replace(".u_macro", "")
                break
            if PHYSICAL.match(cell):
                result = "tie"
                break
            inputs = {input_pin: input_net for input_pin, input_net in self.netlist.pins[name].items()
                      if input_pin not in OUTPUT_PINS}
            if not inputs:
                result = name
                break
            if cell.startswith("sg13g2_mux2") and (self.rate(name, "A0") or self.rate(name, "A1")):
                inputs.pop("S", None)
            net = max(inputs.items(), key=lambda item: (self.rate(name, item[0]), item[0]))[1]
        for visited in path:
            self.found[visited] = result
        return result


if __name__ == "__main__":
    sys.exit(main())
