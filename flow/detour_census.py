# ============================================================================
# detour_census.py : nets that the routing detoured
# ============================================================================
# Lists every routed signal net whose wire is over DETOUR_RATIO times its
# pins' half perimeter and longer than it by DETOUR_EXTRA um (the census of
# flow/detour.tcl). Clock nets are left out: they route on CLOCK_LAYERS
# alone, and a pattern route takes them straight over a macro, where Metal4
# is blocked and the macro grid's Metal5 straps cross their way. On the run
# of 3df65f2 a leaf net of the history unit's gated clock so routed held 14
# shorts with those straps through every pass of the stage and both rounds
# of its reroute. With BEFORE unset it writes the nets over the limits to
# LIST, one "extra length box name" line each, the longest detour first.
# With BEFORE set to such a list it reads the same nets again in IN, writes
# their new lengths to LIST and fails if the detoured wire over the limits
# grew, or if a net of the list has no wire.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

tcl(f"read_db {env('IN')}")
RATIO = env_float("DETOUR_RATIO")
EXTRA = env_float("DETOUR_EXTRA")


def census():
    found = {}
    for net in block().getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        points = []
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if ok:
                points.append((x, y))
        for bterm in net.getBTerms():
            ok, x, y = bterm.getFirstPinLocation()
            if ok:
                points.append((x, y))
        if len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        found[net.getName()] = (to_um(wire.getLength()), to_um(max(xs) - min(xs) + max(ys) - min(ys)))
    if not found:
        fail("no routed signal net")
    return found


def over(table):
    return {name: value for name, value in table.items()
            if value[0] > RATIO * value[1] and value[0] - value[1] > EXTRA}


def extra(table):
    return sum(length - box for length, box in table.values())


def write(path, rows):
    with open(path, "w") as out:
        for name, (length, box) in sorted(rows.items(), key=lambda kv: kv[1][1] - kv[1][0]):
            out.write(f"{length - box:.1f} {length:.1f} {box:.1f} {name}\n")


now = census()
detoured = over(now)
if "BEFORE" not in os.environ:
    write(env("LIST"), detoured)
    print(f"detour: {len(detoured)} nets over {RATIO:g} times their box and {EXTRA:g} um beyond it, "
          f"{extra(detoured):,.0f} um of extra wire")
    sys.exit(0)

before = {}
with open(env("BEFORE")) as listed:
    for number, line in enumerate(listed, 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{env('BEFORE')} line {number} is not 'extra length box name'")
        before[fields[3]] = (float(fields[1]), float(fields[2]))
missing = [name for name in before if name not in now]
if missing:
    fail(f"{len(missing)} nets of the list have no wire, first {missing[0]}")
again = {name: now[name] for name in before}
write(env("LIST"), again)
print(f"detour: the {len(before)} nets carry {extra(again):,.0f} um of extra wire "
      f"({extra(before):,.0f} before); {len(over(again))} of them are still over the limits")
print(f"detour: {len(detoured)} nets over the limits with {extra(detoured):,.0f} um of extra wire")
if extra(detoured) > extra(before):
    fail("the detoured wire over the limits grew")
