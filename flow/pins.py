# ============================================================================
# pins.py : port placement on the L outline
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403
import arrangement  # noqa: E402

start(env("IN"))
shape = Outline()
die = block().getDieArea()
margin = to_um(block().getCoreArea().xMin() - die.xMin())
tech = db().getTech()


def ports(*patterns):
    found = []
    for pattern in patterns:
        regex = re.compile(pattern)
        names = [t.getName() for t in block().getBTerms() if regex.fullmatch(t.getName())]
        names.sort(key=lambda n: (re.sub(r"\[\d+\]", "", n), int((re.findall(r"\[(\d+)\]", n) or ["0"])[0])))
        found += [n for n in names if n not in found]
    if not found:
        fail(f"no port matches {patterns}")
    return found


def track(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


# A pin is a rectangle on the die edge, on the track of its own layer, 1 um
# deep and one wire wide.
def put(name, layer_name, x, y, edge):
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() / 2 / dbu()
    depth = 1.0
    term = block().findBTerm(name)
    for old in list(term.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin_create(term)
    if edge == "S":
        box = (x - half, y, x + half, y + depth)
    elif edge == "N":
        box = (x - half, y - depth, x + half, y)
    elif edge == "W":
        box = (x, y - half, x + depth, y + half)
    else:
        box = (x - depth, y - half, x, y + half)
    odb.dbBox_create(pin, layer, *[to_dbu(v) for v in box])
    pin.setPlacementStatus("FIRM")


def spread(names, low, high, pitch):
    count = len(names)
    step = (high - low) / count
    if step < 2 * pitch:
        fail(f"{count} pins do not fit in {high - low:.1f} um")
    return [low + step * (i + 0.5) for i in range(count)]


# ------------------------------------------------------------------ south: samples
# Samples enter and leave in a gap of their own between the two south history
# pairs, right below the interpolator.
gap_low, gap_high = arrangement.sample_gap(shape.x1 - shape.x0, env_float("MACRO_CHANNEL"), env_float("SAMPLE_GAP"))
# The pins keep clear of the macros by PIN_INSET, the macro halo of the
# release runs that froze them, whatever the halo is now.
halo = env_float("PIN_INSET")
sample = ports(r"smp_in_i\[\d+\]", r"smp_in_q\[\d+\]", "smp_in_valid",
               r"smp_out_valid", r"smp_out_i\[\d+\]", r"smp_out_q\[\d+\]")
low, high = shape.x0 + gap_low + halo, shape.x0 + gap_high - halo
for name, x in zip(sample, spread(sample, low, high, 0.48)):
    put(name, env("PIN_LAYER_V"), track(x, 0.48), to_um(die.yMin()), "S")

# ------------------------------------------------------------------ notch: host streams
# The host streams face the host-interface block across the notch's inner
# vertical edge, on its lower part.
host = ports(r"cmd_tdata\[\d+\]", "cmd_tvalid", "cmd_tlast", "cmd_tready",
             "sts_tready", "sts_tvalid", "sts_tlast", r"sts_tdata\[\d+\]")
edge_x = shape.notch_x + margin
low = shape.notch_y + margin + 20.0
for name, y in zip(host, spread(host, low, low + env_float("HOST_PIN_SPAN"), 0.42)):
    put(name, env("PIN_LAYER_H"), edge_x, track(y, 0.42), "E")

# ------------------------------------------------------------------ west: clocks, resets, test
# Clock, reset and test pins sit where the logic north of the west macro
# layer meets the west edge.
west = ports("core_clk", "core_rst_n", "host_clk", "host_rst_n", "test_clk", "test_mode",
             "scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
macro_top = max(to_um(m.getBBox().yMax()) for m in macros() if to_um(m.getBBox().xMin()) < shape.x0 + 1.0)
middle = (macro_top + halo + shape.y1) / 2
span = env_float("WEST_PIN_SPAN")
for name, y in zip(west, spread(west, middle - span / 2, middle + span / 2, 0.42)):
    put(name, env("PIN_LAYER_H"), to_um(die.xMin()), track(y, 0.42), "W")

missing = [t.getName() for t in block().getBTerms()
           if t.getSigType() not in ("POWER", "GROUND") and not t.getBPins()]
if missing:
    fail(f"ports without a pin: {missing}")

save(env("OUT"))
