#!/usr/bin/env python3
# ============================================================================
# scan_flush.py  Gate-level flush of every scan chain
# ============================================================================
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LIBERTY  = PLATFORM / "lib" / "NLDM"
CHAINS   = 8
PREAMBLE = 64
MARGIN   = 256
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
GROUPS   = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
MACROS   = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default="build/psprx/4_place.odb")
parser.add_argument("--netlist", help="Verilog netlist to use in place of one written from the database")
parser.add_argument("--work", default="build/checks/scan_flush")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=3)
options = parser.parse_args()

work = (ROOT / options.work).resolve()
work.mkdir(parents=True, exist_ok=True)
started = time.time()
results = []


def record(passed, text):
    results.append(passed)
    print(("PASS " if passed else "FAIL ") + text)


def give_up(text, log=None):
    if log:
        print(log[-3000:])
    record(False, text)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(1)


def run(command, log_name):
    result = subprocess.run(command, cwd=work, capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    (work / log_name).write_text(result.stdout + result.stderr)
    return result


for tool in ["openroad", "yosys", "verilator"]:
    if shutil.which(tool) is None:
        give_up(f"{tool} is not on PATH")

# ============================================================================
# Netlist
# ============================================================================
netlist = work / "psprx_netlist.v"
if options.netlist:
    source = (ROOT / options.netlist).resolve()
    if not source.is_file():
        give_up(f"netlist {options.netlist} not found")
    shutil.copyfile(source, netlist)
else:
    odb = (ROOT / options.odb).resolve()
    if not odb.is_file():
        give_up(f"database {options.odb} not found")
    (work / "write_netlist.tcl").write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-exit", "write_netlist.tcl"], "write_netlist.log")
    if result.returncode != 0 or not netlist.is_file():
        give_up("openroad could not write the netlist", result.stdout + result.stderr)

text = netlist.read_text()
top = re.search(r"\bmodule\s+psprx\s*\((.*?)\bendmodule", text, re.S)
if top is None:
    give_up("module psprx not found in the netlist")

instances = {}
for statement in top.group(1).split(";"):
    match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
    if match is None or match.group(1) in ("input", "output", "wire", "assign", "inout"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
    instances[match.group(2)] = (match.group(1), pins)

used = sorted({cell for cell, _ in instances.values()})
print(f"netlist {netlist.name}: {len(instances)} instances of {len(used)} cells")

# ============================================================================
# Cell models from Liberty
# ============================================================================
# The ICG and the pin-less physical cells have no function in Liberty, so
# their models are written here. The macros use the overwrite models.
standard = [cell for cell in used if "_ASAP7_75t_" in cell]
gates = [cell for cell in standard if cell.startswith("ICG")]
suffixes = {cell.rsplit("_", 1)[1] for cell in standard}
libraries = []
for suffix in sorted(suffixes):
    for group in GROUPS:
        found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{VT_NAMES[suffix]}_TT_nldm_*.lib*"))
        if found:
            libraries.append(found[0])

script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
wanted = [cell for cell in standard if cell not in gates]
script += "select -none\n"
script += "".join(f"select -add {cell}\n" for cell in wanted)
script += "write_verilog -selected -noattr cells_liberty.v\n"
(work / "cells.ys").write_text(script)
result = run(["yosys", "-q", "-s", "cells.ys"], "cells.log")
if result.returncode != 0:
    give_up("yosys could not read the Liberty files", result.stdout + result.stderr)

models = (work / "cells_liberty.v").read_text()
modelled = set(re.findall(r"^module\s+(\w+)", models, re.M))
ports = {}
for name, body in re.findall(r"^module\s+(\w+)\(.*?\);(.*?)^endmodule", models, re.M | re.S):
    inputs = re.findall(r"^\s*input\s+(\w+);", body, re.M)
    outputs = re.findall(r"^\s*output\s+(\w+);", body, re.M)
    assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M))
    ports[name] = (inputs, outputs, assigns)

extra = []
for cell in gates:
    extra.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg enable_latched;\n"
                 "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                 "  assign GCLK = CLK & enable_latched;\n"
                 "endmodule\n")
for cell in standard:
    if cell in modelled or cell in gates:
        continue
    if any(pins for kind, pins in instances.values() if kind == cell):
        give_up(f"no Liberty function for {cell}")
    extra.append(f"module {cell} ();\nendmodule\n")
(work / "cells_extra.v").write_text("".join(extra))
others = [cell for cell in used if cell not in standard and not any(m.endswith(f"/{cell}.v") for m in MACROS)]
if others:
    give_up("no model for " + ", ".join(others))


def transfer(cell):
    """+1 for a buffer, -1 for an inverter, 0 for any other cell."""
    if cell not in ports:
        return 0
    inputs, outputs, assigns = ports[cell]
    if len(inputs) != 1 or len(outputs) != 1:
        return 0
    expression = outputs[0]
    for _ in range(8):
        expression = re.sub(r"\b(_\w+_|" + outputs[0] + r")\b",
                            lambda item: "(" + assigns.get(item.group(1), item.group(1)) + ")", expression)
    expression = re.sub(r"~\s*", "1^", expression)
    values = []
    for level in (0, 1):
        try:
            values.append(eval(expression, {}, {inputs[0]: level}) & 1)
        except Exception:
            return 0
    return {(0, 1): 1, (1, 0): -1}.get(tuple(values), 0)


# ============================================================================
# Chain trace
# ============================================================================
loads = {}
for name, (cell, pins) in instances.items():
    inputs = ports.get(cell, ([], [], {}))[0]
    for pin, net in pins.items():
        if pin in inputs or pin == "SI":
            loads.setdefault(net, []).append((name, pin))

kinds = {cell: transfer(cell) for cell in used}
# Spare flops (flow/spares.tcl) have every input tied and join no chain.
scan_flops = {name for name, (cell, pins) in instances.items()
              if "SI" in pins and "SE" in pins and not name.startswith("spare_")}
spare_flops = [name for name, (cell, pins) in instances.items() if "SI" in pins and name.startswith("spare_")]
port_nets = {f"scan_out[{index}]": index for index in range(CHAINS)}


def next_stage(net, inverted):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        current, polarity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in port_nets:
            reached.append(("port", port_nets[current], polarity))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if pin == "SI" and name in scan_flops:
                reached.append(("flop", name, polarity))
            elif kinds[cell] != 0:
                output = ports[cell][1][0]
                if output in pins:
                    pending.append((pins[output], polarity ^ (kinds[cell] < 0)))
    return reached


chains = []
on_chain = set()
for index in range(CHAINS):
    net = f"scan_in[{index}]"
    inverted = False
    length = 0
    problem = None
    while True:
        reached = next_stage(net, inverted)
        if len(reached) != 1:
            problem = f"the path {'stops' if not reached else 'splits'} after {length} flops"
            break
        kind, target, inverted = reached[0]
        if kind == "port":
            if target != index:
                problem = f"ends at scan_out[{target}]"
            break
        if target in on_chain:
            problem = f"returns to {target}"
            break
        on_chain.add(target)
        length += 1
        cell, pins = instances[target]
        if "QN" in pins:
            net = pins["QN"]
            inverted = not inverted
        elif "Q" in pins:
            net = pins["Q"]
        else:
            problem = f"{target} drives nothing"
            break
    chains.append((length, inverted, problem))
    if problem:
        print(f"chain {index} trace: {problem}")

longest = max(length for length, _, _ in chains)
if longest == 0:
    give_up("no chain could be traced from scan_in")

# ============================================================================
# Pattern and simulation
# ============================================================================
cycles = longest + MARGIN
generator = random.Random(options.seed)
bits = []
for index in range(CHAINS):
    stream = [(position >> 1) & 1 for position in range(PREAMBLE)]
    stream += [generator.getrandbits(1) for _ in range(cycles - PREAMBLE)]
    bits.append(stream)
with open(work / "pattern.hex", "w") as handle:
    for cycle in range(cycles):
        handle.write(f"{sum(bits[index][cycle] << index for index in range(CHAINS)):02x}\n")
with open(work / "chains.hex", "w") as handle:
    for length, inverted, problem in chains:
        handle.write(f"{(int(inverted) << 31) | (0 if problem else length):08x}\n")

sources = [str(work / "cells_liberty.v"), str(work / "cells_extra.v")]
sources += [str(ROOT / model) for model in MACROS]
sources += [str(netlist), str(ROOT / "tb" / "psprx_scan_tb.sv")]

# The C++ is compiled without optimisation, which cuts the build by minutes
# for a run of a few thousand cycles.
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "psprx_scan_tb", "-j", str(options.threads), "--Mdir", str(work / "obj"),
         "-o", "scan_sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
compile_started = time.time()
result = run(build, "verilator.log")
if result.returncode != 0:
    give_up("verilator build failed (see verilator.log)", result.stdout + result.stderr)
compile_seconds = time.time() - compile_started

simulate_started = time.time()
result = run([str(work / "obj" / "scan_sim"), f"+pattern={work / 'pattern.hex'}",
              f"+chains={work / 'chains.hex'}", f"+cycles={cycles}"], "simulation.log")
simulate_seconds = time.time() - simulate_started
lines = result.stdout.splitlines()

# ============================================================================
# Results
# ============================================================================
for index, (length, inverted, problem) in enumerate(chains):
    reported = [line for line in lines if re.match(rf"(PASS|FAIL) chain {index} ", line)]
    flushed = bool(reported) and reported[0].startswith("PASS")
    record(flushed and not problem, reported[0][5:] if reported else f"chain {index} gave no result")

lengths = [length for length, _, problem in chains if not problem]
record(len(on_chain) == len(scan_flops),
       f"{len(on_chain)} of {len(scan_flops)} scan flops lie on a chain, {len(spare_flops)} spare flops apart")
record(not on_chain & set(spare_flops), "no spare flop lies on a chain")
if lengths:
    print(f"chain lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles")
print(f"build {compile_seconds:.0f} s, simulation {simulate_seconds:.1f} s, total {time.time() - started:.0f} s")
print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if results and all(results) else 1)
