#!/usr/bin/env python3
"""Worst endpoints and near misses by path group, from sign-off's per-endpoint timing tables."""

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
CHECKS = (("max", "setup"), ("min", "hold"))
CORE_CLOCK = "clk"
CONFIG_CLOCK = "cfg_clk"
NEAR_PS = (10, 35)
WORST_COUNT = 10

OTHER = "other"
GROUPS = (
    f"register to register ({CORE_CLOCK})",
    f"register to register ({CONFIG_CLOCK})",
    "register to macro",
    "macro to register",
    "input to register",
    "register to output",
    f"{CORE_CLOCK} to {CONFIG_CLOCK}",
    f"{CONFIG_CLOCK} to {CORE_CLOCK}",
    OTHER,
)
PLAIN_ROLES = {"setup", "hold", "output setup", "output hold"}

# The signoff command writes every time as nanoseconds with %.6f.
NANOSECONDS = re.compile(r"(-?)(\d+)\.(\d{6})$")
KIND = re.compile(r"[a-z_]+$")
FLAG = {"0": False, "1": True}
DIRECTIONS = {"input", "output", "tristate", "bidirect"}

# Yosys leaves the cell type in each flop's name (x$_DFF_P_/QN).
CELL_TYPE = re.compile(r"\$_[A-Z0-9_]+_(?=/[^/]*$)")


class Unreadable(Exception):
    pass


class Table:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.macro_pins = set()
        self.clocks = collections.defaultdict(set)
        self.slacks = []
        self.worst = {}


def femtoseconds(text, where):
    match = NANOSECONDS.match(text)
    if not match:
        raise Unreadable(f"{where}: '{text}' is not a time in the table's format (ns, six decimals)")
    sign, whole, fraction = match.groups()
    value = int(whole) * 1_000_000 + int(fraction)
    return -value if sign else value


def flag(text, where):
    if text not in FLAG:
        raise Unreadable(f"{where}: '{text}' where 0 or 1 belongs")
    return FLAG[text]


def expect(columns, count, where, at_least=False):
    if len(columns) < count or not at_least and len(columns) != count:
        wanted = f"at least {count}" if at_least else str(count)
        raise Unreadable(f"{where}: {columns[0] or 'empty'} row of {len(columns)} columns, {wanted} expected")


def read_table(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    table = Table(path)
    ended = False
    with open(path, encoding="ascii") as stream:
        try:
            for number, line in enumerate(stream, 1):
                where = f"{path}:{number}"
                if ended:
                    raise Unreadable(f"{where}: row after the end row")
                columns = line.rstrip("\n").split("\t")
                kind = columns[0]
                if not KIND.match(kind):
                    raise Unreadable(f"{where}: '{kind[:40]}' is no row kind")

                # slack SIDE ROLE ENDPOINT_IS_PORT SLACK ENDPOINT STARTPOINT
                if kind == "slack":
                    expect(columns, 7, where)
                    _, side, role, is_port, slack, endpoint, startpoint = columns
                    if side not in ("max", "min") or not role or not endpoint or not startpoint:
                        raise Unreadable(f"{where}: slack row without side, role or pins")
                    table.slacks.append((side, role, flag(is_port, where), femtoseconds(slack, where),
                                         endpoint, startpoint))

                elif kind == "sink":
                    expect(columns, 4, where)
                    _, clock, pin, arrival = columns
                    femtoseconds(arrival, where)
                    if not clock or "/" not in pin:
                        raise Unreadable(f"{where}: sink row without a clock or an instance pin")
                    table.clocks[pin.rsplit("/", 1)[0]].add(clock)

                elif kind == "port":
                    expect(columns, 6, where, at_least=True)
                    _, name, direction, tied, constant, is_clock = columns[:6]
                    if direction not in DIRECTIONS:
                        raise Unreadable(f"{where}: port direction '{direction}'")
                    for text in (tied, constant, is_clock):
                        flag(text, where)
                    table.ports[name] = direction

                elif kind == "macro_pin":
                    expect(columns, 2, where)
                    table.macro_pins.add(columns[1])

                elif kind == "worst":
                    expect(columns, 3, where)
                    if columns[1] not in ("max", "min"):
                        raise Unreadable(f"{where}: worst row of side '{columns[1]}'")
                    table.worst[columns[1]] = femtoseconds(columns[2], where)

                elif kind == "end":
                    expect(columns, 1, where)
                    ended = True
        except UnicodeDecodeError as error:
            raise Unreadable(f"{path}: not ASCII text ({error.reason} at byte {error.start})")

    # completeness
    if not ended:
        raise Unreadable(f"{path}: no end row, so the table is cut short")
    for side, check in CHECKS:
        found = [row[3] for row in table.slacks if row[0] == side]
        if not found:
            raise Unreadable(f"{path}: no {check} slack row")
        if side not in table.worst:
            raise Unreadable(f"{path}: no worst {side} row")
        if min(found) != table.worst[side]:
            raise Unreadable(f"{path}: worst {side} row gives {table.worst[side] / 1000:.3f} ps,"
                             f" the slack rows {min(found) / 1000:.3f} ps")
    return table


def point(table, pin):
    """Kind of a path's end, with the register's clock or the port's direction."""
    if pin in table.ports:
        return ("port", table.ports[pin])
    if pin in table.macro_pins:
        return ("macro", None)
    if "/" in pin:
        clocks = table.clocks.get(pin.rsplit("/", 1)[0], set())
        if len(clocks) == 1:
            return ("register", next(iter(clocks)))
    return ("unknown", None)


def group(table, startpoint, endpoint, endpoint_is_port):
    start_kind, start_label = point(table, startpoint)
    end_kind, end_label = point(table, endpoint)
    if (end_kind == "port") != endpoint_is_port:
        return OTHER
    if start_kind == "register" and end_kind == "register":
        if start_label == end_label:
            name = f"register to register ({start_label})"
        else:
            name = f"{start_label} to {end_label}"
        return name if name in GROUPS else OTHER
    if start_kind == "register" and end_kind == "macro":
        return "register to macro"
    if start_kind == "macro" and end_kind == "register":
        return "macro to register"
    if start_kind == "port" and start_label in ("input", "bidirect") and end_kind == "register":
        return "input to register"
    if start_kind == "register" and end_kind == "port" and end_label in ("output", "tristate", "bidirect"):
        return "register to output"
    return OTHER


def escape(text):
    text = text.replace("\\", "\\\\")
    text = re.sub(r"([*`|])", r"\\\1", text)
    return re.sub(r"_(?![A-Za-z0-9])", r"\\_", text)


def short_names(table):
    """Pin names without the flop's cell type, where that leaves them unique."""
    full = {name for row in table.slacks for name in row[4:6]}
    owners = collections.defaultdict(set)
    for name in full:
        owners[CELL_TYPE.sub("", name)].add(name)
    return {name: escape(CELL_TYPE.sub("", name) if len(owners[CELL_TYPE.sub("", name)]) == 1 else name)
            for name in full}


def picoseconds(value):
    return f"{value / 1000:+.1f}"


def simple_table(header, rows, spans=None):
    """A reStructuredText simple table; spans maps a row index to a heading row across every column."""
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    total = sum(widths) + 2 * (len(widths) - 1)
    for text in (spans or {}).values():
        if len(text) > total:
            widths[-1] += len(text) - total
            total = len(text)
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [border, line(header), border]
    for index, row in enumerate(rows):
        if spans and index in spans:
            lines += [spans[index], "-" * total]
        lines.append(line(row))
    lines.append(border)
    return lines


def section(table, mode, corner, side, check):
    names = short_names(table)
    members = collections.defaultdict(list)
    for row_side, role, is_port, slack, endpoint, startpoint in table.slacks:
        if row_side == side:
            members[group(table, startpoint, endpoint, is_port)].append((slack, endpoint, startpoint, role))

    title = f"{mode}, {corner}, {check}"
    lines = [title, "~" * len(title), ""]

    # summary
    header = ["group", "endpoints", "worst ps"] + [f"under {limit} ps" for limit in NEAR_PS] + ["negative"]
    rows = []
    for name in GROUPS:
        slacks = [member[0] for member in members[name]]
        rows.append([name, str(len(slacks)), picoseconds(min(slacks)) if slacks else "-"]
                    + [str(sum(slack < limit * 1000 for slack in slacks)) for limit in NEAR_PS]
                    + [str(sum(slack < 0 for slack in slacks))])
    lines += simple_table(header, rows) + [""]

    # worst endpoints
    rows = []
    spans = {}
    for name in GROUPS:
        if not members[name]:
            continue
        worst = sorted(members[name])[:WORST_COUNT]
        spans[len(rows)] = f"{name}, {len(worst)} worst of {len(members[name])}"
        for slack, endpoint, startpoint, role in worst:
            label = names[endpoint] if role in PLAIN_ROLES else f"{names[endpoint]} ({role})"
            rows.append([picoseconds(slack), names[startpoint], label])
    lines += simple_table(["slack ps", "startpoint", "endpoint"], rows, spans) + [""]
    return lines


def sources(run):
    """Each MODE/CORNER/sta.tsv, the expected ones first; a single file stands alone."""
    if run.is_file():
        if run.parent.name in CORNERS:
            return [(run.parent.parent.name, run.parent.name, run)]
        return [(run.name, "-", run)]
    timing = run / "timing"
    if not timing.is_dir():
        raise Unreadable(f"{timing} does not exist")
    expected = [(mode, corner, timing / mode / corner / "sta.tsv") for mode in MODES for corner in CORNERS]
    known = {(mode, corner) for mode, corner, _ in expected}
    found = [(path.parent.parent.name, path.parent.name, path) for path in sorted(timing.glob("*/*/sta.tsv"))]
    return expected + [source for source in found if source[:2] not in known]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, nargs="?", default=Path("build/signoff/omolon_l1i"),
                        help="signoff run folder, or one MODE/CORNER/sta.tsv")
    parser.add_argument("--output", type=Path, help="report file (default: standard output)")
    arguments = parser.parse_args()

    try:
        tables = [(mode, corner, read_table(path)) for mode, corner, path in sources(arguments.run)]
    except (Unreadable, OSError) as error:
        sys.exit(f"timing_margins: {error}")

    # overview
    note = (f"Slacks from the signoff command's per-endpoint tables in {arguments.run}, in ps."
            " Each endpoint counts once, in the group of its worst path's startpoint,"
            " so the setup and hold groups can differ."
            f" The counts under {NEAR_PS[0]} and {NEAR_PS[1]} ps include negative endpoints.")
    lines = textwrap.wrap(note, 110) + [""]
    header = ["mode", "corner"]
    for _, check in CHECKS:
        header += [f"{check} ps"] + [f"{check} under {limit}" for limit in NEAR_PS]
    rows = []
    for mode, corner, table in tables:
        row = [mode, corner]
        for side, _ in CHECKS:
            slacks = [slack for row_side, _, _, slack, _, _ in table.slacks if row_side == side]
            row += [picoseconds(min(slacks))]
            row += [str(sum(slack < limit * 1000 for slack in slacks)) for limit in NEAR_PS]
        rows.append(row)
    lines += simple_table(header, rows) + [""]

    for mode, corner, table in tables:
        for side, check in CHECKS:
            lines += section(table, mode, corner, side, check)

    report = "\n".join(lines)
    if arguments.output:
        arguments.output.write_text(report)
        print(f"timing_margins: {len(tables)} tables read, report in {arguments.output}")
    else:
        print(report, end="")


if __name__ == "__main__":
    main()
