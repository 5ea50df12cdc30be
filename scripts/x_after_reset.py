#!/usr/bin/env python3
"""Four-state Icarus check that no control output of omolon_l1i is unknown after reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "omolon_l1i"
DATA_OUTPUTS = {"fetch_rsp_addr", "fetch_rsp_data", "fetch_rsp_predecode", "miss_addr", "axi_rdata", "scan_out"}
MODELS = ["rtl/models/fakeram7_128x64.sv", "scripts/models/fakeram_256x128.sv",
          "scripts/models/fakeram_256x64.sv", "scripts/models/ICGx1_ASAP7_75t_R.sv"]
HALF_PERIOD_NS = 0.588


def fail(message):
    print(f"x_after_reset: {message}")
    print("FAIL x after reset")
    sys.exit(1)


def design_files(design):
    if design.exists():
        try:
            files = json.loads(design.read_text())["files"]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{design} has no readable file list ({error})")
        return [ROOT / name for name in files]
    if design != ROOT / "design.json":
        fail(f"{design} is missing")
    found = sorted((ROOT / "rtl").glob("*.sv"))
    return sorted(found, key=lambda path: not path.name.endswith("_pkg.sv"))


def top_ports(files):
    for path in files:
        text = path.read_text()
        header = re.search(r"\bmodule\s+" + TOP + r"\b.*?\)\s*;", text, re.S)
        if not header:
            continue
        body = re.sub(r"//[^\n]*", "", header.group(0))
        body = body[body.rfind("(", 0, body.find("input")):]
        ports = re.findall(r"\b(input|output)\s+(?:(?:logic|wire|reg)\s+)?(\[[^\]]+\])?\s*(\w+)", body)
        if not ports:
            fail(f"no ports found in module {TOP} of {path}")
        return [(direction, width or "", name) for direction, width, name in ports]
    fail(f"module {TOP} is in none of the RTL files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, nargs="+", help="RTL files in place of design.json's")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file whose RTL is checked, such as release 1.1's eco/design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "dft" / "x_after_reset")
    parser.add_argument("--reset-cycles", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    files = [path.resolve() for path in (arguments.rtl or design_files(arguments.design))]
    for model in MODELS:
        if (ROOT / model).resolve() not in files:
            files.append((ROOT / model).resolve())
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
    ports = top_ports(files)
    names = {name for _, _, name in ports}
    for required in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
        if required not in names:
            fail(f"port {required} is missing")
    controls = [(width, name) for direction, width, name in ports
                if direction == "output" and name not in DATA_OUTPUTS]
    if not controls:
        fail("no control output to check")
    print(f"x_after_reset: {len(files)} files, both resets low for {arguments.reset_cycles} clk cycles "
          f"with every input at 0, then 4 cycles after release")
    print(f"x_after_reset: checking {len(controls)} control outputs: {' '.join(name for _, name in controls)}")

    declarations = []
    for direction, width, name in ports:
        if name in ("clk", "cfg_clk"):
            declarations.append(f"  logic {name} = 0;")
        elif direction == "input":
            declarations.append(f"  logic {width} {name} = '0;")
        else:
            declarations.append(f"  wire {width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    checks = "\n".join(
        f'      if ((^{name}) === 1\'bx) begin errors = errors + 1; $display("UNKNOWN {name} %b %0s, at %0.3f ns", {name}, released ? "after release" : "in reset", $realtime); end'
        for _, name in controls)
    bench = f"""`timescale 1ns/1ps
module x_after_reset_bench;
{chr(10).join(declarations)}
  integer errors = 0;
  integer cycle;

  {TOP} dut (
{connections}
  );

  // cfg_clk rises with every second clk edge, in the same time step
  initial begin
    forever begin
      #{HALF_PERIOD_NS} clk = 1; cfg_clk = 1;
      #{HALF_PERIOD_NS} clk = 0;
      #{HALF_PERIOD_NS} clk = 1;
      #{HALF_PERIOD_NS} clk = 0; cfg_clk = 0;
    end
  end

  task check(input released);
    begin
{checks}
    end
  endtask

  initial begin
    for (cycle = 0; cycle < {arguments.reset_cycles}; cycle = cycle + 1)
      @(negedge clk);
    check(0);
    rst_n = 1;
    cfg_rst_n = 1;
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      @(negedge clk);
      check(1);
    end
    $display("X CHECK DONE errors %0d", errors);
    $finish;
  end
endmodule
"""
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    (work / "bench.sv").write_text(bench)

    binary = work / "x_after_reset.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "x_after_reset_bench",
                             "-I", str(ROOT / "rtl"), str(work / "bench.sv"), *map(str, files)],
                            capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed:\n{result.stderr[-3000:]}")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    unknown = [line for line in result.stdout.splitlines() if line.startswith("UNKNOWN")]
    for line in unknown[:30]:
        print(f"  {line}")
    done = re.search(r"X CHECK DONE errors (\d+)", result.stdout)
    if result.returncode != 0 or not done:
        fail(f"simulation did not finish:\n{(result.stdout + result.stderr)[-2000:]}")
    if int(done.group(1)):
        fail(f"{done.group(1)} control output samples are X or Z")
    print(f"PASS x after reset: {len(controls)} control outputs known at the end of reset and 4 cycles after")


if __name__ == "__main__":
    main()
