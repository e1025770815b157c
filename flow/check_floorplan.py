# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403
import arrangement  # noqa: E402

tcl(f"source {FLOW_DIR}/load.tcl")
tcl(f"read_db {env('IN')}")
shape = Outline()
die = block().getDieArea()
margin_x = to_um(block().getCoreArea().xMin() - die.xMin())
margin_y = to_um(block().getCoreArea().yMin() - die.yMin())
failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box):
    return (to_um(box.xMin()), to_um(box.yMin()), to_um(box.xMax()), to_um(box.yMax()))


rams = macros()
cells = [i for i in block().getInsts() if not i.getMaster().isBlock()]
physical = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

# ------------------------------------------------------------------ utilization
free = shape.area() - sum(to_um(m.getBBox().getDX()) * to_um(m.getBBox().getDY()) for m in rams)
base = param("cell_area_scan") / free
placed = sum(to_um(i.getBBox().getDX()) * to_um(i.getBBox().getDY())
             for i in cells if not i.getMaster().getName().startswith(physical)) / free
target = env_float("FP_UTIL")
print(f"info  core {shape.x1 - shape.x0:.2f} x {shape.y1 - shape.y0:.2f} um, notch from "
      f"({shape.notch_x:.2f}, {shape.notch_y:.2f}), free area {free:.0f} um2")
print(f"info  utilization {base:.1%} at the floorplan, {placed:.1%} as placed")
check(abs(base - target) <= 0.02, f"floorplan utilization {base:.1%} within 2 points of {target:.0%}")
check(placed <= 0.70, f"placed utilization {placed:.1%} at most 70%")

# ------------------------------------------------------------------ macros
check(len(rams) == 14 and all(m.getMaster().getName() == env("SRAM_MASTER") for m in rams),
      f"14 macros of {env('SRAM_MASTER')} ({len(rams)} found)")
channel = env_float("MACRO_CHANNEL")
slots = arrangement.slots(shape.x1 - shape.x0, shape.y1 - shape.y0,
                          shape.notch_x - shape.x0, shape.notch_y - shape.y0,
                          channel, env_float("SAMPLE_GAP"))


def pin_edge(inst):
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


def front(box, side, depth):
    x0, y0, x1, y1 = box
    return {"N": (x0, y1, x1, y1 + depth), "S": (x0, y0 - depth, x1, y0),
            "E": (x1, y0, x1 + depth, y1), "W": (x0 - depth, y0, x0, y1)}[side]


opposite = {"N": "S", "S": "N", "E": "W", "W": "E"}
boxes = {m.getName(): box_um(m.getBBox()) for m in rams}
for ram in rams:
    box = boxes[ram.getName()]
    side = pin_edge(ram)
    slot = [s for s in slots if abs(shape.x0 + s.x - box[0]) < 0.01 and abs(shape.y0 + s.y - box[1]) < 0.01]
    check(bool(slot) and slot[0].pins == side,
          f"{ram.getName()} in its planned place with its pins facing {side}")
    role = "hist" if ram.getName().startswith("u_hist") else "ring"
    check(bool(slot) and slot[0].role.startswith(role), f"{ram.getName()} in a {role} place")
    # the pin edge faces logic: a facing partner across a 60 to 80 um channel,
    # or no macro and no die edge within the channel width
    ahead = front(box, side, 80.0)
    others = [(n, b) for n, b in boxes.items() if n != ram.getName() and overlaps(ahead, b)]
    if others:
        name, other = others[0]
        gap = {"N": other[1] - box[3], "S": box[1] - other[3], "E": other[0] - box[2], "W": box[0] - other[2]}[side]
        partner = [m for m in rams if m.getName() == name][0]
        check(59.99 <= gap <= 80.01 and pin_edge(partner) == opposite[side],
              f"{ram.getName()} faces {name} across a {gap:.1f} um channel")
    else:
        inside = {"N": shape.y1 - box[3], "S": box[1] - shape.y0, "E": shape.x1 - box[2],
                  "W": box[0] - shape.x0}[side]
        check(inside >= 60.0, f"{ram.getName()} pins face the logic, {inside:.1f} um from the core edge")

# macros side by side keep the NWell spacing between their edges
for name, box in boxes.items():
    for other_name, other in boxes.items():
        if other_name <= name:
            continue
        dx = max(other[0] - box[2], box[0] - other[2])
        dy = max(other[1] - box[3], box[1] - other[3])
        if max(dx, dy) < 10.0:
            check(max(dx, dy) >= arrangement.BACK_GAP - 0.001,
                  f"{name} and {other_name} {max(dx, dy):.2f} um apart, at least {arrangement.BACK_GAP} um")

# ------------------------------------------------------------------ keep-outs
# Cells are held to the halo and the notch once they are legalized; global
# placement leaves them between rows.
rows = list(block().getRows())
row_y = {r.getOrigin()[1] for r in rows}
legal = all(inst.getLocation()[1] in row_y for inst in cells if inst.isPlaced())
halo = env_float("MACRO_HALO")
notch = (shape.notch_x, shape.notch_y, shape.x1 + margin_x, shape.y1 + margin_y)
unplaced = [i.getName() for i in cells if not i.isPlaced()]
check(not unplaced, f"every cell placed ({len(unplaced)} not)")
if legal:
    near, in_notch = [], []
    ram_boxes = list(boxes.values())
    for inst in cells:
        box = box_um(inst.getBBox())
        if overlaps(box, notch):
            in_notch.append(inst.getName())
        grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        if any(overlaps(grown, r) for r in ram_boxes):
            near.append(inst.getName())
    check(not near, f"no cell within the {halo:.0f} um macro halo ({len(near)} found {near[:3]})")
    check(not in_notch, f"no cell in the notch ({len(in_notch)} found)")
else:
    print("info  cells not legalized yet: halo and notch are judged after detailed placement")

# ------------------------------------------------------------------ pins
gap_low, gap_high = arrangement.sample_gap(shape.x1 - shape.x0, channel, env_float("SAMPLE_GAP"))
die_box = box_um(die)
rules = [
    (r"smp_(in|out)_.*", "south edge, in the sample gap",
     lambda x, y: abs(y - die_box[1]) < 1.5 and shape.x0 + gap_low <= x <= shape.x0 + gap_high),
    (r"(cmd|sts)_.*", "notch inner vertical edge, lower part",
     lambda x, y: abs(x - (shape.notch_x + margin_x)) < 1.5 and
     shape.notch_y + margin_y <= y <= shape.notch_y + margin_y + env_float("HOST_PIN_SPAN") + 40.0),
    (r"(core_clk|host_clk|test_clk|core_rst_n|host_rst_n|test_mode|scan_.*)", "west edge",
     lambda x, y: abs(x - die_box[0]) < 1.5),
]
for pattern, where, rule in rules:
    wrong = []
    terms = [t for t in block().getBTerms() if re.fullmatch(pattern, t.getName().replace("\\", ""))]
    for term in terms:
        pins = list(term.getBPins())
        if not pins:
            wrong.append(term.getName())
            continue
        for pin in pins:
            for shape_box in pin.getBoxes():
                x = to_um((shape_box.xMin() + shape_box.xMax()) // 2)
                y = to_um((shape_box.yMin() + shape_box.yMax()) // 2)
                layer = shape_box.getTechLayer().getName()
                if not rule(x, y) or layer not in ("Metal2", "Metal3"):
                    wrong.append(term.getName())
    check(terms and not wrong, f"{len(terms)} ports {pattern} on the {where} ({len(wrong)} misplaced {wrong[:3]})")

# ------------------------------------------------------------------ scan
plain = [i.getName() for i in cells
         if re.match(r"sg13g2_(df|dl|sdfbbp)", i.getMaster().getName())]
scan = [i for i in cells if i.getMaster().getName() in SCAN_FLOPS]
check(not plain, f"every flop is a scan flop ({len(scan)} scan flops, {len(plain)} others {plain[:3]})")
enable = block().findBTerm("scan_en").getNet()
loose = [i.getName() for i in scan if i.findITerm("SCE").getNet() is None]
check(not loose, f"every scan flop has its scan enable connected ({len(loose)} open)")

# ------------------------------------------------------------------ scan chains
# Chains are stitched after detailed placement: an unstitched database is
# only reported. Each chain must reach its scan_out through an AND with
# test_mode.
test_mode = block().findBTerm("test_mode").getNet()


def follow(index):
    net = block().findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    while net is not None:
        loads = [i for i in net.getITerms() if i.getMTerm().getName() == "SCD"]
        if len(loads) != 1 or loads[0].getInst() in chain:
            break
        chain.append(loads[0].getInst())
        net = chain[-1].findITerm("Q").getNet()
    reaches = False
    if chain and net is not None:
        for iterm in net.getITerms():
            gate = iterm.getInst()
            if not gate.getMaster().getName().startswith("sg13g2_and2") or not iterm.isInputSignal():
                continue
            others = [i.getNet() for i in gate.getITerms()
                      if i.isInputSignal() and i.getMTerm().getName() != iterm.getMTerm().getName()]
            after = gate.findITerm("X").getNet()
            if [n.getName() if n else None for n in others] == [test_mode.getName()] and after is not None and \
                    any(t.getName() == f"scan_out[{index}]" for t in after.getBTerms()):
                reaches = True
    return chain, reaches


def reset_from_logic(flop):
    net = flop.findITerm("RESET_B").getNet()
    if net is None:
        return False
    source = [i for i in net.getITerms() if i.isOutputSignal()]
    return not (source and source[0].getInst().getMaster().getName().startswith("sg13g2_tie"))


traced = [follow(index) for index in range(8)]
stitched = [chain for chain, _ in traced if chain]
if not stitched:
    print("info  0 of 8 scan inputs start a chain (chains are stitched after placement)")
else:
    lengths = [len(chain) for chain, _ in traced]
    print(f"info  chain lengths {lengths}")
    check(len(stitched) == 8 and all(reaches for _, reaches in traced),
          f"8 chains from scan_in to scan_out ({sum(r for _, r in traced)} reach their scan_out through a gate with test_mode)")
    check(sum(lengths) == len(scan), f"every scan flop on a chain ({sum(lengths)} of {len(scan)})")
    core = lengths[:7]
    check(min(core) > 0 and max(core) <= 1.10 * min(core),
          f"core chains within 10% of each other ({min(core)} to {max(core)})")
    check(lengths[7] <= max(core), f"host chain no longer than the core chains ({lengths[7]})")
    ends = [chain[-1] for chain, _ in traced if chain]
    check(all(reset_from_logic(end) for end in ends), "every chain ends on a flop with a reset")
    edges = [f.getName() for chain, _ in traced if chain for f in (chain[0], chain[-1]) if "meta_q" in f.getName()]
    check(not edges, f"no chain starts or ends on a synchronizer first stage ({len(edges)} found {edges[:3]})")

# ------------------------------------------------------------------ layers
top = env("SIGNAL_LAYERS").split("-")[-1]
check(top == env("TOP_SIGNAL_LAYER") == "Metal5", f"signal layers {env('SIGNAL_LAYERS')}, top Metal5")
limit = db().getTech().findLayer("Metal5").getRoutingLevel()
high = set()
for net in block().getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        if guide.getLayer().getRoutingLevel() > limit:
            high.add(net.getName())
for term in block().getBTerms():
    for pin in term.getBPins():
        for shape_box in pin.getBoxes():
            if term.getSigType() not in ("POWER", "GROUND") and shape_box.getTechLayer().getRoutingLevel() > limit:
                high.add(term.getName())
check(not high, f"no signal pin or route guide above Metal5 ({len(high)} found)")
supply_top = {box.getTechLayer().getName() for net in block().getNets() if net.getSigType() in ("POWER", "GROUND")
              for sw in net.getSWires() for box in sw.getWires() if box.getTechLayer() is not None}
check("TopMetal2" not in supply_top, f"supply grid ends on TopMetal1 (layers {sorted(supply_top)})")

print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} floorplan checks failed")
sys.exit(1 if failures else 0)
