#!/usr/bin/env python3
"""Standard-cell count of an omolon_l1i netlist or database."""

import argparse
import collections
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "omolon_l1i.limits.toml"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


class Unreadable(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"unreadable text at offset {position}")
        position = match.end()
        escaped, word, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


def statements(text):
    """Module bodies as lists of statements, each a list of tokens."""
    modules = {}
    current = None
    statement = []
    for token in tokens(text):
        if current is None:
            if token == ("name", "module"):
                current = []
                statement = [token]
            else:
                raise Unreadable(f"'{token[1]}' outside a module")
            continue
        if token == ("name", "endmodule") and not statement:
            name = current[0][1][1] if current and len(current[0]) > 1 else None
            if name is None:
                raise Unreadable("module without a name")
            modules[name] = current[1:]
            current = None
            continue
        statement.append(token)
        if token == ("symbol", ";"):
            current.append(statement)
            statement = []
    if current is not None:
        raise Unreadable("file ends inside a module")
    return modules


def netlist_cells(path):
    modules = statements(path.read_text())
    if not modules:
        raise Unreadable("no module")
    instances = {}
    for module, body in modules.items():
        found = []
        for statement in body:
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire", "assign"):
                continue
            if (len(statement) >= 4 and statement[0][0] == "name" and statement[1][0] == "name"
                    and statement[2] == ("symbol", "(") and statement[-2] == ("symbol", ")")):
                found.append(statement[0][1])
                continue
            text = " ".join(token[1] for token in statement)
            raise Unreadable(f"unparsed statement in {module}: {text[:120]}")
        instances[module] = found

    used = {cell for cells in instances.values() for cell in cells}
    tops = [module for module in instances if module not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {', '.join(tops) or 'none'}")

    counts = collections.Counter()

    def expand(module, copies):
        for cell in instances[module]:
            if cell in instances:
                expand(cell, copies)
            else:
                counts[cell] += copies

    expand(tops[0], 1)
    return tops[0], counts, set()


def database_cells(path):
    if not shutil.which("openroad"):
        raise Unreadable("openroad is not installed")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "cells.tcl"
        script.write_text(f"""read_db {{{path.resolve()}}}
set block [ord::get_db_block]
set counts [dict create]
set blocks [dict create]
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  dict incr counts [$master getName]
  dict set blocks [$master getName] [$master isBlock]
}}
puts "DESIGN [$block getName]"
dict for {{master count}} $counts {{
  puts "MASTER $master $count [dict get $blocks $master]"
}}
puts "CELLS DONE"
""")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=900)
    if "CELLS DONE" not in result.stdout:
        raise Unreadable(f"openroad could not read it: {(result.stdout + result.stderr)[-800:]}")
    counts = collections.Counter()
    blocks = set()
    design = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["DESIGN"]:
            design = fields[1]
        elif fields[:1] == ["MASTER"]:
            counts[fields[1]] += int(fields[2])
            if fields[3] == "1":
                blocks.add(fields[1])
    return design, counts, blocks


def read_cells(path):
    """Design name, {cell: count} of standard cells, {macro: count} and the excluded physical cells."""
    if not path.is_file():
        raise Unreadable("no such file")
    if path.suffix == ".odb":
        design, counts, blocks = database_cells(path)
    elif path.suffix in (".v", ".sv"):
        design, counts, blocks = netlist_cells(path)
    else:
        raise Unreadable("expected a .v netlist or an .odb database")
    standard = collections.Counter()
    macros = collections.Counter()
    physical = collections.Counter()
    for cell, count in counts.items():
        if cell in blocks or MACRO.match(cell):
            macros[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical[cell] += count
        else:
            standard[cell] += count
    if not standard:
        raise Unreadable("it holds no standard cell")
    return design, standard, macros, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("--max", type=int, help="largest count that passes (default: the limits' cells)")
    arguments = parser.parse_args()

    try:
        limit = arguments.max if arguments.max is not None else tomllib.loads(LIMITS.read_text())["cells"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"cell_count: no cell limit in {LIMITS} ({error})")
        print("FAIL cell count")
        sys.exit(1)
    try:
        design, standard, macros, physical = read_cells(arguments.design)
    except Unreadable as error:
        print(f"cell_count: cannot read {arguments.design}: {error}")
        print("FAIL cell count")
        sys.exit(1)

    total = sum(standard.values())
    flops = sum(count for cell, count in standard.items() if re.match(r"^(SDF|DFF|DHL|DLL)", cell))
    gates = sum(count for cell, count in standard.items() if cell.startswith("ICG"))
    buffers = sum(count for cell, count in standard.items() if re.match(r"^(BUF|INV|CKINV|HB)", cell))
    print(f"cell_count: {arguments.design} ({design})")
    print("cell_count: counted are standard cells, logic, flip-flops, clock gates, ties, buffers and the clock tree;"
          " tap, filler and decap cells and the macros are not")
    print(f"  standard cells      {total}")
    print(f"  flip-flops          {flops}")
    print(f"  clock gates         {gates}")
    print(f"  buffers, inverters  {buffers}")
    print(f"  macros              {sum(macros.values())} ({', '.join(f'{count} {cell}' for cell, count in sorted(macros.items())) or 'none'})")
    print(f"  not counted         {sum(physical.values())} tap, filler and decap cells")
    if total > limit:
        print(f"FAIL cell count: {total} standard cells, over {limit}")
        sys.exit(1)
    print(f"PASS cell count: {total} standard cells, at most {limit}")


if __name__ == "__main__":
    main()
