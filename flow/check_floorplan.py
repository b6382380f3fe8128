# ============================================================================
# check_floorplan.py  Floorplan and scan rules on a placed database
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
UTILIZATION = (45.0, 52.0)
INGRESS_SPAN = (0.55, 0.85)
EGRESS_SPAN = (0.65, 1.00)
INGRESS_LAYER = "M4"
EGRESS_LAYER = "M5"
TOP_SIGNAL_LAYER = "M7"
MACRO_ORIENTS = ("R0", "MY")
CHAINS = 8
RAIL_END_REACH = 2.7
RAIL_GAP = 10.8
SPARE_GROUP = {
    "INVx2": 2, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1,
    "OAI21x1": 1, "AOI22x1": 1, "OAI22x1": 1, "SDFHx1": 1, "TIELOx1": 1,
}
SPARE_SHARE = (0.8, 1.2)
SPARE_PITCH = 26.0
SPARE_REACH = SPARE_PITCH * 2 ** 0.5
MACRO_HALO = 2.0

INGRESS = re.compile(r"^(s_axis_\w+|clk|rst_n|scan_en|scan_in)(\[\d+\])?$")
EGRESS = re.compile(r"^(m_axis_\w+|scan_out)(\[\d+\])?$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def read(path):
    database = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(database, path) is None:
        return None
    return database.getChip().getBlock()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def notch_of(block):
    die = block.getDieArea()
    return (
        round(die.xMin() + (1 - NOTCH_WIDTH) * die.dx()),
        round(die.yMin() + (1 - NOTCH_HEIGHT) * die.dy()),
        die.xMax(),
        die.yMax(),
    )


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def utilization(block):
    """Standard cells and macros over the L, taps excluded, in percent."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0, x1, y1 = notch_of(block)
    notch_w = max(0, min(x1, core.xMax()) - max(x0, core.xMin()))
    notch_h = max(0, min(y1, core.yMax()) - max(y0, core.yMin()))
    l_area = (core.dx() * core.dy() - notch_w * notch_h) / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            used += master.getWidth() * master.getHeight() / dbu / dbu
    return 100.0 * used / l_area, l_area


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
placed_path = sys.argv[1] if len(sys.argv) > 1 else "build/psprx/4_place.odb"
floorplan_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")

block = read(placed_path)
if block is None:
    print(f"FAIL cannot read {placed_path}")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
tech = block.getDataBase().getTech()
die = block.getDieArea()
notch = notch_of(block)
print(f"check_floorplan: {placed_path}")
note(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, notch from ({notch[0] / dbu:.3f}, {notch[1] / dbu:.3f})")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The limit holds at floorplan, before placement adds buffers, so it is
# read from the floorplan database beside the placed one.
floorplan = read(floorplan_path)
if floorplan is None:
    fail(f"cannot read {floorplan_path} for the floorplan utilization")
else:
    percent, l_area = utilization(floorplan)
    note(f"utilization at floorplan {percent:.1f}% of {l_area:.0f} um2")
    if not UTILIZATION[0] <= percent <= UTILIZATION[1]:
        fail(f"utilization at floorplan {percent:.1f}% outside {UTILIZATION[0]}..{UTILIZATION[1]}%")
percent, _ = utilization(block)
note(f"utilization as placed {percent:.1f}%")

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
intruders = [
    inst.getName()
    for inst in block.getInsts()
    if inst.isPlaced() and overlaps(inst.getBBox(), *notch)
]
if intruders:
    fail(f"{len(intruders)} instances in the notch, first {intruders[0]}")

rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *notch)]
if rows:
    fail(f"{len(rows)} rows reach into the notch, first {rows[0]}")


def covers(box):
    return (
        box.xMin() <= notch[0]
        and box.yMin() <= notch[1]
        and box.xMax() >= notch[2]
        and box.yMax() >= notch[3]
    )


if not any(covers(b.getBBox()) and not b.isSoft() for b in block.getBlockages()):
    fail("no hard placement blockage covers the notch")

obstructed = {
    o.getBBox().getTechLayer().getName()
    for o in block.getObstructions()
    if o.getInstance() is None and covers(o.getBBox())
}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getName() not in obstructed:
        fail(f"no obstruction covers the notch on {layer.getName()}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
pin_count = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {name} is not placed")
        continue
    pin_count += 1
    for box in boxes:
        layer = box.getTechLayer()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if layer.getRoutingLevel() > top_level:
            fail(f"pin {name} on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
        on_top = box.yMax() == die.yMax() and x >= notch[0]
        on_right = box.xMax() == die.xMax() and y >= notch[1]
        if on_top or on_right:
            fail(f"pin {name} on an edge of the notch")
        if INGRESS.match(name):
            low, high = (die.yMin() + f * die.dy() for f in INGRESS_SPAN)
            if box.xMin() != die.xMin() or not low <= y <= high:
                fail(f"ingress pin {name} at ({x / dbu:.3f}, {y / dbu:.3f}) is not on the west edge within {INGRESS_SPAN} H")
            if layer.getName() != INGRESS_LAYER:
                fail(f"ingress pin {name} on {layer.getName()}, not {INGRESS_LAYER}")
        elif EGRESS.match(name):
            low, high = (die.xMin() + f * die.dx() for f in EGRESS_SPAN)
            if box.yMin() != die.yMin() or not low <= x <= high:
                fail(f"egress pin {name} at ({x / dbu:.3f}, {y / dbu:.3f}) is not on the south edge within {EGRESS_SPAN} W")
            if layer.getName() != EGRESS_LAYER:
                fail(f"egress pin {name} on {layer.getName()}, not {EGRESS_LAYER}")
        else:
            fail(f"pin {name} belongs to neither the ingress nor the egress side")
note(f"{pin_count} signal pins")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    if inst.getOrient() not in MACRO_ORIENTS:
        fail(f"macro {inst.getName()} is in {inst.getOrient()}")
    box = inst.getBBox()
    note(f"{inst.getMaster().getName():16} {inst.getOrient():3} at ({box.xMin() / dbu:8.3f}, {box.yMin() / dbu:8.3f})  {inst.getName()}")

# ----------------------------------------------------------------------------
# Routing layers in the flow's settings
# ----------------------------------------------------------------------------
# common.tcl is evaluated in a child interpreter that ignores the tool's
# commands, so that only its variables are read.
# The Tech object must outlive the Design, or evalTclString crashes.
session_tech = Tech()
design = Design(session_tech)
design.evalTclString("""
    interp create settings
    settings eval {proc unknown {args} {}}
    settings eval {source flow/common.tcl}
""")


def setting(name):
    if design.evalTclString(f"settings eval {{info exists {name}}}") != "1":
        return None
    return design.evalTclString(f"settings eval {{set {name}}}")


def check_layer(where, layer_name):
    layer = tech.findLayer(layer_name)
    if layer is None or layer.getType() != "ROUTING":
        fail(f"{where} names {layer_name}, which is no routing layer")
    elif layer.getRoutingLevel() > top_level:
        fail(f"{where} allows {layer_name}, above {TOP_SIGNAL_LAYER}")


if setting("max_signal_layer") is None:
    fail("flow/common.tcl sets no max_signal_layer")
for name in ("max_signal_layer", "max_clock_layer"):
    value = setting(name)
    if value is not None:
        note(f"{name} {value}")
        check_layer(f"flow/common.tcl {name}", value)

# Every set_routing_layers in the flow, with its variables resolved.
for script in sorted(os.listdir("flow")):
    if not script.endswith(".tcl"):
        continue
    with open(os.path.join("flow", script)) as text:
        for number, line in enumerate(text, 1):
            if not re.match(r"\s*set_routing_layers\b", line):
                continue
            for range_text in re.findall(r"-(?:signal|clock)\s+(\S+)", line):
                for part in range_text.split("-"):
                    variable = re.fullmatch(r"\$\{?(\w+)\}?", part)
                    layer_name = setting(variable[1]) if variable else part
                    check_layer(f"flow/{script}:{number}", layer_name or part)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched after global placement, so a database whose cells are
# not yet placed is exempt.
cells_placed = any(
    inst.isPlaced() and not inst.getMaster().isBlock() and not is_physical(inst.getMaster())
    for inst in block.getInsts()
)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


scan_flops = {
    inst.getName()
    for inst in block.getInsts()
    if inst.findITerm("SI") is not None and inst.findITerm("SE") is not None
    and not inst.getName().startswith("spare_")
}
if not cells_placed:
    note("cells not placed, scan chains not checked")
else:
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        out_port = block.findBTerm(f"scan_out[{chain}]")
        in_port = block.findBTerm(f"scan_in[{chain}]")
        if out_port is None or in_port is None or out_port.getNet() is None:
            fail(f"chain {chain} has no scan_in/scan_out port pair")
            continue
        net = out_port.getNet()
        length = 0
        while True:
            start = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if start:
                if start[0] != in_port.getName():
                    fail(f"chain {chain} starts at {start[0]}, not {in_port.getName()}")
                break
            driver = driver_of(net)
            if driver is None:
                fail(f"chain {chain} breaks at net {net.getName()}, which has no driver")
                break
            inst = driver.getInst()
            if inst.getName() in scan_flops:
                if inst.getName() in chained:
                    fail(f"chain {chain} reaches {inst.getName()} a second time")
                    break
                chained.add(inst.getName())
                length += 1
                net = inst.findITerm("SI").getNet()
            elif single_input(inst) is not None:
                net = single_input(inst).getNet()
            else:
                fail(f"chain {chain} breaks at {inst.getName()} ({inst.getMaster().getName()})")
                break
            if net is None:
                fail(f"chain {chain} breaks at an unconnected pin of {inst.getName()}")
                break
        lengths.append(length)
    note(f"scan chain lengths {lengths}")
    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"scan chains unbalanced, {min(lengths)} to {max(lengths)} flops")

# ----------------------------------------------------------------------------
# Supply rails
# ----------------------------------------------------------------------------
# Each M2 rail is fed by the M2 to M3 cuts of the via stacks under the M9
# straps. Every rail end lies within a quarter of the strap pitch of a stack
# and stacks lie at most one pitch apart (specification, section 8).
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    rails = {}
    cuts = {}
    for swire in net.getSWires() if net else []:
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if (via.getBottomLayer().getName(), via.getTopLayer().getName()) == ("M2", "M3"):
                    cuts.setdefault((box.yMin() + box.yMax()) // 2, []).append((box.xMin() + box.xMax()) / 2)
            elif box.getTechLayer().getName() == "M2" and box.getDX() > box.getDY():
                rails.setdefault((box.yMin() + box.yMax()) // 2, []).append((box.xMin(), box.xMax()))
    if not rails:
        fail(f"{name} has no M2 rails")
        continue
    worst_end = (0.0, 0, 0)
    worst_gap = (0.0, 0, 0)
    for y, spans in rails.items():
        xs = sorted(cuts.get(y, []))
        for x0, x1 in spans:
            inside = [x for x in xs if x0 <= x <= x1]
            if not inside:
                worst_end = max(worst_end, ((x1 - x0) / dbu, x0, y))
                continue
            worst_end = max(worst_end, ((inside[0] - x0) / dbu, x0, y), ((x1 - inside[-1]) / dbu, x1, y))
            for a, b in zip(inside, inside[1:]):
                worst_gap = max(worst_gap, ((b - a) / dbu, a, y))
    note(f"{name} rails: {len(rails)}, farthest rail end {worst_end[0]:.2f} um from a stack, widest gap {worst_gap[0]:.2f} um")
    if worst_end[0] > RAIL_END_REACH:
        fail(f"{name} rail at y {worst_end[2] / dbu:.3f} um ends {worst_end[0]:.2f} um from its nearest stack, "
             f"over {RAIL_END_REACH} um")
    if worst_gap[0] > RAIL_GAP + 0.01:
        fail(f"{name} rail at y {worst_gap[2] / dbu:.3f} um has stacks {worst_gap[0]:.2f} um apart, over {RAIL_GAP} um")

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares come in groups named spare_N_*, one tie-low cell each, which ties
# every input but a flop's clock. Spares and logic are counted apart.
def spare_kind(inst):
    return re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())


spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
logic = [
    inst for inst in block.getInsts()
    if not inst.getName().startswith("spare_")
    and not inst.getMaster().isBlock()
    and not is_physical(inst.getMaster())
    and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())
]
if not cells_placed:
    note("cells not placed, spare cells not checked")
elif not spares:
    fail("no spare cells")
else:
    groups = {}
    for inst in spares:
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match is None:
            fail(f"spare {inst.getName()} belongs to no group")
            continue
        groups.setdefault(match[1], []).append(inst)
    for name, members in sorted(groups.items()):
        kinds = {}
        for inst in members:
            kinds[spare_kind(inst)] = kinds.get(spare_kind(inst), 0) + 1
        if kinds != SPARE_GROUP:
            fail(f"spare group {name} holds {kinds}, not {SPARE_GROUP}")
    gates = [inst for inst in spares if spare_kind(inst) != "TIELOx1"]
    share = 100.0 * len(gates) / len(logic)
    note(f"{len(gates)} spare cells and {len(spares) - len(gates)} tie cells in {len(groups)} groups, "
         f"{share:.2f}% of {len(logic)} logic cells")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fail(f"spare cells are {share:.2f}% of the logic cells, outside {SPARE_SHARE[0]}..{SPARE_SHARE[1]}%")

    # Inputs tied, outputs free, dont_touch on all but the flops
    clock_net = block.findBTerm("clk").getNet()
    for inst in spares:
        kind = spare_kind(inst)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                tie = kind == "TIELOx1"
                group = inst.getName().rsplit("_", 1)[0]
                loads = [i.getInst().getName() for i in net.getITerms() if i != iterm] if net else []
                if tie and (not loads or any(not load.startswith(group + "_") for load in loads)):
                    fail(f"tie cell {inst.getName()} drives {net.getName() if net else 'nothing'}, "
                         f"not the inputs of its group alone")
                if not tie and net is not None:
                    fail(f"spare {inst.getName()} drives net {net.getName()}")
                continue
            if net is None:
                fail(f"spare {inst.getName()} has {pin} unconnected")
            elif pin == "CLK":
                driver = driver_of(net)
                if net.getSigType() != "CLOCK" and net != clock_net and (driver is None or spare_kind(driver.getInst()) == "TIELOx1"):
                    fail(f"spare flop {inst.getName()} has its clock on {net.getName()}, not on the clock")
            else:
                driver = driver_of(net)
                if driver is None or not driver.getInst().getName().startswith("spare_") or spare_kind(driver.getInst()) != "TIELOx1":
                    fail(f"spare {inst.getName()} has {pin} on {net.getName()}, which no spare tie cell drives")
        if block.findNet(inst.getName()) is not None:
            fail(f"spare {inst.getName()} shares its name with a net, which Verilog forbids")
        if kind != "SDFHx1" and not inst.isDoNotTouch():
            fail(f"spare {inst.getName()} is not dont_touch")

    # Keep-outs
    keep_outs = [(m.getBBox(), MACRO_HALO * dbu) for m in macros]
    keep_outs += [(b.getBBox(), 0) for b in block.getBlockages()]
    for inst in spares:
        box = inst.getBBox()
        for keep_out, halo in keep_outs:
            if overlaps(box, keep_out.xMin() - halo, keep_out.yMin() - halo, keep_out.xMax() + halo, keep_out.yMax() + halo):
                fail(f"spare {inst.getName()} lies in a keep-out at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
                break

    # Spread: every point of the rows within one grid diagonal of a group
    centres = []
    for members in groups.values():
        xs = [(m.getBBox().xMin() + m.getBBox().xMax()) / 2 for m in members]
        ys = [(m.getBBox().yMin() + m.getBBox().yMax()) / 2 for m in members]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    step = round(2.0 * dbu)
    farthest = (0.0, 0, 0)
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        if (y - block.getCoreArea().yMin()) % (10 * box.dy()) >= box.dy():
            continue
        for x in range(box.xMin(), box.xMax() + 1, step):
            nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) / dbu
            if nearest > farthest[0]:
                farthest = (nearest, x, y)
    note(f"farthest point of the rows from a spare group {farthest[0]:.1f} um, at ({farthest[1] / dbu:.1f}, {farthest[2] / dbu:.1f})")
    if farthest[0] > SPARE_REACH:
        fail(f"a point of the rows at ({farthest[1] / dbu:.1f}, {farthest[2] / dbu:.1f}) lies {farthest[0]:.1f} um "
             f"from the nearest spare group, over {SPARE_REACH:.1f} um")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
sys.exit(1 if failures else 0)
