# ============================================================================
# abstract.py : LEF abstract of the routed L-shaped block
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

tcl(f"read_db {env('IN')}")
tech = db().getTech()
top_level = tech.findLayer(env("TOP_SIGNAL_LAYER")).getRoutingLevel()


# Slabs between the polygon's y values, each cut into the x intervals that
# lie inside it.
def rectangles(polygon):
    corners = [(p.getX(), p.getY()) for p in polygon.getPoints()]
    edges = [(a, b) for a, b in zip(corners, corners[1:] + corners[:1]) if a[0] == b[0] and a[1] != b[1]]
    levels = sorted({y for _, y in corners})
    found = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        found += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return found


def rect_lines(boxes):
    return [f"     RECT  {to_um(x0):.3f} {to_um(y0):.3f} {to_um(x1):.3f} {to_um(y1):.3f} ;" for x0, y0, x1, y1 in boxes]


# ------------------------------------------------------------------ stock abstract
stock = env("OUT") + ".stock"
tcl(f"write_abstract_lef -bloat_occupied_layers {stock}")
with open(stock) as handle:
    text = handle.read()

# ------------------------------------------------------------------ obstructions
# The stock abstract blocks the whole bounding box on every layer, the notch
# and TopMetal2 too, where the chip places the host block and runs its
# supply straps. Each layer up to the top signal layer is blocked over the L
# instead. TopMetal1 carries nothing but the supply pins, and an OVERLAP
# shape gives placers the L.
match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not match:
    fail(f"{stock}: no OBS section")
stock_layers = re.findall(r"^\s*LAYER (\S+) ;", match.group(1), re.M)
die = rectangles(block().getDieAreaPolygon())
kept = []
for name in stock_layers:
    layer = tech.findLayer(name)
    if layer is None:
        fail(f"{stock}: unknown layer {name}")
    if layer.getType() != "ROUTING" or layer.getRoutingLevel() <= top_level:
        kept.append(name)
lines = ["  OBS"]
for name in kept:
    lines += [f"    LAYER {name} ;"] + rect_lines(die)
lines += ["    LAYER OVERLAP ;"] + rect_lines(die) + ["  END", ""]
text = text[:match.start()] + "\n".join(lines) + text[match.end():]

with open(env("OUT"), "w") as handle:
    handle.write(text)
os.remove(stock)
print(f"abstract: {len(block().getBTerms())} ports, the L as {len(die)} rectangles on {' '.join(kept)}")
