#!/usr/bin/env python3
"""Hold the views that a hand-off MANIFEST lists to their size and sha256."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(committed|built)\s+(\d+)\s+([0-9a-f]{64})(?:\s+.*)?$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", type=Path, help="MANIFEST; committed views lie beside it")
    parser.add_argument("--built", type=Path, required=True, help="folder that make handoff wrote the set to")
    parser.add_argument("--committed", type=Path, help="folder of the committed views, if not beside the manifest")
    args = parser.parse_args()

    if not args.manifest.is_file():
        print(f"FAIL manifest: {args.manifest} does not exist")
        return 1

    committed = args.committed or args.manifest.parent
    faults = []
    seen = set()
    for number, line in enumerate(args.manifest.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = ROW.match(line)
        if not match:
            faults.append(f"line {number} not understood: {line!r}")
            continue
        name, where, size, digest = match.groups()
        if name in seen:
            faults.append(f"line {number}: {name} is listed twice")
        seen.add(name)
        path = (committed if where == "committed" else args.built) / name
        if not path.is_file():
            faults.append(f"{name}: {path} is missing")
        elif path.stat().st_size != int(size):
            faults.append(f"{name}: {path.stat().st_size} bytes, the manifest says {size}")
        else:
            actual = sha256(path)
            if actual != digest:
                faults.append(f"{name}: sha256 {actual}, the manifest says {digest}")

    if not seen:
        faults.append("no view is listed")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        count = "1 fault" if len(faults) == 1 else f"{len(faults)} faults"
        print(f"FAIL manifest {args.manifest}: {count} among {len(seen)} views")
        return 1
    print(f"PASS manifest {args.manifest}: {len(seen)} views match their size and sha256")
    return 0


if __name__ == "__main__":
    sys.exit(main())
