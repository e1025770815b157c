# ============================================================================
# pins_copy.py : pins copied from the base revision's final database
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

start(env("IN"))
tech = db().getTech()

base_db = odb.dbDatabase.create()
odb.read_db(base_db, env("PINS_FROM"))
base = base_db.getChip().getBlock()


def points(polygon):
    return [(p.getX(), p.getY()) for p in polygon.getPoints()]


def signal_terms(source):
    return {t.getName(): t for t in source.getBTerms() if t.getSigType() not in ("POWER", "GROUND")}


# ------------------------------------------------------------------ outline
if points(block().getDieAreaPolygon()) != points(base.getDieAreaPolygon()):
    fail(f"die differs from {env('PINS_FROM')}")
if points(block().getCoreAreaPolygon()) != points(base.getCoreAreaPolygon()):
    fail(f"core differs from {env('PINS_FROM')}")

# ------------------------------------------------------------------ macros
# Both revisions place their macros from the same settings. A difference
# means a stale base database, which still gives the right pins, so it is
# reported and not refused.
base_macros = {m.getName(): (m.getLocation(), m.getOrient()) for m in base.getInsts() if m.getMaster().isBlock()}
moved = [m.getName() for m in macros() if base_macros.get(m.getName()) != (m.getLocation(), m.getOrient())]
print(f"macros: {len(moved)} of {len(macros())} placed unlike the base {moved}")

# ------------------------------------------------------------------ pins
ours = signal_terms(block())
theirs = signal_terms(base)
only_here = sorted(set(ours) - set(theirs))
only_there = sorted(set(theirs) - set(ours))
if only_here or only_there:
    fail(f"ports missing in the base: {only_here}; ports missing here: {only_there}")

shapes = 0
for name, term in sorted(ours.items()):
    for old in list(term.getBPins()):
        odb.dbBPin.destroy(old)
    source_pins = theirs[name].getBPins()
    if not source_pins:
        fail(f"{name} has no pin in the base")
    for source in source_pins:
        pin = odb.dbBPin_create(term)
        for box in source.getBoxes():
            layer = tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            shapes += 1
        pin.setPlacementStatus("FIRM")
print(f"pins: {len(ours)} ports, {shapes} shapes copied from {env('PINS_FROM')}")

save(env("OUT"))
