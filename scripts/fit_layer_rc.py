#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py  Wire capacitance per layer fitted to an extraction
# ============================================================================

import argparse
import re
import sys

import numpy as np

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
MIN_LENGTH_UM = 20.0


def routed_lengths(def_path):
    """Routed length of every signal net on each layer, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    lengths = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        if "+ USE CLOCK" in block:
            continue
        layers = {}
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]*\)| \S+)*)", block):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.group(2))
            last_x = last_y = None
            for x, y in points:
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                if last_x is not None:
                    length = (abs(x - last_x) + abs(y - last_y)) / units
                    layers[segment.group(1)] = layers.get(segment.group(1), 0.0) + length
                last_x, last_y = x, y
        lengths[name] = layers
    return lengths


def net_capacitances(spef_path):
    """Total capacitance of every net in the SPEF, in pF."""
    names = {}
    capacitances = {}
    section = None
    for line in open(spef_path):
        if line.startswith("*C_UNIT") and "PF" not in line:
            raise SystemExit(f"fit_layer_rc: {spef_path} does not give capacitance in pF")
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = "nets"
            _, key, value = line.split()
            capacitances[names.get(key, key)] = float(value)
        elif section == "map" and line.startswith("*") and len(line.split()) == 2:
            key, name = line.split()
            names[key] = name.replace("\\", "")
    return capacitances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spef_file", help="SPEF extracted with nominal rules")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitances = net_capacitances(args.spef_file)
    rows = []
    totals = []
    for name, layers in lengths.items():
        if name in capacitances and sum(layers.values()) >= MIN_LENGTH_UM:
            rows.append([layers.get(layer, 0.0) for layer in LAYERS] + [1.0])
            totals.append(capacitances[name])
    if len(rows) < 1000:
        print(f"fit_layer_rc: FAIL only {len(rows)} nets matched between the DEF and the SPEF")
        return 1

    # Least squares over nets: capacitance = sum of length times capacitance
    # per um on each layer, plus a constant for vias and pin access
    fitted, *_ = np.linalg.lstsq(np.array(rows), np.array(totals), rcond=None)
    share = np.array(rows)[:, :len(LAYERS)].sum(axis=0)
    share = share / share.sum()
    print(f"fit_layer_rc: {len(rows)} nets")
    print(f"{'layer':<8} {'pF/um':>11} {'length share':>13}")
    for layer, value, part in zip(LAYERS, fitted, share):
        print(f"{layer:<8} {value:>11.4e} {part:>13.3f}")
    print(f"{'per net':<8} {fitted[-1]:>11.4e} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
