# ============================================================================
# scan_stitch.py : scan chains stitched by placement
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

tcl(f"source {FLOW_DIR}/load.tcl")
tcl(f"load_stage {env('IN')}")
CHAINS = 8
CORE_CHAINS = 7


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# ------------------------------------------------------------------ domains
# Each flop's clock is traced back through buffers and clock gates to the
# clock mux at its domain root.
def domain(flop):
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if inst.getName().startswith("u_core_clk_mux"):
            return "core"
        if inst.getName().startswith("u_host_clk_mux"):
            return "host"
        if inst.getMaster().getName().startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    fail(f"{flop.getName()}: clock not traced to a domain root")


flops = [i for i in block().getInsts() if i.getMaster().getName() in SCAN_FLOPS]
domains = {"core": [], "host": []}
for flop in flops:
    domains[domain(flop)].append(flop)
print(f"scan: {len(domains['core'])} core_clk flops, {len(domains['host'])} host_clk flops")


# ------------------------------------------------------------------ chain ends
# A chain ends on a flop whose reset comes from logic, so that scan_out is
# known after a functional reset. No chain starts or ends on a synchronizer
# stage: a first stage there would put an unsynchronized path at a port,
# and a reset synchronizer's output would carry the port's load.
def synchronizer(flop):
    return re.search(r"(^|\.)(meta|sync)_q", flop.getName()) is not None


def has_reset(flop):
    net = flop.findITerm("RESET_B").getNet()
    if net is None:
        return False
    source = driver(net)
    if source is None:
        return net.getBTermCount() > 0
    return not source.getInst().getMaster().getName().startswith("sg13g2_tie")


def center(flop):
    box = flop.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ------------------------------------------------------------------ order
# Serpentine through horizontal bands, alternating direction. The band
# height with the shortest total wire is kept.
def length(order):
    points = [center(f) for f in order]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def serpentine(group, band):
    bands = {}
    for flop in group:
        bands.setdefault(center(flop)[1] // band, []).append(flop)
    order = []
    for index, key in enumerate(sorted(bands)):
        order += sorted(bands[key], key=lambda f: center(f)[0], reverse=index % 2 == 1)
    return order


row = next(iter(block().getRows())).getSite().getHeight()


def best_order(group):
    trials = [(length(order), rows, order) for rows in (2, 3, 4, 6, 8, 12, 16)
              for order in [serpentine(group, rows * row)]]
    wire, rows, order = min(trials, key=lambda trial: trial[0])
    print(f"scan: {len(group)} flops in bands of {rows} rows, {to_um(wire):.0f} um of links")
    return order


def split(order, count):
    size, extra = divmod(len(order), count)
    pieces, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        pieces.append(order[start:end])
        start = end
    return pieces


# A chain whose end flop is unsuitable swaps it for the nearest suitable flop
# of its domain, from any chain, so the lengths stay as split. A whole chain
# can lack a flop with a reset.
def end_ok(flop):
    return has_reset(flop) and not synchronizer(flop)


def start_ok(flop):
    return not synchronizer(flop)


def fix_ends(group):
    fixed = set()
    for chain in group:
        for position, suitable in ((-1, end_ok), (0, start_ok)):
            if not suitable(chain[position]):
                x, y = center(chain[position])
                where = {flop: (other, index) for other in group for index, flop in enumerate(other)}
                best = min((flop for flop in where if suitable(flop) and flop not in fixed),
                           key=lambda flop: abs(center(flop)[0] - x) + abs(center(flop)[1] - y))
                other, index = where[best]
                other[index], chain[position] = chain[position], best
            fixed.add(chain[position])
    return group


# The core flops are split into chains of equal length. The host chain holds
# every host_clk flop, and its length follows from that domain: coming within
# 10% of the core chains would mix domains and need lockup latches. It must
# not be the longest chain, so the core chains alone set the shift length.
core = fix_ends(split(best_order(domains["core"]), CORE_CHAINS))
host = fix_ends([best_order(domains["host"])])
chains = core + host
if len(chains) != CHAINS:
    fail(f"{len(chains)} chains for {CHAINS} scan ports")

# ------------------------------------------------------------------ scan_out ties
# The RTL ties scan_out low. Each port leaves the tie net, and a tie cell
# left with no load is removed.
ties = set()
for index in range(CHAINS):
    term = block().findBTerm(f"scan_out[{index}]")
    net = term.getNet()
    if net is not None:
        source = driver(net)
        if source is not None:
            ties.add(source.getInst().getName())
        term.disconnect()
for name in ties:
    inst = block().findInst(name)
    net = inst.findITerm("L_LO").getNet() if inst.findITerm("L_LO") else None
    if net is not None and net.getITermCount() == 1 and net.getBTermCount() == 0:
        odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)
        print(f"scan: tie cell {name} removed")

# ------------------------------------------------------------------ stitch
for index, chain in enumerate(chains):
    for flop in chain:
        flop.findITerm("SCD").disconnect()
    chain[0].findITerm("SCD").connect(block().findNet(f"scan_in[{index}]"))
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SCD").connect(previous.findITerm("Q").getNet())

# ------------------------------------------------------------------ scan_out gates
# Each last Q reaches its port through an AND with test_mode, which holds
# scan_out low in functional mode. The gate sits beside the flop and drives
# the port wire, so the functional net stays short. Above 150 fF of port and
# wire load (half the and2_1's limit) the and2_2 is used.
PORT_LOAD_FF = 20.0
WIRE_FF_PER_UM = 0.173
GATE_LIMIT_FF = 150.0

test_mode = block().findBTerm("test_mode").getNet()
gates = []
for index, chain in enumerate(chains):
    tail = chain[-1]
    port = block().findBTerm(f"scan_out[{index}]")
    pin = port.getBPins()[0].getBBox()
    x, y = center(tail)
    distance = abs((pin.xMin() + pin.xMax()) // 2 - x) + abs((pin.yMin() + pin.yMax()) // 2 - y)
    load = PORT_LOAD_FF + WIRE_FF_PER_UM * to_um(distance)
    cell = "sg13g2_and2_1" if load <= GATE_LIMIT_FF else "sg13g2_and2_2"

    gate = odb.dbInst_create(block(), master(cell), f"scan_out_gate_{index}")
    gate.setLocation(tail.getBBox().xMax(), tail.getLocation()[1])
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(tail.findITerm("Q").getNet())
    gate.findITerm("B").connect(test_mode)
    net = block().findNet(f"scan_out[{index}]") or odb.dbNet_create(block(), f"scan_out[{index}]")
    port.connect(net)
    gate.findITerm("X").connect(net)
    gates.append(gate)
    print(f"scan: scan_out[{index}] gated by {cell}, {load:.0f} fF estimated")

tcl("global_connect")
tcl("detailed_placement")
tcl("check_placement -verbose")

unpowered = [g.getName() for g in gates
             for iterm in g.getITerms() if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
if unpowered:
    fail(f"scan_out gates without supplies: {unpowered}")

# ------------------------------------------------------------------ report
lines = []
for index, chain in enumerate(chains):
    kind = "host_clk" if index >= CORE_CHAINS else "core_clk"
    lines.append(f"chain {index} {kind} {len(chain)} flops, {to_um(length(chain)):.0f} um, "
                 f"scan_in[{index}] -> {chain[0].getName()} ... {chain[-1].getName()} -> scan_out[{index}]")
    print("scan: " + lines[-1])
with open(env("REPORT") + ".chains.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
    for index, chain in enumerate(chains):
        out.write(f"\n# chain {index}\n")
        out.write("".join(flop.getName() + "\n" for flop in chain))
with open(env("REPORT") + ".lengths.txt", "w") as out:
    out.write("".join(f"{len(chain)}\n" for chain in chains))

lengths = [len(c) for c in chains]
core_spread = max(lengths[:CORE_CHAINS]) / min(lengths[:CORE_CHAINS]) - 1
print(f"scan: core chains within {core_spread:.1%} of each other, host chain {lengths[-1]} "
      f"against at most {max(lengths[:CORE_CHAINS])}")
if core_spread > 0.10 or lengths[-1] > max(lengths[:CORE_CHAINS]):
    fail("chains out of balance")

tcl(f"save_stage {env('OUT')}")
