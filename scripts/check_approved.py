#!/usr/bin/env python3
# ============================================================================
# check_approved.py  No withdrawn cell in a netlist or database
# ============================================================================

import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path


def read_withdrawn(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line.split()[0])
    if not names:
        raise SystemExit(f"check_approved: {path} lists no withdrawn cell")
    return names


def netlist_cells(path):
    """Count cell types instantiated in a structural Verilog netlist."""
    text = re.sub(r"//.*?$|/\*.*?\*/", "", Path(path).read_text(), flags=re.M | re.S)
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M))
    counts = collections.Counter()
    for match in re.finditer(r"^\s*(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", text, re.M | re.S):
        kind = match.group(1)
        if kind in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "parameter"):
            continue
        counts[kind] += 1
    if not counts and not modules:
        raise SystemExit(f"check_approved: {path} holds no module")
    return counts


def database_cells(path):
    """Count masters in an OpenROAD database, read by openroad's own Python."""
    code = (
        "import odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(path)!r})\n"
        "block = db.getChip().getBlock()\n"
        "for inst in block.getInsts():\n"
        "    print('CELL', inst.getMaster().getName())\n"
    )
    script = Path("/tmp") / f"check_approved_{Path(path).stem}.py"
    script.write_text(code)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise SystemExit(f"check_approved: openroad could not read {path}\n{result.stderr[-2000:]}")
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("CELL "):
            counts[line.split()[1]] += 1
    if not counts:
        raise SystemExit(f"check_approved: {path} holds no instance")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="+", help="structural Verilog (.v) or OpenROAD database (.odb)")
    parser.add_argument("--dont-use", default="build/jrp/approved/dont_use.txt")
    args = parser.parse_args()

    withdrawn = read_withdrawn(args.dont_use)
    failed = False
    for design in args.design:
        path = Path(design)
        if not path.is_file():
            print(f"check_approved: FAIL {design}: no such file")
            failed = True
            continue
        counts = database_cells(path) if path.suffix == ".odb" else netlist_cells(path)
        found = {cell: count for cell, count in counts.items() if cell in withdrawn}
        total = sum(counts.values())
        if found:
            failed = True
            listed = ", ".join(f"{cell} x{count}" for cell, count in sorted(found.items()))
            print(f"check_approved: FAIL {design}: {sum(found.values())} withdrawn of {total} cells: {listed}")
        else:
            print(f"check_approved: PASS {design}: {total} cells, none withdrawn")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
