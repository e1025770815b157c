# ============================================================================
# scan.py : every flop to its scan twin, before the power grid
# ============================================================================
# Chains are stitched by location after global placement. Until then each
# scan flop's SCD takes its own Q, so it loads no other net, and SCE takes
# scan_en.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403

# The constraints hold references to flop pins, so this stage edits the
# netlist without them.
tcl(f"source {FLOW_DIR}/load.tcl")
tcl(f"read_db {env('IN')}")

enable_term = block().findBTerm("scan_en")
enable = enable_term.getNet()
if enable is None:
    enable = odb.dbNet_create(block(), "scan_en")
    enable_term.connect(enable)

swapped = 0
for inst in list(block().getInsts()):
    plain = inst.getMaster().getName()
    if plain not in SCAN_TWIN:
        continue
    name = inst.getName()
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst.destroy(inst)
    twin = odb.dbInst_create(block(), master(SCAN_TWIN[plain]), name)
    twin.setLocation(*location)
    twin.setPlacementStatus(status)
    for pin, net in nets.items():
        twin.findITerm(pin).connect(net)
    twin.findITerm("SCE").connect(enable)
    if "Q" in nets:
        twin.findITerm("SCD").connect(nets["Q"])
    else:
        fail(f"{name} has no Q net")
    swapped += 1

plain_left = [i.getName() for i in block().getInsts() if i.getMaster().getName() in SCAN_TWIN]
if plain_left:
    fail(f"plain flops left: {plain_left[:5]}")
flops = [i for i in block().getInsts() if i.getMaster().getName() in SCAN_FLOPS]
print(f"scan: {swapped} flops replaced, {len(flops)} scan flops in all")

tcl(f"write_db {env('OUT')}")
