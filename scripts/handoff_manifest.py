#!/usr/bin/env python3
"""Copy the text views of a hand-off set beside its manifest and write the manifest."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

# Text views are committed. Netlists, GDS and parasitics stay built by
# make handoff, since the repository holds none, and only their hashes are kept.
COMMITTED = (
    "omolon_l1i.lef",
    "omolon_l1i_slow.lib",
    "omolon_l1i_fast.lib",
    "omolon_l1i_shift_slow.lib",
    "omolon_l1i_shift_fast.lib",
    "func_slow.sdc",
    "func_fast.sdc",
    "shift_slow.sdc",
    "shift_fast.sdc",
    "pin_order.txt",
    "scan_chains.txt",
    "ir/VDD.ir.png",
    "ir/VSS.ir.png",
    "ir/summary.txt",
)
BUILT = (
    "omolon_l1i.gds",
    "omolon_l1i.v",
    "omolon_l1i.phys.v",
    "omolon_l1i.spef",
)
CONTENTS = {
    "omolon_l1i.lef": "abstract: signal pins, VDD and VSS on the M8 and M9 straps, obstructions on M1 to M9",
    "omolon_l1i_slow.lib": "timing model, SS corner, func mode",
    "omolon_l1i_fast.lib": "timing model, FF corner, func mode",
    "omolon_l1i_shift_slow.lib": "timing model, SS corner, scan shift mode",
    "omolon_l1i_shift_fast.lib": "timing model, FF corner, scan shift mode",
    "func_slow.sdc": "constraints, functional mode, port delays resolved at SS",
    "func_fast.sdc": "constraints, functional mode, port delays resolved at FF",
    "shift_slow.sdc": "constraints, scan shift mode, port delays resolved at SS",
    "shift_fast.sdc": "constraints, scan shift mode, port delays resolved at FF",
    "pin_order.txt": "pin order of the north and west edges",
    "scan_chains.txt": "scan chains, scan_in to scan_out",
    "ir/VDD.ir.png": "static IR drop of VDD at virus power",
    "ir/VSS.ir.png": "static IR drop of VSS at virus power",
    "ir/summary.txt": "worst static drop of each rail, in the north band and in the data row (make ir-map)",
    "omolon_l1i.gds": "layout, dates cleared",
    "omolon_l1i.v": "netlist, logic cells only",
    "omolon_l1i.phys.v": "netlist with fillers, taps and supply pins, for LVS",
    "omolon_l1i.spef": "parasitics, one extraction for every corner, fixed date line",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder that make handoff or make handoff-eco wrote")
    parser.add_argument("--out", type=Path, required=True, help="folder of the set, such as handoff/release-1.1")
    parser.add_argument("--make", default="handoff", help="make target that writes the views")
    parser.add_argument("--run", required=True, help="run whose layout the views are of")
    parser.add_argument("--commit", required=True, help="commit whose make handoff wrote the views")
    args = parser.parse_args()

    missing = [name for name in COMMITTED + BUILT if not (args.views / name).is_file()
               or (args.views / name).stat().st_size == 0]
    if missing:
        print(f"handoff_manifest: missing or empty in {args.views}: {', '.join(missing)}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name in COMMITTED:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(args.views / name, target)
        rows.append((name, "committed", target.stat().st_size, sha256(target)))
    for name in BUILT:
        path = args.views / name
        rows.append((name, "built", path.stat().st_size, sha256(path)))

    width = max(len(name) for name, *_ in rows)
    lines = [
        "# Hand-off set of omolon_l1i. Written by scripts/handoff_manifest.py; do not edit.",
        f"# Views of the layout of run {args.run}, written by make handoff on commit {args.commit}.",
        f"# Rebuild them with make {args.make} ({args.views}/);",
        f"# committed views lie beside this file, built ones stay in {args.views}/.",
        "#",
        f"# {'file':<{width}}  {'where':<9}  {'bytes':>11}  sha256  contents",
    ]
    for name, where, size, digest in rows:
        lines.append(f"{name:<{width}}  {where:<9}  {size:>11}  {digest}  {CONTENTS[name]}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(COMMITTED)} views copied to {args.out}, {len(rows)} listed in {args.out / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
