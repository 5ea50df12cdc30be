#!/usr/bin/env python3
"""Detailed-route DRC markers of the router's report, by type, layer and tile."""

import argparse
import collections
import re
import sys

TYPE_LINE = re.compile(r"^violation type:\s*(.+?)\s*$")
BOX_LINE = re.compile(
    r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
OTHER_LINE = re.compile(r"^\s*(srcs|comment|cell|net|inst|\S+ =|\S+:)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE_LINE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BOX_LINE.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: box before any violation type")
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if OTHER_LINE.match(line):
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="5_route_drc.rpt or an iteration's report")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--top", type=int, default=12, help="tiles to list")
    args = parser.parse_args()

    markers = read_markers(args.report)
    print(f"markers {len(markers)}")

    by_type = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    print("\ntype and layer")
    for (kind, layer), count in by_type.most_common():
        print(f"  {kind:<28} {layer:<4} {count:7d}")

    tiles = collections.Counter(
        (int(x // args.tile), int(y // args.tile)) for _, _, x, y in markers)
    print(f"\nbusiest {args.tile:g} um tiles (lower-left corner in um)")
    for (column, row), count in tiles.most_common(args.top):
        print(f"  x {column * args.tile:6.0f}  y {row * args.tile:6.0f}  {count:6d}")

    rows = collections.Counter(int(y // args.tile) for _, _, _, y in markers)
    print(f"\nby {args.tile:g} um band of y")
    for row in sorted(rows):
        print(f"  y {row * args.tile:6.0f}  {rows[row]:6d}")


if __name__ == "__main__":
    main()
