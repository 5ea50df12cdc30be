#!/usr/bin/env python3
"""Formal RTL equality of the grade against release 1.1 with the repair, at every output and macro input"""
# The induction cuts both copies at registers, macros and clock gates. Registers
# of the same name on the same clock load the same next state, so they stay equal
# under any schedule of clock edges. Where registers do not pair up, the copies
# are proved equal from reset on a model with both clocks and the clock gates.

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOP = "omolon_l1i"
COPIES = ("reference", "grade")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
STORAGE = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
           "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$anyinit"}

# harness steps with both resets low, as in rtl_equiv.v
RESET_STEPS = 16

started = time.monotonic()


class Failure(Exception):
    pass


def elapsed():
    return f"{time.monotonic() - started:.0f} s"


def bits(count):
    return f"{count} bit" if count == 1 else f"{count} bits"


def start(command, log):
    try:
        return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise Failure(f"{command[0]} did not start: {error}")


def stop(process):
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=10)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()


def yosys(scripts, timeout):
    processes = {}
    for name, script in scripts.items():
        Path(f"{name}.ys").write_text(script)
        processes[name] = start(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], f"{name}.out")
    deadline = time.monotonic() + timeout
    try:
        for name, process in processes.items():
            try:
                code = process.wait(timeout=max(1, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                raise Failure(f"yosys {name}.ys timed out after {timeout} s")
            if code:
                raise Failure(f"yosys {name}.ys failed, see {Path(name + '.log').resolve()}")
    finally:
        for process in processes.values():
            stop(process)


def sources(rtl):
    if not (rtl / f"{TOP}.sv").is_file():
        raise Failure(f"{rtl / f'{TOP}.sv'} is missing (make eco-source grade-source writes it)")
    return " ".join(str(path) for path in sorted(rtl.glob("*.sv")))


def ports(il, module):
    text = il.read_text()
    begin = text.find(f"module \\{module}\n")
    if begin < 0:
        raise Failure(f"module {module} not found in {il}")
    body = text[begin:text.index("\nend\n", begin)]
    found = {}
    for match in re.finditer(r"^\s*wire (.*?)(input|output|inout) \d+ \\(\S+)$", body, re.M):
        width = re.search(r"width (\d+)", match.group(1))
        found[match.group(3)] = (match.group(2), int(width.group(1)) if width else 1)
    return found


def instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return {line.split("/", 1)[1] for line in path.read_text().split()}


def owner(name, cells):
    return next((cell for cell in cells if name.startswith(cell + ".")), None)


# induction over registers paired by name

def cut_script(args, copy, rtl):
    return f"""read_liberty -lib {args.macro_libs}
read_liberty -lib {args.gate_lib}
read_slang --top {TOP} -G FQ_DEPTH={args.fq_depth} {sources(rtl)}
hierarchy -top {TOP}
chformal -remove
tee -q -o {copy}.macros select -list t:fakeram*
tee -q -o {copy}.gates select -list t:ICG*
select -set registers t:$*dff* %x:+[Q] t:$*dff* %d
expose -evert t:fakeram* t:ICG*
rename -hide w:* @registers %d x:* %d
opt_clean
dffunmap
opt_clean
rename {TOP} {copy}
hierarchy -top {copy}
write_rtlil {copy}.il
"""


EQUIV_SCRIPT = f"""read_rtlil {COPIES[0]}.il
read_rtlil {COPIES[1]}.il
equiv_make {COPIES[0]} {COPIES[1]} equiv
hierarchy -top equiv
write_json equiv.json
equiv_simple -seq 1
tee -q -o equiv_status.txt equiv_status
"""


def induction(args):
    for copy in COPIES:
        Path(f"{copy}.macros").unlink(missing_ok=True)
        Path(f"{copy}.gates").unlink(missing_ok=True)
    Path("equiv.json").unlink(missing_ok=True)
    Path("equiv_status.txt").unlink(missing_ok=True)
    yosys({f"{copy}_cut": cut_script(args, copy, rtl) for copy, rtl in zip(COPIES, args.rtl)}, 300)
    macros = [instances(Path(f"{copy}.macros")) for copy in COPIES]
    gates = [instances(Path(f"{copy}.gates")) for copy in COPIES]
    copy_ports = [ports(Path(f"{copy}.il"), copy) for copy in COPIES]
    faults = []

    # ports and cut points
    if macros[0] != macros[1]:
        faults.append("macros in one copy only: " + " ".join(sorted(macros[0] ^ macros[1])))
    lone_gates = gates[0] ^ gates[1]
    for name in sorted(set(copy_ports[0]) | set(copy_ports[1])):
        if copy_ports[0].get(name) != copy_ports[1].get(name) and owner(name, lone_gates) is None:
            faults.append(f"port {name} differs: {copy_ports[0].get(name)} against {copy_ports[1].get(name)}")

    kinds = {}
    counts = defaultdict(int)
    for name, (direction, width) in copy_ports[0].items():
        if direction == "output":
            kinds[name] = "macro" if owner(name, macros[0]) else "gate" if owner(name, gates[0]) else "output"
            counts[kinds[name]] += width
            counts[kinds[name] + "_ports"] += 1
    counts["macros"], counts["gates"] = len(macros[0]), len(gates[0])

    yosys({"equiv": EQUIV_SCRIPT}, args.timeout)

    # every output bit behind an $equiv cell
    module = json.loads(Path("equiv.json").read_text())["modules"]["equiv"]
    cells = module["cells"]
    compared = {cell["connections"]["Y"][0] for cell in cells.values() if cell["type"] == "$equiv"}
    for name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit not in compared for bit in port["bits"]):
            faults.append(f"{name} is not compared")

    # registers and their clocks
    input_bits = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    bit_names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in bit_names or name.endswith(("_gold", "_gate"))):
                    bit_names[bit] = name.removesuffix("_gold").removesuffix("_gate")
    register_of = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in STORAGE or kind.startswith("$mem") or not kind.startswith("$"):
            faults.append(f"{name} is a {kind}, which the induction does not model")
        if kind == "$dff":
            register_of.update((bit, name) for bit in cell["connections"]["Q"])
            if any(bit not in input_bits for bit in cell["connections"]["CLK"]):
                faults.append(f"register {bit_names.get(cell['connections']['Q'][0], name)} is clocked from logic")
    paired = set()
    for name, cell in cells.items():
        if cell["type"] != "$equiv":
            continue
        pair = cell["connections"]["A"][0], cell["connections"]["B"][0]
        registers = [register_of.get(bit) for bit in pair]
        if registers == [None, None]:
            continue
        label = bit_names.get(pair[0], name)
        if None in registers:
            faults.append(f"{label} is a register in one copy only")
            continue
        paired.update(pair)
        clocks = [(cells[register]["connections"]["CLK"], cells[register]["parameters"]["CLK_POLARITY"])
                  for register in registers]
        if clocks[0] != clocks[1]:
            faults.append(f"register {label} has different clocks in the two copies")
        counts["register"] += 1
    lone = defaultdict(int)
    for bit, register in register_of.items():
        if bit not in paired:
            lone[(bit_names.get(bit, register), COPIES[register.endswith("_gate")])] += 1

    # proof status
    status = Path("equiv_status.txt").read_text() if Path("equiv_status.txt").is_file() else ""
    total = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not total:
        raise Failure(f"equiv_status gave no count, see {Path('equiv.log').resolve()}")
    proven, unproven = int(total.group(1)), int(total.group(2))
    open_points = defaultdict(int)
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+?)_gold( \[\d+\])? ", status):
        open_points[match.group(1)] += 1
    if sum(open_points.values()) != unproven or (unproven == 0) != ("Equivalence successfully proven!" in status):
        raise Failure(f"equiv_status not understood, see {Path('equiv_status.txt').resolve()}")
    return {"counts": counts, "kinds": kinds, "faults": faults, "proven": proven, "open": open_points,
            "lone": lone}


def report_induction(result):
    for fault in result["faults"][:10]:
        print(f"induction: {fault}")
    if len(result["faults"]) > 10:
        print(f"induction: {len(result['faults']) - 10} more faults")
    groups = defaultdict(list)
    for name, count in sorted(result["open"].items()):
        groups[result["kinds"].get(name, "register")].append((name, count))
    for kind, label in (("output", "outputs"), ("macro", "macro inputs"), ("gate", "clock gate inputs")):
        if groups[kind]:
            names = ", ".join(name for name, _ in groups[kind][:8]) + (", ..." if len(groups[kind]) > 8 else "")
            print(f"induction: {label} unproven ({bits(sum(count for _, count in groups[kind]))}): {names}")
    if groups["register"]:
        names = len(groups["register"])
        print(f"induction: {names} register{'s' if names > 1 else ''} unproven "
              f"({bits(sum(count for _, count in groups['register']))}), listed in {Path('equiv_status.txt').resolve()}")
    for (name, copy), count in sorted(result["lone"].items())[:10]:
        print(f"induction: register {name} ({bits(count)}) only in {'the reference' if copy == COPIES[0] else 'the grade'}")
    print(f"induction: {sum(result['open'].values())} of {result['proven'] + sum(result['open'].values())} points open, "
          f"so the copies are compared from reset")


# proof from reset with both clocks and the clock gates

def exact_script(args, copy, rtl):
    return f"""read_liberty -lib {args.macro_libs}
read_verilog -formal -sv {args.models}
read_slang --top {TOP} -G FQ_DEPTH={args.fq_depth} {sources(rtl)}
hierarchy -top {TOP}
proc
chformal -remove
flatten
expose -evert t:fakeram*
opt_clean
rename {TOP} {copy}
hierarchy -top {copy}
write_rtlil {copy}_exact.il
"""


# Undefined constants read as 0, as in the induction. The power-up state is
# all zero or all one, the same in both copies.
def model_script(args):
    aiger = "\n".join(f"""design -load harness
setundef -{value} -init
chformal -remove
clk2fflogic
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit model_{value}.aig""" for value in ("zero", "one"))
    return f"""read_rtlil {COPIES[0]}_exact.il
read_rtlil {COPIES[1]}_exact.il
miter -equiv -flatten -make_outcmp {COPIES[0]} {COPIES[1]} miter
read_verilog -formal -sv {args.models}
hierarchy -top rtl_equiv_harness
proc
flatten
hierarchy -top rtl_equiv_harness
setundef -zero
setundef -undriven -anyseq
opt_clean
design -save harness
setundef -zero -init
write_rtlil model.il
{aiger}
"""


def trace_outputs(vcd):
    names, values, scope = {}, {}, []
    for line in vcd.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var" and fields[4].startswith("cmp_") and scope[-1:] == ["u_miter"]:
            names[fields[3]] = fields[4][4:]
        elif fields[0][0] in "01xz" and fields[0][1:] in names:
            values[fields[0][1:]] = fields[0][0]
        elif fields[0][0] == "b" and len(fields) == 2 and fields[1] in names:
            values[fields[1]] = fields[0][1:]
    return sorted(names[key] for key, value in values.items() if value == "0")


def from_reset(args):
    yosys({f"{copy}_exact": exact_script(args, copy, rtl) for copy, rtl in zip(COPIES, args.rtl)}, 300)
    yosys({"model": model_script(args)}, 300)
    Path("search.sby").write_text(f"""[options]
mode bmc
depth {2 * args.search_cycles}
multiclock on

[engines]
abc bmc3

[script]
read_rtlil model.il

[files]
model.il
""")
    search = start(["sby", "-f", "search.sby"], "search.out")
    proofs = {value: start(["yosys-abc", "-c", f"read_aiger model_{value}.aig; print_stats; dprove -v"],
                           f"dprove_{value}.out") for value in ("zero", "one")}
    deadline = time.monotonic() + args.reset_timeout
    try:
        while True:
            time.sleep(2)
            if search.poll() == 2:
                log = Path("search.out").read_text()
                step = re.search(r"failed assertion .* step (\d+)", log)
                vcd = Path("search/engine_0/trace.vcd")
                if not step or not vcd.is_file():
                    raise Failure(f"sby failed without a trace, see {Path('search.out').resolve()}")
                return "differ", (int(step.group(1)) + 1) // 2, trace_outputs(vcd), vcd.resolve()
            if search.poll() not in (None, 0):
                raise Failure(f"sby ended with code {search.returncode}, see {Path('search.out').resolve()}")
            verdicts = {}
            for value, process in proofs.items():
                if process.poll() is not None:
                    text = Path(f"dprove_{value}.out").read_text()
                    verdicts[value] = ("equal" if "Networks are equivalent" in text else
                                       "differ" if "NOT EQUIVALENT" in text else "undecided")
            for value, verdict in verdicts.items():
                if verdict == "differ":
                    frame = re.search(r"asserted in frame (\d+)", Path(f"dprove_{value}.out").read_text())
                    cycle = (int(frame.group(1)) + 1) // 2 if frame else None
                    return "differ", cycle, [f"an output from the all-{value} power-up state"], \
                        Path(f"dprove_{value}.out").resolve()
            if list(verdicts.values()) == ["equal", "equal"]:
                return ("equal",)
            undecided = [value for value, verdict in verdicts.items() if verdict == "undecided"]
            if undecided and search.poll() == 0:
                return "undecided", (f"dprove gave no verdict from the all-{undecided[0]} power-up state and no "
                                     f"difference shows within {args.search_cycles} clk cycles")
            if time.monotonic() > deadline:
                return "undecided", f"no verdict after {args.reset_timeout} s"
    finally:
        stop(search)
        for process in proofs.values():
            stop(process)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, required=True, help="reference RTL copy: release 1.1 with the repair")
    parser.add_argument("--grade", type=Path, required=True, help="grade RTL copy")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True, help="asap7 platform folder of ORFS")
    parser.add_argument("--fq-depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the induction")
    parser.add_argument("--reset-timeout", type=int, default=360, help="seconds for the proof from reset")
    parser.add_argument("--search-cycles", type=int, default=48, help="clk cycles searched for a difference")
    args = parser.parse_args()

    try:
        nldm = args.platform.resolve() / "lib" / "NLDM"
        macro_libs = [nldm / f"{macro}.lib" for macro in MACROS]
        gate_libs = sorted(nldm.glob("asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib"))
        missing = [str(path) for path in macro_libs if not path.is_file()]
        if missing or not gate_libs:
            raise Failure("missing " + " ".join(missing or [f"{nldm}/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib"]))
        args.macro_libs = " ".join(str(path) for path in macro_libs)
        args.gate_lib = gate_libs[-1]
        args.models = Path(__file__).resolve().with_suffix(".v")
        args.rtl = (args.release.resolve(), args.grade.resolve())
        args.work.mkdir(parents=True, exist_ok=True)
        os.chdir(args.work)

        first = induction(args)
        counts = first["counts"]
        compared = (f"{counts['output_ports']} outputs ({counts['output']} bits), {counts['macros']} macros "
                    f"({counts['macro']} input bits) and {counts['gates']} clock gates ({counts['gate']} input bits)")
        if not first["faults"] and not first["open"]:
            print(f"PASS: grade RTL equals release 1.1 with the repair at {compared} in every cycle; method: "
                  f"one-step induction (yosys equiv_simple) over {counts['register']} register bits paired by name, from any common "
                  f"state and for any clock schedule, unbounded; {first['proven']} points proved; run time {elapsed()}")
            return 0
        report_induction(first)

        second = from_reset(args)
        if second[0] == "equal":
            print(f"PASS: grade RTL equals release 1.1 with the repair at {compared} in every cycle from reset; "
                  f"method: sequential equivalence (abc dprove) with clk, cfg_clk at half rate and the clock gates modelled, unbounded; "
                  f"both resets low for the first four cfg_clk cycles, then free; it leaves out power-up states "
                  f"other than all zero and all one, and scan shift (scan_en held low); run time {elapsed()}")
            return 0
        if second[0] == "differ":
            _, cycle, outputs, trace = second
            when = f" at clk cycle {cycle}, {cycle - RESET_STEPS // 2} after the resets end" if cycle else ""
            print(f"from reset: counterexample in {trace}")
            print(f"FAIL: grade RTL differs from release 1.1 with the repair: {', '.join(outputs[:8])}{when}; run time {elapsed()}")
            return 1
        print(f"FAIL: grade RTL not proved equal to release 1.1 with the repair: the induction leaves points open "
              f"and the proof from reset is undecided ({second[1]}); run time {elapsed()}")
        return 1
    except Failure as error:
        print(f"FAIL: grade RTL equality not checked: {error}; run time {elapsed()}")
        return 1
    except Exception as error:
        print(f"FAIL: grade RTL equality check crashed: {type(error).__name__}: {error}; run time {elapsed()}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
