#!/usr/bin/env python3
# ============================================================================
# bank_port.py  Bank port assertions against seeded faults
# ============================================================================
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
CASES  = ROOT / "tests" / "cases" / "bank_port"
BUFFER = ROOT / "rtl" / "psprx_buffer.sv"

# Fault, the file that its sed script edits, and the assertion that must fire
FAULTS = [
    ("e1_address",      "psprx_buffer.sv",    "bank_address"),
    ("hash_enable",     "psprx_buffer.sv",    "bank_enable"),
    ("double_grant",    "psprx_buffer.sv",    "bank_enable"),
    ("write_enable",    "psprx_buffer.sv",    "bank_write"),
    ("hash_early",      "psprx_hash_pass.sv", "hash_return"),
    ("read_register",   "psprx_sram_bank.sv", "hash_return"),
    ("decrypt_bank",    "psprx_decrypt.sv",   "decrypt_return"),
    ("shared_register", "psprx_buffer.sv",    "hash_load_granted"),
    ("decrypt_refused", "psprx_buffer.sv",    "decrypt_load_granted"),
]

FAILED = re.compile(r"^\[(\d+)\] %Error: .*Assertion failed in (\S+?): ")

parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(ROOT / "build" / "bank_port"))
parser.add_argument("--jobs", type=int, default=2)
options = parser.parse_args()

started = time.time()
design = json.loads((ROOT / "design.json").read_text())
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)
period = design["clocks"][0]["period_ns"]
failures = 0

# ============================================================================
# Assertions under test
# ============================================================================
# Every assertion of the bank port checks must be named by some fault.
text = BUFFER.read_text()
section = text[text.index("Bank port checks"):]
assertions = re.findall(r"^\s*(\w+) : assert property", section, re.MULTILINE)
unfaulted = sorted(set(assertions) - {assertion for _, _, assertion in FAULTS})
if not assertions or unfaulted:
    print(f"bank port test: FAIL, no fault for {', '.join(unfaulted) or 'any assertion'}")
    sys.exit(1)

# ============================================================================
# Faulty copy of the RTL
# ============================================================================
# Every fault goes into one copy, each behind its own +fault=NAME plusarg,
# so that one build serves all of them.
def apply_faults(rtl_copy):
    shutil.copytree(ROOT / "rtl", rtl_copy)
    for name, target, _ in FAULTS:
        path = rtl_copy / target
        before = path.read_text().splitlines()
        subprocess.run(["sed", "-i", "-f", str(CASES / f"{name}.sed"), str(path)], check=True)
        after = path.read_text().splitlines()
        changed = [number for number, (old, new) in enumerate(zip(before, after), 1) if old != new]
        if len(before) != len(after) or len(changed) != 1 or f"fault={name}" not in after[changed[0] - 1]:
            print(f"bank port test: FAIL, {name}.sed changed {len(changed)} lines of {target}, not one")
            sys.exit(1)


# ============================================================================
# Builds
# ============================================================================
def build(label, files):
    sources = files + ["tb/models/ICGx1_ASAP7_75t_R.v"] + design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--assert", "-j", str(options.jobs), "--top-module", design["bench"]["top"],
               "--Mdir", str(out / label), "-o", "sim"] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / f"{label}_build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        print(f"bank port test: FAIL, the {label} build failed")
        sys.exit(1)
    return out / label / "sim"


with tempfile.TemporaryDirectory(prefix="bank_port_") as scratch:
    apply_faults(Path(scratch) / "rtl")
    good_sim = build("good", design["files"])
    fault_sim = build("faults", [str(Path(scratch) / "rtl" / Path(file).name) for file in design["files"]])


# ============================================================================
# Runs
# ============================================================================
def simulate(sim, plusargs, fault=None):
    command = [str(sim)] + plusargs.split() + [f"+period_ns={period}", "+verilator+error+limit+100000"]
    if fault:
        command.append(f"+fault={fault}")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return {"passed": False, "fired": {}, "note": "time-out"}
    stem = (fault or "good") + "_" + re.sub(r"\W+", "_", plusargs).strip("_")
    (out / f"{stem}.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    fired = {}
    for line in lines:
        found = FAILED.match(line)
        if found:
            fired.setdefault(found.group(2).split(".")[-1], (int(found.group(1)), found.group(2)))
    bench = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    passed = result.returncode == 0 and "BENCH PASS" in lines and not bench and not fired
    return {"passed": passed, "fired": fired, "note": bench}


runs = design["bench"]["plusargs"]

# Good RTL, every bench run
print(f"{'good RTL run':28s} result")
with ThreadPoolExecutor(options.jobs) as pool:
    good = list(pool.map(lambda plusargs: simulate(good_sim, plusargs), runs))
for plusargs, outcome in zip(runs, good):
    fired = ", ".join(outcome["fired"])
    print(f"{plusargs:28s} {'pass' if outcome['passed'] else 'FAIL ' + (fired or outcome['note'] or 'no BENCH PASS')}")
    failures += not outcome["passed"]


# Faults, each run until its assertion fires; the shared bank run goes first
def hunt(fault):
    name, _, assertion = fault
    for plusargs in sorted(runs, key=lambda plusargs: plusargs != "+test=shared"):
        outcome = simulate(fault_sim, plusargs, name)
        if assertion in outcome["fired"]:
            return plusargs, outcome
    return None, None


print()
print(f"{'fault':16s} {'assertion':21s} {'run':22s} {'cycle':>6s}  instance, other assertions fired")
with ThreadPoolExecutor(options.jobs) as pool:
    hunted = list(pool.map(hunt, FAULTS))
for (name, _, assertion), (plusargs, outcome) in zip(FAULTS, hunted):
    if outcome is None:
        print(f"{name:16s} {assertion:21s} not fired in any run")
        failures += 1
        continue
    time_ps, instance = outcome["fired"][assertion]
    others = sorted(set(outcome["fired"]) - {assertion})
    print(f"{name:16s} {assertion:21s} {plusargs:22s} {round(time_ps / (period * 1000)):6d}  "
          f"{instance.split('buffer.')[-1]}" + (f", {', '.join(others)}" if others else ""))

print()
print(f"bank port test: {len(FAULTS) - sum(outcome is None for _, outcome in hunted)} of {len(FAULTS)} faults caught, "
      f"{sum(outcome['passed'] for outcome in good)} of {len(runs)} good runs clean, "
      f"{time.time() - started:.0f} s")
print("bank port test: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
