# ============================================================================
# pin_digest.py : what the final revision copies from the base's database
# ============================================================================
# Writes OUT as text: the die and core outlines, each macro's place and
# orientation, and each signal port's pin shapes by layer, in database
# units. pins_copy.py reads exactly these from the base, so the final
# revision's pin stage reruns when they change and not when only the base's
# routing or cells do; any of the base's databases from its pin stage on
# gives the same text.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

source_db = odb.dbDatabase.create()
odb.read_db(source_db, env("PINS_FROM"))
source = source_db.getChip().getBlock()
if source is None:
    fail(f"{env('PINS_FROM')} holds no block")

lines = []
for name, polygon in (("die", source.getDieAreaPolygon()), ("core", source.getCoreAreaPolygon())):
    lines.append(name + " " + " ".join(f"{p.getX()},{p.getY()}" for p in polygon.getPoints()))
for inst in sorted((i for i in source.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName()):
    x, y = inst.getLocation()
    lines.append(f"macro {inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")
ports = 0
for term in sorted(source.getBTerms(), key=lambda t: t.getName()):
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    for pin in term.getBPins():
        for box in pin.getBoxes():
            lines.append(f"pin {term.getName()} {term.getIoType()} {box.getTechLayer().getName()} "
                         f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
if ports == 0:
    fail(f"{env('PINS_FROM')} has no signal ports")

with open(env("OUT"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pin digest: {ports} ports, {len(lines)} lines from {env('PINS_FROM')}")
