#!/usr/bin/env python3
# ============================================================================
# four_state.py  Reset from an unknown start in Icarus Verilog
# ============================================================================
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import psprx_model as model  # noqa: E402

MODELS       = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]
BENCH        = "tb/psprx_reset_tb.sv"
BENCH_CHECKS = 6
VF           = 0x2c
EPOCH        = 0

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="folder whose files replace those of rtl/ named in design.json")
parser.add_argument("--work", default="build/checks/four_state")
parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
options = parser.parse_args()

work = (ROOT / options.work).resolve()
work.mkdir(parents=True, exist_ok=True)
started = time.time()
results = []


def record(passed, text):
    results.append(passed)
    print(("PASS " if passed else "FAIL ") + text)


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if results and all(results) else 1)


# ============================================================================
# Traffic from the reference model
# ============================================================================
# One master key, one cookie and two data packets: the shortest legal packet
# and one whose crypt offset needs the lane rotation.
generator = random.Random(7)
master_key = generator.randbytes(32)
cookie = generator.randbytes(8)
spi = generator.getrandbits(31) | EPOCH << 31
short = model.build_data_packet(master_key, spi, 0x1111, cookie, 2, b"", generator.randbytes(1), 0x11)
longer = model.build_data_packet(master_key, spi, 0x2222, cookie, 3, generator.randbytes(4),
                                 generator.randbytes(50), 0x06)

engine = model.Engine()
ingress = []
egress = []
for packet, tuser in [(model.build_cfg_master_key(EPOCH, master_key), model.TUSER_CONFIG),
                      (model.build_cfg_cookie(VF, cookie), model.TUSER_CONFIG),
                      (short, VF),
                      (longer, VF)]:
    beats = model.to_beats(packet, tuser)
    ingress += beats
    for payload, user in engine.process_beats(beats):
        egress += [(tdata, tkeep, tlast, user) for tdata, tkeep, tlast, _ in model.to_beats(payload, user)]
if sum(beat[2] for beat in egress) != 2:
    record(False, "the model passes fewer than two packets")
    finish()

(work / "ingress.hex").write_text("".join(f"{user:03x}{last:01x}{keep:04x}{data:032x}\n"
                                          for data, keep, last, user in ingress))
(work / "egress.hex").write_text("".join(f"{user:05x}{last:01x}{keep:04x}{data:032x}\n"
                                         for data, keep, last, user in egress))

# ============================================================================
# Build
# ============================================================================
if shutil.which("iverilog") is None or shutil.which("vvp") is None:
    record(False, "iverilog is not on PATH")
    finish()

design = json.loads((ROOT / "design.json").read_text())
sources = []
for name in design["files"]:
    path = ROOT / name
    if options.rtl and name.startswith("rtl/"):
        path = (ROOT / options.rtl).resolve() / Path(name).name
    if not path.is_file():
        record(False, f"source {path} not found")
        finish()
    sources.append(str(path))
sources += [str(ROOT / name) for name in MODELS + [BENCH]]

simulation = work / "reset_sim.vvp"
build = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "psprx_reset_tb", "-o", str(simulation)] + sources
result = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
(work / "iverilog.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print(result.stderr[-3000:])
    record(False, "iverilog build failed (see iverilog.log)")
    finish()
print(f"built from {options.rtl or 'rtl'} in {time.time() - started:.0f} s")

# ============================================================================
# Runs
# ============================================================================
for seed in options.seeds:
    run_started = time.time()
    command = ["vvp", "-n", str(simulation), f"+seed={seed}", f"+ingress={work / 'ingress.hex'}",
               f"+egress={work / 'egress.hex'}", f"+ingress_beats={len(ingress)}", f"+egress_beats={len(egress)}"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / f"seed_{seed}.log").write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
    for line in lines:
        if line.startswith("  cycle") or line in errors:
            print(f"seed {seed}: {line.strip()}")
    for line in verdicts:
        record(line.startswith("PASS"), f"seed {seed}: {line[5:]}")
    record(not errors, f"seed {seed}: {len(errors)} assertion or $error messages")
    if len(verdicts) < BENCH_CHECKS or result.returncode != 0:
        record(False, f"seed {seed}: bench did not finish (see seed_{seed}.log)")
    print(f"seed {seed}: {time.time() - run_started:.1f} s")

finish()
