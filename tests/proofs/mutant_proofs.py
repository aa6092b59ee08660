#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py  Equivalence proofs of surviving RTL mutants
# ============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"
WORK = ROOT / "build" / "proofs"

COMMON = [
    "rtl/jrp_pkg.sv",
    "rtl/jrp_sync.sv",
    "rtl/jrp_clock_gate.sv",
    "rtl/jrp_sram_256x64.sv",
    "rtl/jrp_sram_64x64.sv",
]

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case copies one RTL file, renames its module, and makes exactly one
# edit. The control edit is observable, and its miter must fail, which shows
# that the case can fail at all.
CASES = {
    "key_tag_gate": {
        "file": "rtl/jrp_key_store.sv",
        "module": "jrp_key_store",
        "tie_low": ["scan_en"],
        "single_clock": True,
        "find": ".enable      ((read_state_q == READ_REQUEST) && (read_slot_q == 6'(s))),",
        "mutant": ".enable      (((s == 31) ? (read_state_q != READ_REQUEST)"
                  " : (read_state_q == READ_REQUEST)) && (read_slot_q == 6'(s))),",
        "control": ".enable      (((s == 31) ? 1'b0"
                   " : (read_state_q == READ_REQUEST)) && (read_slot_q == 6'(s))),",
    },
    "request_sync_reset": {
        "file": "rtl/jrp_csr.sv",
        "module": "jrp_csr",
        "tie_low": ["scan_en"],
        "find": "  ) u_request_sync (",
        "mutant": "  ) u_request_sync (",
        "sync_variant": "no_reset",
        "control": "  ) u_request_sync (",
        "control_sync_variant": "stuck",
    },
    "request_sync_hold": {
        "file": "rtl/jrp_csr.sv",
        "module": "jrp_csr",
        "tie_low": ["scan_en"],
        "find": "  ) u_request_sync (",
        "mutant": "  ) u_request_sync (",
        "sync_variant": "hold",
        "control": "  ) u_request_sync (",
        "control_sync_variant": "stuck",
    },
    "core_down_sticky": {
        "file": "rtl/jrp_csr.sv",
        "module": "jrp_csr",
        "tie_low": ["scan_en"],
        "environment": "tests/proofs/register_port_environment.v",
        "find": "      core_down    <= (request_pin && core_down) || (cfg_settle[1] && !core_up);",
        "mutant": "      core_down    <= 1'b0 || (cfg_settle[1] && !core_up);",
        "control": "      core_down    <= (request_pin && core_down) || (cfg_settle[1] && core_up);",
    },
    "status_gate_read": {
        "file": "rtl/jrp_cpl_tracker.sv",
        "module": "jrp_cpl_tracker",
        "tie_low": ["scan_en"],
        "single_clock": True,
        "property": "(status_match[16] && retire_fire && retire_select[16])",
        "control_property": "(status_match[16] && retire_select[16])",
        # PDR alone no longer closes on the gated window of release 1.3, so
        # the retire pointer's at most one set bit is proved with the property
        "lemma": "(retire_select & (retire_select - 1'b1)) != '0",
    },
    # Not an equivalence: the cfg reset synchronizer with its first stage
    # stuck at 1 releases one edge early, which the register port's rules
    # allow. The property states the specification's two-stage release in
    # functional mode, exactly at the second rising edge after the pin rises,
    # and the control is that mutant, which must break it.
    "reset_sync_release": {
        "file": "rtl/jrp_reset_sync.sv",
        "module": "jrp_reset_sync",
        "tie_low": ["test_mode"],
        "single_clock": True,
        "monitor": """  // Rising edges since the pin rose, counted to 2
  logic [1:0] proof_edges;
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      proof_edges <= 2'd0;
    end else if (proof_edges != 2'd2) begin
      proof_edges <= proof_edges + 2'd1;
    end
  end

""",
        "property": "(rst_n_out != (proof_edges == 2'd2))",
        "control_find": "      stage <= {stage[0], 1'b1};",
        "control_replace": "      stage <= {1'b1, 1'b1};",
    },
}

# Synchronizer copies for the request synchronizer alone
SYNC_VARIANTS = {
    # Output flop without its reset, still loaded from the first stage
    "no_reset": """
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= stage;
  end
""",
    # Output flop that keeps its value while the reset is low
    "hold": """
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      q <= stage;
    end
  end
""",
    # Output flop that never falls once set, an observable change
    "stuck": """
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= q | stage;
  end
""",
}

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------


def make_copy(case, edit, sync_variant, folder):
    source = (ROOT / case["file"]).read_text()
    if source.count(case["find"]) != 1:
        raise RuntimeError(f"{case['file']}: the text to change is not found exactly once")
    module = case["module"]
    changed = source.replace(case["find"], edit)
    changed = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_mutant", changed, count=1)
    files = []
    if sync_variant:
        sync = (ROOT / "rtl/jrp_sync.sv").read_text()
        body_start = sync.index("  always_ff")
        body_end = sync.index("endmodule")
        sync = sync[:body_start] + SYNC_VARIANTS[sync_variant].lstrip("\n") + "\n" + sync[body_end:]
        sync = sync.replace("module jrp_sync", "module jrp_sync_mutant")
        path = folder / "jrp_sync_mutant.sv"
        path.write_text(sync)
        files.append(path)
        marker = "  jrp_sync #(\n    .WIDTH (1)\n  ) u_request_sync ("
        if changed.count(marker) != 1:
            raise RuntimeError("request synchronizer not found exactly once")
        changed = changed.replace(marker, "  jrp_sync_mutant #(\n    .WIDTH (1)\n  ) u_request_sync (")
    path = folder / f"{module}_mutant.sv"
    path.write_text(changed)
    files.append(path)
    return files


def yosys_script(case, files, tie_low, folder):
    module = case["module"]
    sources = " ".join(str(ROOT / f) for f in COMMON + [case["file"]])
    sources += " " + " ".join(str(f) for f in files) + " " + str(PROOFS / "cells.sv") + " " + str(ROOT / "tests/sim_cells.sv")
    lines = [
        f"read_slang {sources} --top {module} --top {module}_mutant --empty-blackboxes",
        "proc",
        f"flatten {module} {module}_mutant",
        "expose -evert t:RM_IHPSG13_1P_64x64_c2_bm_bist t:RM_IHPSG13_1P_256x64_c2_bm_bist",
    ]
    for name in tie_low:
        for top in (module, f"{module}_mutant"):
            lines += [
                f"cd {top}",
                f"delete -port {name}",
                f"connect -set {name} 1'b0",
                "cd ..",
            ]
    lines += [
        "opt -fast",
        "opt_clean",
        f"write_json {folder / 'gated.json'}",
    ]
    return "\n".join(lines) + "\n"


def bits_of(cell, port):
    return cell["connections"][port]


def new_bit(netlist):
    """A signal number that no module of the netlist uses yet."""
    if "_next_bit" not in netlist:
        highest = 1
        for module in netlist["modules"].values():
            for item in list(module.get("cells", {}).values()) + list(module.get("ports", {}).values()) \
                    + list(module.get("netnames", {}).values()):
                groups = item["connections"].values() if "connections" in item else [item["bits"]]
                for bits in groups:
                    highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
        netlist["_next_bit"] = highest + 1
    bit = netlist["_next_bit"]
    netlist["_next_bit"] += 1
    return bit


def logic_cell(kind, inputs, output):
    """A one-bit $and or $not cell in Yosys's JSON form."""
    parameters = {"Y_WIDTH": "1"}
    directions = {"Y": "output"}
    for port in inputs:
        parameters[f"{port}_SIGNED"] = "0"
        parameters[f"{port}_WIDTH"] = "1"
        directions[port] = "input"
    connections = dict(inputs)
    connections["Y"] = output
    return {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}


def ungate(netlist):
    """Turn every latch clock gate into a clock enable on the flops it drives.

    The gate's latch is open while its clock is low and closes at the rising
    edge, so a flop on the gated clock loads exactly when the enable held just
    before that edge was high. That is a flop on the gate's own clock with
    the enable, which keeps the proof to one clock."""
    for module in netlist["modules"].values():
        cells = module.get("cells", {})
        latches = {}
        drivers = {}
        for cell in cells.values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in bits_of(cell, port):
                        drivers[bit] = cell
        for name, cell in cells.items():
            if cell["type"] == "$dlatch":
                latches[bits_of(cell, "Q")[0]] = (name, cell)
        gates = {}
        for name, cell in cells.items():
            if cell["type"] != "$and" or len(bits_of(cell, "Y")) != 1:
                continue
            for clock_port, open_port in (("A", "B"), ("B", "A")):
                latch = latches.get(bits_of(cell, open_port)[0])
                if latch is None:
                    continue
                latch_cell = latch[1]
                polarity = int(latch_cell["parameters"]["EN_POLARITY"], 2)
                clock_bits = bits_of(cell, clock_port)
                inverter = drivers.get(clock_bits[0])
                open_low = polarity == 0 and bits_of(latch_cell, "EN") == clock_bits
                open_high_of_inverse = polarity == 1 and inverter is not None \
                    and inverter["type"] in ("$not", "$logic_not") \
                    and bits_of(inverter, "A") == bits_of(latch_cell, "EN")
                if not (open_low or open_high_of_inverse):
                    raise RuntimeError(f"clock gate {name} is not a low-open latch on its clock")
                # The latch data is a multiplexer on the clock after proc, and
                # its input for the low phase of the gate clock is the enable
                enable = bits_of(latch_cell, "D")
                select = drivers.get(enable[0])
                if select is not None and select["type"] == "$mux":
                    if bits_of(select, "S") == clock_bits:
                        enable = bits_of(select, "A")
                    elif open_high_of_inverse and bits_of(select, "S") == bits_of(inverter, "A"):
                        enable = bits_of(select, "B")
                gates[bits_of(cell, "Y")[0]] = (bits_of(cell, clock_port), enable)
        for name, cell in list(cells.items()):
            kind = cell["type"]
            gate = gates.get(bits_of(cell, "CLK")[0]) if "CLK" in cell["connections"] else None
            if gate is None:
                continue
            if kind not in ("$dff", "$adff", "$dffe", "$adffe"):
                raise RuntimeError(f"{kind} {name} on a gated clock is not converted")
            clock, enable = gate
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise RuntimeError(f"flop {name} is on the falling edge of a gated clock")
            cell["connections"]["CLK"] = clock
            if kind in ("$dffe", "$adffe"):
                # A flop with its own enable loads when both enables are high
                own = bits_of(cell, "EN")
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    own = [new_bit(netlist)]
                    cells[f"{name}$ungate_not"] = logic_cell("$not", {"A": bits_of(cell, "EN")}, own)
                both = [new_bit(netlist)]
                cells[f"{name}$ungate_and"] = logic_cell("$and", {"A": enable, "B": own}, both)
                enable = both
            cell["type"] = "$dffe" if kind in ("$dff", "$dffe") else "$adffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["EN"] = enable
            cell["port_directions"]["EN"] = "input"
    return netlist


def miter_script(case, folder):
    module = case["module"]
    lines = [
        f"read_json {folder / 'enabled.json'}",
        "opt_clean",
        f"miter -equiv -flatten{' -make_outputs' if case.get('environment') else ''} "
        f"{module} {module}_mutant miter",
        "hierarchy -top miter",
        f"write_rtlil {folder / 'miter.il'}",
    ]
    return "\n".join(lines) + "\n"


def aiger_script(case, folder):
    clocks = ["async2sync"] if case.get("single_clock") else ["clk2fflogic"]
    lines = [f"read_rtlil {folder / 'miter.il'}"]
    if case.get("environment"):
        lines += [
            f"read_verilog -sv -formal {ROOT / case['environment']}",
            "hierarchy -top proof_top",
            "proc",
            "flatten",
        ]
    else:
        lines.append("hierarchy -top miter")
    lines += ["setundef -zero -init"] + clocks + [
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {folder / 'miter.aim'} {folder / 'miter.aig'}",
    ]
    return "\n".join(lines) + "\n"


def yosys(folder, name, script):
    (folder / f"{name}.ys").write_text(script)
    with open(folder / f"{name}.log", "w") as log:
        done = subprocess.run(["yosys", "-q", "-l", str(folder / f"{name}.log.full"), "-s",
                               str(folder / f"{name}.ys")], stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def abc(folder, name, command, seconds):
    with open(folder / f"{name}.log", "w") as log:
        done = subprocess.run(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                              timeout=seconds)
    if done.returncode != 0:
        return None
    return (folder / f"{name}.log").read_text()


def property_copy(case, control, folder):
    source = (ROOT / case["file"]).read_text()
    module = case["module"]
    failure = case.get("control_property", case["property"]) if control else case["property"]
    if not control and "lemma" in case:
        failure = f"({failure}) || ({case['lemma']})"
    # A control may instead be the mutant itself, one edit of the source
    if control and "control_find" in case:
        if source.count(case["control_find"]) != 1:
            raise RuntimeError(f"{case['file']}: the control's text is not found exactly once")
        source = source.replace(case["control_find"], case["control_replace"])
    ports = re.search(r"\n\);\n", source)
    end = source.rindex("endmodule")
    if ports is None:
        raise RuntimeError("port list end not found")
    changed = (source[:ports.start()] + ",\n  output logic         proof_fail" + source[ports.start():end]
               + case.get("monitor", "")
               + f"  assign proof_fail = {failure};\n\n" + source[end:])
    changed = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_property", changed, count=1)
    path = folder / f"{module}_property.sv"
    path.write_text(changed)
    return path


def property_script(case, path, folder):
    module = f"{case['module']}_property"
    sources = " ".join(str(ROOT / f) for f in COMMON) + f" {path} {PROOFS / 'cells.sv'} {ROOT / 'tests/sim_cells.sv'}"
    lines = [
        f"read_slang {sources} --top {module} --empty-blackboxes",
        "proc",
        f"flatten {module}",
        "expose -evert t:RM_IHPSG13_1P_64x64_c2_bm_bist t:RM_IHPSG13_1P_256x64_c2_bm_bist",
        f"cd {module}",
    ]
    for name in case["tie_low"]:
        lines += [f"delete -port {name}", f"connect -set {name} 1'b0"]
    lines += [
        "delete -output o:* o:proof_fail %d",
        "cd ..",
        "opt -fast",
        "opt_clean",
        f"write_json {folder / 'gated.json'}",
    ]
    return "\n".join(lines) + "\n"


def property_aiger_script(case, folder):
    lines = [
        f"read_json {folder / 'enabled.json'}",
        f"hierarchy -top {case['module']}_property",
        "setundef -zero -init",
        "async2sync",
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {folder / 'miter.aim'} {folder / 'miter.aig'}",
    ]
    return "\n".join(lines) + "\n"


def run_case(name, control, seconds):
    case = CASES[name]
    folder = WORK / (name + ("_control" if control else ""))
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if "property" in case:
        path = property_copy(case, control, folder)
        if not yosys(folder, "gated", property_script(case, path, folder)):
            return "ERROR", f"yosys failed, see {folder / 'gated.log.full'}"
        netlist = ungate(json.loads((folder / "gated.json").read_text()))
        netlist.pop("_next_bit", None)
        (folder / "enabled.json").write_text(json.dumps(netlist))
        if not yosys(folder, "aiger", property_aiger_script(case, folder)):
            return "ERROR", f"yosys failed, see {folder / 'aiger.log.full'}"
        return prove(folder, seconds)
    edit = case["control"] if control else case["mutant"]
    sync_variant = case.get("control_sync_variant" if control else "sync_variant")
    tie_low = case["tie_low"]
    files = make_copy(case, edit, sync_variant, folder)
    if not yosys(folder, "gated", yosys_script(case, files, tie_low, folder)):
        return "ERROR", f"yosys failed, see {folder / 'gated.log.full'}"
    netlist = ungate(json.loads((folder / "gated.json").read_text()))
    netlist.pop("_next_bit", None)
    (folder / "enabled.json").write_text(json.dumps(netlist))
    if not yosys(folder, "miter", miter_script(case, folder)):
        return "ERROR", f"yosys failed, see {folder / 'miter.log.full'}"
    if not yosys(folder, "aiger", aiger_script(case, folder)) or not (folder / "miter.aig").exists():
        return "ERROR", f"yosys failed, see {folder / 'aiger.log.full'}"
    return prove(folder, seconds)


def prove(folder, seconds):
    # Signal correspondence merges the unchanged logic. What is left either has
    # no flops and goes to a combinational check, or PDR searches for an
    # inductive invariant of the remaining difference.
    reduced = folder / "reduced.aig"
    text = abc(folder, "scorr", f"read_aiger {folder / 'miter.aig'}; strash; scorr; print_stats; "
                                f"write_aiger {reduced}", 600)
    size = re.search(r"lat\s*=\s*(\d+)", text or "")
    if size is None or not reduced.exists():
        return "ERROR", f"abc failed, see {folder / 'scorr.log'}"
    if int(size.group(1)) == 0:
        text = abc(folder, "engine", f"read_aiger {reduced}; dprove", 600)
        if text is not None and "Running CEC" in text and re.search(r"^UNSATISFIABLE", text, re.M):
            return "PROVED", "the failure output stays low in every state reached from zero"
        if text is not None and re.search(r"^SATISFIABLE", text, re.M):
            return "DIFFERS", "outputs differ"
        return "UNDECIDED", f"no verdict, see {folder / 'engine.log'}"
    # A shallow difference is found by a bounded search first
    text = abc(folder, "search", f"read_aiger {reduced}; bmc3 -F 100 -T 120; print_status", 240)
    frame = re.search(r"asserted in frame (\d+)", text or "")
    if frame:
        return "DIFFERS", f"outputs differ, frame {frame.group(1)}"
    text = abc(folder, "engine", f"read_aiger {reduced}; pdr -T {seconds}; print_status", seconds + 120)
    if text is None:
        return "ERROR", f"abc failed, see {folder / 'engine.log'}"
    if "Property proved" in text:
        return "PROVED", "the failure output stays low in every state reached from zero"
    frame = re.search(r"asserted in frame (\d+)", text)
    if frame:
        return "DIFFERS", f"outputs differ, frame {frame.group(1)}"
    return "UNDECIDED", f"no verdict, see {folder / 'engine.log'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--control", action="store_true",
                        help="run the observable control edit instead, which must differ")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    failed = 0
    for name in arguments.cases:
        if name not in CASES:
            print(f"unknown case {name}")
            failed += 1
            continue
        verdict, detail = run_case(name, arguments.control, arguments.seconds)
        expected = "DIFFERS" if arguments.control else "PROVED"
        state = "PASS" if verdict == expected else "FAIL"
        failed += state == "FAIL"
        print(f"{state}  {name}{' (control)' if arguments.control else ''}: {verdict}, {detail}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
