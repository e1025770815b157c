# ============================================================================
# floorplan.py : L-shaped outline sized from the synthesized cell area
# ============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odbflow import *  # noqa: E402,F403
import arrangement  # noqa: E402

start()
tcl(f"read_verilog {env('IN')}")
tcl(f"link_design {env('TOP')}")

# ------------------------------------------------------------------ netlist
# ABC's buffers are removed, and placement-aware repair puts back what the
# wires need.
tcl("remove_buffers")


# Synthesis leaves one tie cell of each kind for the whole design. Flops
# without a reset and the macros' test and mask pins take thousands of
# constants, so each new tie cell serves up to TIE_FANOUT loads of one
# module, in name order, instead of one cell for each load. The constraints
# are read only by later stages, since the timer loses track of these edits.
def split_ties(master_name, pin_name):
    tie_master = master(master_name)
    loads = []
    for inst in [i for i in block().getInsts() if i.getMaster().getName() == master_name]:
        net = inst.findITerm(pin_name).getNet()
        if net is None:
            continue
        for load in [t for t in net.getITerms() if t.getInst() != inst]:
            load.disconnect()
            loads.append(load)
        if not list(net.getBTerms()):
            odb.dbNet.destroy(net)
            odb.dbInst.destroy(inst)
    loads.sort(key=lambda t: (t.getInst().getName().rsplit(".", 1)[0], t.getInst().getName()))
    fanout = int(env("TIE_FANOUT"))
    kind = master_name.split("_")[-1]
    for start in range(0, len(loads), fanout):
        name = f"tie_{kind}_{start // fanout}"
        tie = odb.dbInst_create(block(), tie_master, name)
        net = odb.dbNet_create(block(), f"{name}_net")
        tie.findITerm(pin_name).connect(net)
        for load in loads[start:start + fanout]:
            load.connect(net)
    print(f"ties: {len(loads)} pins on {master_name} share {-(-len(loads) // fanout)} cells")


split_ties("sg13g2_tielo", "L_LO")
split_ties("sg13g2_tiehi", "L_HI")

# ------------------------------------------------------------------ outline
cells = cell_area_um2(scan=True)
macro_list = macros()
macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macro_list) / dbu() ** 2
notch = env_float("NOTCH_FRAC")
util = env_float("FP_UTIL")

side_util = math.sqrt((cells / util + macro_area) / (1 - notch ** 2))
side_fit = arrangement.required_side(env_float("MACRO_CHANNEL"), env_float("SAMPLE_GAP"), notch)
if os.environ.get("FP_CORE_SIDE"):
    side = env_float("FP_CORE_SIDE")
else:
    side = max(side_util, side_fit)

side_x = arrangement.snap(side, arrangement.SITE_X)
side_y = arrangement.snap(side, arrangement.ROW_Y)
notch_w = arrangement.snap(side * notch, arrangement.SITE_X)
notch_h = arrangement.snap(side * notch, arrangement.ROW_Y)
margin = env_float("CORE_MARGIN")

print(f"outline: cell area {cells:.0f} um2 with scan flops, macros {macro_area:.0f} um2")
print(f"outline: core side {side_util:.1f} um at {util:.0%}, {side_fit:.1f} um for the macro arrangement")
if side_fit > side_util and not os.environ.get("FP_CORE_SIDE"):
    print(f"outline: the macro arrangement sets the side, utilization "
          f"{cells / ((side_x * side_y - notch_w * notch_h) - macro_area):.1%}")

# ------------------------------------------------------------------ die and core
# The die is a true L: OpenDB holds a polygon die and core, and the rows
# stop at the notch. The margin is kept on the site and row grid.
cx0 = arrangement.snap(margin, arrangement.SITE_X)
cy0 = arrangement.snap(margin, arrangement.ROW_Y)
cx1, cy1 = cx0 + side_x, cy0 + side_y
nx, ny = cx1 - notch_w, cy1 - notch_h
dx1, dy1 = cx1 + cx0, cy1 + cy0
die = [0, 0, dx1, 0, dx1, ny + cy0, nx + cx0, ny + cy0, nx + cx0, dy1, 0, dy1]
core = [cx0, cy0, cx1, cy0, cx1, ny, nx, ny, nx, cy1, cx0, cy1]
tcl("initialize_floorplan -site $::env(SITE) "
    f"-die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
    f"-core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
set_param("notch_x", nx)
set_param("notch_y", ny)
set_param("cell_area_scan", cells)

# The notch belongs to the host-interface block. In polygon mode the
# floorplan puts obstructions on every layer over it; a placement blockage
# is added for the placer, which spreads cells over the bounding box.
notch_box = [to_dbu(v) for v in (nx + cx0, ny + cy0, dx1, dy1)]
odb.dbBlockage_create(block(), *notch_box)
obstructed = {o.getBBox().getTechLayer().getName() for o in block().getObstructions()}
if not {"Metal1", "Metal5", "TopMetal2"} <= obstructed:
    fail("the notch is open to routing")

# ------------------------------------------------------------------ tracks
# Metal1 to Metal5 on the cells' grid (0.48 in x, 0.42 in y); the platform's
# own pitches miss it.
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(f"make_tracks {layer} -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

rows = block().getRows()
in_notch = [r for r in rows if to_um(r.getBBox().xMax()) > nx + 0.01 and to_um(r.getBBox().yMin()) >= ny - 0.01]
print(f"outline: {len(rows)} rows, {len(in_notch)} reaching into the notch")
if in_notch:
    fail("rows reach into the notch")

save(env("OUT"))
