#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets on the placed design
# ============================================================================

import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

UTILIZATION = (0.515, 0.545)
ASPECT = (1.65, 1.75)
SCAN_FLOP_AREA = 64.0
HALO = 20.0
CHANNEL = 80.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CORE_CHAINS = 7
BALANCE = 0.02

# Units by column, south to north
COLUMNS = {
    "west": [["u_desc_cache."], ["u_prefetch."]],
    "east": [["u_key_store.g_macro[0]", "u_key_store.g_macro[1]"],
             ["u_key_store.g_macro[2]", "u_key_store.g_macro[3]"],
             ["u_cpl_tracker."]],
}

PIN_EDGES = [
    ("s_desc_", "west"), ("m_axi_", "west"),
    ("dsp_", "east"), ("sts_", "east"),
    ("m_cpl_", "north"),
    ("csr_", "south"), ("scan_", "south"), ("test_mode", "south"),
    ("core_", "south"), ("cfg_", "south"),
]


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, what, detail=""):
        (self.passes if ok else self.failures).append(f"{what}{': ' + detail if detail else ''}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def inst_box(block, inst):
    box = inst.getBBox()
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def gap(a, b):
    """Clearance between two boxes; negative when they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    return max(dx, dy)


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def check_outline(findings, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, core.xMax() - core.xMin())
    height = microns(block, core.yMax() - core.yMin())
    aspect = width / height
    findings.check(ASPECT[0] <= aspect <= ASPECT[1], "outline aspect",
                   f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1, long side east-west")
    return (microns(block, die.xMin()), microns(block, die.yMin()), microns(block, die.xMax()), microns(block, die.yMax())), \
           (microns(block, core.xMin()), microns(block, core.yMin()), microns(block, core.xMax()), microns(block, core.yMax()))


def check_utilization(findings, block, core):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getName().startswith(("sg13g2_dfr", "sg13g2_sdfr")):
            cells += SCAN_FLOP_AREA
        elif not master.getName().startswith(("sg13g2_tie", "sg13g2_fill", "sg13g2_decap")):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = (cells + macros) / core_area
    findings.check(UTILIZATION[0] <= value <= UTILIZATION[1], "floorplan utilization",
                   f"{100 * value:.1f}% ({cells:.0f} um2 of cells with scan flops, {macros:.0f} um2 of macros)")


def check_macros(findings, block, core):
    grid = block.getDataBase().getTech().getManufacturingGrid()
    macros = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    findings.check(len(macros) == 10, "macro count", f"{len(macros)}")
    boxes = {name: inst_box(block, inst) for name, inst in macros.items()}
    for name, inst in macros.items():
        box = boxes[name]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        findings.check(inside, f"macro {name} inside the core")
        x, y = inst.getLocation()
        findings.check(x % grid == 0 and y % grid == 0 and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                       f"macro {name} fixed on the manufacturing grid")

    centre = (core[0] + core[2]) / 2
    paired = set()
    for column, groups in COLUMNS.items():
        previous_top = None
        for prefixes in groups:
            members = sorted((n for n in macros if any(n.startswith(p) for p in prefixes)), key=lambda n: boxes[n][1])
            if len(members) != 2:
                findings.check(False, f"{column} column pair {prefixes}", f"{len(members)} macros")
                continue
            lower, upper = members
            paired.add((lower, upper))
            side = boxes[lower][2] <= centre if column == "west" else boxes[lower][0] >= centre
            findings.check(side and boxes[lower][0] == boxes[upper][0], f"pair {lower} / {upper} in the {column} column")
            findings.check(macros[lower].getOrient() == "MX" and macros[upper].getOrient() == "R0",
                           f"pair {lower} / {upper} orientation",
                           f"lower {macros[lower].getOrient()}, upper {macros[upper].getOrient()}")
            channel = boxes[upper][1] - boxes[lower][3]
            findings.check(channel >= CHANNEL, f"pair {lower} / {upper} pin channel", f"{channel:.2f} um")
            if previous_top is not None:
                findings.check(boxes[lower][1] > previous_top, f"pair {lower} / {upper} north of the pair before it")
            previous_top = boxes[upper][3]
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if (a, b) in paired or (b, a) in paired:
                continue
            findings.check(gap(boxes[a], boxes[b]) >= 2 * HALO - 1e-6, f"macros {a} and {b} two halos apart",
                           f"{gap(boxes[a], boxes[b]):.2f} um")
    return boxes


def check_halos(findings, block, boxes):
    intruders = collections.Counter()
    halos = [(name, (b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO)) for name, b in boxes.items()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst_box(block, inst)
        for name, halo in halos:
            if gap(box, halo) < -1e-6:
                intruders[name] += 1
    for name in sorted(boxes):
        findings.check(intruders[name] == 0, f"halo of {HALO:.0f} um around {name} free of cells",
                       f"{intruders[name]} cells inside" if intruders[name] else "")


def check_pins(findings, block, die):
    wrong = []
    east_dsp_top = 0.0
    east_sts_bottom = float("inf")
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            findings.check(layers == {SUPPLY_LAYER}, f"supply pins of {name} on {SUPPLY_LAYER}", ", ".join(sorted(layers)))
            continue
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        x0, y0, x1, y1 = (microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        edge = ("west" if x0 <= die[0] + 1e-6 else "east" if x1 >= die[2] - 1e-6 else
                "south" if y0 <= die[1] + 1e-6 else "north" if y1 >= die[3] - 1e-6 else "inside")
        expected = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if expected != edge:
            wrong.append(f"{name} on {edge}, expected {expected}")
        layer = box.getTechLayer()
        if layer.getRoutingLevel() > block.getDataBase().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            wrong.append(f"{name} on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
        if name.startswith("dsp_"):
            east_dsp_top = max(east_dsp_top, y1)
        if name.startswith("sts_"):
            east_sts_bottom = min(east_sts_bottom, y0)
        counted += 1
    findings.check(not wrong, f"pin sides and layers of {counted} signal pins", "; ".join(wrong[:5]))
    findings.check(east_sts_bottom > east_dsp_top, "sts_ pins at the north end of the east edge",
                   f"lowest sts_ at {east_sts_bottom:.1f} um, highest dsp_ at {east_dsp_top:.1f} um")


def check_layers(findings, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    level = block.getMaxRoutingLayer()
    findings.check(0 < level <= top, "top signal routing layer of the flow",
                   f"{tech.findRoutingLayer(level).getName() if level > 0 else 'unset'}")
    clock = block.getMaxLayerForClock()
    findings.check(0 < clock <= top, "top clock routing layer of the flow",
                   f"{tech.findRoutingLayer(clock).getName() if clock > 0 else 'unset'}")
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    above.add(net.getName())
    findings.check(not above, "nothing on TopMetal2", ", ".join(sorted(above)))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def through_buffers(net):
    """Input pins that a net reaches, looking through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf_"):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(iterm)
        found.extend(current.getBTerms())
    return found


def clock_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            iterm = inst.findITerm("A")
        elif "lgcp" in master:
            iterm = inst.findITerm("CLK")
        else:
            return None
    return None


def check_chains(findings, block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfr")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_dfr")]
    findings.check(not plain, "every flop is a scan flop", f"{len(plain)} plain flops" if plain else f"{len(flops)} scan flops")
    domain = {name: clock_source(inst.findITerm("CLK")) for name, inst in flops.items()}
    seen = set()
    lengths = {}
    clocks = {}
    problems = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        port = block.findBTerm(f"scan_in[{index}]")
        chain = []
        loads = [it for it in through_buffers(port.getNet()) if not hasattr(it, "getBPins")]
        while True:
            scan_inputs = [it for it in loads if hasattr(it, "getMTerm") and it.getMTerm().getName() == "SCD"]
            if len(scan_inputs) != 1:
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {index} revisits {inst.getName()}")
                break
            seen.add(inst.getName())
            chain.append(inst)
            loads = through_buffers(inst.findITerm("Q").getNet()) if inst.findITerm("Q").getNet() else []
        ends = [it for it in loads if hasattr(it, "getBPins")]
        if not chain or not any(end.getName() == f"scan_out[{index}]" for end in ends):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        domains = {domain[inst.getName()] for inst in chain}
        clocks[index] = domains
        lengths[index] = len(chain)
        for position, inst in enumerate(chain):
            q_net = inst.findITerm("Q").getNet()
            data_loads = [it for it in (q_net.getITerms() if q_net else []) if it.isInputSignal() and it.getMTerm().getName() != "SCD"]
            if (len(data_loads) == 1 and not q_net.getBTerms() and data_loads[0].getMTerm().getName() == "D"
                    and data_loads[0].getInst().getName() in flops
                    and domain[data_loads[0].getInst().getName()] == domain[inst.getName()]):
                follower = data_loads[0].getInst()
                if position + 1 >= len(chain) or chain[position + 1].getName() != follower.getName():
                    problems.append(f"chain {index}: {inst.getName()} feeds only {follower.getName()} but is not followed by it")
        index += 1
    findings.check(index == CORE_CHAINS + 1, "scan chain count", f"{index}")
    findings.check(seen == set(flops), "every scan flop in exactly one chain",
                   f"{len(set(flops) - seen)} flops in no chain" if seen != set(flops) else f"{len(seen)} flops")
    for chain, domains in sorted(clocks.items()):
        expected = {"cfg_clk"} if chain == CORE_CHAINS else {"core_clk"}
        findings.check(domains == expected, f"chain {chain} on one clock", f"{', '.join(sorted(map(str, domains)))}, {lengths[chain]} flops")
    core = [lengths[c] for c in range(min(index, CORE_CHAINS))]
    if core:
        findings.check((max(core) - min(core)) <= BALANCE * max(core), "core_clk chains balanced", f"{min(core)} to {max(core)} flops")
    findings.check(not problems, "chain order keeps each single-load stage before its follower", "; ".join(problems[:3]))


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_settings(findings, path):
    values = dict(re.findall(r"^set\s+(\w+)\s+(\S+)", Path(path).read_text(), re.M))

    def number(name):
        return float(values.get(name, "nan"))

    findings.check(abs(number("utilization") - 0.53) < 1e-6, "flow utilization setting", values.get("utilization", "unset"))
    findings.check(abs(number("aspect") - 1.7) < 1e-6, "flow aspect setting", values.get("aspect", "unset"))
    findings.check(number("scan_flop_area") >= 64.0, "flow scan flop area setting", values.get("scan_flop_area", "unset"))
    findings.check(number("halo") >= HALO, "flow halo setting", values.get("halo", "unset"))
    findings.check(number("channel") >= CHANNEL, "flow channel setting", values.get("channel", "unset"))
    findings.check(number("record_channel") >= CHANNEL, "flow record channel setting", values.get("record_channel", "unset"))
    findings.check(values.get("top_signal") == TOP_SIGNAL_LAYER and values.get("signal_layers", "").endswith(TOP_SIGNAL_LAYER),
                   "flow signal layers", values.get("signal_layers", "unset"))
    findings.check(values.get("supply_pins") == SUPPLY_LAYER, "flow supply pin layer", values.get("supply_pins", "unset"))
    findings.check(number("scan_chains") == CORE_CHAINS + 1 and number("core_chains") == CORE_CHAINS,
                   "flow scan chain settings", f"{values.get('scan_chains')} chains, {values.get('core_chains')} on core_clk")


def run(args):
    import odb

    findings = Findings()
    check_settings(findings, args.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.floorplan)
    block = database.getChip().getBlock()
    _, core = check_outline(findings, block)
    check_utilization(findings, block, core)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.placed)
    block = database.getChip().getBlock()
    die, core = check_outline(findings, block)
    boxes = check_macros(findings, block, core)
    check_halos(findings, block, boxes)
    check_pins(findings, block, die)
    check_layers(findings, block)
    check_chains(findings, block)

    for line in findings.passes:
        print(f"check_floorplan: pass {line}")
    for line in findings.failures:
        print(f"check_floorplan: FAIL {line}")
    print(f"check_floorplan: {len(findings.passes)} passed, {len(findings.failures)} failed")
    return 1 if findings.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/jrp/floorplan.odb")
    parser.add_argument("--placed", default="build/jrp/stitch.odb")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, args.settings):
        if not Path(path).is_file():
            print(f"check_floorplan: FAIL {path} does not exist")
            return 1
    try:
        import odb  # noqa: F401
    except ImportError:
        # The database is read by openroad's own Python
        command = ["openroad", "-python", "-no_splash", "-exit", __file__,
                   "--floorplan", args.floorplan, "--placed", args.placed, "--settings", args.settings]
        return subprocess.run(command, timeout=1800).returncode
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
