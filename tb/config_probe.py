#!/usr/bin/env python3
# ============================================================================
# config_probe.py  Subkey loads and drop counter carries over bench runs
# ============================================================================
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Run of its own, which only this build can pass, because the monitor
# deposits the counters that its vectors start from
CARRY_RUN = "+test=drop_carry +drop_preload=tests/cases/drop_carry/preload.hex"

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(root / "build" / "config_probe"))
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()

design = json.loads((root / "design.json").read_text())
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)

# Build
sources = design["files"] + ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/psprx_config_monitor.sv"] + design["bench"]["files"]
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--assert", "-j", str(options.threads), "--top-module", design["bench"]["top"],
         "--Mdir", str(out / "obj"), "-o", "sim"] + sources
result = subprocess.run(build, cwd=root, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:], result.stderr[-3000:])
    print("CONFIG PROBE FAIL: build failed")
    sys.exit(1)

# Runs
period = design["clocks"][0]["period_ns"]
runs = design["bench"]["plusargs"] + [CARRY_RUN]
failures = 0
loads = 0
print(f"{'run':24s} {'cycles':>8s} {'subkey':>7s} {'preload':>8s}")
for plusargs in runs:
    name = plusargs.split()[0].removeprefix("+test=") + "".join(
        "_" + word.partition("=")[2] for word in plusargs.split()[1:] if word.startswith("+seed="))
    command = [str(out / "obj" / "sim")] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print(f"{name:24s} time-out")
        failures += 1
        continue
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = (result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in result.stdout
              and "CONFIG_PROBE epoch" not in result.stdout and "CONFIG_PROBE subkey gate" not in result.stdout
              and "CONFIG_PROBE mk_loaded" not in result.stdout)
    found = re.search(r"CONFIG_PROBE cycles (\d+) subkey_loads (\d+) preloaded (\d+)", result.stdout)
    if not passed or not found:
        errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        print(f"{name:24s} failed: {errors[0] if errors else 'no result'}")
        failures += 1
        continue
    cycles, subkey_loads, preloaded = (int(value) for value in found.groups())
    loads += subkey_loads
    wanted = "+drop_preload=" in plusargs
    if preloaded != wanted:
        print(f"{name:24s} preload {'missing' if wanted else 'unexpected'}")
        failures += 1
        continue
    print(f"{name:24s} {cycles:8d} {subkey_loads:7d} {'yes' if preloaded else '':>8s}")

if loads == 0:
    print("no subkey load was seen in any run")

print(f"config probe: {len(runs) - failures} of {len(runs)} runs passed, {loads} subkey loads checked")
print(f"{len(runs) - failures} passed, {failures} failed")
sys.exit(1 if failures or loads == 0 else 0)
