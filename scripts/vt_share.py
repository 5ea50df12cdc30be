#!/usr/bin/env python3
"""SLVT share of the standard cells in an omolon_l1i netlist or database."""

import argparse
import collections
import sys
from pathlib import Path

from cell_count import Unreadable, read_cells

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LIMIT_PERCENT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="netlist (.v) or database (.odb)")
    arguments = parser.parse_args()

    try:
        design, standard, macros, physical = read_cells(arguments.design)
    except Unreadable as error:
        print(f"vt_share: cannot read {arguments.design}: {error}")
        print("FAIL SLVT share")
        sys.exit(1)

    by_flavour = collections.Counter()
    for cell, count in standard.items():
        flavour = cell.rsplit("_ASAP7_75t_", 1)[-1] if "_ASAP7_75t_" in cell else None
        if flavour not in FLAVOURS:
            print(f"vt_share: {cell} is no ASAP7 standard cell of a known threshold voltage")
            print("FAIL SLVT share")
            sys.exit(1)
        by_flavour[FLAVOURS[flavour]] += count

    total = sum(by_flavour.values())
    share = 100.0 * by_flavour["SLVT"] / total
    print(f"vt_share: {arguments.design} ({design}), {total} standard cells counted;"
          f" {sum(physical.values())} tap, filler and decap cells and {sum(macros.values())} macros are not")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if by_flavour[name]:
            print(f"  {name:<5} {by_flavour[name]:>7}  {100.0 * by_flavour[name] / total:5.1f}%")
    if share > LIMIT_PERCENT:
        print(f"FAIL SLVT share: {share:.1f}% of cells, over {LIMIT_PERCENT:.0f}%")
        sys.exit(1)
    print(f"PASS SLVT share: {share:.1f}% of cells, at most {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
