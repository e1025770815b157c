# =============================================================================
# test_model.py : first-principles checks of the Bobr-CE model
# =============================================================================

import cmath
import io
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases                                              # noqa: E402
from bobr_ce_model import (                                   # noqa: E402
    BobrCe, CORDIC_ANGLES, Keyframe, NOISE_SEED, REG_CTRL, REG_KSCALE,
    REG_NOISE_LEVEL, REG_START_LO, ScheduleError, cadence, check_schedule,
    cordic, farrow, gain, keyframe_packet, noise_pair, sx, write_packet,
    xorshift32)

CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
FARROW_GAIN = 4.0 / CORDIC_GAIN


def engine(keyframes, mantissa=0, exponent=0, start=0, final=False,
           trace=None, pop_slots=1):
    model = BobrCe(final=final, pop_slots=pop_slots, trace=trace)
    model.write(REG_KSCALE, mantissa | (exponent << 24))
    model.write(REG_START_LO, start)
    for keyframe in keyframes:
        model.push_keyframe(keyframe)
    model.write(REG_CTRL, 1)
    return model


def random_samples(rng, count, sigma=6000.0):
    def draw():
        return max(-32768, min(32767, round(rng.gauss(0.0, sigma))))
    return [(draw(), draw()) for _ in range(count)]


def read_trace(text):
    rows = []
    for line in text.splitlines():
        if not line.startswith("#"):
            rows.append([int(v) for v in line.split()])
    return rows


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def test_angle_table():
    for i, angle in enumerate(CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18)


def test_farrow_at_zero_fraction():
    rng = random.Random(1)
    for _ in range(2000):
        q = [rng.randint(-32768, 32767) for _ in range(4)]
        f = farrow(*q, 0)
        assert abs(f - FARROW_GAIN * q[1]) <= 2.0


def test_farrow_reproduces_cubic():
    rng = random.Random(2)
    for _ in range(500):
        a, b, c, d = (rng.uniform(-1, 1) for _ in range(4))

        def cubic(t):
            return 600 * (a * t ** 3 + b * t ** 2 + c * t) + 8000 * d

        q = [round(cubic(j)) for j in range(4)]
        mu = rng.randrange(1 << 16)
        exact = FARROW_GAIN * cubic(1 + mu / 65536)
        assert abs(farrow(*q, mu) - exact) <= 3.0


def test_farrow_at_unit_fraction_limit():
    q = (-11111, 22222, -32768, 32767)
    assert abs(farrow(*q, 0xFFFF) - FARROW_GAIN * q[2]) <= 6.0


def test_cordic_rotation():
    rng = random.Random(3)
    for _ in range(3000):
        f_i, f_q = rng.randint(-90000, 90000), rng.randint(-90000, 90000)
        phase = rng.randrange(1 << 18)
        x, y = cordic(f_i, f_q, phase)
        turn = cmath.exp(2j * math.pi * phase / 2 ** 18)
        exact = complex(f_i, f_q) * CORDIC_GAIN * turn
        result = complex(x, y)
        assert abs(abs(result) - abs(exact)) <= 10.0

        # the rounded angle table leaves up to 4.4 phase LSB of error
        error = abs(cmath.phase(result / exact)) / (2 * math.pi) * 2 ** 18
        assert error <= 5.0 + 2 ** 18 / (2 * math.pi) * 10.0 / abs(exact)


def test_cordic_quadrants():
    for quarter, expected in enumerate(((1, 0), (0, 1), (-1, 0), (0, -1))):
        x, y = cordic(100000, 0, quarter << 16)
        assert abs(x - expected[0] * 100000 * CORDIC_GAIN) < 8
        assert abs(y - expected[1] * 100000 * CORDIC_GAIN) < 8


def test_gain_floor():
    assert gain(-1, 1, 0xFFFF) == (-1, 0)
    assert gain(65536, -65536, 0x8000) == (32768, -32768)


# -----------------------------------------------------------------------------
# Trajectory and slots
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("delay", [0, 1, 37, 4090])
def test_pure_delay(delay):
    rng = random.Random(delay)
    samples = random_samples(rng, delay + 300)
    model = engine([Keyframe(4, 0, True, 0xFFFF, delay << 20)])
    outputs = model.run(samples)
    for n in range(8, len(samples)):
        source = n - 1 - delay
        expected = samples[source] if source >= 0 else (0, 0)
        assert abs(outputs[n][0] - expected[0]) <= 2
        assert abs(outputs[n][1] - expected[1]) <= 2


def test_fractional_delay_of_a_tone():
    turns = 0.01
    delay = 12.375
    samples = [(round(20000 * math.cos(2 * math.pi * turns * n)),
                round(20000 * math.sin(2 * math.pi * turns * n)))
               for n in range(400)]
    model = engine([Keyframe(4, 0, True, 0xFFFF, round(delay * 2 ** 20))])
    outputs = model.run(samples)
    for n in range(100, 400):
        angle = 2 * math.pi * turns * (n - 1 - delay)
        assert abs(outputs[n][0] - 20000 * math.cos(angle)) <= 4
        assert abs(outputs[n][1] - 20000 * math.sin(angle)) <= 4


def test_doppler_shift():
    model = engine([Keyframe(4, 0, True, 0xFFFF, 0, 1 << 26)])
    outputs = model.run([(16000, 0)] * 400)
    for n in range(10, 399):
        now = complex(*outputs[n + 1])
        before = complex(*outputs[n])
        step = cmath.phase(now / before) / (2 * math.pi)
        assert abs(step - 1 / 64) < 1e-4
        assert abs(abs(now) - 16000) < 3


def test_phase_and_delay_follow_doppler():
    trace = io.StringIO()
    mantissa, exponent = 0xC00000, 0
    doppler = -(1 << 24)
    model = engine([Keyframe(0, 0, True, 0x8000, 10 << 20, doppler)],
                   mantissa, exponent, trace=trace, pop_slots=0)
    model.run([(0, 0)] * 1001)
    rows = [row for row in read_trace(trace.getvalue()) if row[1] == 0]
    slot, _, delay, mu, phase, *_ = rows[1000]
    turns = doppler / 2 ** 32 * slot
    assert phase == (round(turns * 2 ** 18)) % (1 << 18)
    expected = 10 - turns * 0.75
    assert abs(delay + mu / 65536 - expected) < 1e-4


def test_chirp_advances_after_doppler():
    trace = io.StringIO()
    chirp = 0x7FFFFFFF
    model = engine([Keyframe(0, 0, True, 0x8000, 0, 0, chirp)],
                   trace=trace, pop_slots=0)
    model.run([(0, 0)] * 3000)
    phases = [row[4] for row in read_trace(trace.getvalue()) if row[1] == 0]
    # phase(n) = chirp * n * (n - 1) / 2 in 64-bit units
    expected = [((chirp * n * (n - 1) // 2) >> 46) for n in range(3000)]
    assert phases == expected
    assert phases[-1] > 100


def test_r3_saturations_counted():
    case = gen_cases.case_kinematics()
    trace = io.StringIO()
    gen_cases.simulate(case, trace)
    rows = read_trace(trace.getvalue())
    by_tap = {tap: [row for row in rows if row[1] == tap] for tap in range(8)}
    last = case.slots - 1

    for row in rows:
        assert 0 <= row[2] <= 4090
        assert row[2] < 4090 or row[3] == 0

    assert [r[2:4] for r in by_tap[0] if 60 <= r[0] < 3000] == \
        [[0, 0]] * (3000 - 60)
    assert [r[2:4] for r in by_tap[1] if r[0] == 500] == [[0, 0]]
    assert [r[2:4] for r in by_tap[2] if r[0] == last] == [[4090, 0]]
    assert all(r[2:4] == [4090, 0] for r in by_tap[3] if r[0] >= 40)
    assert [r[5] for r in by_tap[4] if r[0] == 3900] == [0]
    assert [r[5] for r in by_tap[5] if r[0] == last] == [0xFFFF]

    counters = case.counters
    assert counters["CNT_SAT_DELAY"] > 10000
    assert counters["CNT_SAT_GAIN"] > 4000
    assert counters["CNT_SAT_DOPPLER"] > 7000
    assert counters["CNT_SAT_OUT"] > 0
    assert counters["CNT_LATE"] == 1


def test_saturation_counted_once_per_turn():
    model = engine([Keyframe(0, 0, True, 0, 0xFFFF_FFFF, -(1 << 30))],
                   0xFFFFFF, 0, pop_slots=0)
    model.slot((0, 0))
    assert model.counters["CNT_SAT_DELAY"] == 1
    model.slot((0, 0))
    assert model.counters["CNT_SAT_DELAY"] == 2


def test_cadence_steady_source_and_gaps():
    edges = [10 + 8 * n for n in range(20) if n not in (5, 6)]
    slots, gaps, realigns = cadence(edges, 10 + 8 * 19)
    assert [edge for edge, _ in slots] == [10 + 8 * n for n in range(20)]
    assert [n for n, (_, strobe) in enumerate(slots) if not strobe] == [5, 6]
    assert (gaps, realigns) == (2, 0)


def test_cadence_ignores_the_first_edges():
    slots, _, _ = cadence([0, 2, 5, 13], 20)
    assert slots == [(5, True), (13, True)]


@pytest.mark.parametrize("step", range(1, 8))
def test_cadence_follows_a_phase_step(step):
    before = [10, 18, 26]
    after = [26 + step + 8 * n for n in range(200)]
    slots, gaps, realigns = cadence(before + after, after[-1])
    assert (gaps, realigns) == (0, 1)
    assert [edge for edge, _ in slots] == before + after[1:]
    assert all(strobe for _, strobe in slots)


def test_gap_counter_holds_at_full_scale():
    model = BobrCe()
    model.run([None] * 65_535)
    assert model.counters["CNT_GAP"] == 65_535
    model.run([None] * 10)
    assert model.counters["CNT_GAP"] == 65_535


def test_inactive_slots_output_zero_and_hold_state():
    model = engine([Keyframe(0, 0, True, 0xFFFF, 0)], start=50)
    outputs = model.run([(1000, -1000)] * 60)
    assert outputs[:50] == [(0, 0)] * 50
    assert abs(outputs[51][0] - 1000) <= 1 and abs(outputs[51][1] + 1000) <= 1
    assert model.applied[0][0] == 50
    assert model.counters["CNT_LATE"] == 1


# -----------------------------------------------------------------------------
# Noise
# -----------------------------------------------------------------------------

def test_xorshift_sequence():
    state = NOISE_SEED
    bits = [(NOISE_SEED >> i) & 1 for i in range(32)]
    for _ in range(64):
        state = xorshift32(state)
        for shift in (13, -17, 5):
            if shift > 0:
                moved = [0] * shift + bits[:32 - shift]
            else:
                moved = bits[-shift:] + [0] * -shift
            bits = [a ^ b for a, b in zip(bits, moved)]
        assert state == sum(bit << i for i, bit in enumerate(bits))


def test_noise_statistics():
    state = NOISE_SEED
    values = []
    for _ in range(20000):
        draws = []
        for _ in range(8):
            state = xorshift32(state)
            draws.append(state >> 20)
        values.extend(noise_pair(draws, 1 << 14))
    mean = sum(values) / len(values)
    sigma = math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))
    assert abs(mean) < 40
    assert abs(sigma - 2365) < 40


def test_noise_runs_while_inactive():
    model = engine([], start=10, final=True)
    model.write(REG_NOISE_LEVEL, 0x4000)
    outputs = model.run([(0, 0)] * 11)
    assert outputs[:10] == [(0, 0)] * 10

    state = NOISE_SEED
    for _ in range(80):
        state = xorshift32(state)
    draws = []
    for _ in range(8):
        state = xorshift32(state)
        draws.append(state >> 20)
    noise_i, noise_q = noise_pair(draws, 0x4000)
    assert outputs[10] == ((noise_i + 2) >> 2, (noise_q + 2) >> 2)


# -----------------------------------------------------------------------------
# Packets and keyframe schedule
# -----------------------------------------------------------------------------

def test_packet_layout():
    assert write_packet(0x05, 0x7F, tag=0x3C) == [(0, 0x103C0005), (1, 0x7F)]
    keyframe = Keyframe(0xAB_1234_5678, 5, True, 0x8001, 0x00A0_0000,
                        -3, -0x80000000, -1)
    words = keyframe_packet(keyframe, tag=2)
    assert [tlast for tlast, _ in words] == [0] * 6 + [1]
    assert [data for _, data in words] == [
        0x30020000, 0x12345678, 0x80010DAB, 0x00A00000,
        0xFFFFFFFD, 0x80000000, 0x00FFFFFF]
    assert Keyframe.from_words([d for _, d in words[1:]]) == keyframe


def test_schedule_check_rejects_late_keyframe():
    together = [Keyframe(20, tap, True) for tap in range(8)]
    with pytest.raises(ScheduleError):
        check_schedule(together)
    assert check_schedule([Keyframe(32, tap, True) for tap in range(8)]) \
        == [32] * 8

    blocked = [Keyframe(100, 0), Keyframe(102, 0), Keyframe(200, 1)]
    with pytest.raises(ScheduleError):
        check_schedule(blocked)

    with pytest.raises(ScheduleError):
        check_schedule([Keyframe(50, 1), Keyframe(40, 0)])


def test_outputs_do_not_depend_on_ring_timing():
    case = gen_cases.case_taps()
    results = []
    for pop_slots in (0, 1, 4):
        model = BobrCe(pop_slots=pop_slots)
        model.command(case.commands())
        results.append(model.run(case.samples))
    assert results[0] == results[1] == results[2]


def test_wrap_keyframes_on_time():
    case = gen_cases.case_wrap()
    gen_cases.simulate(case)
    due = check_schedule(case.keyframes, case.time0, case.start)
    assert all(slot == sx(k.start - case.time0, 40)
               for k, slot in zip(case.keyframes, due))
    assert 998 in due and 1000 in due


# -----------------------------------------------------------------------------
# Committed vectors
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_vectors_are_current(name, tmp_path):
    folder = gen_cases.ROOT / "tests" / "cases" / name
    if not folder.exists():
        pytest.skip("vectors not generated")
    case = gen_cases.CASES[name]()
    commands, outputs = gen_cases.simulate(case)
    gen_cases.write_case(case, commands, outputs, tmp_path)
    for file in ("cmd.hex", "in.hex", "out.hex", "info.hex"):
        assert (tmp_path / file).read_text() == (folder / file).read_text()


def test_r5_slow_chirp_and_fade_over_a_million_samples():
    from bobr_ce_model import TapState, traj_turn

    samples = 1_000_000
    doppler = gen_cases.doppler_field(gen_cases.hertz(153_600.0))
    chirp = gen_cases.chirp_field(1.5)
    slope = gen_cases.fade_slope(-0.5)
    mantissa, exponent = gen_cases.KSCALE_40GHZ
    keyframe = Keyframe(0, 0, True, 0xFFFF, 5 << 20, doppler, chirp, slope)

    tap = TapState()
    traj_turn(tap, keyframe, 0, mantissa, exponent)
    for time in range(1, samples):
        traj_turn(tap, None, time, mantissa, exponent)

    start = doppler << 32
    assert tap.doppler == start + samples * chirp
    assert tap.phase == (samples * start
                         + chirp * samples * (samples - 1) // 2) % (1 << 64)
    assert tap.gain == (0xFFFF << 24) + samples * slope

    seconds = samples / gen_cases.SAMPLE_RATE
    drift = (tap.doppler - start) / 2.0 ** 64 * gen_cases.SAMPLE_RATE
    assert abs(drift - 1.5 * seconds) < 1e-6
    fade = (tap.gain - (0xFFFF << 24)) / 2.0 ** 40
    assert abs(fade + 0.5 * seconds) < 1e-6


# -----------------------------------------------------------------------------
# Sensitivity of the vectors
# -----------------------------------------------------------------------------

def forced_slope(keyframe, bit, value):
    field = keyframe.slope & 0xFFFFFF
    field = field | (1 << bit) if value else field & ~(1 << bit)
    return replace(keyframe, slope=sx(field, 24))


@pytest.mark.parametrize("tap", (1, 6))
def test_taps_case_shows_every_slope_bit(tap):
    case = gen_cases.case_taps()
    keyframes = case.keyframes
    _, reference = gen_cases.simulate(case)
    for bit in range(24):
        for value in (0, 1):
            case.keyframes = [forced_slope(k, bit, value) if k.tap == tap
                              else k for k in keyframes]
            model = BobrCe()
            model.command(case.commands())
            assert model.run(case.samples) != reference, (bit, value)
