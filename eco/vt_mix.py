#!/usr/bin/env python3
# ============================================================================
# vt_mix.py  Threshold-voltage mix of a netlist, by unit
# ============================================================================

import argparse
import collections
import os
import re
import sys

# The specification's Vt limits after recovery, in percent of the counted cells
SLVT_MAX = 28.0
RVT_MIN = 33.0

FLAVOURS = ("SL", "L", "R")
LABELS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Physical-only and constant cells carry no logic and are not counted
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
CELL = re.compile(r"^(\S+)_ASAP7_75t_(SL|L|R)$")
SPARE = re.compile(r"^spare_\d+_")

UNITS = [
    (re.compile(r"^header\."), "header"),
    (re.compile(r"^key\."), "key"),
    (re.compile(r"^ghash\."), "GHASH"),
    (re.compile(r"^buffer\."), "buffer"),
    (re.compile(r"^egress\."), "egress"),
    (re.compile(r"^config_unit\."), "configuration"),
    (re.compile(r"^g_round_unit\[(\d+)\]\."), "round unit {0}"),
    (re.compile(r"^reset_sync\."), "reset synchronizer"),
]

# Cells that the back end added, grouped by the name that each step gives
GROUPS = [
    (re.compile(r"^(clkbuf|clkload|delaybuf|.*_macro_clock_buffer$)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold buffers"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^(rebuffer|place|wire|load_slew|split|max_length|max_cap|fanout|clone)(\d|$)"), "repair buffers"),
]

PORT_UNITS = [
    (re.compile(r"^m_axis_"), "egress"),
    (re.compile(r"^s_axis_"), "header"),
]

ANONYMOUS = re.compile(r"^_\d+_$")

# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_outputs(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                    outputs[macro].add(pin.split("[")[0])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


def platform_lefs(platform):
    lef_dir = os.path.join(platform, "lef")
    files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
    return files

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    cells = []
    ports = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", statement.split(None, 1)[1].replace("\n", " ")):
                if not name.startswith("["):
                    ports[unescape(name)] = words[0]
            continue
        if words[0] in KEYWORDS or words[0].startswith("endmodule"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = []
        for pin, expression in CONNECTION.findall(body):
            nets = expression.strip("{} \n").split(",") if expression.startswith("{") else [expression]
            pins += [(pin, re.sub(r"\s+", "", unescape(net.strip()))) for net in nets if net.strip()]
        cells.append((unescape(name), master, pins))
    if not cells:
        raise ValueError(f"{path} holds no cell instances")
    return cells, ports

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def named_unit(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def group_of(name):
    for pattern, label in GROUPS:
        if pattern.match(name):
            return label
    return None


def attribute(cells, ports, outputs):
    """Unit of every cell. A cell without a unit in its name takes the unit
    of the nearest named cell or output port that it drives, found by a
    breadth-first search backwards from them through unnamed cells."""
    driver = {}
    for index, (name, master, pins) in enumerate(cells):
        for pin, net in pins:
            if pin in outputs.get(master, ()):
                driver[net] = index

    unit = [named_unit(name) for name, _, _ in cells]
    group = [group_of(name) for name, _, _ in cells]
    traced = list(unit)
    queue = collections.deque(index for index, label in enumerate(unit) if label)

    for port, direction in ports.items():
        if direction != "output":
            continue
        for pattern, label in PORT_UNITS:
            if pattern.match(port) and port in driver:
                index = driver[port]
                if traced[index] is None:
                    traced[index] = label
                    queue.append(index)
    for net, index in list(driver.items()):
        base = net.split("[")[0]
        if base in ports and ports[base] == "output" and traced[index] is None:
            for pattern, label in PORT_UNITS:
                if pattern.match(base):
                    traced[index] = label
                    queue.append(index)

    while queue:
        index = queue.popleft()
        name, master, pins = cells[index]
        for pin, net in pins:
            if pin in outputs.get(master, ()) or net not in driver:
                continue
            source = driver[net]
            if traced[source] is None and (ANONYMOUS.match(cells[source][0]) or group[source]):
                traced[source] = traced[index]
                queue.append(source)

    labels = []
    for index, (name, _, _) in enumerate(cells):
        if group[index]:
            labels.append(group[index])
        elif unit[index]:
            labels.append(unit[index])
        elif traced[index]:
            labels.append(traced[index])
        else:
            labels.append("unattributed")
    return labels

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------
def vt_mix(path, outputs):
    cells, ports = read_netlist(path)
    labels = attribute(cells, ports, outputs)
    by_unit = collections.defaultdict(collections.Counter)
    left_out = collections.Counter()
    for (name, master, _), label in zip(cells, labels):
        match = CELL.match(master)
        if not match or LEFT_OUT.match(master):
            left_out["macros" if not match else "taps, fill, decap and tie cells"] += 1
            continue
        # Spares carry no logic until a metal fix uses them, and all are RVT,
        # so counting them would raise the RVT share by their number.
        if SPARE.match(name):
            left_out["spare cells"] += 1
            continue
        by_unit[label][match.group(2)] += 1
        by_unit["all counted cells"][match.group(2)] += 1
    return by_unit, left_out


def shares(counter):
    total = sum(counter.values())
    return total, {vt: 100.0 * counter[vt] / total if total else 0.0 for vt in FLAVOURS}


def unit_order(by_unit):
    first = [label for _, label in UNITS] + [label for _, label in GROUPS]
    def key(label):
        if label == "all counted cells":
            return (2, label)
        if label == "unattributed":
            return (1, label)
        base = re.sub(r"\d+$", "{0}", label)
        return (0, first.index(base) if base in first else len(first), label)
    return sorted(by_unit, key=key)


def report(after_path, after, before_path=None, before=None):
    lines = []
    columns = "  ".join(f"{LABELS[vt]:>6}" for vt in FLAVOURS)
    if before is not None:
        lines.append(f"Before: {before_path}")
        lines.append(f"After:  {after_path}")
        lines.append("")
        lines.append(f"{'unit':<22} {'cells':>7}   before: {columns}   after: {columns}")
    else:
        lines.append(f"Netlist: {after_path}")
        lines.append("")
        lines.append(f"{'unit':<22} {'cells':>7}   {columns}")
    for label in unit_order(after[0]):
        total, after_shares = shares(after[0][label])
        row = f"{label:<22} {total:>7}   "
        if before is not None:
            _, before_shares = shares(before[0].get(label, collections.Counter()))
            row += "        " + "  ".join(f"{before_shares[vt]:5.1f}%" for vt in FLAVOURS) + "          "
        row += "  ".join(f"{after_shares[vt]:5.1f}%" for vt in FLAVOURS)
        if label == "all counted cells":
            lines.append("-" * len(row))
        lines.append(row)
    lines.append("")
    counts = after[0]["all counted cells"]
    lines.append("Counted cells by flavour: " + ", ".join(f"{LABELS[vt]} {counts[vt]}" for vt in FLAVOURS))
    lines.append("Left out: " + ", ".join(f"{count} {what}" for what, count in sorted(after[1].items())))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of a netlist, by unit")
    parser.add_argument("netlist", help="netlist to judge")
    parser.add_argument("--before", help="netlist before the recovery, shown beside it")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
                        help="ASAP7 platform folder, for the cells' pin directions")
    parser.add_argument("--output", help="also write the report to this file")
    args = parser.parse_args()

    try:
        outputs = read_outputs(platform_lefs(args.platform))
        after = vt_mix(args.netlist, outputs)
        before = vt_mix(args.before, outputs) if args.before else None
    except (OSError, ValueError) as error:
        print(f"vt_mix: FAIL, cannot read the input: {error}")
        return 2

    lines = [
        "Vt mix by cell count. Counted: logic, flip-flops, clock tree cells and clock gates.",
        "Left out: taps, fill, decap and tie cells, and the SRAM macros. A cell without a unit",
        "in its name counts with the unit of the nearest named cell or output port that it drives.",
        "",
    ]
    lines += report(args.netlist, after, args.before, before)

    total, after_shares = shares(after[0]["all counted cells"])
    failures = []
    if after_shares["SL"] > SLVT_MAX:
        failures.append(f"SLVT {after_shares['SL']:.1f}% is above {SLVT_MAX:.0f}%")
    if after_shares["R"] < RVT_MIN:
        failures.append(f"RVT {after_shares['R']:.1f}% is below {RVT_MIN:.0f}%")
    lines.append("")
    if failures:
        lines.append(f"vt_mix: FAIL, {'; '.join(failures)} ({total} cells)")
    else:
        lines.append(f"vt_mix: PASS, SLVT {after_shares['SL']:.1f}% (at most {SLVT_MAX:.0f}%), "
                     f"RVT {after_shares['R']:.1f}% (at least {RVT_MIN:.0f}%) of {total} cells")

    print("\n".join(lines))
    if args.output:
        command = " ".join(["eco/vt_mix.py"] + sys.argv[1:])
        with open(args.output, "w") as output:
            output.write(f"Generated by eco/vt_mix.py ({command}); do not edit.\n\n")
            output.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
