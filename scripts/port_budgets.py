#!/usr/bin/env python3
"""Port budgets of the block for its integrator, from the block's own timing.

Reads the figures that scripts/check_timing_model.tcl measures on the routed
block (block_slow.tsv and block_fast.tsv: setup and hold at each input,
clock-to-output at each output at the locked load, and the clock insertion),
the slow Liberty model's load tables, and the functional SDC's budgets and
loads. Writes, as reStructuredText for the integration notes:

* by interface, the budget outside the block, the latest input arrival that
  still meets setup at SS and the earliest change that still meets hold at
  FF (both as the SDC counts its input delays: at the input of its driving
  cell, after the mean register clock arrival), the clock-to-output at the
  locked load against the latest that the budget allows, and what the slow
  model's load table leaves at its largest load;
* the clock insertion at the clk and cfg_clk pins at SS and FF.

Clock-to-output counts from the edge at the clock pin. Every margin includes
the SDC's clock uncertainty. A row that it cannot read, a port that belongs to no interface, or a
figure that is missing stops it with exit status 1.

    port_budgets.py --slow block_slow.tsv --fast block_fast.tsv \
        --model omolon_l1i_slow.lib --sdc constraints/func.sdc \
        --release NUMBER --out FILE
"""

import argparse
import gzip
import os
import re
import sys

# Interfaces in the order of the integration notes, by port name
INTERFACES = [
    ("fetch request, response", r"fetch_"),
    ("miss", r"miss_"),
    ("refill", r"refill_"),
    ("snoop", r"snoop_"),
    ("AXI4-Lite and cfg_rst_n", r"axi_|cfg_rst_n$"),
    ("control (rst_n, scan_en)", r"rst_n$|scan_en$"),
    ("scan", r"scan_in|scan_out"),
]


class Unreadable(Exception):
    pass


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise Unreadable(f"port {port} belongs to no interface")


def pattern_regex(pattern):
    """A get_ports pattern as a regular expression: * is a wildcard, brackets
    are a bus index."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def read_sdc(path):
    """Clock periods, each port's budget with its clock, and the locked loads."""
    periods, groups, budgets, loads = {}, {}, [], []
    references = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"set (\S+) \[at_mean_arrival (\S+)\]$", line)
            if match:
                references[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set (\S+) \[get_ports \{([^}]*)\}\]$", line)
            if match:
                groups[match.group(1)] = match.group(2).split()
                continue
            match = re.match(r"set_(input|output)_delay \{\*\}\$(\S+) -max (\S+) (.+)$", line)
            if match:
                direction, reference, value, target = match.groups()
                if reference not in references:
                    raise Unreadable(f"{path}:{number}: unknown reference ${reference}")
                if target.startswith("$"):
                    if target[1:] not in groups:
                        raise Unreadable(f"{path}:{number}: unknown port group {target}")
                    patterns = groups[target[1:]]
                else:
                    found = re.match(r"\[get_ports \{([^}]*)\}\]$", target)
                    if not found:
                        raise Unreadable(f"{path}:{number}: ports not understood: {target}")
                    patterns = found.group(1).split()
                for pattern in patterns:
                    budgets.append((pattern_regex(pattern), direction, references[reference], float(value)))
                continue
            match = re.match(r"set_load (\S+) \[get_ports (\{[^}]*\}|\S+)\]$", line)
            if match:
                for pattern in match.group(2).strip("{}").split():
                    loads.append((pattern_regex(pattern), float(match.group(1))))
    if set(periods) != {"clk", "cfg_clk"}:
        raise Unreadable(f"{path}: clocks {sorted(periods)}, not clk and cfg_clk")
    return periods, budgets, loads


def lookup(table, port, what):
    found = [entry[1:] for entry in table if entry[0].match(port)]
    if not found:
        raise Unreadable(f"no {what} for port {port} in the SDC")
    return found[-1]


def read_block(path):
    """Figures of one corner: port directions, setup, hold, clock-to-output,
    insertion."""
    ports, setup, hold, output, insertion = {}, {}, {}, {}, {}
    with open(path) as tsv:
        for number, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "port" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif kind in ("setup", "hold", "clock_to_output_max", "clock_to_output_min") \
                        and len(fields) == 6:
                    store = {"setup": setup, "hold": hold}.get(kind, output)
                    store.setdefault(fields[1], []).append((fields[2], fields[3], float(fields[4]), float(fields[5])))
                elif kind == "insertion" and len(fields) == 6:
                    insertion[fields[1]] = tuple(float(field) for field in fields[2:5]) + (int(fields[5]),)
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: row not understood: {line.rstrip()}")
    for clock in ("clk", "cfg_clk"):
        if clock not in insertion:
            raise Unreadable(f"{path}: no insertion row for {clock}")
    if not ports:
        raise Unreadable(f"{path}: no port")
    return ports, setup, hold, output, insertion


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_model(path):
    """Each output's worst delay over input slews at each load of its table."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    tables = {}
    for match in re.finditer(r'pin \("([^"]+)"\) \{\s*direction : output;', text):
        port = match.group(1)
        depth, end = 1, match.end()
        while depth:
            found = re.compile(r"[{}]").search(text, end)
            if found is None:
                raise Unreadable(f"{path}: pin {port} is not closed")
            depth += 1 if found.group() == "{" else -1
            end = found.end()
        body = text[match.end():end]
        worst = None
        for table in re.finditer(r"cell_(?:rise|fall) \(delay\) \{\s*index_1 \(\"([^\"]*)\"\);\s*"
                                 r"index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);", body, re.S):
            loads = numbers(table.group(2))
            values = numbers(table.group(3))
            rows = len(numbers(table.group(1)))
            if len(values) != rows * len(loads):
                raise Unreadable(f"{path}: table of {port} has {len(values)} values, not {rows} x {len(loads)}")
            columns = [max(values[row * len(loads) + column] for row in range(rows))
                       for column in range(len(loads))]
            if worst is None:
                worst = (loads, columns)
            elif worst[0] != loads:
                raise Unreadable(f"{path}: {port}'s rise and fall tables have different loads")
            else:
                worst = (loads, [max(pair) for pair in zip(worst[1], columns)])
        if worst is None:
            if "timing" in body:
                raise Unreadable(f"{path}: output {port} has an arc without a delay table")
            continue
        tables[port] = worst
    if not tables:
        raise Unreadable(f"{path}: no output pin")
    return tables


def largest_load_meeting(loads, delays, allowed):
    """The largest load of the table, linearly between its points, at which
    the delay stays within allowed."""
    if delays[0] > allowed:
        return None
    for index in range(1, len(loads)):
        if delays[index] > allowed:
            low, high = delays[index - 1], delays[index]
            return loads[index - 1] + (allowed - low) / (high - low) * (loads[index] - loads[index - 1])
    return loads[-1]


def compress(ports):
    """Bus bits as name[low:high] runs, other ports by name."""
    buses, singles = {}, []
    for port in ports:
        match = re.match(r"(.+)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(port)
    parts = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts + sorted(singles))


def ps(value):
    return f"{value:,.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    for name in ("slow", "fast", "model", "sdc", "release", "out"):
        parser.add_argument("--" + name, required=True)
    arguments = parser.parse_args()

    periods, budgets, loads = read_sdc(arguments.sdc)
    slow_ports, slow_setup, _, slow_output, slow_insertion = read_block(arguments.slow)
    fast_ports, _, fast_hold, _, fast_insertion = read_block(arguments.fast)
    model = read_model(arguments.model)
    if slow_ports != fast_ports:
        raise Unreadable("the slow and fast figures list different ports")

    rows = {name: {"budget": set(), "input": None, "hold": None, "output": None, "table": None,
                   "untimed": []}
            for name, _ in INTERFACES}
    for port, direction in slow_ports.items():
        row = rows[interface_of(port)]
        budget_direction = "input" if direction == "input" else "output"
        clock, budget = lookup([entry for entry in budgets if entry[1] == budget_direction],
                               port, f"{budget_direction} budget")[1:]
        row["budget"].add(budget)
        if direction == "input":
            if port not in slow_setup and port not in fast_hold:
                row["untimed"].append(port)
            # As the SDC counts: the budget is the arrival at the input of the
            # SDC's driving cell after the mean register clock arrival, so the
            # latest arrival is the budget plus the setup slack, and the
            # earliest change is the minimum delay (0) less the hold slack.
            for _, _, _, slack in slow_setup.get(port, []):
                latest = budget + slack
                if row["input"] is None or latest < row["input"][0]:
                    row["input"] = (latest, port)
            for _, _, _, slack in fast_hold.get(port, []):
                earliest = -slack
                if row["hold"] is None or earliest > row["hold"][0]:
                    row["hold"] = (earliest, port)
        else:
            figures = slow_output.get(port)
            if not figures and port not in model:
                row["untimed"].append(port)
                continue
            if not figures:
                raise Unreadable(f"output {port} has an arc in the slow model but no clock-to-output figure at SS")
            if port not in model:
                raise Unreadable(f"output {port} has a clock-to-output figure but no arc in the slow model")
            # The latest clock-to-output that the budget allows, with the
            # clock uncertainty, is the figure plus its slack.
            load = lookup(loads, port, "locked load")[0]
            _, _, delay, slack = max(figures, key=lambda figure: figure[2])
            allowed = min(value + figure_slack for _, _, value, figure_slack in figures)
            if row["output"] is None or allowed - delay < row["output"][2] - row["output"][1]:
                row["output"] = (port, delay, allowed, load)
            table_loads, table_delays = model[port]
            margin = allowed - table_delays[-1]
            meeting = largest_load_meeting(table_loads, table_delays, allowed)
            if row["table"] is None or margin < row["table"][1]:
                row["table"] = (port, margin, table_loads[-1], meeting)

    lines = [
        ".. Generated by scripts/port_budgets.py from the block's own timing in release "
        f"{arguments.release} ({os.path.basename(arguments.slow)}, {os.path.basename(arguments.fast)}, "
        f"{os.path.basename(arguments.model)} and {arguments.sdc}).",
        ".. Do not edit: run make port-budgets.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 18 10 17 15 20 20",
        "",
        "   * - interface",
        "     - budget outside",
        "     - latest input arrival that meets setup, SS",
        "     - earliest input change that meets hold, FF",
        "     - clock to output at the locked load (latest allowed), SS",
        "     - the slow model's largest load",
    ]
    for name, _ in INTERFACES:
        row = rows[name]
        if not row["budget"]:
            raise Unreadable(f"interface {name} has no port")
        budget = " or ".join(ps(value).replace(".0 ps", " ps") for value in sorted(row["budget"]))
        latest = f"{ps(row['input'][0])} ({row['input'][1]})" if row["input"] else ""
        hold = f"{ps(row['hold'][0])} ({row['hold'][1]})" if row["hold"] else ""
        if row["output"]:
            port, delay, allowed, load = row["output"]
            output = f"{ps(delay)} at {load:g} fF ({ps(allowed)}), {port}"
            port, margin, largest, meeting = row["table"]
            if margin >= 0:
                table = f"{largest:g} fF keeps {ps(margin)} ({port})"
            elif meeting is None:
                table = f"misses at every load of the table ({port})"
            else:
                table = f"meets up to {meeting:.1f} fF; {largest:g} fF misses by {ps(-margin)} ({port})"
        else:
            output = table = ""
        lines += [f"   * - {name}", f"     - {budget}", f"     - {latest}", f"     - {hold}",
                  f"     - {output}", f"     - {table}"]
    untimed = [(name, rows[name]["untimed"]) for name, _ in INTERFACES if rows[name]["untimed"]]
    if untimed:
        lines += ["", "Ports without a timed path in functional mode, which the model leaves without an arc: " +
                  "; ".join(f"{name}, {len(ports)} ({compress(ports)})" for name, ports in untimed) + "."]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 20 40 40",
        "",
        "   * - pin",
        "     - SS",
        "     - FF",
    ]
    for clock in ("clk", "cfg_clk"):
        cells = []
        for insertion in (slow_insertion[clock], fast_insertion[clock]):
            mean, low, high, count = insertion
            cells.append(f"{ps(mean)} ({low:,.1f} to {high:,.1f} ps, {count:,} registers)")
        lines += [f"   * - {clock}", f"     - {cells[0]}", f"     - {cells[1]}"]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"port budgets of release {arguments.release} in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        print(f"FAIL port_budgets: {error}", file=sys.stderr)
        sys.exit(1)
