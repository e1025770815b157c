# ============================================================================
# picture.py : boxes of a database for the layout picture
# ============================================================================
# Writes one box a line, "KIND x0 y0 x1 y1" in microns, for image.py. With
# CONGESTION set, the global router's overflow boxes are added as "over".

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

tcl(f"source {FLOW_DIR}/load.tcl")
tcl(f"read_db {env('IN')}")
lines = []


def add(kind, box):
    lines.append(f"{kind} {to_um(box[0]):.2f} {to_um(box[1]):.2f} {to_um(box[2]):.2f} {to_um(box[3]):.2f}")


points = [(p.getX(), p.getY()) for p in block().getDieAreaPolygon().getPoints()]
lines.append("die " + " ".join(f"{to_um(x):.2f} {to_um(y):.2f}" for x, y in points))

for inst in block().getInsts():
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        add("hist" if inst.getName().startswith("u_hist") else "ring", rect)
        pins = [t.getBBox() for t in inst.getITerms() if t.getSigType() not in ("POWER", "GROUND")
                and t.getBBox() is not None]
        if pins:
            add("macro_pins", (min(p.xMin() for p in pins), min(p.yMin() for p in pins),
                               max(p.xMax() for p in pins), max(p.yMax() for p in pins)))
    elif name in SCAN_FLOPS:
        add("flop", rect)
    elif re.match(r"sg13g2_(buf|inv|clkbuf|dlygate)", name):
        add("buffer", rect)
    else:
        add("cell", rect)

grow = to_dbu(3.0)
for term in block().getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            add("port", (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))

congestion = os.environ.get("CONGESTION")
if congestion and os.path.exists(congestion):
    for line in open(congestion):
        found = re.findall(r"\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)", line)
        for x0, y0, x1, y1 in found:
            lines.append(f"over {x0} {y0} {x1} {y1}")

with open(env("OUT_BOXES"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"picture: {len(lines)} boxes")
