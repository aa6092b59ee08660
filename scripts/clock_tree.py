#!/usr/bin/env python3
# ============================================================================
# clock_tree.py  Clock skew, insertion delay and clock-path slew
# ============================================================================

import argparse
import collections
import os
import statistics
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
MEASURE = Path(__file__).with_name("clock_tree.tcl")
PROJECT = Path(__file__).resolve().parent.parent

# Liberty of the standard cells and of the SRAMs at each corner
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}

MODES = {
    "func":  ["constraints/jrp_func.sdc"],
    "shift": ["constraints/jrp_shift.sdc"],
}

LISTED_PER_SCENE = 10


class Scene:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.spef = None
        self.limits = {}
        self.ideal = []
        self.pins = collections.defaultdict(list)

    @property
    def name(self):
        return f"{self.mode}/{self.corner}"


def liberty_files(corner):
    cells, macro_corner = CORNERS[corner]
    files = [PLATFORM / "lib" / f"{cells}.lib"]
    files += [PLATFORM / "lib" / f"{macro}_{macro_corner}.lib" for macro in MACROS]
    for file in files:
        if not file.is_file():
            raise SystemExit(f"clock_tree: FAIL no Liberty file {file}")
    return files


def openroad(script, environment, log, threads, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                                    env=dict(os.environ, **environment), cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0


# The corners are extracted by the flow's own script, so that the check and
# the ECO stage time the same parasitics (typical on the nominal rules, slow
# and fast at 1.12 and 0.88 times them). It is run from the project folder,
# since it sources flow/load.tcl.
def extract(odb, out, threads):
    prefix = out / "final"
    spefs = {corner: Path(f"{prefix}_{corner}.spef") for corner in CORNERS}
    for spef in spefs.values():
        spef.unlink(missing_ok=True)
    log = out / "extract.log"
    environment = {"BUILD_DIR": os.environ.get("BUILD_DIR", str(odb.parent)),
                   "EXTRACT_DB": str(odb),
                   "EXTRACT_SPEF": str(prefix)}
    if not openroad("flow/extract.tcl", environment, log, threads, cwd=PROJECT):
        raise SystemExit(f"clock_tree: FAIL extraction stopped, see {log}")
    return spefs


def measure(odb, mode, sdc, corner, out, spef, threads):
    """Run one OpenROAD session for a mode and corner and read its records."""
    if not spef.is_file():
        raise SystemExit(f"clock_tree: FAIL {mode}/{corner}: no SPEF {spef}")
    records = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    records.unlink(missing_ok=True)
    environment = {"CLOCK_TREE_ODB": str(odb),
                   "CLOCK_TREE_SDC": " ".join(sdc),
                   "CLOCK_TREE_LIBERTY": " ".join(str(file) for file in liberty_files(corner)),
                   "CLOCK_TREE_SPEF": str(spef),
                   "CLOCK_TREE_OUT": str(records)}
    if not openroad(MEASURE, environment, log, threads) or not records.is_file():
        raise SystemExit(f"clock_tree: FAIL {mode}/{corner}: openroad stopped, see {log}")

    scene = Scene(mode, corner)
    for line in records.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "spef":
            scene.spef = fields[1]
        elif fields[0] == "limit":
            clock, limit = fields[1], float(fields[2])
            scene.limits[clock] = min(limit, scene.limits.get(clock, limit))
        elif fields[0] == "ideal":
            scene.ideal.append(fields[1])
        else:
            clock, kind, pin, cell, slew, arrival = fields
            scene.pins[clock].append((kind, pin, float(slew), float(arrival), cell))
    if scene.spef != str(spef):
        raise SystemExit(f"clock_tree: FAIL {mode}/{corner}: the session read {scene.spef}, not {spef}")
    return scene


# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------

# Pins of the tree by role, counted so that the report shows what was judged
STAGES = {"stage_input", "stage_output"}
ROLES = (
    ("source",     lambda kind, cell: kind == "source"),
    ("buffer in",  lambda kind, cell: kind == "stage_input" and cell.startswith("sg13g2_buf_")),
    ("buffer out", lambda kind, cell: kind == "stage_output" and cell.startswith("sg13g2_buf_")),
    ("gate CLK",   lambda kind, cell: kind == "stage_input" and cell.startswith("sg13g2_slgcp_")),
    ("gate GCLK",  lambda kind, cell: kind == "stage_output" and cell.startswith("sg13g2_slgcp_")),
    ("stage",      lambda kind, cell: kind in STAGES and not cell.startswith(("sg13g2_buf_", "sg13g2_slgcp_"))),
    ("register",   lambda kind, cell: kind == "register"),
    ("SRAM A_CLK", lambda kind, cell: kind == "macro"),
    ("other",      lambda kind, cell: kind == "other"),
)


def summarize(scene, clock, tightened):
    pins = scene.pins[clock]
    registers = [pin[3] for pin in pins if pin[0] == "register"]
    macros = [pin[3] for pin in pins if pin[0] == "macro"]
    worst = max(pins, key=lambda pin: pin[2])
    limits = [value for value in (scene.limits.get(clock), tightened) if value is not None]
    limit = min(limits) if limits else None
    over = sorted((pin for pin in pins if limit is not None and pin[2] > limit), key=lambda pin: -pin[2])
    return {
        "registers": len(registers),
        "macros": len(macros),
        "pins": len(pins),
        "latency_min": min(registers) if registers else None,
        "latency_mean": statistics.mean(registers) if registers else None,
        "latency_max": max(registers) if registers else None,
        "skew": max(registers) - min(registers) if registers else None,
        "macro_lead": statistics.mean(registers) - statistics.mean(macros) if registers and macros else None,
        "worst": worst,
        "limit": limit,
        "over": over,
        "roles": [(sum(1 for pin in pins if test(pin[0], pin[4])), sum(1 for pin in over if test(pin[0], pin[4])))
                  for _, test in ROLES],
    }


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/jrp/final.odb")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC[,SDC]",
                        help="a mode and its constraint files, in place of func and shift")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--max-slew", type=float, help="clock-path slew limit in ns, tightening the SDC's")
    parser.add_argument("--out", default="build/jrp/reports/clock_tree")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    odb = Path(args.odb).resolve()
    if not odb.is_file():
        print(f"clock_tree: FAIL no database {odb}")
        return 1
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    modes = MODES
    if args.mode:
        modes = {}
        for entry in args.mode:
            name, _, files = entry.partition("=")
            modes[name] = files.split(",")
    for mode, files in modes.items():
        for file in files:
            if not Path(file).is_file():
                print(f"clock_tree: FAIL mode {mode}: no constraint file {file}")
                return 1

    spefs = extract(odb, out, args.threads)
    failures = []
    rows = []
    scenes = []
    for mode, files in modes.items():
        for corner in args.corners:
            scene = measure(odb, mode, files, corner, out, spefs[corner], args.threads)
            scenes.append(scene)
            for clock in scene.ideal:
                failures.append(f"{scene.name} {clock}: the clock is not propagated")
            if not scene.pins:
                failures.append(f"{scene.name}: no clock tree found")
            for clock in sorted(scene.pins):
                summary = summarize(scene, clock, args.max_slew)
                rows.append((scene, clock, summary))
                if summary["registers"] == 0:
                    failures.append(f"{scene.name} {clock}: the tree reaches no register")
                if clock not in scene.limits:
                    failures.append(f"{scene.name} {clock}: no clock-path slew limit in the constraints, "
                                    f"so the slew of {summary['pins']} tree pins is not judged")
                for kind, pin, slew, *_ in summary["over"][:LISTED_PER_SCENE]:
                    failures.append(f"{scene.name} {clock}: slew {slew:.3f} ns over {summary['limit']:.3f} "
                                    f"at {pin} ({kind})")
                hidden = len(summary["over"]) - LISTED_PER_SCENE
                if hidden > 0:
                    failures.append(f"{scene.name} {clock}: {hidden} more pins over {summary['limit']:.3f} ns")

    # Insertion delay (min, mean, max) and skew are taken over register clock
    # pins from the late arrivals, with the SDC's derates. Lead is how much
    # earlier the SRAM clock pins are reached than the registers on average.
    print("clock_tree: parasitics of each scene, extracted from the layout by flow/extract.tcl")
    for scene in scenes:
        print(f"{scene.name:<12} {scene.spef}")
    print()
    print("clock_tree: times in ns")
    print(f"{'scene':<12} {'clock':<9} {'registers':>9} {'macros':>6} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'skew':>7} {'lead':>7} {'slew':>7} {'limit':>7} {'over':>5} {'result':>6}  worst slew pin")
    for scene, clock, summary in rows:
        kind, pin, slew, *_ = summary["worst"]
        state = "fail" if clock not in scene.limits or summary["over"] else "pass"
        print(f"{scene.name:<12} {clock:<9} {summary['registers']:>9} {summary['macros']:>6} {summary['pins']:>6} "
              f"{figure(summary['latency_min']):>7} {figure(summary['latency_mean']):>7} "
              f"{figure(summary['latency_max']):>7} {figure(summary['skew']):>7} {figure(summary['macro_lead']):>7} "
              f"{slew:>7.3f} {figure(summary['limit']):>7} {len(summary['over']):>5} {state:>6}  {pin} ({kind})")

    # Every pin counted here is judged against the clock-path limit
    print()
    print("clock_tree: judged pins by role, count/over the limit")
    print(f"{'scene':<12} {'clock':<9} " + " ".join(f"{name:>11}" for name, _ in ROLES))
    for scene, clock, summary in rows:
        print(f"{scene.name:<12} {clock:<9} " + " ".join(f"{f'{count}/{over}':>11}" for count, over in summary["roles"]))

    for failure in failures:
        print(f"clock_tree: FAIL {failure}")
    if failures:
        return 1
    print(f"clock_tree: PASS {len(rows)} clock trees measured, every tree pin within its clock-path slew limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
