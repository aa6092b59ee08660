#!/usr/bin/env python3
# ============================================================================
# layout_image.py  Placement picture by unit from a database
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

UNITS = ["u_ingress", "u_desc_cache", "u_interp", "u_key_store", "u_axi_read",
         "u_prefetch", "u_dispatch", "u_cpl_tracker", "u_csr"]
COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd",
           "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
OTHER_COLOUR = "#7f7f7f"

# Runs inside openroad's own Python, which has odb but no klayout
DUMP = """
import json, odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
shapes = {"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
          "macros": [], "cells": [], "pins": []}
for inst in block.getInsts():
    box = inst.getBBox()
    row = [inst.getName(), box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
    if inst.getMaster().isBlock():
        shapes["macros"].append(row)
    elif inst.isPlaced():
        shapes["cells"].append(row)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            shapes["pins"].append([box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale])
json.dump(shapes, open(sys.argv[2], "w"))
"""


def dump(odb_path, json_path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as handle:
        handle.write(DUMP)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", handle.name, str(odb_path), str(json_path)],
                            capture_output=True, text=True, timeout=600)
    os.unlink(handle.name)
    if result.returncode != 0:
        raise SystemExit(f"layout_image: openroad could not read {odb_path}\n{result.stderr[-2000:]}")


def draw(shapes, png_path, width):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("jrp")
    view = klay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    layout = view.active_cellview().layout()
    top = layout.top_cell() or layout.create_cell("jrp")
    view.active_cellview().cell = top

    def layer(number, colour, fill=True, dither=0):
        info = layout.layer(number, 0)
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = dither if fill else 1
        view.insert_layer(view.end_layers(), props)
        return info

    def box(info, x0, y0, x1, y1):
        top.shapes(info).insert(kdb.DBox(x0, y0, x1, y1))

    die = layer(1, "#000000", fill=False)
    box(die, *shapes["die"])
    unit_layers = {unit: layer(10 + i, colour) for i, (unit, colour) in enumerate(zip(UNITS, COLOURS))}
    other = layer(30, OTHER_COLOUR)
    for name, *rect in shapes["cells"]:
        unit = name.split(".", 1)[0]
        box(unit_layers.get(unit, other), *rect)
    macros = layer(40, "#404040", dither=2)
    for name, *rect in shapes["macros"]:
        box(macros, *rect)
    # Unit names at the centre of their cells
    labels = layer(60, "#000000", fill=False)
    sums = {}
    for name, x0, y0, x1, y1 in shapes["cells"]:
        unit = name.split(".", 1)[0]
        if unit in unit_layers:
            total = sums.setdefault(unit, [0.0, 0.0, 0])
            total[0] += (x0 + x1) / 2
            total[1] += (y0 + y1) / 2
            total[2] += 1
    for unit, (x, y, count) in sums.items():
        top.shapes(labels).insert(kdb.DText(unit[2:], kdb.DTrans(x / count, y / count)))

    pins = layer(50, "#ff0000")
    for rect in shapes["pins"]:
        x0, y0, x1, y1 = rect
        box(pins, x0 - 2, y0 - 2, x1 + 2, y1 + 2)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "60")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-color", "#000000")
    view.max_hier()
    view.zoom_box(kdb.DBox(*shapes["die"]).enlarged(10, 10))
    x0, y0, x1, y1 = shapes["die"]
    height = int(width * (y1 - y0 + 20) / (x1 - x0 + 20))
    view.save_image(str(png_path), width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        json_path = Path(folder) / "shapes.json"
        dump(args.odb, json_path)
        shapes = json.loads(json_path.read_text())
    if not shapes["cells"]:
        raise SystemExit(f"layout_image: {args.odb} has no placed cell")
    draw(shapes, args.png, args.width)
    print(f"layout_image: {len(shapes['cells'])} cells and {len(shapes['macros'])} macros drawn into {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
