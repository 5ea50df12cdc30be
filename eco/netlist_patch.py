#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one block.

Both netlists come from the flow's synthesis script, one of release 1.0's RTL
and one of the patched RTL. Registers, ports and macros keep their names
between them, while gates and nets do not, and synthesis restructures freely.
Nets are therefore matched by value: both netlists are simulated on the same
random values of their named leaves, and a patched net whose values a base net
carries stands for that net. The fan-in cones of new and changed registers are
copied down to matched nets, and base gates that only fed the old cones are
listed as dead. The result is written as JSON and as Tcl lists that
eco/apply.tcl applies to the final database, where each base net is found by
its driving pin.
"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"netlist_patch: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty pin directions
def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            directions.setdefault(cell, {})
        cell = None
        pin = None
        for line in text.splitlines():
            cell_match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if cell_match:
                cell = cell_match.group(1)
                continue
            pin_match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
            if pin_match:
                pin = pin_match.group(1)
                continue
            direction_match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if direction_match and cell and pin:
                directions[cell][pin] = direction_match.group(1)
            function_match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if function_match and cell and pin:
                FUNCTIONS.setdefault(cell, {})[pin] = function_match.group(1)
    return directions


FUNCTIONS = {}
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def evaluate(master, pin, values):
    function = FUNCTIONS.get(master, {}).get(pin)
    if function is None:
        fail(f"cell {master} has no function on {pin}")
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"values[{match.group(0)!r}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(expression, {"values": values, "MASK": MASK}) & MASK


# Netlist reader for the flat netlists that Yosys writes
TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+(?::\d+)?\])?|(\d+'[bhd][0-9a-fA-FxzXZ]+)|([{},])")


def bit_references(text, widths):
    bits = []
    for match in TOKEN.finditer(text):
        escaped, escaped_index, plain, plain_index, constant, punctuation = match.groups()
        if punctuation:
            continue
        if constant:
            width, value = constant.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], base)
            for position in reversed(range(int(width))):
                bits.append(f"constant {(number >> position) & 1}")
            continue
        name = escaped if escaped else plain
        index = escaped_index if escaped else plain_index
        if index and ":" in index:
            high, low = (int(value) for value in index[1:-1].split(":"))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{position}]" for position in range(high, low + step, step))
        elif index:
            bits.append(f"{name}{index}")
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{position}]" for position in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        body = module.group(3)
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = name.lstrip("\\")
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                    bits = [f"{name}[{position}]" for position in
                            range(int(high), int(low) + (-1 if int(high) >= int(low) else 1), -1 if int(high) >= int(low) else 1)]
                else:
                    bits = [name]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
                elif kind == "inout":
                    fail(f"{path}: inout port {name}")
                continue
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"{path}: unread statement: {statement[:120]}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            if master not in directions:
                fail(f"{path}: cell {master} of {name} is in no Liberty file")
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pin, expression = pin_match.groups()
                bits = bit_references(expression, self.widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    # bus pins: bit 0 is the last in the concatenation
                    for position, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{position}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                direction = directions[master].get(pin, directions[master].get(base_pin))
                if direction is None:
                    fail(f"{path}: pin {pin} of {master} has no direction")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)
        self.collapse_buffers()

    # Buffers are taken as wires and tie cells as constants, since the flow
    # adds and removes both freely.
    def collapse_buffers(self):
        alias = {}
        for name, (master, pins) in list(self.cells.items()):
            if re.match(r"(BUFx|HB\dx)", master):
                alias[pins["Y"]] = pins["A"]
                del self.cells[name]
            elif master.startswith("TIELO"):
                alias[pins["L"]] = "constant 0"
                del self.cells[name]
            elif master.startswith("TIEHI"):
                alias[pins["H"]] = "constant 1"
                del self.cells[name]

        def canonical(net):
            while net in alias:
                net = alias[net]
            return net

        self.canonical = canonical
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = canonical(pins[pin])
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.output_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_nets = {canonical(port) for port in self.outputs}

    def output_pin(self, master, pin):
        return is_output(self.directions, master, pin)

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL"))


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+f?)_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def is_output(directions, master, pin):
    cell = directions[master]
    return cell.get(pin, cell.get(pin.split("[")[0])) == "output"


def output_pins_of(directions, master, pins):
    return sorted(pin for pin in pins if is_output(directions, master, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="the same patch as Tcl lists, for the ECO stage")
    arguments = parser.parse_args()

    directions = liberty_directions(arguments.liberty)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    if base.inputs != patched.inputs or base.outputs != patched.outputs:
        fail("the two netlists have different ports")

    # Leaves: ports and the outputs of registers, clock gates and macros that both have
    net_map = {}
    for port in patched.inputs:
        net_map[port] = port
    for name, (master, pins) in patched.cells.items():
        if patched.is_register(name) and name in base.cells:
            base_master, base_pins = base.cells[name]
            for pin in output_pins_of(directions, master, pins):
                if pin in base_pins:
                    net_map[pins[pin]] = base_pins[pin]

    # Signatures: both netlists are simulated on one set of random leaf values,
    # and a patched net whose signature some base net carries is taken as that
    # net. signoff's equiv check proves the result afterwards.
    import random
    generator = random.Random(1)
    leaf_values = {}

    # A third of the values are uniform, a third lean to 0 and a third to 1,
    # so that wide decodes (a register address, say) are met often enough.
    third = WIDTH // 3
    low_mask = (1 << third) - 1
    high_mask = MASK ^ ((1 << (2 * third)) - 1)
    middle_mask = MASK ^ low_mask ^ high_mask

    def leaf_value(key):
        if key not in leaf_values:
            first = generator.getrandbits(WIDTH)
            second = generator.getrandbits(WIDTH)
            leaf_values[key] = (first & low_mask) | (first & second & middle_mask) | ((first | second) & high_mask)
        return leaf_values[key]

    def simulate(netlist):
        values = {"constant 0": 0, "constant 1": MASK}
        for port in netlist.inputs:
            values[port] = leaf_value(("port", port))
        for name, (master, pins) in netlist.cells.items():
            if netlist.is_register(name):
                for pin in output_pins_of(directions, master, pins):
                    values[pins[pin]] = leaf_value((name, pin))
        order = topological(netlist)
        for name in order:
            master, pins = netlist.cells[name]
            inputs = {pin: values[net] for pin, net in pins.items() if not is_output(directions, master, pin)}
            for pin in output_pins_of(directions, master, pins):
                values[pins[pin]] = evaluate(master, pin, inputs)
        return values

    def topological(netlist):
        gates = [name for name in netlist.cells if not netlist.is_register(name)]
        waiting = {}
        followers = defaultdict(list)
        for name in gates:
            master, pins = netlist.cells[name]
            sources = set()
            for pin, net in pins.items():
                if is_output(directions, master, pin):
                    continue
                driver = netlist.driver.get(net)
                if driver is None and not net.startswith("constant"):
                    fail(f"net {net} has no driver")
                if driver and driver[0] != "port" and not netlist.is_register(driver[0]):
                    sources.add(driver[0])
            waiting[name] = len(sources)
            for source in sources:
                followers[source].append(name)
        ready = [name for name in gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for follower in followers[name]:
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(gates):
            fail(f"{len(gates) - len(order)} gates lie on combinational loops")
        return order

    base_values = simulate(base)
    patched_values = simulate(patched)
    by_signature = {}
    for net, value in base_values.items():
        if net.startswith("constant") or net in base.driver:
            by_signature.setdefault(value, net)
    for net, value in patched_values.items():
        if net in net_map:
            continue
        if value in by_signature:
            net_map[net] = by_signature[value]
    combinational = [name for name in patched.cells if not patched.is_register(name)]

    # Cones that reach a new register count as changed
    # whatever their signature says, since a rare condition (one register
    # address, say) can hide from the random values.
    new_register_nets = set()
    for name, (master, pins) in patched.cells.items():
        if patched.is_register(name) and name not in base.cells:
            new_register_nets.update(pins[pin] for pin in output_pins_of(directions, master, pins))
    suspect_memo = {}

    def suspect(net):
        stack = [net]
        seen = set()
        found = False
        while stack and not found:
            current = stack.pop()
            if current in seen or current.startswith("constant"):
                continue
            seen.add(current)
            if current in suspect_memo:
                found = suspect_memo[current]
                continue
            if current in new_register_nets:
                found = True
                continue
            driver = patched.driver.get(current)
            if driver is None or driver[0] == "port" or patched.is_register(driver[0]):
                continue
            master, pins = patched.cells[driver[0]]
            stack.extend(pins[pin] for pin in pins if not is_output(directions, master, pin))
        suspect_memo[net] = found
        return found

    # New and changed registers, clock gates and macros
    new_registers = []
    changed = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched.is_register(name):
            continue
        if name not in base.cells:
            new_registers.append(name)
            continue
        base_master, base_pins = base.cells[name]
        if base_master != master:
            fail(f"register {name} is a {master} here and a {base_master} in the base")
        for pin, net in pins.items():
            if is_output(directions, master, pin):
                continue
            if patched_values[net] != base_values[base_pins[pin]] or suspect(net):
                changed.append((name, pin, net))
    removed_registers = sorted(name for name in base.cells if base.is_register(name) and name not in patched.cells)

    # Output ports whose driver differs
    port_changes = []
    for port in sorted(patched.outputs):
        patched_net = patched.canonical(port)
        base_net = base.canonical(port)
        if patched_net.startswith("constant") and patched_net == base_net:
            continue
        if patched_values[patched_net] != base_values[base_net]:
            port_changes.append(port)

    # Cones to copy
    copied = set()
    needed = [net for _, _, net in changed]
    for name in new_registers:
        master, pins = patched.cells[name]
        needed.extend(net for pin, net in pins.items() if not is_output(directions, master, pin))
    while needed:
        net = needed.pop()
        if net in net_map or net.startswith("constant"):
            continue
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"net {net} of the patched netlist has no driver")
        name, _ = driver
        if name == "port":
            fail(f"port {net} has no match")
        if name in copied or name in new_registers:
            continue
        if patched.is_register(name):
            fail(f"register {name} feeds a changed cone but has no match in the base")
        copied.add(name)
        master, pins = patched.cells[name]
        needed.extend(net for pin, net in pins.items() if not is_output(directions, master, pin))

    # Dead base gates: those whose every load lay in the old cones
    base_loads = {net: list(loads) for net, loads in base.loads.items()}
    for name, pin, _ in changed:
        net = base.cells[name][1][pin]
        base_loads[net] = [load for load in base_loads.get(net, []) if load != (name, pin)]
    mapped_base_nets = {base_net for patched_net, base_net in net_map.items()}
    used_base_nets = set()
    for name in copied | set(new_registers):
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if not is_output(directions, master, pin) and net in net_map:
                used_base_nets.add(net_map[net])
    for _, _, net in changed:
        if net in net_map:
            used_base_nets.add(net_map[net])
    dead = set()
    queue = [net for _, _, net in [(n, p, base.cells[n][1][p]) for n, p, _ in changed]]
    while queue:
        net = queue.pop()
        if base_loads.get(net) or net in base.output_nets or net in used_base_nets:
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or base.is_register(driver[0]) or driver[0] in dead:
            continue
        name = driver[0]
        master, pins = base.cells[name]
        if any(base_loads.get(pins[pin]) or pins[pin] in used_base_nets or pins[pin] in base.output_nets
               for pin in output_pins_of(directions, master, pins)):
            continue
        dead.add(name)
        for pin, input_net in pins.items():
            if not is_output(directions, master, pin):
                base_loads[input_net] = [load for load in base_loads.get(input_net, []) if load != (name, pin)]
                queue.append(input_net)

    # Connections of the copied gates and new registers
    def base_driver(net):
        if net.startswith("constant"):
            return {"constant": int(net.split()[1])}
        driver = base.driver[net]
        return {"instance": driver[0], "pin": driver[1]} if driver[0] != "port" else {"port": driver[1]}

    instances = []
    for name in sorted(copied) + new_registers:
        master, pins = patched.cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if net.startswith("constant"):
                connections[pin] = {"constant": int(net.split()[1])}
            elif net in net_map:
                connections[pin] = {"base": base_driver(net_map[net])}
            else:
                connections[pin] = {"new": net}
        instances.append({"name": name, "master": master, "register": name in new_registers,
                          "connections": connections})
    rewired = []
    for name, pin, net in changed:
        if net.startswith("constant"):
            target = {"constant": int(net.split()[1])}
        elif net in net_map:
            target = {"base": base_driver(net_map[net])}
        else:
            target = {"new": net}
        rewired.append({"instance": name, "pin": pin, "to": target})

    matched_gates = sum(1 for name in combinational if name not in copied)
    summary = {
        "patched_gates": len(combinational),
        "matched_or_unneeded_gates": matched_gates,
        "copied_gates": len(copied),
        "new_registers": len(new_registers),
        "rewired_pins": len(rewired),
        "dead_base_gates": len(dead),
        "removed_registers": len(removed_registers),
        "output_ports_changed": len(port_changes),
    }
    if removed_registers:
        fail(f"registers of the base are gone from the patched netlist: {removed_registers[:10]}")
    if port_changes:
        fail(f"output ports change driver: {port_changes[:10]}")
    Path(arguments.output).write_text(json.dumps({
        "summary": summary,
        "instances": instances,
        "rewired": rewired,
        "dead": sorted(dead),
    }, indent=1) + "\n")
    for key, value in summary.items():
        print(f"{key}: {value}")
    if arguments.tcl:
        write_tcl(arguments.tcl, instances, rewired, sorted(dead), summary)


# Database names escape the brackets; copied gates and their nets take an
# eco_ prefix, since the base's numbering overlaps the patched netlist's.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def endpoint(target, registers):
    if "constant" in target:
        return f"constant {target['constant']}"
    if "new" in target:
        return f"new {tcl_word('eco_net_' + re.sub(r'[^A-Za-z0-9]+', '_', target['new']).strip('_'))}"
    base_target = target["base"]
    if "constant" in base_target:
        return f"constant {base_target['constant']}"
    if "port" in base_target:
        return f"port {tcl_word(base_target['port'])}"
    return f"pin {tcl_word(database_name(base_target['instance']))} {base_target['pin']}"


def write_tcl(path, instances, rewired, dead, summary):
    registers = {entry["name"] for entry in instances if entry["register"]}
    lines = ["# Generated by eco/netlist_patch.py from the two synthesized netlists; do not edit.", ""]
    lines.append("set eco_instances {")
    for entry in instances:
        name = entry["name"]
        new_name = database_name(name) if entry["register"] else "eco" + name.strip("_")
        pins = " ".join(f"{{{pin} {endpoint(target, registers)}}}" for pin, target in entry["connections"].items())
        lines.append(f"  {{{tcl_word(new_name)} {entry['master']} {int(entry['register'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for entry in rewired:
        lines.append(f"  {{{tcl_word(database_name(entry['instance']))} {entry['pin']} {{{endpoint(entry['to'], registers)}}}}}")
    lines.append("}")
    lines.append("set eco_dead {")
    for name in dead:
        lines.append(f"  {tcl_word(database_name(name))}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
