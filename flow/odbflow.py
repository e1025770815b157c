# ============================================================================
# odbflow.py : shared OpenDB helpers for the Python stages
# ============================================================================

import os
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# plain flop to scan flop of the same drive and outputs
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_FLOPS = set(SCAN_TWIN.values()) | {"sg13g2_sdfbbp_1"}


def tcl(command):
    return design.evalTclString(command)


def env(name):
    return os.environ[name]


def env_float(name):
    return float(os.environ[name])


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def start(db_path=None):
    tcl(f"source {FLOW_DIR}/load.tcl")
    if db_path:
        tcl(f"load_stage {db_path}")
    return block()


def save(db_path):
    tcl(f"save_stage {db_path}")


def block():
    return openroad.get_db_block()


def db():
    return openroad.get_db()


def dbu():
    return block().getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu()))


def to_um(value):
    return value / dbu()


def macros():
    return sorted((inst for inst in block().getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())


def master(name):
    found = db().findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def cell_area_um2(scan=True):
    """Standard-cell area, with every plain flop counted as its scan twin."""
    area = 0
    for inst in block().getInsts():
        cell = inst.getMaster()
        if cell.isBlock() or cell.getType() != "CORE":
            continue
        if scan and cell.getName() in SCAN_TWIN:
            cell = master(SCAN_TWIN[cell.getName()])
        area += cell.getWidth() * cell.getHeight()
    return area / dbu() ** 2


def set_param(name, value):
    prop = odb.dbDoubleProperty_find(block(), name)
    if prop is None:
        odb.dbDoubleProperty_create(block(), name, value)
    else:
        prop.setValue(value)


def param(name):
    prop = odb.dbDoubleProperty_find(block(), name)
    if prop is None:
        fail(f"the floorplan stage did not record {name}")
    return prop.getValue()


class Outline:
    """The core L in microns: the box from (x0, y0) to (x1, y1) less the
    notch from (notch_x, notch_y) to the box's northeast corner."""

    def __init__(self):
        core = block().getCoreArea()
        self.x0, self.y0 = to_um(core.xMin()), to_um(core.yMin())
        self.x1, self.y1 = to_um(core.xMax()), to_um(core.yMax())
        self.notch_x = param("notch_x")
        self.notch_y = param("notch_y")

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0) - \
            (self.x1 - self.notch_x) * (self.y1 - self.notch_y)
