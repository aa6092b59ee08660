#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content-hash stamp for make
# ============================================================================

import argparse
import hashlib
import os
import sys
from pathlib import Path


def digest(inputs, values):
    hasher = hashlib.sha256()
    for value in values:
        hasher.update(f"value {value}\n".encode())
    for name in inputs:
        path = Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            if not file.is_file():
                raise SystemExit(f"stamp: input {file} does not exist")
            hasher.update(f"file {file}\n".encode())
            with open(file, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the digest of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts like an input")
    args = parser.parse_args()

    new = digest(args.inputs, args.value)
    stamp = Path(args.stamp)
    old = stamp.read_text().strip() if stamp.is_file() else ""
    if new != old:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        temporary = stamp.with_suffix(stamp.suffix + ".new")
        temporary.write_text(new + "\n")
        os.replace(temporary, stamp)
        print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
