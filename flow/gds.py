# ============================================================================
# gds.py : final DEF and cell layouts streamed to GDS
# ============================================================================

import os
import re
import sys
import time
from collections import Counter

import pya

# The SRAM layout holds bit-kit cells that are empty on purpose, so these
# may stay empty after the merge (the platform's GDS_ALLOW_EMPTY pattern).
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                         r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
VIA_PREFIX = "VIA_"
NOT_VIAS = {"NEW", "RECT", "VIRTUAL", "+", ";"}

started = time.time()
problems = []


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
    return path


def argument(name):
    if name not in globals() or not str(globals()[name]).strip():
        fail(f"missing -rd {name}=...")
    return str(globals()[name])


in_def = need_file(argument("def"))
out_gds = argument("out")
top_name = argument("top")
tech_file = need_file(argument("tech"))
map_file = need_file(argument("map"))
lef_files = [need_file(path) for path in argument("lefs").split()]
gds_files = [need_file(path) for path in argument("gds").split()]
if os.path.exists(out_gds):
    os.remove(out_gds)

# ---------------------------------------------------------------- DEF usage
# Masters, vias and pins as the DEF places them, for the checks below
def def_usage(path):
    masters = set()
    vias = Counter()
    pins = set()
    section = None
    point_via = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([^\s()]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ", "PINS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                masters.add(text.split()[2])
            elif section == "PINS" and text.startswith("- "):
                pins.add(text.split()[1].replace("\\", ""))
            elif section in ("NETS", "SPECIALNETS") and text.startswith(
                    ("+ ROUTED", "+ FIXED", "+ COVER", "+ SHIELD", "NEW ")):
                for match in point_via.finditer(text):
                    name = match.group(1)
                    if name in NOT_VIAS:
                        continue
                    columns, rows = match.group(2), match.group(3)
                    vias[name] += int(columns) * int(rows) if columns else 1
    return masters, vias, pins


def_masters, def_vias, def_pins = def_usage(in_def)

# A master missing from the LEFs is read as a dummy macro of no size, and
# its flipped or rotated instances then land off their places, so every
# master must come from the LEFs given.
lef_macros = set()
for path in lef_files:
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "MACRO":
                lef_macros.add(words[1])
for name in sorted(def_masters - lef_macros):
    problems.append(f"master {name} is in no LEF given")

# ---------------------------------------------------------------- read DEF
# LEF paths in a .lyt count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. So every LEF is named
# here with its full path, and LEFs lying next to the DEF are not read.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.abspath(map_file)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
if layout.cell(top_name) is None:
    fail(f"{in_def} has no design {top_name}")
top_index = layout.cell(top_name).cell_index()

# ---------------------------------------------------------------- merge cells
# Cell views from the LEFs are cleared so that only the GDS layouts remain
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith(VIA_PREFIX):
        cell.clear()

for path in gds_files:
    print(f"merging {path}")
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# ---------------------------------------------------------------- checks
allowed = []
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if ALLOW_EMPTY.match(cell.name):
            allowed.append(cell.name)
        else:
            problems.append(f"cell {cell.name} has no layout")

gds_vias = Counter()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(VIA_PREFIX):
        gds_vias[name[len(VIA_PREFIX):].split("$")[0]] += inst.size()
for name in sorted(set(def_vias) | set(gds_vias)):
    if def_vias[name] != gds_vias[name]:
        problems.append(f"via {name}: {def_vias[name]} in the DEF, {gds_vias[name]} in the GDS")
if sum(gds_vias.values()) == 0:
    problems.append("the GDS has no vias")

# The kit's decks take pins on datatype 2 and their labels on datatype 25,
# which the platform's map gives.
labels = set()
pin_shapes = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    for shape in top.shapes(index).each():
        if info.datatype == 25 and shape.is_text():
            labels.add(shape.text_string)
        elif info.datatype == 2 and not shape.is_text():
            pin_shapes += 1
for name in sorted(def_pins - labels):
    problems.append(f"pin {name} has no label")
if pin_shapes == 0:
    problems.append("the GDS has no pin shapes")

for problem in problems[:50]:
    print(f"ERROR: {problem}")
if problems:
    fail(f"{out_gds} not written: {len(problems)} problem(s) above")

# ---------------------------------------------------------------- write
result.write(out_gds)
cells = sum(1 for _ in result.each_cell())
print(f"{out_gds}: top cell {top_name}, {cells} cells ({len(allowed)} empty SRAM bit-kit cells allowed), "
      f"{sum(gds_vias.values())} vias of {len(gds_vias)} kinds, {len(labels)} pin labels, "
      f"{time.time() - started:.1f} s")
