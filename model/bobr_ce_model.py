# =============================================================================
# bobr_ce_model.py : bit-exact slot model of Bobr-CE
# =============================================================================

from collections import deque
from dataclasses import dataclass

MASK32      = (1 << 32) - 1
MASK40      = (1 << 40) - 1
MASK64      = (1 << 64) - 1
HALF40      = 1 << 39

DELAY_MAX   = 4090
L_MAX       = DELAY_MAX << 36
G_MAX       = (1 << 40) - 1
F_MIN       = -(1 << 63)
F_MAX       = (1 << 63) - 1
COUNT_MAX   = 0xFFFF
TAPS        = 8
RING_DEPTH  = 512
NOISE_SEED  = 0x0B0B0001
FARROW_NORM = 26531

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1)

# -----------------------------------------------------------------------------
# Register map and opcodes
# -----------------------------------------------------------------------------

REG_CTRL        = 0x00
REG_KSCALE      = 0x01
REG_START_LO    = 0x02
REG_START_HI    = 0x03
REG_TIME_LO     = 0x04
REG_TIME_HI     = 0x05
REG_NOISE_LEVEL = 0x06

OP_NOP      = 0
OP_WRITE    = 1
OP_READ     = 2
OP_KEYFRAME = 3

PACKET_WORDS = {OP_NOP: 1, OP_WRITE: 2, OP_READ: 1, OP_KEYFRAME: 7}

TRACE_HEADER = "# slot tap delay mu phase gain f_i f_q x y t_i t_q\n"

COUNTERS = ("CNT_GAP", "CNT_REALIGN", "CNT_LATE", "CNT_SAT_DELAY",
            "CNT_SAT_GAIN", "CNT_SAT_DOPPLER", "CNT_SAT_OUT")


def sx(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


# -----------------------------------------------------------------------------
# Datapath units
# -----------------------------------------------------------------------------

def farrow(q0, q1, q2, q3, mu):
    c3 = -q0 + 3 * q1 - 3 * q2 + q3
    c2 = 3 * q0 - 6 * q1 + 3 * q2
    c1 = -2 * q0 - 3 * q1 + 6 * q2 - q3
    c0 = 6 * q1
    h = c2 + ((c3 * mu) >> 16)
    h = c1 + ((h * mu) >> 16)
    h = c0 + ((h * mu) >> 16)
    f = (h * FARROW_NORM) >> 16
    assert -(1 << 17) <= f < (1 << 17), "interpolator output exceeds 18 bits"
    return f


def cordic(f_i, f_q, phase):
    quadrant = ((phase + 32768) >> 16) & 3
    z = ((phase + 32768) & 0xFFFF) - 32768
    x, y = ((f_i, f_q), (-f_q, f_i), (-f_i, -f_q), (f_q, -f_i))[quadrant]

    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19), \
            "rotator state exceeds 20 bits"
    return x, y


def gain(x, y, g):
    return (x * g) >> 16, (y * g) >> 16


def combiner(terms_i, terms_q, noise_i=0, noise_q=0):
    """Returns (out_i, out_q, saturated)."""
    out_i, sat_i = clamp((noise_i + sum(terms_i) + 2) >> 2, -32768, 32767)
    out_q, sat_q = clamp((noise_q + sum(terms_q) + 2) >> 2, -32768, 32767)
    return out_i, out_q, sat_i or sat_q


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def noise_pair(draws, level):
    """Noise terms from the eight 12-bit draws of one slot."""
    noise_i = ((sum(draws[0:4]) - 8190) * level) >> 14
    noise_q = ((sum(draws[4:8]) - 8190) * level) >> 14
    return noise_i, noise_q


# -----------------------------------------------------------------------------
# Keyframes and packets
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Keyframe:
    start:   int
    tap:     int
    anchor:  bool = False
    gain:    int = 0
    delay:   int = 0
    doppler: int = 0
    chirp:   int = 0
    slope:   int = 0

    def words(self):
        return [
            self.start & MASK32,
            ((self.start >> 32) & 0xFF) | ((self.tap & 7) << 8)
            | (int(self.anchor) << 11) | ((self.gain & 0xFFFF) << 16),
            self.delay & MASK32,
            self.doppler & MASK32,
            self.chirp & MASK32,
            self.slope & 0xFFFFFF,
        ]

    @classmethod
    def from_words(cls, words):
        return cls(start=words[0] | ((words[1] & 0xFF) << 32),
                   tap=(words[1] >> 8) & 7,
                   anchor=bool((words[1] >> 11) & 1),
                   gain=(words[1] >> 16) & 0xFFFF,
                   delay=words[2] & MASK32,
                   doppler=sx(words[3], 32),
                   chirp=sx(words[4], 32),
                   slope=sx(words[5], 24))


def header(opcode, tag=0, address=0):
    return ((opcode & 0xF) << 28) | ((tag & 0xFF) << 16) | (address & 0xFF)


def nop_packet(tag=0):
    """Command words as (tlast, data) pairs."""
    return [(1, header(OP_NOP, tag))]


def write_packet(address, data, tag=0):
    return [(0, header(OP_WRITE, tag, address)), (1, data & MASK32)]


def keyframe_packet(keyframe, tag=0):
    body = keyframe.words()
    return ([(0, header(OP_KEYFRAME, tag))]
            + [(0, word) for word in body[:-1]] + [(1, body[-1])])


def kscale_word(mantissa, exponent):
    return (mantissa & 0xFFFFFF) | ((exponent & 0x1F) << 24)


def kscale_for(ratio):
    """Mantissa and exponent for K = fs / fc, mantissa kept at full width."""
    exponent = 0
    while exponent < 31 and ratio * (1 << (24 + exponent + 1)) < (1 << 24):
        exponent += 1
    mantissa = min(round(ratio * (1 << (24 + exponent))), (1 << 24) - 1)
    return mantissa, exponent


# -----------------------------------------------------------------------------
# Keyframe schedule
# -----------------------------------------------------------------------------

class ScheduleError(Exception):
    pass


def check_schedule(keyframes, time0=0, start=0, enable=True, pop_slots=4):
    """Replays the ring with a slow pop and returns the slot of every keyframe.

    A keyframe passes only when it is pending by the slot in which it is
    due, so its slot never depends on the ring timing.  Keyframes due
    before the engine starts are applied, late, in the first active slot.
    """
    if len(keyframes) > RING_DEPTH:
        raise ScheduleError(f"{len(keyframes)} keyframes exceed the ring")
    if not enable:
        return [None] * len(keyframes)

    lead = (start - time0) & MASK40
    first_active = lead if lead < HALF40 else 0

    slots = []
    free = [0] * TAPS
    pop_done = 0
    previous = None
    for index, keyframe in enumerate(keyframes):
        offset = sx(keyframe.start - time0, 40)
        order = (offset, keyframe.tap)
        if previous is not None and order < previous:
            raise ScheduleError(f"keyframe {index} is out of start-time order")
        previous = order

        due = max(offset, first_active)
        ready = max(pop_done, free[keyframe.tap]) + pop_slots
        if ready > due:
            raise ScheduleError(
                f"keyframe {index} (tap {keyframe.tap}, slot {offset}) "
                f"reaches its pending register at slot {ready}")
        pop_done = ready
        free[keyframe.tap] = due
        slots.append(due)
    return slots


# -----------------------------------------------------------------------------
# Slot sequencer
# -----------------------------------------------------------------------------

SLOT_CYCLES  = 8
IGNORED_EDGES = 3


def cadence(strobe_edges, last_edge):
    """Slots opened by strobes sampled on the given core_clk edges.

    Edges count from the first rising edge after core_rst_n rises (edge 0).
    Returns the (edge, strobe) pair of every slot, with strobe False for a
    gap, and the gap and realign counts.  The first accepted strobe opens
    the first slot.  An off-cadence strobe is dropped, and the edge eight
    edges after it becomes the next expected edge.
    """
    strobes = {edge for edge in strobe_edges if edge >= IGNORED_EDGES}
    slots = []
    gaps = realigns = 0
    expected = None
    for edge in range(IGNORED_EDGES, last_edge + 1):
        strobe = edge in strobes
        if expected is None:
            if strobe:
                slots.append((edge, True))
                expected = edge + SLOT_CYCLES
        elif edge == expected:
            slots.append((edge, strobe))
            gaps += not strobe
            expected = edge + SLOT_CYCLES
        elif strobe:
            realigns += 1
            expected = edge + SLOT_CYCLES
    return slots, gaps, realigns


# -----------------------------------------------------------------------------
# Tap state and trajectory turn
# -----------------------------------------------------------------------------

@dataclass
class TapState:
    phase:   int = 0
    doppler: int = 0
    chirp:   int = 0
    delay:   int = 0
    gain:    int = 0
    slope:   int = 0


def traj_turn(tap, pending, time, mantissa, exponent):
    """One active turn.

    Returns (delay, mu, phase18, gain16, applied, late, saturations), where
    saturations holds the delay, gain and Doppler flags of this turn.
    """
    applied = late = False
    sat_delay = sat_gain = sat_doppler = False

    if pending is not None and ((time - pending.start) & MASK40) < HALF40:
        tap.doppler = sx(pending.doppler, 32) << 32
        tap.chirp = pending.chirp
        tap.gain = pending.gain << 24
        tap.slope = pending.slope
        if pending.anchor:
            tap.delay, sat_delay = clamp(pending.delay << 16, 0, L_MAX)
            tap.phase = 0
        applied = True
        late = time != pending.start

    delay = tap.delay >> 36
    mu = (tap.delay >> 20) & 0xFFFF
    phase = tap.phase >> 46
    g = tap.gain >> 24

    step = ((tap.doppler >> 24) * mantissa) >> (28 + exponent)
    tap.phase = (tap.phase + tap.doppler) & MASK64
    tap.doppler, sat = clamp(tap.doppler + tap.chirp, F_MIN, F_MAX)
    sat_doppler |= sat
    tap.delay, sat = clamp(tap.delay - step, 0, L_MAX)
    sat_delay |= sat
    tap.gain, sat = clamp(tap.gain + tap.slope, 0, G_MAX)
    sat_gain |= sat

    return delay, mu, phase, g, applied, late, (sat_delay, sat_gain,
                                                sat_doppler)


# -----------------------------------------------------------------------------
# Slot model
# -----------------------------------------------------------------------------

class BobrCe:
    """Core state after a core reset, driven one slot at a time."""

    def __init__(self, final=False, pop_slots=1, trace=None):
        self.final = final
        self.pop_slots = pop_slots
        self.trace = trace
        if trace is not None:
            trace.write(TRACE_HEADER)

        self.enable = False
        self.mantissa = 0
        self.exponent = 0
        self.start = 0
        self.time = 0
        self.time_lo = 0
        self.noise_level = 0
        self.noise_state = NOISE_SEED

        self.taps = [TapState() for _ in range(TAPS)]
        self.pending = [None] * TAPS
        self.ring = deque()
        self.free_slot = [0] * TAPS
        self.pop_done = 0

        self.history = []
        self.slot_index = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.applied = []

    # registers and packets

    def write(self, address, data):
        data &= MASK32
        if address == REG_CTRL:
            self.enable = bool(data & 1)
        elif address == REG_KSCALE:
            self.mantissa = data & 0xFFFFFF
            self.exponent = (data >> 24) & 0x1F
        elif address == REG_START_LO:
            self.start = (self.start & ~MASK32 & MASK40) | data
        elif address == REG_START_HI:
            self.start = (self.start & MASK32) | ((data & 0xFF) << 32)
        elif address == REG_TIME_LO:
            self.time_lo = data
        elif address == REG_TIME_HI:
            self.time = self.time_lo | ((data & 0xFF) << 32)
        elif address == REG_NOISE_LEVEL and self.final:
            self.noise_level = data & 0xFFFF

    def push_keyframe(self, keyframe):
        if len(self.ring) >= RING_DEPTH:
            raise OverflowError("keyframe ring full")
        self.ring.append(keyframe)

    def command(self, words):
        """Executes (tlast, data) command words; reads are ignored."""
        packet = []
        for tlast, data in words:
            packet.append(data)
            if not tlast:
                continue
            opcode = packet[0] >> 28
            if PACKET_WORDS.get(opcode) != len(packet):
                raise ValueError(f"malformed packet {packet[0]:08x}")
            if opcode == OP_WRITE:
                self.write(packet[0] & 0xFF, packet[1])
            elif opcode == OP_KEYFRAME:
                self.push_keyframe(Keyframe.from_words(packet[1:]))
            packet = []
        if packet:
            raise ValueError("command stream ends inside a packet")

    # ring head to pending registers

    def _load_pending(self, slot):
        while self.ring:
            tap = self.ring[0].tap
            if self.pending[tap] is not None:
                break
            ready = max(self.pop_done, self.free_slot[tap]) + self.pop_slots
            if ready > slot:
                break
            self.pending[tap] = self.ring.popleft()
            self.pop_done = ready

    def _count(self, name):
        self.counters[name] = min(COUNT_MAX, self.counters[name] + 1)

    def _sample(self, index):
        return self.history[index] if index >= 0 else (0, 0)

    # one slot

    def slot(self, sample=None):
        """Runs one slot on sample (I, Q), or on a gap if None."""
        n = self.slot_index
        time = self.time
        active = self.enable and ((time - self.start) & MASK40) < HALF40

        if sample is None:
            self._count("CNT_GAP")
            sample = (0, 0)
        self.history.append((sx(sample[0], 16), sx(sample[1], 16)))

        self._load_pending(n)

        terms_i, terms_q, draws = [], [], []
        for k in range(TAPS):
            if self.final:
                self.noise_state = xorshift32(self.noise_state)
                draws.append(self.noise_state >> 20)
            if not active:
                continue

            pending = self.pending[k]
            delay, mu, phase, g, applied, late, sats = traj_turn(
                self.taps[k], pending, time, self.mantissa, self.exponent)
            if applied:
                self.applied.append((n, k, pending))
                self.pending[k] = None
                self.free_slot[k] = n
                if late:
                    self._count("CNT_LATE")
            for name, flag in zip(("CNT_SAT_DELAY", "CNT_SAT_GAIN",
                                   "CNT_SAT_DOPPLER"), sats):
                if flag:
                    self._count(name)

            window = [self._sample(n - delay - j) for j in range(4)]
            f_i = farrow(*[s[0] for s in window], mu)
            f_q = farrow(*[s[1] for s in window], mu)
            x, y = cordic(f_i, f_q, phase)
            t_i, t_q = gain(x, y, g)
            terms_i.append(t_i)
            terms_q.append(t_q)

            if self.trace is not None:
                self.trace.write(f"{n} {k} {delay} {mu} {phase} {g} "
                                 f"{f_i} {f_q} {x} {y} {t_i} {t_q}\n")

        if active:
            noise_i, noise_q = noise_pair(draws, self.noise_level) \
                if self.final else (0, 0)
            out_i, out_q, saturated = combiner(terms_i, terms_q,
                                               noise_i, noise_q)
            if saturated:
                self._count("CNT_SAT_OUT")
        else:
            out_i = out_q = 0

        self.time = (time + 1) & MASK40
        self.slot_index = n + 1
        return out_i, out_q

    def run(self, samples):
        return [self.slot(sample) for sample in samples]
