# ============================================================================
# check_lef.py : LEF abstract against its routed database
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

tcl(f"read_db {env('IN')}")
tech = db().getTech()
top_level = tech.findLayer(env("TOP_SIGNAL_LAYER")).getRoutingLevel()
faults = []


def box_of(values):
    return tuple(to_dbu(float(v)) for v in values)


# ------------------------------------------------------------------ read
with open(env("LEF")) as handle:
    text = handle.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
if not macro:
    fail(f"{env('LEF')}: no MACRO")
body = macro.group(2)

size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
    use = re.search(r"^\s*USE (\S+) ;", pin, re.M)
    shapes = set()
    layer = None
    for line in pin.splitlines():
        if found := re.match(r"\s*LAYER (\S+) ;", line):
            layer = found.group(1)
        elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            shapes.add((layer, box_of(found.groups())))
    pins[name] = (use.group(1) if use else "SIGNAL", shapes)

obstructions = {}
section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
layer = None
for line in (section.group(1) if section else "").splitlines():
    if found := re.match(r"\s*LAYER (\S+)", line):
        layer = found.group(1)
        obstructions.setdefault(layer, [])
    elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
        obstructions[layer].append(box_of(found.groups()))

# ------------------------------------------------------------------ outline
die = block().getDieArea()
if not size or box_of(size.groups()) != (die.dx(), die.dy()):
    faults.append(f"SIZE {size.groups() if size else None} is not the die's {to_um(die.dx())} x {to_um(die.dy())} um")

corners = [(p.getX(), p.getY()) for p in block().getDieAreaPolygon().getPoints()]
twice = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(corners, corners[1:] + corners[:1]))
die_area = abs(twice) // 2


def inside(x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1 and min(y0, y1) <= y < max(y0, y1) and x < x0:
            crossings += 1
    return crossings % 2 == 1


# Every blocked layer and the OVERLAP layer must cover the die polygon
# exactly, with no rectangle reaching outside it (the notch).
def covers_die(boxes):
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    outside = [b for b in boxes if not all(inside(x, y) for x, y in
               ((b[0] + 1, b[1] + 1), (b[2] - 1, b[1] + 1), (b[0] + 1, b[3] - 1), (b[2] - 1, b[3] - 1)))]
    return area == die_area and not outside


for index in range(1, top_level + 1):
    name = next(layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() == index)
    if not covers_die(obstructions.get(name, [])):
        faults.append(f"obstruction on {name} is not the die's L")
for name in obstructions:
    layer = tech.findLayer(name)
    if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
        faults.append(f"obstruction on {name}, above {env('TOP_SIGNAL_LAYER')}")
if not covers_die(obstructions.get("OVERLAP", [])):
    faults.append("OVERLAP is not the die's L")

# ------------------------------------------------------------------ pins
for term in block().getBTerms():
    name = term.getName()
    shapes = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
              for pin in term.getBPins() for box in pin.getBoxes()}
    if name not in pins:
        faults.append(f"port {name} has no PIN")
        continue
    use, written = pins[name]
    if written != shapes:
        faults.append(f"PIN {name}: {len(written)} shapes unlike the database's {len(shapes)}")
    if term.getSigType() in ("POWER", "GROUND"):
        if use != term.getSigType():
            faults.append(f"PIN {name}: USE {use}, not {term.getSigType()}")
        if {layer for layer, _ in written} != {env("SUPPLY_LAYER")}:
            faults.append(f"PIN {name}: not on {env('SUPPLY_LAYER')} alone")
for name in sorted(set(pins) - {t.getName() for t in block().getBTerms()}):
    faults.append(f"PIN {name} is no port")
supplies = [t.getName() for t in block().getBTerms() if t.getSigType() in ("POWER", "GROUND")]
if not supplies:
    faults.append("the database has no supply port")

# ------------------------------------------------------------------ verdict
for fault in faults[:20]:
    print(f"FAIL: {fault}")
if faults:
    fail(f"{env('LEF')}: {len(faults)} faults")
print(f"PASS: {env('LEF')}: {len(pins)} pins ({', '.join(supplies)} on {env('SUPPLY_LAYER')}), "
      f"the L blocked up to {env('TOP_SIGNAL_LAYER')} and on OVERLAP")
