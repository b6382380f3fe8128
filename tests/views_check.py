# ============================================================================
# views_check.py  The hand-off views agree with each other and their corners
# ============================================================================
# python3 tests/views_check.py build/views
#
# Reads psprx.v, psprx.lef and the timing models psprx_MODE_CORNER.lib of
# the func and shift modes at SS, TT and FF from the folder and checks that
#   - the netlist, the abstract and each timing model have the same signal
#     ports, bit by bit, with the same directions;
#   - the abstract has VDD as power and VSS as ground, and each model has
#     them as power and ground pins at its corner's voltage;
#   - each model is of its mode and corner (library name, voltage and
#     temperature of the kit's SS, TT and FF libraries) and its area is the
#     area of the L that the abstract's obstructions outline;
#   - each output has a clock-to-output arc from clk and clk its clock tree
#     arcs; in func each stream input has a setup and a hold arc to clk, in
#     shift each scan_in bit and scan_en have them;
#   - clock-to-output and clock tree delays of each mode fall from SS to TT
#     to FF, which a model written with several corners loaded does not show.
# Prints one line a finding and exits with status 1 on any, 0 otherwise.

import pathlib
import re
import sys

CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MODES = ("func", "shift")
CELL = "psprx"
CLOCK = "clk"
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}

# Inputs that must carry setup and hold arcs to clk, by mode. In shift,
# scan_en is timed to the clock gates' SE pins, which must be open before the
# first shift edge.
CHECKED_INPUTS = {"func": r"(s_axis_t|m_axis_tready)", "shift": r"scan_(in\[|en$)"}

findings = []


def find(text):
    findings.append(text)
    print(f"views_check: {text}")


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        find(f"cannot read {path}: {error.strerror}")
        return None


def expand(name, width_range):
    """Bit names of a port: name for a scalar, name[i] for each bit of a bus."""
    if width_range is None:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Netlist: the module's port declarations
# ----------------------------------------------------------------------------
def netlist_ports(text):
    module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        find(f"netlist: no module {CELL}")
        return {}
    ports = {}
    for kind, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = kind
    if not ports:
        find("netlist: no port declarations")
    return ports


# ----------------------------------------------------------------------------
# Abstract: pins, their directions and uses, and the obstructed area
# ----------------------------------------------------------------------------
def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def abstract(text):
    macro = re.search(rf"^MACRO\s+{CELL}\s*$(.*?)^END\s+{CELL}\s*$", text, re.M | re.S)
    if macro is None:
        find(f"abstract: no MACRO {CELL}")
        return {}, {}, None
    body = macro.group(1)
    pins, uses = {}, {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        uses[name] = use.group(1) if use else "SIGNAL"
        pins[name] = direction.group(1).lower() if direction else None
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    area = None
    if obs is None:
        find("abstract: no OBS section")
    else:
        layers = {}
        layer = None
        for line in obs.group(1).splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if named:
                layer = named.group(1)
            elif rect and layer is not None:
                layers.setdefault(layer, []).append(tuple(float(v) for v in rect.groups()))
            elif line.strip():
                find(f"abstract: unparsed OBS line {line.strip()!r}")
        # The outline is the largest obstructed area of any layer.
        if layers:
            area = max(union_area(rects) for rects in layers.values())
        else:
            find("abstract: no obstruction rectangle")
    return pins, uses, area


# ----------------------------------------------------------------------------
# Timing model: groups by brace matching
# ----------------------------------------------------------------------------
def groups(text, kind):
    """(argument, body) of each group `kind (argument) { body }` at any depth."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            find(f"model: unbalanced braces after {kind}({match.group(1)})")
            continue
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"\n]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def first_value(body, table):
    match = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"\s*([-0-9.eE+]+)", body, re.S)
    return float(match.group(1)) if match else None


def model(text, mode, corner):
    """Pins with direction and arcs, supplies and area of one model."""
    voltage, temperature = CORNERS[corner]
    label = f"{mode} {corner}"
    library_name = f"{CELL}_{mode}_{corner}"
    library = re.search(r"\blibrary\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if library is None or library.group(1) != library_name:
        find(f"{label}: library name is {library.group(1) if library else 'missing'}, not {library_name}")
    for name, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        value = attribute(text, name)
        if value is None or abs(float(value) - expected) > 1e-6:
            find(f"{label}: {name} is {value}, the corner's is {expected}")
    maps = dict((n, float(v)) for n, v in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)", text))
    if maps.get("VDD") is None or abs(maps["VDD"] - voltage) > 1e-6 or maps.get("VSS") != 0.0:
        find(f"{label}: voltage_map gives {maps or 'nothing'}, not VDD {voltage} and VSS 0")
    cells = groups(text, "cell")
    if len(cells) != 1 or cells[0][0] != CELL:
        find(f"{label}: cells {[c[0] for c in cells]}, not one {CELL}")
        return {}, {}, None
    body = cells[0][1]
    area = attribute(body, "area")
    area = float(area) if area is not None else None
    if area is None:
        find(f"{label}: cell {CELL} has no area")
    supplies = {name: (attribute(pg, "pg_type"), attribute(pg, "voltage_name"))
                for name, pg in groups(body, "pg_pin")}
    pins = {}
    for name, pin_body in groups(body, "pin"):
        arcs = {}
        for _, arc in groups(pin_body, "timing"):
            kind = attribute(arc, "timing_type")
            related = attribute(arc, "related_pin")
            arcs.setdefault(kind, []).append((related, arc))
        pins[name] = (attribute(pin_body, "direction"), arcs)
    return pins, supplies, area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: views_check.py VIEWS_FOLDER")
    folder = pathlib.Path(sys.argv[1])

    text = read(folder / f"{CELL}.v")
    ports = netlist_ports(text) if text is not None else {}
    text = read(folder / f"{CELL}.lef")
    lef_pins, lef_uses, l_area = abstract(text) if text is not None else ({}, {}, None)

    for supply, (use, _) in SUPPLIES.items():
        if lef_uses.get(supply) != use:
            find(f"abstract: {supply} has use {lef_uses.get(supply)}, not {use}")
    lef_signals = {name: direction for name, direction in lef_pins.items() if lef_uses[name] == "SIGNAL"}
    if ports and lef_signals != ports:
        for name in sorted(set(ports) | set(lef_signals)):
            if ports.get(name) != lef_signals.get(name):
                find(f"abstract: {name} is {lef_signals.get(name)} in the abstract, {ports.get(name)} in the netlist")

    for mode in MODES:
        delays = {}
        for corner in CORNERS:
            label = f"{mode} {corner}"
            text = read(folder / f"{CELL}_{mode}_{corner}.lib")
            if text is None:
                continue
            pins, supplies, area = model(text, mode, corner)
            for supply, (_, pg_type) in SUPPLIES.items():
                if supplies.get(supply) != (pg_type, supply):
                    find(f"{label}: {supply} is {supplies.get(supply) or 'no pg_pin'}, not a {pg_type} pin")
                if supply in pins:
                    find(f"{label}: {supply} is also a signal pin")
            if area is not None and l_area is not None and abs(area - l_area) > 0.01:
                find(f"{label}: area {area:.3f} um2, the abstract's L is {l_area:.3f} um2")
            signals = {name: direction for name, (direction, _) in pins.items() if name not in SUPPLIES}
            for name in sorted(set(ports) | set(signals)):
                if ports.get(name) != signals.get(name):
                    find(f"{label}: {name} is {signals.get(name)} in the model, {ports.get(name)} in the netlist")

            corner_delays = {}
            checked = 0
            for name, (direction, arcs) in pins.items():
                if name in SUPPLIES:
                    continue
                if name == CLOCK:
                    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        if kind not in arcs:
                            find(f"{label}: {CLOCK} has no {kind} arc")
                    for _, arc in arcs.get("max_clock_tree_path", []):
                        corner_delays[(name, "max_clock_tree_path")] = first_value(arc, "cell_rise")
                elif direction == "output":
                    launch = [arc for related, arc in arcs.get("rising_edge", []) if related == CLOCK]
                    if not launch:
                        find(f"{label}: output {name} has no clock-to-output arc from {CLOCK}")
                    for arc in launch:
                        corner_delays[(name, "rising_edge")] = first_value(arc, "cell_rise")
                elif direction == "input" and re.match(CHECKED_INPUTS[mode], name):
                    checked += 1
                    for kind in ("setup_rising", "hold_rising"):
                        if not any(related == CLOCK for related, _ in arcs.get(kind, [])):
                            find(f"{label}: input {name} has no {kind} arc to {CLOCK}")
            if pins and not checked:
                find(f"{label}: no input matches {CHECKED_INPUTS[mode]}, so no setup or hold arc was checked")
            delays[corner] = corner_delays

        # Delays fall from the slow corner to the fast one.
        if len(delays) == len(CORNERS):
            order = list(CORNERS)
            for key in sorted(set().union(*(d.keys() for d in delays.values()))):
                values = [delays[c].get(key) for c in order]
                if None in values:
                    find(f"{mode} {key[0]} {key[1]}: cell_rise missing at "
                         f"{[c for c, v in zip(order, values) if v is None]}")
                elif not values[0] > values[1] > values[2]:
                    find(f"{mode} {key[0]} {key[1]}: cell_rise SS {values[0]}, TT {values[1]}, FF {values[2]} "
                         "does not fall from SS to FF")

    if findings:
        print(f"views_check: FAIL, {len(findings)} findings in {folder}")
        return 1
    print(f"views_check: PASS, {len(ports)} signal bits agree in netlist, abstract and the func and shift models "
          f"at SS, TT and FF; area {l_area:.3f} um2; delays fall from SS to FF ({folder})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
