#!/usr/bin/env python3
"""Window of cfg_clk's arrival against clk at the pins, from the slacks that clock_offset.tcl prints."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "cfg_clk")
LINE = re.compile(r"offset (clk|cfg_clk) (clk|cfg_clk) (setup|hold) (-?\d+\.\d)$")


class Unreadable(Exception):
    pass


def read(path, corner):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    text = path.read_text(errors="replace")
    if f"offset corner {corner}" not in text:
        raise Unreadable(f"{path} is not a {corner} corner log")
    slacks = {}
    for line in text.splitlines():
        if line.startswith("FAIL"):
            raise Unreadable(f"{path}: {line}")
        if not line.startswith("offset ") or line.startswith("offset corner "):
            continue
        match = LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{path}: '{line.strip()}' not understood")
        source, target, check, slack = match.groups()
        if source == target:
            raise Unreadable(f"{path}: '{line.strip()}' is not a path between the clocks")
        slacks[(source, target, check)] = float(slack)
    wanted = [(source, target, check) for source, target in (CLOCKS[::-1], CLOCKS) for check in ("setup", "hold")]
    missing = [" ".join(key) for key in wanted if key not in slacks]
    if missing:
        raise Unreadable(f"{path}: no slack for " + ", ".join(missing))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", type=Path, required=True, help="clock_offset.tcl log at the slow corner")
    parser.add_argument("--fast", type=Path, required=True, help="clock_offset.tcl log at the fast corner")
    args = parser.parse_args()
    try:
        slow = read(args.slow, "slow")
        fast = read(args.fast, "fast")
    except Unreadable as error:
        print(f"FAIL clock_offset: {error}")
        return 1

    # A later cfg_clk takes slack from cfg_clk-to-clk setup and clk-to-cfg_clk
    # hold, and gives it to the other two. Setup is judged at SS, hold at both.
    print("path                 check  SS ps    FF ps")
    for source, target in (CLOCKS[::-1], CLOCKS):
        for check in ("setup", "hold"):
            fast_figure = f"{fast[(source, target, check)]:+8.1f}" if check == "hold" else "       -"
            path = f"{source} to {target}"
            print(f"{path:<20} {check:<5} {slow[(source, target, check)]:+8.1f} {fast_figure}")
    late = min(slow[("cfg_clk", "clk", "setup")], slow[("clk", "cfg_clk", "hold")], fast[("clk", "cfg_clk", "hold")])
    early = min(slow[("clk", "cfg_clk", "setup")], slow[("cfg_clk", "clk", "hold")], fast[("cfg_clk", "clk", "hold")])
    if late < 0 or early < 0:
        print(f"FAIL clock_offset: no window, the paths between the clocks miss by {min(late, early):.1f} ps "
              "with both clocks arriving together")
        return 1
    print(f"cfg_clk may arrive up to {early:.1f} ps before and {late:.1f} ps after clk at the pins, "
          "on top of the constraints' clock uncertainty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
