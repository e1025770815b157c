# ============================================================================
# cone.py : the trajectory unit's Doppler sum from the fast-carry netlist
# ============================================================================
# The main synthesis maps the 65-bit Doppler sum of the trajectory unit as a
# ripple chain (41 cells deep without wires). The fast-carry synthesis
# (flow/synth.tcl with FAST_CARRY=1) keeps its Kogge-Stone lookahead (19
# cells), but as a whole netlist it places differently and its placement
# overflowed at global route. This stage takes only the sum's cone from the
# fast-carry netlist into the placed and clock-tree database:
#   - the cone is the combinational fan-in of the D pins of the registers
#     named by CONE_TARGETS, up to registers, in both netlists;
#   - the old cone's cells that drive nothing outside it are removed;
#   - the new cone's cells (buffers taken as wires) are added, its inputs
#     joined to the same registers' outputs in this database, its outputs to
#     the target D pins, and its cells placed among their pins;
#   - electrical and setup repair on placement estimates, legalization of
#     the new cells only, and hold repair follow, as after the tree.
# Registers keep their names in both netlists; the stage fails if a source
# or target register of the new cone is missing here, if a cell's master is
# unknown, or if a cone pin is left unconnected.

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

targets_re = re.compile(env("CONE_TARGETS"))
start(env("IN"))


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------ new netlist
# Yosys writes one flat module: cell instances with named connections.
text = open(env("CONE_NETLIST")).read()
body = text[text.index(");", text.index("module ")) + 2:]
cells = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
    master_name, inst_name, pins = match.groups()
    conns = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
        conns[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
    cells[plain(inst_name.lstrip("\\"))] = (master_name, conns)
if not cells:
    fail(f"no cells read from {env('CONE_NETLIST')}")


def lib_master(name):
    found = db().findMaster(name)
    if found is None:
        fail(f"cone: no master {name}")
    return found


def is_output(master_name, pin):
    for mterm in lib_master(master_name).getMTerms():
        if mterm.getName() == pin:
            return mterm.getIoType() == "OUTPUT"
    fail(f"cone: {master_name} has no pin {pin}")


def is_register(master_name):
    return lib_master(master_name).isSequential()


driver = {}
for name, (master_name, conns) in cells.items():
    for pin, net in conns.items():
        if is_output(master_name, pin):
            driver[net] = (name, pin)

new_targets = sorted(n for n, (m, _) in cells.items() if targets_re.fullmatch(n) and is_register(m))
if not new_targets:
    fail("cone: no target register in the fast-carry netlist")


def is_buffer(master_name):
    return re.fullmatch(r"sg13g2_buf_\d+", master_name) is not None


# Sources: the net that each cone input reads, traced through buffers to
# its driver, which is a register output (kept as (register, pin)).
def source_of(net):
    while True:
        if net not in driver:
            fail(f"cone: net {net} has no driver in the fast-carry netlist")
        name, pin = driver[net]
        master_name, conns = cells[name]
        if is_buffer(master_name):
            net = conns["A"]
            continue
        return net, name, pin


cone = set()
stack = []
for name in new_targets:
    stack.append(cells[name][1]["D"])
seen_nets = set()
while stack:
    net = stack.pop()
    net, name, pin = source_of(net)
    if net in seen_nets:
        continue
    seen_nets.add(net)
    master_name, conns = cells[name]
    if is_register(master_name):
        continue
    cone.add(name)
    for in_pin, in_net in conns.items():
        if not is_output(master_name, in_pin):
            stack.append(in_net)
print(f"cone: {len(new_targets)} target registers, {len(cone)} cells in the fast-carry cone")

# ------------------------------------------------------------------ database
blk = block()
insts = {plain(inst.getName()): inst for inst in blk.getInsts()}


def db_register(name):
    inst = insts.get(name)
    if inst is None or not inst.getMaster().isSequential():
        fail(f"cone: register {name} is not in the database")
    return inst


tcl("set ::cone_before [cell_state]")
old_targets = sorted(n for n, inst in insts.items() if targets_re.fullmatch(n) and inst.getMaster().isSequential())
if old_targets != new_targets:
    fail(f"cone: target registers differ ({len(old_targets)} here, {len(new_targets)} in the fast-carry netlist)")


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Old cone: the fan-in of the target D pins up to registers, macros and ports
old = set()
stack = [db_register(n).findITerm("D").getNet() for n in old_targets]
seen = set()
while stack:
    net = stack.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    iterm = net_driver(net)
    if iterm is None:
        continue
    inst = iterm.getInst()
    if inst.getMaster().isSequential() or inst.getMaster().isBlock():
        continue
    old.add(inst)
    for other in inst.getITerms():
        if other.isInputSignal() and other.getNet() is not None:
            stack.append(other.getNet())

# Only cells whose every load lies in the old cone or on a target D pin go.
target_d = {(n, "D") for n in old_targets}
removable = set(old)
changed = True
while changed:
    changed = False
    for inst in list(removable):
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                if load.isOutputSignal():
                    continue
                key = (plain(load.getInst().getName()), load.getMTerm().getName())
                if load.getInst() not in removable and key not in target_d:
                    removable.discard(inst)
                    changed = True
                    break
            if inst not in removable:
                break
print(f"cone: {len(old)} cells in the old cone, {len(removable)} of them drive nothing else")

# Sources in this database: each register output that the new cone reads
source_net = {}
new_inputs = {}
for name in cone:
    master_name, conns = cells[name]
    for pin, net in conns.items():
        if is_output(master_name, pin):
            continue
        src, src_name, src_pin = source_of(net)
        if src_name not in cone:
            new_inputs[src] = (src_name, src_pin)
for name in new_targets:
    src, src_name, src_pin = source_of(cells[name][1]["D"])
    if src_name not in cone:
        new_inputs[src] = (src_name, src_pin)
for src, (reg, pin) in new_inputs.items():
    iterm = db_register(reg).findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"cone: {reg}/{pin} drives no net in the database")
    source_net[src] = iterm.getNet()
print(f"cone: {len(source_net)} register outputs feed the new cone")

# Remember where the old cone lay, then remove it and its internal nets.
old_xy = [inst.getLocation() for inst in removable]
for name in old_targets:
    db_register(name).findITerm("D").disconnect()
for inst in removable:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        iterm.disconnect()
        if net is not None and not net.isSpecial() and len(list(net.getITerms())) == 0 \
                and len(list(net.getBTerms())) == 0:
            odb.dbNet_destroy(net)
    odb.dbInst_destroy(inst)

# New cells and nets
new_net = {}


def db_net(src):
    if src in source_net:
        return source_net[src]
    if src not in new_net:
        new_net[src] = odb.dbNet_create(blk, f"cone_{len(new_net)}")
    return new_net[src]


made = {}
for name in sorted(cone):
    master_name, conns = cells[name]
    inst = odb.dbInst_create(blk, lib_master(master_name), "cone_" + re.sub(r"\W", "_", name))
    made[name] = inst
    for pin, net in conns.items():
        if is_output(master_name, pin):
            inst.findITerm(pin).connect(db_net(net))
        else:
            inst.findITerm(pin).connect(db_net(source_of(net)[0]))
for name in new_targets:
    db_register(name).findITerm("D").connect(db_net(source_of(cells[name][1]["D"])[0]))
for inst in made.values():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getNet() is None:
            fail(f"cone: {inst.getName()}/{iterm.getMTerm().getName()} is unconnected")

# Placement: each new cell starts at the mean place of the old cone's cells
# and moves, 60 times over, to the mean place of the cells on its nets, the
# registers and other cells held where they are.
cx = sum(p[0] for p in old_xy) // max(len(old_xy), 1)
cy = sum(p[1] for p in old_xy) // max(len(old_xy), 1)
made_ids = {inst.getId(): name for name, inst in made.items()}
xy = {name: (cx, cy) for name in made}
neighbours = defaultdict(list)
for name, inst in made.items():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            if other.getInst().getId() != inst.getId():
                neighbours[name].append(other.getInst())
fixed = {}
for _ in range(60):
    moved = {}
    for name in made:
        points = []
        for other in neighbours[name]:
            key = made_ids.get(other.getId())
            points.append(xy[key] if key is not None else other.getLocation())
        if points:
            moved[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    xy.update(moved)
core = blk.getCoreArea()
for name, inst in made.items():
    x = min(max(xy[name][0], core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(xy[name][1], core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
print(f"cone: {len(removable)} cells removed, {len(made)} cells and {len(new_net)} nets added")

# ------------------------------------------------------------------ repair
# As after the tree (flow/cts.tcl): only the new and resized cells move at
# legalization, the clock cells are held in setup repair, and scan_en is
# free while nets and hold are repaired.
tcl("""
set_routing
set_dont_use_cells
global_connect
legalize_changed $::cone_before $::env(CONE_MAX_MOVE)
estimate_parasitics -placement
report_clock_slack $::env(REPORT).slack_before.txt
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
legalize_changed $::cone_before $::env(CONE_MAX_MOVE)
estimate_parasitics -placement
hold_clock_cells 1
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap,clone,split" -skip_last_gasp
hold_clock_cells 0
legalize_changed $::cone_before $::env(CONE_MAX_MOVE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
legalize_changed $::cone_before $::env(CONE_MAX_MOVE)
fix_row_orientation
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tree $::env(REPORT).tree.txt
report_clock_slack $::env(REPORT).slack.txt
""")
save(env("OUT"))
