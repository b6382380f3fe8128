# ============================================================================
# views_pins.py  Block pins by edge, layer and position
# ============================================================================
# openroad -python -exit flow/views_pins.py build/psprx_vt/6_final.odb

import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
if len(sys.argv) < 2 or odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"views_pins: cannot read {sys.argv[1:] or 'a database'}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(box):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.xMin() <= die.xMin():
        return "west", y
    if box.xMax() >= die.xMax():
        return "east", y
    if box.yMin() <= die.yMin():
        return "south", x
    if box.yMax() >= die.yMax():
        return "north", x
    return "inside", x


# Pins of one port bus on one edge and layer are one row.
rows = collections.OrderedDict()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    bus = re.sub(r"\[\d+\]$", "", name)
    for pin in term.getBPins():
        for box in pin.getBoxes():
            edge, place = edge_of(box)
            key = (edge, bus, box.getTechLayer().getName(), term.getIoType().lower())
            rows.setdefault(key, []).append(place / dbu)

print(f"Die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, from {sys.argv[1]}")
print(f"{'edge':<6} {'port':<16} {'dir':<7} {'layer':<5} {'pins':>4} {'from um':>9} {'to um':>9} {'pitch um':>14}")
order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
for (edge, bus, layer, direction), places in sorted(rows.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
    places.sort()
    steps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
    pitch = "-" if not steps else (f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}")
    print(f"{edge:<6} {bus:<16} {direction:<7} {layer:<5} {len(places):>4} {places[0]:>9.3f} {places[-1]:>9.3f} {pitch:>14}")
