#!/usr/bin/env python3
# ============================================================================
# key_bound.py  Worst key derivation latency over bench runs
# ============================================================================
import json
import re
import subprocess
import sys
from pathlib import Path

LIMIT = int(sys.argv[1]) if len(sys.argv) > 1 else 72
RUNS = ["+test=workload", "+test=packet_rate", "+test=random +seed=1", "+test=config"]

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
out = root / "build" / "key_bound"
out.mkdir(parents=True, exist_ok=True)

# Build
sources = design["files"] + ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/psprx_key_monitor.sv"] + design["bench"]["files"]
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--assert", "-j", "4", "--top-module", design["bench"]["top"],
         "--Mdir", str(out / "obj"), "-o", "sim"] + sources
result = subprocess.run(build, cwd=root, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:], result.stderr[-3000:])
    print("KEY BOUND FAIL: build failed")
    sys.exit(1)

# Runs
period = design["clocks"][0]["period_ns"]
worst = 0
failures = 0
for plusargs in RUNS:
    command = [str(out / "obj" / "sim")] + plusargs.split() + [f"+period_ns={period}"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=300)
    found = re.search(r"KEY_BOUND derivations (\d+) worst (\d+)", result.stdout)
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
    if not found or not passed or int(found.group(1)) == 0:
        print(f"{plusargs:24s} no result (bench did not pass or no derivation seen)")
        failures += 1
        continue
    derivations = int(found.group(1))
    latency = int(found.group(2))
    worst = max(worst, latency)
    verdict = "ok" if latency <= LIMIT else "OVER"
    failures += latency > LIMIT
    print(f"{plusargs:24s} derivations {derivations:5d}  worst {latency:3d} cycles  {verdict}")

print(f"key bound: worst {worst} cycles from the accepted SPI beat, limit {LIMIT}")
print(f"{len(RUNS) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
