# ============================================================================
# macros.py : SRAM placement from the data flow
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403
import arrangement  # noqa: E402

start(env("IN"))
shape = Outline()

# ------------------------------------------------------------------ find
rams = [m for m in macros() if m.getMaster().getName() == env("SRAM_MASTER")]
others = [m.getName() for m in macros() if m not in rams]
if others:
    fail(f"unexpected macros {others}")


def index(inst):
    return [int(n) for n in re.findall(r"\[(\d+)\\?\]", inst.getName())]


hist = sorted((m for m in rams if m.getName().startswith("u_hist")), key=index)
ring = sorted((m for m in rams if m.getName().startswith("u_ring")), key=index)
if len(hist) != 8 or len(ring) != 6 or len(rams) != 14:
    fail(f"expected 8 history and 6 ring macros, found {len(hist)} and {len(ring)} of {len(rams)}")
even = [m for m in hist if index(m)[0] % 2 == 0]
odd = [m for m in hist if index(m)[0] % 2 == 1]

# ------------------------------------------------------------------ slots
channel = env_float("MACRO_CHANNEL")
slots = arrangement.slots(shape.x1 - shape.x0, shape.y1 - shape.y0,
                          shape.notch_x - shape.x0, shape.notch_y - shape.y0,
                          channel, env_float("SAMPLE_GAP"))


def by_reach(role):
    return sorted((s for s in slots if s.role == role), key=lambda s: s.reach)


# Bank k of each half goes to the k-th nearest slot of its arm, so even and
# odd banks of one window lie at matching distances from the interpolator.
assignment = list(zip(even, by_reach("hist_even"))) + list(zip(odd, by_reach("hist_odd"))) + \
    list(zip(ring, [s for s in slots if s.role == "ring"]))


# ------------------------------------------------------------------ orientation
# The pin edge is found from the macro's own pins, for each orientation tried.
def pin_side(inst):
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
    distance = {"W": cx - box.xMin(), "E": box.xMax() - cx, "S": cy - box.yMin(), "N": box.yMax() - cy}
    return min(distance, key=distance.get)


def place(inst, slot):
    for orient in ("R0", "MX", "MY", "R180", "R90", "R270", "MXR90", "MYR90"):
        inst.setOrient(orient)
        inst.setLocation(0, 0)
        box = inst.getBBox()
        upright = box.getDY() > box.getDX()
        if upright != slot.upright:
            continue
        inst.setLocation(to_dbu(shape.x0 + slot.x) - box.xMin(), to_dbu(shape.y0 + slot.y) - box.yMin())
        if pin_side(inst) == slot.pins:
            inst.setPlacementStatus("FIRM")
            return orient
    fail(f"no orientation of {inst.getName()} faces its pins {slot.pins}")


for inst, slot in assignment:
    orient = place(inst, slot)
    box = inst.getBBox()
    print(f"macro {inst.getName():40s} {slot.role:9s} {orient:5s} "
          f"({to_um(box.xMin()):8.2f} {to_um(box.yMin()):8.2f}) pins {slot.pins}")

# ------------------------------------------------------------------ legality
grid = db().getTech().getManufacturingGrid()
core = block().getCoreArea()
placed = [inst.getBBox() for inst, _ in assignment]
for inst, _ in assignment:
    box = inst.getBBox()
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and \
        core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    in_notch = box.xMax() > to_dbu(shape.notch_x) and box.yMax() > to_dbu(shape.notch_y)
    if not inside or in_notch:
        fail(f"{inst.getName()} lies outside the core")
for i, a in enumerate(placed):
    for b in placed[i + 1:]:
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail("macros overlap")

# ------------------------------------------------------------------ channels
# The placer would fill the channels between facing pin edges with logic
# whose nets then overflow the channel mouths. A soft blockage keeps global
# placement out of each channel; the read capture registers and repair
# buffers are still legalized into it.
channels = set()
for inst, slot in assignment:
    box = inst.getBBox()
    for other, other_slot in assignment:
        if other_slot.pins != {"N": "S", "S": "N", "E": "W", "W": "E"}[slot.pins]:
            continue
        facing = other.getBBox()
        if slot.pins == "E" and 0 < facing.xMin() - box.xMax() <= to_dbu(80.0):
            channels.add((box.xMax(), box.yMin(), facing.xMin(), box.yMax()))
        if slot.pins == "N" and 0 < facing.yMin() - box.yMax() <= to_dbu(80.0):
            channels.add((box.xMin(), box.yMax(), box.xMax(), facing.yMin()))
# The core's width left over east of the south layer is a dead end for
# logic, so it is kept for routing in the same way.
core = block().getCoreArea()
south = [i.getBBox() for i, slot in assignment if slot.upright and slot.y == 0.0]
east_end = max(box.xMax() for box in south)
if core.xMax() - east_end > to_dbu(1.0):
    channels.add((east_end, core.yMin(), core.xMax(), max(box.yMax() for box in south)))

# Above the east-most south macro, whose pins face west into the last
# channel, the band's lowest rows take that channel's read data east to the
# trajectory unit's pending registers. Global placement filled them to 88%
# (79% in the rows west of them) and global route overflowed there. A soft
# blockage MOUTH_STRIP um tall over those rows, from MOUTH_WEST um west of
# the channel to the core's east edge, keeps their tracks for the wires.
mouth_strip = env_float("MOUTH_STRIP")
if mouth_strip > 0.0:
    last = max(south, key=lambda box: box.xMax())
    mouth_x = max(box.xMax() for box in south if box.xMax() < last.xMin())
    channels.add((mouth_x - to_dbu(env_float("MOUTH_WEST")), last.yMax(), core.xMax(),
                  last.yMax() + to_dbu(mouth_strip)))

# Cells in the sample gap reached the channels on both sides straight across
# the macros, so the gap is closed to logic above the rows that hold the
# sample registers, which must stay within 100 um of their pins.
sample_rows = 120.0
gap_low, gap_high = arrangement.sample_gap(shape.x1 - shape.x0, channel, env_float("SAMPLE_GAP"))
top = max(box.yMax() for box in south)
channels.add((to_dbu(shape.x0 + gap_low), core.yMin() + to_dbu(sample_rows), to_dbu(shape.x0 + gap_high), top))

# The strip between the two layers takes the corner pair's channel east into
# the band. Cells placed in it drove the west history pins through their
# macros, where no layer runs north-south, so it is kept for routing. Open
# together with a halo of 4 um, it left 1,986 overflows for the base and
# 2,879 for the final revision on 245d0ca, round the south-west corner and
# still at the band's east end (410 on 21a3fab with it closed).
STRIP_OPEN = env("STRIP_OPEN") == "1"
west = [i.getBBox() for i, slot in assignment if not slot.upright and slot.x == 0.0]
if not STRIP_OPEN:
    channels.add((core.xMin(), top, max(box.xMax() for box in west), min(box.yMin() for box in west)))

for region in sorted(channels):
    blockage = odb.dbBlockage_create(block(), *region)
    blockage.setSoft()
print(f"channels: {len(channels)} soft placement blockages, south channels "
      f"{arrangement.south_channel(shape.x1 - shape.x0, channel, env_float('SAMPLE_GAP')):.1f} um")

# ------------------------------------------------------------------ rows and halo
# Rows are cut under each macro and a halo around it, so cells keep clear of
# the macro edges; abutted edges share the halo.
halo = env_float("MACRO_HALO")
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

save(env("OUT"))
