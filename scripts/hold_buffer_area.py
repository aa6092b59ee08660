#!/usr/bin/env python3
# ============================================================================
# hold_buffer_area.py  Hold-buffer area against the cell area
# ============================================================================

import argparse
import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 8.0

# OpenROAD's hold repair names each buffer it inserts hold<N>
HOLD_NAME = r"hold\d+"

# Fill and decap cells are LEF class CORE SPACER, and taps CORE WELLTAP
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP"}

DUMP = """
import odb
import re
import sys

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
hold = re.compile(sys.argv[2])
units = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / units / units
    kind = "hold" if hold.fullmatch(inst.getName()) else "cell"
    print("INST", kind, master.getName(), master.getType(), f"{area:.4f}")
"""


def read_cells(path, pattern):
    """Master, LEF class, area and hold naming of every instance."""
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(DUMP)
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, str(path), pattern],
                                capture_output=True, text=True, timeout=900)
    finally:
        Path(script.name).unlink()
    if result.returncode != 0:
        raise SystemExit(f"hold_buffer_area: FAIL openroad could not read {path}\n{result.stderr[-2000:]}")
    cells = []
    for line in result.stdout.splitlines():
        if line.startswith("INST "):
            _, kind, master, lef_class, area = line.split()
            cells.append((kind, master, lef_class, float(area)))
    if not cells:
        raise SystemExit(f"hold_buffer_area: FAIL {path} holds no instance")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/jrp/final.odb")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--hold-name", default=HOLD_NAME, help="regular expression of a hold buffer's name")
    args = parser.parse_args()

    path = Path(args.odb)
    if not path.is_file():
        print(f"hold_buffer_area: FAIL no database {path}")
        return 1
    cells = read_cells(path, args.hold_name)

    # Cell area is every standard cell, without macros, fill, decap and taps
    standard = [cell for cell in cells if cell[2] not in LEFT_OUT and cell[2] != "BLOCK"]
    hold = [cell for cell in standard if cell[0] == "hold"]
    cell_area = sum(cell[3] for cell in standard)
    hold_area = sum(cell[3] for cell in hold)
    share = 100.0 * hold_area / cell_area if cell_area else 0.0
    masters = collections.Counter(cell[1] for cell in hold)

    print(f"hold_buffer_area: {path}")
    print(f"  {'hold buffers':<14} {len(hold):>7} {hold_area:>12.1f} um2")
    for master, count in sorted(masters.items()):
        print(f"  {'  ' + master:<14} {count:>7}")
    print(f"  {'cells':<14} {len(standard):>7} {cell_area:>12.1f} um2  (macros, fill, decap and taps left out)")
    print(f"  {'share':<14} {share:>7.2f} %  limit {args.limit_pct:.2f} %")

    failed = False
    if not hold:
        print(f"hold_buffer_area: FAIL no instance is named like a hold buffer ({args.hold_name})")
        failed = True
    others = sorted(master for master in masters if not re.match(r"sg13g2_buf_\d+$", master))
    if others:
        print(f"hold_buffer_area: FAIL hold instances that are not buffers: {', '.join(others)}")
        failed = True
    if share >= args.limit_pct:
        print(f"hold_buffer_area: FAIL hold buffers take {share:.2f} % of cell area, limit {args.limit_pct:.2f} %")
        failed = True
    if failed:
        return 1
    print(f"hold_buffer_area: PASS {share:.2f} % of cell area in {len(hold)} hold buffers, under {args.limit_pct:.2f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
