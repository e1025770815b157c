# ============================================================================
# arrangement.py : macro slots of the floorplan, in core coordinates
# ============================================================================
# South layer: upright macros in facing pairs along the south core edge, the
# channels running north into the logic band, the sample-pin gap between the
# two history pairs. West layer: flat macros in facing pairs along the west
# core edge above a strip that takes the corner pair's channel east into the
# band. Two ring macros lie flat against the notch's edges with their pins
# facing the logic.

import math
from dataclasses import dataclass

LONG = 685.49
SHORT = 219.77
SITE_X = 0.48
ROW_Y = 3.78
BAND_MIN = 150.0
CHANNEL_MAX = 80.0
# Pairs stand back to back with this gap. The bit arrays' NWell runs up to
# the macro's back edge, and sign-off, which reads a macro as its edge
# shapes only, takes each side's NWell for a net of its own (NW.b1, 1.8 um).
BACK_GAP = 1.8

# south layer, west to east: facing pairs and the sample-pin gap
SOUTH_LAYER = ("ring", "hist_even", "gap", "hist_even", "ring")


@dataclass
class Slot:
    role: str       # "hist_even", "hist_odd" or "ring"
    x: float        # lower left, core coordinates
    y: float
    upright: bool   # long edge north-south
    pins: str       # side the pin edge faces: N, S, E or W
    reach: float    # distance of the pin edge's mouth from the band corner


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def pair_pitch(channel):
    return 2 * SHORT + channel


def required_side(channel, gap, notch_frac):
    pitch = pair_pitch(channel)
    south = 4 * pitch + gap + 2 * BACK_GAP + 4 * SITE_X
    west = LONG + channel + 2 * pitch + BACK_GAP + 2 * ROW_Y
    arms = (LONG + SHORT + BAND_MIN) / (1 - notch_frac)
    return max(south, west, arms)


def south_channel(side_x, channel, gap):
    """Width of the south channels: the core's spare width widens them up
    to CHANNEL_MAX, since their mouths carry the history and ring nets."""
    spare = side_x - 4 * pair_pitch(channel) - gap - 2 * BACK_GAP - 4 * SITE_X
    return min(CHANNEL_MAX, channel + max(0.0, spare) / 4)


def slots(side_x, side_y, notch_x, notch_y, channel, gap):
    """notch_x, notch_y: the notch's inner corner."""
    west_pitch = pair_pitch(channel)
    channel_s = south_channel(side_x, channel, gap)
    pitch = pair_pitch(channel_s)
    band = (LONG + notch_x) / 2, (LONG + notch_y) / 2
    found = []

    def south_pair(x, role):
        found.append(Slot(role, x, 0.0, True, "E",
                          abs(x + SHORT + channel_s / 2 - band[0]) + band[1] - LONG))
        found.append(Slot(role, x + SHORT + channel_s, 0.0, True, "W",
                          abs(x + SHORT + channel_s / 2 - band[0]) + band[1] - LONG))

    def west_pair(y, role):
        found.append(Slot(role, 0.0, y, False, "N",
                          abs(y + SHORT + channel / 2 - band[1]) + band[0] - LONG))
        found.append(Slot(role, 0.0, y + SHORT + channel, False, "S",
                          abs(y + SHORT + channel / 2 - band[1]) + band[0] - LONG))

    # south layer
    for x, role in south_layout(side_x, channel, gap)[0]:
        south_pair(x, role)

    # west layer, above the corner strip
    start = snap(LONG + channel, ROW_Y)
    west_pair(start, "hist_odd")
    west_pair(snap(start + west_pitch + BACK_GAP, ROW_Y), "hist_odd")

    # ring macros backed onto the notch, flush with the east and north edges.
    # The north one lies flat: upright beside the notch it narrowed the only
    # passage between the logic north of the west layer and the band to
    # 250 um, and global routing overflowed there.
    found.append(Slot("ring", side_x - LONG, notch_y - SHORT, False, "S", 0.0))
    found.append(Slot("ring", notch_x - LONG, side_y - SHORT, False, "S", 0.0))
    return found


def south_layout(side_x, channel, gap):
    """Pair origins and roles of the south layer, and the sample gap's x span."""
    pitch = pair_pitch(south_channel(side_x, channel, gap))
    pairs, span, x = [], None, 0.0
    for index, item in enumerate(SOUTH_LAYER):
        if item == "gap":
            span = (x, snap(x + gap, SITE_X))
            x = span[1]
        else:
            pairs.append((x, item))
            following = SOUTH_LAYER[index + 1] if index + 1 < len(SOUTH_LAYER) else "gap"
            x = snap(x + pitch + (BACK_GAP if following != "gap" else 0.0), SITE_X)
    return pairs, span


def sample_gap(side_x, channel, gap):
    """x span of the sample-pin gap in core coordinates."""
    return south_layout(side_x, channel, gap)[1]
