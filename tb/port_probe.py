#!/usr/bin/env python3
# ============================================================================
# port_probe.py  Bank port arbitration over every bench run
# ============================================================================
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Runs whose traffic is built to reach a case, and the counts it must give
REQUIRED = {"+test=shared": ("meets", "staged_resets")}

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(root / "build" / "port_probe"))
parser.add_argument("--require", nargs=2, action="append", metavar=("RUN", "COUNT"),
                    help="another run and count that must be non-zero")
options = parser.parse_args()
for run, count in options.require or []:
    REQUIRED[run] = REQUIRED.get(run, ()) + (count,)

design = json.loads((root / "design.json").read_text())
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)

# Build
sources = design["files"] + ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/psprx_port_monitor.sv"] + design["bench"]["files"]
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--assert", "-j", "4", "--top-module", design["bench"]["top"],
         "--Mdir", str(out / "obj"), "-o", "sim"] + sources
result = subprocess.run(build, cwd=root, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:], result.stderr[-3000:])
    print("PORT PROBE FAIL: build failed")
    sys.exit(1)

# Runs
period = design["clocks"][0]["period_ns"]
fields = ("cycles", "meets", "refused_decrypt", "refused_hash", "resets", "staged_resets")
failures = 0
print(f"{'run':24s} {'cycles':>7s} {'meets':>6s} {'refused':>8s} {'refused':>8s} {'resets':>7s} {'staged':>7s}")
print(f"{'':24s} {'':>7s} {'':>6s} {'decrypt':>8s} {'hash':>8s} {'':>7s} {'resets':>7s}")
for plusargs in design["bench"]["plusargs"]:
    command = [str(out / "obj" / "sim")] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print(f"{plusargs:24s} time-out")
        failures += 1
        continue
    (out / (plusargs.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")).write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = (result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in result.stdout
              and "PORT_PROBE bank" not in result.stdout)
    found = re.search(r"PORT_PROBE " + " ".join(rf"{name} (\d+)" for name in fields), result.stdout)
    if not passed or not found:
        errors = [line for line in lines if "PORT_PROBE bank" in line or "BENCH FAIL" in line or "%Error" in line]
        print(f"{plusargs:24s} failed: {errors[0] if errors else 'no result'}")
        failures += 1
        continue
    counts = dict(zip(fields, (int(value) for value in found.groups())))
    missing = [name for name in REQUIRED.get(plusargs, ()) if counts[name] == 0]
    failures += bool(missing)
    print(f"{plusargs:24s} {counts['cycles']:7d} {counts['meets']:6d} {counts['refused_decrypt']:8d}"
          f" {counts['refused_hash']:8d} {counts['resets']:7d} {counts['staged_resets']:7d}"
          + (f"  none of: {', '.join(missing)}" if missing else ""))

for plusargs in REQUIRED:
    if plusargs not in design["bench"]["plusargs"]:
        print(f"{plusargs:24s} not among the bench runs")
        failures += 1

runs = len(design["bench"]["plusargs"])
print(f"port probe: {runs - failures} of {runs} runs passed")
sys.exit(1 if failures else 0)
