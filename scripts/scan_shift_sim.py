#!/usr/bin/env python3
"""Scan shift simulation of an omolon_l1i netlist in Icarus, through every chain."""

import argparse
import collections
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
HALF_PERIOD_NS = 5.0
CLOCK_TO_Q_NS = 0.01


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("FAIL scan shift simulation")
    sys.exit(1)


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 4:
                fail(f"{path}:{number}: expected 'chain INDEX CLOCK LENGTH'")
            chains.append({"index": int(fields[1]), "clock": fields[2],
                           "length": int(fields[3]), "flops": []})
        elif chains and len(fields) == 1:
            chains[-1]["flops"].append(plain_name(fields[0]))
        else:
            fail(f"{path}:{number}: unexpected line '{line}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def read_netlist(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(1)

    inputs = {}
    for match in re.finditer(r"\binput\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in match.group(2).split(","):
            inputs[name.strip()] = match.group(1) or ""
    outputs = {}
    for match in re.finditer(r"\boutput\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in match.group(2).split(","):
            outputs[name.strip()] = match.group(1) or ""

    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"input", "output", "wire", "assign", "module", "reg", "inout"}
    for match in statement.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in keywords:
            continue
        cells[plain_name(name)] = cell
    return inputs, outputs, cells


def lef_pins(macro):
    lef = PLATFORM / "lef" / f"{macro}.lef"
    if not lef.exists():
        fail(f"no LEF for macro {macro}")
    pins = []
    current = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            current = words[1]
        elif current and len(words) >= 2 and words[0] == "DIRECTION":
            pins.append((current, words[1]))
            current = None
    return pins


def macro_stub(macro):
    buses = {}
    for pin, direction in lef_pins(macro):
        base, _, bit = pin.partition("[")
        width = int(bit.rstrip("]")) + 1 if bit else 0
        previous = buses.get(base, (direction, 0))
        buses[base] = (direction, max(previous[1], width))
    ports = ", ".join(buses)
    lines = [f"module {macro} ({ports});"]
    for base, (direction, width) in buses.items():
        vector = f" [{width - 1}:0]" if width else ""
        kind = "output" if direction == "OUTPUT" else "input"
        lines.append(f"  {kind}{vector} {base};")
        if kind == "output":
            lines.append(f"  assign {base} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate_model(cell):
    return f"""module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"""


def build_models(cells, work):
    used = set(cells.values())
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in used if "_ASAP7_75t_" in cell})
    libraries = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            fail(f"unknown cell flavour {flavour}")
        for group in LIBRARY_GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {FLAVOURS[flavour]}")
            libraries.append(found[0])

    liberty_models = work / "liberty_cells.v"
    script = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {liberty_models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not liberty_models.exists():
        fail(f"yosys could not write cell models from Liberty:\n{result.stderr[-2000:]}")

    # Zero-delay clock buffers would race the shift data, so every register
    # updates a little after its clock edge.
    models = liberty_models.read_text()
    models, registers = re.subn(r"(always @\(posedge \w+\)\s*\n\s*[\w$]+ <= )", rf"\g<1>#{CLOCK_TO_Q_NS} ", models)
    if registers == 0:
        fail("no register found in the cell models")
    known = set(re.findall(r"^module\s+([\w$]+)", models, re.M))

    extra = []
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            extra.append(clock_gate_model(cell))
        elif MACRO.match(cell):
            extra.append(macro_stub(cell))
        elif PHYSICAL_ONLY.match(cell):
            extra.append(f"module {cell} ();\nendmodule")
        else:
            fail(f"no model for cell {cell}")

    path = work / "cells.v"
    path.write_text("`timescale 1ns/1ps\n" + models + "\n" + "\n\n".join(extra) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--top", default="omolon_l1i")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "dft" / "scan_shift_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    if not arguments.netlist.is_file():
        fail(f"netlist {arguments.netlist} is missing")
    if not arguments.chains.is_file():
        fail(f"chain file {arguments.chains} is missing")
    print(f"scan_shift_sim: netlist {arguments.netlist}, chains {arguments.chains}")

    chains = read_chains(arguments.chains)
    inputs, outputs, cells = read_netlist(arguments.netlist, arguments.top)
    for port in ("clk", "cfg_clk", "scan_en", "scan_in"):
        if port not in inputs:
            fail(f"input {port} is missing from {arguments.top}")
    if "scan_out" not in outputs:
        fail(f"output scan_out is missing from {arguments.top}")

    # Chain file against the netlist
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    missing = [flop for flop in listed if flop not in scan_flops]
    twice = {flop for flop, count in collections.Counter(listed).items() if count > 1}
    unchained = scan_flops - set(listed)
    if missing:
        fail(f"{len(missing)} chained flops are no scan flop in the netlist, such as {missing[0]}")
    if twice:
        fail(f"{len(twice)} flops stand on more than one chain place, such as {sorted(twice)[0]}")
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    indices = sorted(chain["index"] for chain in chains)
    width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", outputs["scan_out"] or "[0:0]")
    if indices != list(range(abs(int(width.group(1)) - int(width.group(2))) + 1)):
        fail(f"the chain file has chains {indices}, not one for every scan_out bit")
    print(f"scan_shift_sim: {len(chains)} chains, {len(listed)} scan flops, every one on exactly one chain")
    for chain in chains:
        print(f"  chain {chain['index']} on {chain['clock']}: {chain['length']} flops")

    # Stimulus and expected output
    # Every SDFH inverts, so a bit that enters scan_in before edge k leaves
    # scan_out after edge k + length - 1, inverted when the length is odd.
    rng = random.Random(arguments.seed)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    stimulus = [0] * cycles
    expected = [0] * cycles
    checked = [0] * cycles
    for chain in chains:
        bit = 1 << chain["index"]
        length = chain["length"]
        pattern = [rng.getrandbits(1) for _ in range(cycles)]
        for cycle in range(cycles):
            if pattern[cycle]:
                stimulus[cycle] |= bit
            source = cycle + 1 - length
            if source >= 0:
                checked[cycle] |= bit
                if pattern[source] ^ (length & 1):
                    expected[cycle] |= bit

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    for name, values in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        (work / f"{name}.hex").write_text("".join(f"{value:02x}\n" for value in values))

    connections = []
    for port, vector in inputs.items():
        if port in ("clk", "cfg_clk", "scan_en", "scan_in"):
            continue
        connections.append(f"    .{port}('0)")
    connections += [f"    .{port}({port})" for port in ("clk", "cfg_clk", "scan_en", "scan_in", "scan_out")]
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clk = 0;
  reg cfg_clk = 0;
  reg scan_en = 1;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;
  reg [7:0] stimulus [0:{cycles - 1}];
  reg [7:0] expected [0:{cycles - 1}];
  reg [7:0] checked [0:{cycles - 1}];
  integer cycle;
  integer chain;
  integer errors = 0;

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemh("{(work / 'stimulus.hex').resolve()}", stimulus);
    $readmemh("{(work / 'expected.hex').resolve()}", expected);
    $readmemh("{(work / 'checked.hex').resolve()}", checked);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{HALF_PERIOD_NS / 2};
      clk = 1;
      cfg_clk = 1;
      #{HALF_PERIOD_NS / 2};
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (checked[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("MISMATCH cycle %0d chain %0d scan_out %b expected %b", cycle, chain, scan_out[chain], expected[cycle][chain]);
        end
      end
      #{HALF_PERIOD_NS};
      clk = 0;
      cfg_clk = 0;
    end
    $display("SHIFT DONE cycles %0d errors %0d", {cycles}, errors);
    $finish;
  end
endmodule
"""
    (work / "bench.v").write_text(bench)
    models = build_models(cells, work)

    binary = work / "scan_shift.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_bench",
                             str(models), str(arguments.netlist), str(work / "bench.v")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog failed:\n{result.stderr[-3000:]}")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(f"  {line}")
    done = re.search(r"SHIFT DONE cycles (\d+) errors (\d+)", result.stdout)
    if result.returncode != 0 or not done:
        fail(f"simulation did not finish:\n{(result.stdout + result.stderr)[-2000:]}")
    errors = int(done.group(2))
    print(f"scan_shift_sim: {cycles} shift cycles at 100 MHz with scan_en high, "
          f"{sum(bin(value).count('1') for value in checked)} scan_out bits compared")
    if errors:
        fail(f"{errors} scan_out bits differ from the pattern shifted in")
    print(f"PASS scan shift simulation: chains {', '.join(str(index) for index in indices)} shift intact")


if __name__ == "__main__":
    main()
