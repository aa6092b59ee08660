#!/usr/bin/env python3
# ============================================================================
# scan_enable.py  scan_en settling against its bound on the final layout
# ============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

SESSION = Path(__file__).with_name("scan_enable.tcl")
CONSTRAINTS = [Path("constraints/jrp_flow.sdc"), Path("constraints/jrp_shift.sdc")]
LISTED = 10


def fail(message):
    print(f"scan_enable: FAIL {message}")
    return 1


def measure(corner, arguments, out):
    """Run one OpenROAD session for a corner and read its records."""
    records = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    records.unlink(missing_ok=True)
    environment = dict(os.environ,
                       BUILD_DIR=arguments.build,
                       SCAN_ENABLE_CORNER=corner,
                       SCAN_ENABLE_ODB=arguments.odb,
                       SCAN_ENABLE_SPEF=str(Path(arguments.views) / f"jrp_{corner}.spef"),
                       SCAN_ENABLE_OUT=str(records))
    if arguments.bound is not None:
        environment["SCAN_ENABLE_BOUND"] = str(arguments.bound)
    command = ["openroad", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"a time-out after {arguments.timeout} s"
    if status != 0 or not records.is_file():
        return None, f"{corner}: openroad ended with {status}, see {log}"

    scene = {"bound": None, "source": None, "inputs": [], "pins": {}, "ends": []}
    for number, line in enumerate(records.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "bound" and len(fields) == 3:
                scene["bound"], scene["source"] = float(fields[1]), fields[2]
            elif fields[0] == "input" and len(fields) == 4:
                scene["inputs"].append((fields[1], fields[2], float(fields[3])))
            elif fields[0] == "pin" and len(fields) == 3:
                scene["pins"][fields[1]] = fields[2]
            elif fields[0] == "end" and len(fields) == 8:
                name, cell = fields[1], fields[2]
                start, arrival, required, slack = map(float, fields[3:7])
                scene["ends"].append({"pin": name, "cell": cell, "start": start, "arrival": arrival,
                                      "required": required, "slack": slack, "bounded": fields[7] == "1"})
            else:
                raise ValueError
        except ValueError:
            return None, f"{corner}: line {number} of {records} not understood: {line}"
    return scene, None


def judge(corner, scene):
    failures = []
    if scene["bound"] is None:
        failures.append(f"{corner}: no bound on scan_en was applied")
    ends = scene["ends"]
    if not ends:
        failures.append(f"{corner}: no path from scan_en is timed")
        return failures
    timed = {end["pin"] for end in ends}
    missed = sorted(set(scene["pins"]) - timed)
    if not scene["pins"]:
        failures.append(f"{corner}: no scan flop or clock gate enable pin found in the design")
    if missed:
        failures.append(f"{corner}: {len(missed)} of {len(scene['pins'])} scan enable pins are not timed from "
                        f"scan_en, first {', '.join(missed[:3])}")
    unbounded = [end["pin"] for end in ends if not end["bounded"]]
    if unbounded:
        failures.append(f"{corner}: {len(unbounded)} endpoints are timed without the bound, first "
                        f"{', '.join(unbounded[:3])}")
    over = sorted((end for end in ends if end["slack"] < 0), key=lambda end: end["slack"])
    for end in over[:LISTED]:
        failures.append(f"{corner}: scan_en reaches {end['pin']} at {end['arrival']:.3f} ns, required "
                        f"{end['required']:.3f} ns, slack {end['slack']:.3f} ns against the bound of "
                        f"{scene['bound']:.3f} ns")
    if len(over) > LISTED:
        failures.append(f"{corner}: {len(over) - LISTED} more endpoints over the bound of {scene['bound']:.3f} ns")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/jrp/final.odb")
    parser.add_argument("--views", default="build/jrp/views", help="folder of jrp_CORNER.spef")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/jrp"),
                        help="build folder of the flow, for its kit views")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--bound", type=float, help="maximum delay in ns, in place of the flow constraints'")
    parser.add_argument("--out", default="build/jrp/reports/scan_enable")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    needed = [Path(arguments.odb)] + CONSTRAINTS
    needed += [Path(arguments.views) / f"jrp_{corner}.spef" for corner in arguments.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        return fail(f"missing {', '.join(missing)}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    rows = []
    for corner in arguments.corners:
        scene, error = measure(corner, arguments, out)
        if error:
            failures.append(error)
            continue
        failures += judge(corner, scene)
        rows.append((corner, scene))

    # Arrival and required time count from the clock edge that launches
    # scan_en. The delay from the pin leaves out the input delay and the clock
    # latency of the reference register.
    for corner, scene in rows:
        inputs = ", ".join(f"-{side} {value:g} ns on {clock}" for side, clock, value in scene["inputs"]) or "none"
        print(f"scan_enable: {corner}, shift mode with scan_en free, bound {scene['bound']} ns "
              f"(set_max_delay -from scan_en, {scene['source'] if arguments.bound is None else '--bound'}), "
              f"input delay {inputs}")
    if rows:
        print(f"{'corner':<7} {'endpoints':>9} {'flops':>6} {'gates':>6} {'bound':>7} {'arrival':>8} {'required':>9} "
              f"{'slack':>7} {'from pin':>8}  worst endpoint")
    for corner, scene in rows:
        if not scene["ends"]:
            continue
        # Antenna diodes on the tree end paths of the bound too, without a
        # capture clock, so the figure is that of the enable pins
        enables = [end for end in scene["ends"] if end["pin"] in scene["pins"]] or scene["ends"]
        worst = min(enables, key=lambda end: end["slack"])
        flops = sum(1 for cell in scene["pins"].values() if cell.startswith("sg13g2_sdf"))
        gates = len(scene["pins"]) - flops
        latest = max(end["arrival"] - end["start"] for end in enables)
        print(f"{corner:<7} {len(scene['ends']):>9} {flops:>6} {gates:>6} {scene['bound'] or float('nan'):>7.3f} "
              f"{worst['arrival']:>8.3f} {worst['required']:>9.3f} {worst['slack']:>7.3f} {latest:>8.3f}  "
              f"{worst['pin']} ({worst['cell']})")

    for failure in failures:
        print(f"scan_enable: FAIL {failure}")
    if failures:
        return 1
    print(f"scan_enable: PASS scan_en reaches every scan flop and clock gate within its bound at "
          f"{' and '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
