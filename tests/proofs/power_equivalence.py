#!/usr/bin/env python3
# ============================================================================
# power_equivalence.py  Units against release 1.2 at their ports
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mutant_proofs as mp  # noqa: E402

ROOT = mp.ROOT
PROOFS = mp.PROOFS
REFERENCE = PROOFS / "release_1_2"
WORK = ROOT / "build" / "proofs" / "power"

# tests/proofs/release_1_2/ is rtl/ of this commit, written by --refresh
RELEASE_1_2 = "c516cba"

PARALLEL = 4

SUPPORT = [
    "jrp_pkg.sv",
    "jrp_sync.sv",
    "jrp_reset_sync.sv",
    "jrp_clock_gate.sv",
    "jrp_sram_256x64.sv",
    "jrp_sram_64x64.sv",
]

TOP = "jrp"
TIE_LOW = ["scan_en", "test_mode"]
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# ----------------------------------------------------------------------------
# Qualified ports
# ----------------------------------------------------------------------------

# The read beat registers and the ingress beat register load only on a
# transfer, so between transfers they hold values that release 1.2 did not.
# Such an output is compared only while its valid is high, and every unit
# that reads it must be proved to ignore it while the valid is low.
QUALIFIED = {
    "jrp_axi_read": {"r_valid": ["r_id", "r_data", "r_error", "r_last"]},
    "jrp_ingress":  {"lookup_valid": ["lookup_line"]},
}

READERS = {
    "jrp_axi_read": ["jrp_desc_cache", "jrp_key_store", "jrp_prefetch"],
    "jrp_ingress":  ["jrp_desc_cache"],
}

# ----------------------------------------------------------------------------
# Assumed inputs
# ----------------------------------------------------------------------------

# The read manager's address gate opens on table_req_valid, ahead of
# table_ar_valid, so its proof takes table_ar_valid only together with
# table_req_valid. The prefetch buffer, which drives table_ar_valid, must be
# proved never to raise it without table_req_valid, and both units must
# share the two nets at the top level.
ASSUMED = {
    "jrp_axi_read": [("table_ar_valid", "table_req_valid", "jrp_prefetch")],
}

# A macro ignores its address and selects while it is not enabled, and its
# write data and mask while it does not write
MACRO_PINS = {
    "A_WEN":  ["A_MEN"],
    "A_REN":  ["A_MEN"],
    "A_ADDR": ["A_MEN"],
    "A_BM":   ["A_MEN", "A_WEN"],
    "A_DIN":  ["A_MEN", "A_WEN"],
}

# ----------------------------------------------------------------------------
# Function changed on purpose
# ----------------------------------------------------------------------------

# A unit whose function was changed on purpose after release 1.2 is proved
# with each change switched off by one-line edits, so that the rest of the
# unit is still proved equal to release 1.2. The controls prove that the
# unit differs with any one change left on and the others switched off.
SWITCHED_OFF = {
    "jrp_interp": [
        {
            "change": "JUMP pairs",
            "edits": [(r"^( *assign second_go *= )first_go && first_continue",
                       r"\1first_go && !first.jump && first_continue")],
        },
        {
            "change": "line read ahead",
            "edits": [(r"^( *assign fill_free *= )line_ready;$", r"\g<1>1'b1;")],
        },
        {
            "change": "key request reload",
            "edits": [(r"^( *assign key_busy *= )key_req_valid && !key_req_ready;$", r"\g<1>key_req_valid;")],
        },
        {
            "change": "command reload",
            "edits": [(r"^( *assign cmd_busy *= )cmd_valid && !cmd_ready;$", r"\g<1>cmd_valid;")],
        },
    ],
    "jrp_desc_cache": [
        {
            "change": "line read ahead",
            "edits": [(r"^( *assign line_hold *= ).*;$", r"\g<1>1'b0;"),
                      (r"^( *assign ahead_open *= ).*;$", r"\g<1>1'b0;")],
        },
    ],
}


def switch_off(text, changes, where):
    for change in changes:
        for find, replace in change["edits"]:
            edit = {"find": find, "replace": replace}
            text = apply_edit(text, edit, f"{where}, {change['change']}")
    return text


def change_names(edits):
    return " and ".join(edit["change"] for edit in edits)


# ----------------------------------------------------------------------------
# Controls
# ----------------------------------------------------------------------------

# Each control edits one line of a unit in rtl/ and must be told apart. The
# lines are chosen to stay through the power changes.
CONTROLS = {
    # A status word right behind another is dropped, so the second one
    # completes the first one's entry again
    "back_to_back_status": {
        "unit": "jrp_cpl_tracker",
        "find": r"^( *)status_word <= sts_data;$",
        "replace": r"\1if (!status_valid) status_word <= sts_data;",
    },
    # A status word completes its entry only in a cycle with an allocation
    # or a retire, as behind an entry gate whose enable misses status_valid
    "lost_done": {
        "unit": "jrp_cpl_tracker",
        "find": r"^( *)end else if \(status_match\[e\]\) begin$",
        "replace": r"\1end else if (status_match[e] && (alloc_valid || retire_fire)) begin",
    },
    # The second beat of a burst repeats the first beat's data
    "back_to_back_beat": {
        "unit": "jrp_axi_read",
        "find": r"^( *)r_data( *)<= m_axi_rdata;$",
        "replace": r"\1if (!r_valid) r_data\2<= m_axi_rdata;",
    },
    # The two-clock register block loses the clamp of a ring size write
    "unclamped_ring_log2": {
        "unit": "jrp_csr",
        "find": r"^( *)ring_log2 <= \(held_wdata\[4:0\] > RING_LOG2_MAX\) \? RING_LOG2_MAX : held_wdata\[4:0\];$",
        "replace": r"\1ring_log2 <= held_wdata[4:0];",
    },
    # A probe that takes lookup_line without lookup_valid must fail the
    # reader proof of the ingress
    "probe_without_valid": {
        "unit": "jrp_desc_cache",
        "reader_of": "jrp_ingress",
        "find": r"^( *assign probe_line = )lookup_valid \? lookup_line : stage_line;$",
        "replace": r"\1lookup_line;",
    },
    # A table request raised without table_req_valid must fail the proof
    # of the read manager's assumption
    "table_request_without_valid": {
        "unit": "jrp_prefetch",
        "guarantee_for": "jrp_axi_read",
        "find": r"^( *assign table_ar_valid += )table_req_valid && reserve_space;$",
        "replace": r"\1reserve_space;",
    },
    # A key fill that writes without r_valid must fail the reader proof
    "key_fill_without_valid": {
        "unit": "jrp_key_store",
        "reader_of": "jrp_axi_read",
        "find": r"^( *assign fill_write += \(read_state_q == READ_FILL\)) && r_valid( && \(r_id == AXI_ID_KEY\);)$",
        "replace": r"\1\2",
    },
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------


def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT)] + list(arguments),
                          check=True, capture_output=True, text=True).stdout


def refresh():
    if REFERENCE.exists():
        shutil.rmtree(REFERENCE)
    REFERENCE.mkdir(parents=True)
    names = git("ls-tree", "--name-only", f"{RELEASE_1_2}:rtl").split()
    for name in names:
        (REFERENCE / name).write_text(git("show", f"{RELEASE_1_2}:rtl/{name}"))
    print(f"{REFERENCE.relative_to(ROOT)}: {len(names)} files from {RELEASE_1_2}")


def reference_faults():
    """Files of the reference folder that are not release 1.2's."""
    try:
        names = git("ls-tree", "--name-only", f"{RELEASE_1_2}:rtl").split()
        faults = [name for name in names
                  if not (REFERENCE / name).is_file()
                  or (REFERENCE / name).read_text() != git("show", f"{RELEASE_1_2}:rtl/{name}")]
    except subprocess.CalledProcessError as error:
        return [f"git failed: {error.stderr.strip()}"]
    faults += [path.name for path in REFERENCE.glob("*.sv") if path.name not in names]
    return faults


def unit_names(folder):
    return sorted(path.stem for path in folder.glob("*.sv") if path.name not in SUPPORT)


def changed_units(rtl):
    """Units whose sources differ from release 1.2, each with the reason."""
    support = [name for name in SUPPORT
               if not (REFERENCE / name).is_file() or (rtl / name).read_text() != (REFERENCE / name).read_text()]
    reasons = {}
    for unit in unit_names(rtl):
        reference = REFERENCE / f"{unit}.sv"
        if not reference.is_file():
            reasons[unit] = "no release 1.2 copy"
        elif support:
            reasons[unit] = f"{', '.join(support)} changed"
        elif (rtl / f"{unit}.sv").read_text() != reference.read_text():
            reasons[unit] = "source changed"
    return reasons


def instances(rtl):
    """Unit instances of the top level, each with its port connections."""
    text = (rtl / f"{TOP}.sv").read_text()
    found = []
    for block in re.finditer(r"^  (jrp_\w+)\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\((.*?)^  \);", text, re.M | re.S):
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*([\w']+)\s*\)", block.group(2)))
        found.append((block.group(1), ports))
    return found


def connection_faults(rtl):
    """Qualified outputs taken by a unit without a reader proof, and assumed
    inputs whose nets are not the guaranteeing unit's."""
    faults = []
    placed = instances(rtl)
    for writer, qualified in QUALIFIED.items():
        nets = {name for names in qualified.values() for name in names}
        for unit, ports in placed:
            if unit != writer and unit not in READERS[writer] and nets & set(ports.values()):
                faults.append(f"{unit} takes a qualified output of {writer} but has no reader proof")
    for unit in ASSUMED:
        for taken, needed, producer in assumptions(rtl, unit):
            users = [ports for name, ports in placed if name == unit]
            makers = [ports for name, ports in placed if name == producer]
            shared = len(users) == 1 and len(makers) == 1 and all(
                users[0].get(port) is not None and users[0].get(port) == makers[0].get(port)
                for port in (taken, needed))
            if not shared:
                faults.append(f"{unit} and {producer} do not share {taken} and {needed} at the top level")
    return faults


def declares_input(path, name):
    return re.search(rf"^\s*input\s[^;]*\b{name}\s*,?\s*$", path.read_text(), re.M) is not None


def assumptions(rtl, unit):
    """The assumptions of a unit that its sources make use of, by the input
    that each one needs."""
    return [entry for entry in ASSUMED.get(unit, []) if declares_input(rtl / f"{unit}.sv", entry[1])]


def apply_edit(text, control, where):
    changed, count = re.subn(control["find"], control["replace"], text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{where}: the control's line is found {count} times, not once")
    return changed


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------


def side_script(unit, files, module, output, boxes_output, overrides):
    sources = " ".join(str(path) for path in files.values())
    sources += f" {PROOFS / 'cells.sv'} {ROOT / 'tests/sim_cells.sv'}"
    boxes = list(MACROS)
    options = "".join(f" -G {override}" for override in overrides)
    # The top level is read with its units as boxes, since each unit has its
    # own proof
    if unit == TOP:
        inner = [name for name in files if name not in SUPPORT and name != TOP]
        options += "".join(f" --blackboxed-module {name}" for name in inner)
        boxes += inner
    text = files[unit].read_text()
    lines = [
        f"read_slang {sources} --top {unit} --threads 1 --empty-blackboxes{options}",
        "proc",
        f"flatten {unit}",
        f"cd {unit}",
    ]
    # Test inputs are tied before the boxes become ports, so that the boxes'
    # own test pins keep their connection to the tie
    for name in TIE_LOW:
        if re.search(rf"^\s*input\s+(logic\s+|wire\s+)?{name}\b", text, re.M):
            lines += [f"delete -port {name}", f"connect -set {name} 1'b0"]
    lines += [
        "cd ..",
        "opt -fast",
        f"write_json {boxes_output}",
        "expose -evert " + " ".join(f"t:{box}" for box in boxes),
        "opt -fast",
        "opt_clean",
        f"rename {unit} {module}",
        f"write_json {output}",
    ]
    return "\n".join(lines) + "\n"


def read_side(folder, unit, files, module, overrides):
    """The side's top module with its clock gates as enables, and the
    parameters of its unit boxes."""
    output = folder / f"{module}.json"
    boxes = folder / f"{module}_boxes.json"
    if not mp.yosys(folder, module, side_script(unit, files, module, output, boxes, overrides)):
        raise RuntimeError(f"yosys failed, see {folder / (module + '.log.full')}")
    netlist = json.loads(output.read_text())
    top = netlist["modules"][module]
    clocks = {bit for name, port in top["ports"].items()
              if port["direction"] == "input" and re.fullmatch(r"\w*clk", name) for bit in port["bits"]}

    # Each pass moves the flops one gate up a chain of gates. The AIGER model
    # clocks every flop at each step, so a flop left on a gated or derived
    # clock would silently lose its gate.
    def derived():
        return [f"{cell['type']} {name}" for name, cell in top["cells"].items()
                if "CLK" in cell["connections"] and not set(cell["connections"]["CLK"]) <= clocks]

    for _ in range(4):
        if not derived():
            break
        mp.ungate({"modules": {module: top}})
    if derived():
        raise RuntimeError(f"{derived()[0]} is not on a clock input or a recognised gate")

    parameters = {}
    for name, cell in json.loads(boxes.read_text())["modules"][unit]["cells"].items():
        if cell["type"].startswith("jrp_"):
            parameters[name] = (cell["type"], {key: value for key, value in cell["parameters"].items()
                                               if key.isupper()})
    return top, parameters


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def wrapper(sides, qualified_unit=None, masks=None, implications=None, guarantee=None):
    """Proof top feeding every side the same inputs, with one difference
    bit per compared output, or a single bit for a guarantee of one side.

    sides lists (instance, module name, module). masks gives the inputs that
    the candidate sees free while their valid is low, and implications the
    inputs that are raised only with another input."""
    masks = masks or {}
    implications = implications or {}
    ports = {}
    for side, _, module in sides:
        for name, port in module["ports"].items():
            entry = ports.setdefault(name, {"direction": port["direction"], "width": len(port["bits"])})
            if entry["direction"] != port["direction"] or entry["width"] != len(port["bits"]):
                raise RuntimeError(f"port {name} differs in direction or width")
            entry[side] = True
    number = {name: index for index, name in enumerate(ports)}
    for name in list(masks.values()) + list(implications) + list(implications.values()):
        if ports.get(name, {}).get("direction") != "input":
            raise RuntimeError(f"no input {name}")

    qualifiers = {}
    for valid, outputs in QUALIFIED.get(qualified_unit, {}).items():
        for name in outputs:
            qualifiers[name] = [valid]
    for name in ports:
        match = re.fullmatch(r"(.*\.)(A_\w+)", name)
        if match and match.group(2) in MACRO_PINS:
            qualifiers[name] = [match.group(1) + pin for pin in MACRO_PINS[match.group(2)]]

    header = []
    body = []
    compared = []
    connections = {side: [] for side, _, _ in sides}
    for name, port in ports.items():
        index = number[name]
        width = f"[{port['width'] - 1}:0] "
        if port["direction"] == "input":
            header.append(f"  input  wire {width}input_{index}")
            shared = f"input_{index}"
            if re.fullmatch(r"\w*rst_n", name):
                body.append(f"  wire {width}reset_{index} = input_{index} & started;")
                shared = f"reset_{index}"
            if name in implications:
                body.append(f"  wire {width}implied_{index} = input_{index} & input_{number[implications[name]]};")
                shared = f"implied_{index}"
            values = {side: shared for side in connections}
            if name in masks:
                header.append(f"  input  wire {width}free_{index}")
                body.append(f"  wire {width}masked_{index} = "
                            f"input_{number[masks[name]]} ? input_{index} : free_{index};")
                values["candidate"] = f"masked_{index}"
            for side in connections:
                if port.get(side):
                    connections[side].append(f"    .{identifier(name)}({values[side]})")
            continue
        for side in connections:
            if port.get(side):
                body.append(f"  wire {width}{side}_{index};")
                connections[side].append(f"    .{identifier(name)}({side}_{index})")
        if guarantee:
            continue
        if all(port.get(side) for side in connections):
            difference = f"reference_{index} != candidate_{index}"
            if name in qualifiers:
                condition = " && ".join(f"reference_{number[pin]}" for pin in qualifiers[name])
                difference = f"{condition} && ({difference})"
        elif re.search(r"(^|\.)(scan_en|test_mode)$", name):
            # A unit box's test pin on one side only must be low, since the
            # unit was proved with it low
            side = "reference" if port.get("reference") else "candidate"
            difference = f"{side}_{index} != 0"
        elif "." in name and "candidate" in port:
            # A new input pin of a unit box is covered by that unit's own
            # proof, which takes the pin as free
            continue
        else:
            raise RuntimeError(f"output {name} is on one side only")
        compared.append((name, difference))
    if guarantee:
        taken, needed = guarantee
        side = sides[0][0]
        compared.append((f"{taken} without {needed}", f"{side}_{number[taken]} && !input_{number[needed]}"))

    lines = ["module proof_top ("] + [line + "," for line in header]
    lines += [f"  output wire [{len(compared) - 1}:0] difference,", "  output wire trigger", ");", ""]
    # Every reset is asserted in the first step, so the proof starts from
    # reset
    lines += ["  reg started = 1'b0;", "", "  always @($global_clock) begin", "    started <= 1'b1;", "  end", ""]
    lines += body + [""]
    for side, module, _ in sides:
        lines += [f"  {module} {side} (", ",\n".join(connections[side]), "  );", ""]
    for bit, (name, difference) in enumerate(compared):
        lines.append(f"  assign difference[{bit}] = {difference};")
    lines += ["", "  assign trigger = |difference;", "", "endmodule"]
    return "\n".join(lines) + "\n", [name for name, _ in compared]


def aiger_script(folder, clocks, output, name):
    dropped = "difference" if output == "trigger" else "trigger"
    lines = [
        f"read_json {folder / 'enabled.json'}",
        f"read_verilog -sv -formal {folder / 'proof_top.v'}",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        f"delete -port proof_top/{dropped}",
        "setundef -zero -init",
        "async2sync" if clocks == 1 else "clk2fflogic",
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {folder / (name + '.aim')} {folder / (name + '.aig')}",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------


def abc(folder, name, command, seconds):
    if seconds <= 0:
        return None
    try:
        return mp.abc(folder, name, command, seconds)
    except subprocess.TimeoutExpired:
        return None


def prove(folder, seconds):
    # Signal correspondence merges what the change left alone. A rest
    # without flops goes to a combinational check, and PDR searches for an
    # inductive invariant of any other rest.
    start = time.monotonic()
    reduced = folder / "reduced.aig"
    text = abc(folder, "scorr", f"read_aiger {folder / 'miter.aig'}; strash; scorr; print_stats; "
                                f"write_aiger {reduced}", seconds)
    size = re.search(r"lat\s*=\s*(\d+)", text or "")
    if size is None or not reduced.exists():
        return "UNDECIDED", None, f"signal correspondence gave no result, see {folder / 'scorr.log'}"
    left = int(seconds - (time.monotonic() - start))
    if int(size.group(1)) == 0:
        text = abc(folder, "engine", f"read_aiger {reduced}; dprove", left)
        if text is not None and "Running CEC" in text and re.search(r"^UNSATISFIABLE", text, re.M):
            return "PROVED", None, "by signal correspondence"
        if text is not None and re.search(r"^SATISFIABLE", text, re.M):
            return "DIFFERS", 0, "outputs differ"
        return "UNDECIDED", None, f"no verdict, see {folder / 'engine.log'}"
    # A bounded search first, since it finds a shallow difference far sooner
    # than PDR does
    search = min(120, left // 4)
    text = abc(folder, "search", f"read_aiger {reduced}; bmc3 -T {search}", search + 60)
    frame = re.search(r"asserted in frame (\d+)", text or "")
    if frame:
        return "DIFFERS", int(frame.group(1)), f"outputs differ in frame {frame.group(1)}"
    left = int(seconds - (time.monotonic() - start))
    text = abc(folder, "engine", f"read_aiger {reduced}; pdr -T {max(left, 1)}; print_status", left + 60)
    if text is not None and "Property proved" in text:
        return "PROVED", None, f"by PDR on the {size.group(1)} flops that signal correspondence left"
    frame = re.search(r"asserted in frame (\d+)", text or "")
    if frame:
        return "DIFFERS", int(frame.group(1)), f"outputs differ in frame {frame.group(1)}"
    return "UNDECIDED", None, f"no verdict in {seconds} s, see {folder / 'engine.log'}"


def diagnose(folder, clocks, compared, frame):
    """Name the outputs that differ first, by a bounded search over one
    output per compared port."""
    if mp.yosys(folder, "diagnosis_aiger", aiger_script(folder, clocks, "difference", "diagnosis")):
        text = abc(folder, "diagnosis", f"read_aiger {folder / 'diagnosis.aig'}; bmc3 -F {frame + 2}", 600)
        found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text or "")
        if found:
            outputs = {}
            for line in (folder / "diagnosis.aim").read_text().splitlines():
                fields = line.split()
                if fields[0] == "output":
                    outputs[int(fields[1])] = int(fields[2])
            bit = outputs.get(int(found.group(1)))
            if bit is not None:
                return [compared[bit]], int(found.group(2))

    # A network left without flops takes a SAT check of the first step
    lines = [
        f"read_json {folder / 'enabled.json'}",
        f"read_verilog -sv -formal {folder / 'proof_top.v'}",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        "setundef -zero -init",
        "async2sync" if clocks == 1 else "clk2fflogic",
        "setundef -undriven -anyseq",
        "opt -fast",
        "sat -seq 1 -set-init-zero -prove trigger 0 -show difference -timeout 600 proof_top",
    ]
    mp.yosys(folder, "diagnosis_step", "\n".join(lines) + "\n")
    log = folder / "diagnosis_step.log.full"
    steps = re.findall(r"^\s*(\d+)\s+\\difference\s+\S+\s+\S+\s+([01]+)$",
                       log.read_text() if log.exists() else "", re.M)
    for step, bits in steps:
        ports = [compared[bit] for bit, value in enumerate(reversed(bits)) if value == "1"]
        if ports:
            return ports, int(step) - 1
    return None


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------


def sources(folder, replaced=None):
    files = {path.stem: path for path in sorted(folder.glob("*.sv"))}
    files.update(replaced or {})
    return files


def clock_count(module):
    return sum(1 for name, port in module["ports"].items()
               if port["direction"] == "input" and re.fullmatch(r"\w*clk", name))


def run(proof, seconds):
    """One proof: a unit against release 1.2, a reader against itself with
    its qualified inputs free while their valid is low, or a unit's
    guarantee of an input that another unit assumes."""
    start = time.monotonic()
    folder = proof["work"] / proof["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    unit = proof["unit"]
    try:
        replaced = {}
        if "text" in proof:
            path = folder / f"{unit}.sv"
            path.write_text(proof["text"])
            replaced[unit] = path
        candidate, candidate_boxes = read_side(folder, unit, sources(proof["rtl"], replaced), f"{unit}_candidate",
                                               proof["overrides"])
        if proof["kind"] == "reader":
            masks = {name: valid for valid, names in QUALIFIED[proof["writer"]].items() for name in names}
            missing = [name for name in masks if candidate["ports"].get(name, {}).get("direction") != "input"]
            if missing:
                raise RuntimeError(f"no input {', '.join(missing)}")
            modules = {f"{unit}_candidate": candidate}
            sides = [("reference", f"{unit}_candidate", candidate), ("candidate", f"{unit}_candidate", candidate)]
            text, compared = wrapper(sides, masks=masks)
        elif proof["kind"] == "guarantee":
            modules = {f"{unit}_candidate": candidate}
            text, compared = wrapper([("unit", f"{unit}_candidate", candidate)], guarantee=proof["guarantee"])
        else:
            reference, reference_boxes = read_side(folder, unit, sources(REFERENCE), f"{unit}_reference",
                                                   proof["overrides"])
            if reference_boxes != candidate_boxes:
                return "DIFFERS", "the unit boxes differ in type or parameters", time.monotonic() - start
            modules = {f"{unit}_reference": reference, f"{unit}_candidate": candidate}
            sides = [("reference", f"{unit}_reference", reference), ("candidate", f"{unit}_candidate", candidate)]
            implications = {taken: needed for taken, needed, _ in assumptions(proof["rtl"], unit)}
            text, compared = wrapper(sides, qualified_unit=unit, implications=implications)
        (folder / "proof_top.v").write_text(text)
        (folder / "enabled.json").write_text(json.dumps({"modules": modules}))
        clocks = max(clock_count(module) for module in modules.values())
        if not mp.yosys(folder, "aiger", aiger_script(folder, clocks, "trigger", "miter")) \
                or not (folder / "miter.aig").exists():
            raise RuntimeError(f"yosys failed, see {folder / 'aiger.log.full'}")
        verdict, frame, detail = prove(folder, seconds)
        if verdict == "DIFFERS":
            first = diagnose(folder, clocks, compared, frame)
            if first:
                ports, frame = first
                named = ", ".join(ports[:4]) + (f" and {len(ports) - 4} more" if len(ports) > 4 else "")
                detail = f"{named} {'differs' if len(ports) == 1 else 'differ'} first in frame {frame}"
    except RuntimeError as error:
        verdict, detail = "ERROR", str(error)
    return verdict, detail, time.monotonic() - start


def equivalence(unit, rtl, expected, label, name=None, text=None):
    proof = {"name": name or unit, "kind": "equivalence", "unit": unit, "rtl": rtl,
             "expected": expected, "label": label}
    if text is not None:
        proof["text"] = text
    return proof


def reader(unit, writer, rtl, expected, label, name=None, text=None):
    proof = {"name": name or f"{unit}_reads_{writer}", "kind": "reader", "unit": unit, "rtl": rtl,
             "writer": writer, "expected": expected, "label": label}
    if text is not None:
        proof["text"] = text
    return proof


def guarantee(unit, user, taken, needed, rtl, expected, label, name=None, text=None):
    proof = {"name": name or f"{unit}_guarantees_{user}", "kind": "guarantee", "unit": unit, "rtl": rtl,
             "guarantee": (taken, needed), "expected": expected, "label": label}
    if text is not None:
        proof["text"] = text
    return proof


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", help="units to prove, by default every unit that differs")
    parser.add_argument("--control", action="store_true",
                        help="run the control edits instead, each of which must be told apart")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each proof")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the sources to prove, rtl/ by default")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="override a parameter of the proved unit in both sides, for diagnosis only")
    parser.add_argument("--refresh", action="store_true",
                        help=f"write {REFERENCE.relative_to(ROOT)} again from {RELEASE_1_2}")
    arguments = parser.parse_args()

    if arguments.refresh:
        refresh()
        return
    rtl = arguments.rtl.resolve()
    work = WORK if rtl == ROOT / "rtl" else WORK / rtl.name

    failed = 0
    faults = reference_faults()
    if faults:
        print(f"FAIL  {REFERENCE.relative_to(ROOT)} is not rtl/ of {RELEASE_1_2}: {', '.join(faults)}")
        failed += 1
    for fault in connection_faults(rtl):
        print(f"FAIL  {fault}")
        failed += 1

    proofs = []
    if arguments.control:
        for unit, edits in SWITCHED_OFF.items():
            if arguments.units and unit not in arguments.units:
                continue
            for kept in edits:
                label = f"{unit} control {kept['change']} left on"
                others = [edit for edit in edits if edit is not kept]
                try:
                    text = switch_off((rtl / f"{unit}.sv").read_text(), others, label)
                except RuntimeError as error:
                    print(f"FAIL  {error}")
                    failed += 1
                    continue
                tag = re.sub(r"[^a-z0-9]+", "_", kept["change"].lower()).strip("_")
                proofs.append(equivalence(unit, rtl, "DIFFERS", label, f"control_{unit}_{tag}_on", text))
        for name, control in CONTROLS.items():
            unit = control["unit"]
            if arguments.units and unit not in arguments.units:
                continue
            label = f"{unit} control {name}"
            try:
                text = apply_edit((rtl / f"{unit}.sv").read_text(), control, name)
            except RuntimeError as error:
                print(f"FAIL  {label}: {error}")
                failed += 1
                continue
            if "reader_of" in control:
                proofs.append(reader(unit, control["reader_of"], rtl, "DIFFERS", label, f"control_{name}", text))
            elif "guarantee_for" in control:
                user = control["guarantee_for"]
                taken, needed, _ = [entry for entry in ASSUMED[user] if entry[2] == unit][0]
                proofs.append(guarantee(unit, user, taken, needed, rtl, "DIFFERS", label, f"control_{name}", text))
            else:
                proofs.append(equivalence(unit, rtl, "DIFFERS", label, f"control_{name}", text))
    else:
        reasons = changed_units(rtl)
        chosen = arguments.units or list(reasons)
        for unit in unit_names(rtl):
            if unit not in chosen:
                print(f"SKIP  {unit}: equal to release 1.2")
        for unit in chosen:
            if not (rtl / f"{unit}.sv").is_file():
                print(f"FAIL  {unit}: no such unit")
                failed += 1
                continue
            reason = reasons.get(unit, "equal to release 1.2, proved as asked")
            if unit in SWITCHED_OFF:
                edits = SWITCHED_OFF[unit]
                label = f"{unit} ({reason}, {change_names(edits)} switched off)"
                try:
                    text = switch_off((rtl / f"{unit}.sv").read_text(), edits, label)
                except RuntimeError as error:
                    print(f"FAIL  {error}")
                    failed += 1
                    continue
                proofs.append(equivalence(unit, rtl, "PROVED", label, f"{unit}_switched_off", text))
            else:
                proofs.append(equivalence(unit, rtl, "PROVED", f"{unit} ({reason})"))
            for name in READERS.get(unit, []):
                proofs.append(reader(name, unit, rtl, "PROVED", f"{name} ignores {unit}'s qualified outputs"))
            for taken, needed, producer in assumptions(rtl, unit):
                proofs.append(guarantee(producer, unit, taken, needed, rtl, "PROVED",
                                        f"{producer} raises {taken} only with {needed}"))

    for proof in proofs:
        proof["work"] = work
        proof["overrides"] = arguments.parameter
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        results = pool.map(lambda proof: run(proof, arguments.seconds), proofs)
        for proof, (verdict, detail, seconds) in zip(proofs, results):
            state = "PASS" if verdict == proof["expected"] else "FAIL"
            failed += state == "FAIL"
            print(f"{state}  {proof['label']}: {verdict} in {seconds:.0f} s, {detail}", flush=True)
    if not proofs and not failed:
        print("every unit is equal to release 1.2")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
