import argparse
import contextlib
import functools
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import gen_cases as base  # noqa: E402
from gen_cases import (CARRIER_GAIN, CARRIER_INC, CONTROL, DROPPED_COUNT, GRID_STEP,  # noqa: E402
                       LOOP_RESET, ONE, PERIOD_NOM, PHASE_OFFSET, PULSE_GAIN, RATE_INC,
                       RATE_NCO_GAIN, RECORD_LENGTH, RUN, RUN_LENGTH, SCALE, SLIP_COUNT, STATUS,
                       TURN, Scenario, calibrated, increment)
from model.case import simulate, write_case  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "final")
REVISION = "final"

# REGISTER MAP OF THE FINAL REVISION
NORM_CONTROL = 0x44
NORM_WINDOW = 0x48
NORM_TARGET = 0x4C
NORM_GAIN = 0x50
UNUSED = 0x54
ID_FINAL = 0x43504102

REGISTER_MAP = dict(base.REGISTER_MAP)
REGISTER_MAP.update({NORM_CONTROL: lambda v: v & 1, NORM_WINDOW: lambda v: v & 0x03FF03FF,
                     NORM_TARGET: lambda v: v & 0xFFFF})

ENABLE = 1
NORM_SAT = 1 << 12
NORM_REFUSED = 1 << 13
UNITY = 1024
GAIN_MAX = 4095
SUM_LIMIT = 32767

# PROPERTY FLAG OF check.hex
CHECK_PAGE_PEAK = 1 << 5

# PEAK TOLERANCES
NORMALIZED_TOLERANCE = 1e-3   # a normalized page against target x N
RAW_LOW, RAW_HIGH = 0.95, 1.02  # an unscaled page against its bursts' |I| + |Q|

# Carrier at zero turns gives an LO of cos = 2047 and sin = 6, so a real burst of amplitude A
# reaches the resampler with |I| + |Q| = 2053 A / 1024.
MIXER_GAIN = 2053 / 1024


def traced(sc, names):
    result = simulate(sc.case(), revision=REVISION, trace=names)
    result["columns"] = {name: [row[i + 1] for row in result["trace"]]
                         for i, name in enumerate(names)}
    return result


def page_peaks(result):
    return [max(abs(base.signed32(data & 0xFFFFFFFF)) + abs(base.signed32(data >> 32))
                for data, _, _ in base.page_beats(result, page))
            for page in range(len(result["pages"]))]


# BURST TRAINS
def burst_train(period, centre, width, amplitudes):
    """Real Gaussian bursts, one per period at centre + k period, of amplitude amplitudes(k).

    The amplitude changes halfway between bursts, where the signal is exactly zero.
    """
    def baseband(t):
        k = np.floor((t - centre) / period + 0.5)
        offset = t - centre - k * period
        return amplitudes(k) * np.exp(-0.5 * (offset / width) ** 2) + 0j
    return baseband


def burst_cycle(sc, after):
    """Core cycle of the first burst centre at or after cycle `after`."""
    k = np.ceil((after - sc.centre) / sc.period)
    return sc.centre + k * sc.period


# HOST SEQUENCE
def norm_setup(sc, shift, length, runs, window, target, enable=True, at=0):
    """Run sequence with an open grid and no tones, the normalizer's settings before the reset."""
    sc.carrier_inc = 0
    sc.rate_inc = increment(1 / length)
    sc.write(RATE_INC, sc.rate_inc, at=at)
    sc.write(SCALE, 0)
    sc.write(PHASE_OFFSET, shift["offset"])
    sc.write(RECORD_LENGTH, length)
    sc.write(GRID_STEP, round(TURN / length))
    sc.write(PERIOD_NOM, ONE)
    sc.write(RUN_LENGTH, runs - 1)
    sc.write(NORM_WINDOW, window_word(*window))
    sc.write(NORM_TARGET, target)
    sc.write(NORM_CONTROL, ENABLE if enable else 0)
    sc.write(CONTROL, LOOP_RESET)
    sc.write(CONTROL, RUN)


def window_word(start, length):
    return start | length << 16


def burst_scenario(name, cycles, length, centre, width, amplitudes, seed):
    sc = Scenario(name, cycles, seed=seed)
    sc.period = length
    sc.centre = centre
    sc.samples(burst_train(length, centre, width, amplitudes), 0.0)
    sc.peaks = []
    return sc


# PAGE EXPECTATIONS
def normalized_range(target, runs):
    expected = target * runs
    return (int(np.floor(expected * (1 - NORMALIZED_TOLERANCE))),
            int(np.ceil(expected * (1 + NORMALIZED_TOLERANCE))))


def raw_range(amplitude, runs, gain=UNITY, mixer=MIXER_GAIN):
    peak = mixer * amplitude * gain / UNITY * runs
    return int(np.floor(peak * RAW_LOW)), int(np.ceil(peak * RAW_HIGH))


def saturated_range(runs):
    return 2 * SUM_LIMIT * runs, 2 * (SUM_LIMIT + 1) * runs


def bench_pages(sc, result):
    """Beats of each page as the bench counts them. A core reset drops a page not yet finished."""
    pages, current, previous = [], [], -1
    for data, last, cycle in result["beats"]:
        if current and not all(sc.rst_n[previous + 1:cycle + 1]):
            current = []
        current.append((data, cycle))
        previous = cycle
        if last:
            pages.append(current)
            current = []
    return pages


def beat_magnitude(data):
    return abs(base.signed32(data & 0xFFFFFFFF)) + abs(base.signed32(data >> 32))


def expect_pages(sc, result, classes, peaks=None):
    """Turn each page's class into a peak range and require the model to agree with it.

    The ranges come from the target, N and the burst amplitude alone. A page on which the model
    falls outside its own class stops the build, because the plan and the model then disagree.
    """
    if peaks is None:
        peaks = page_peaks(result)
    sc.peaks = []
    for page, (low, high) in sorted(classes.items()):
        if page >= len(peaks):
            raise RuntimeError(f"{sc.name}: page {page} is not drained")
        if not low <= peaks[page] <= high:
            raise RuntimeError(f"{sc.name}: the model's page {page} peaks at {peaks[page]}, "
                               f"the plan gives {low} to {high}")
        sc.peaks.append((page, low, high))
    sc.check[0] |= CHECK_PAGE_PEAK
    return sc


def burst_index(sc, first, last):
    """Index of F's largest |I| + |Q| between two core cycles."""
    columns = traced(sc, ["f_valid", "f_index", "f_i", "f_q"])["columns"]
    best = max((abs(columns["f_i"][k]) + abs(columns["f_q"][k]), k)
               for k in range(first, last) if columns["f_valid"][k])
    return columns["f_index"][best[1]]


def placed(function, shift, index, probe):
    """Rebuild a burst scenario so that its burst lands on `index` in the probe window."""
    sc = function(shift)
    found = burst_index(sc, *probe)
    sc = function(shift, centre=sc.centre + (index - found) % sc.period)
    found = burst_index(sc, *probe)
    if found != index:
        raise RuntimeError(f"{sc.name}: the burst lands on point {found}, not {index}")
    sc.shift = shift
    return sc


def burst_points(sc, index, after):
    """Core cycles at which F holds point `index`, from core cycle `after` on."""
    columns = traced(sc, ["f_valid", "f_index"])["columns"]
    return [k for k in range(after, len(columns["f_valid"]))
            if columns["f_valid"][k] and columns["f_index"][k] == index]


def access_cycles(sc, name, after):
    """(core cycle, value) of every change of a model register from core cycle `after` on."""
    column = traced(sc, [name])["columns"][name]
    return [(k, column[k]) for k in range(max(after, 1), len(column)) if column[k] != column[k - 1]]


def in_force(changes, cycle, initial):
    """The value that a list of (cycle, value) changes gives at a core cycle."""
    value = initial
    for when, new in changes:
        if when <= cycle:
            value = new
    return value


def ratio_classes(sc, result, bursts, measured, amplitude, first_start):
    """Peak ranges of normalized pages whose gains may come from an earlier interferogram.

    bursts holds the core cycle at which F carries each burst's centre point, and measured tells
    whether the interferogram of a burst gives the next gain. Each interferogram of a run then
    peaks at the target times its burst's amplitude over that of the last measured one before it,
    and a page at the sum over its run.
    """
    def burst_number(cycle):
        return round((cycle - sc.centre) / sc.period)

    classes = {}
    for page, start in enumerate(base.run_starts(result)[:len(result["pages"])]):
        if start < first_start:
            continue
        own = [cycle for cycle in bursts if start <= cycle < start + sc.runs * sc.period]
        if len(own) != sc.runs:
            raise RuntimeError(f"{sc.name}: the run at {start} holds bursts {own}")
        ratio = 0.0
        for cycle in own:
            source = max(earlier for earlier in bursts if earlier < cycle and measured(earlier))
            ratio += amplitude(burst_number(cycle)) / amplitude(burst_number(source))
        classes[page] = normalized_range(sc.target * ratio, 1)
    return classes


def away_from(changes, bursts, margin, name):
    """Stop if a register changes within `margin` cycles of a burst at F."""
    for when, _ in changes:
        if any(abs(when - cycle) < margin for cycle in bursts):
            raise RuntimeError(f"{name}: a write lands {margin} cycles or less from a burst")


@contextlib.contextmanager
def final_model():
    """Let the base generator's placement steps trace the final revision."""
    base.simulate = functools.partial(simulate, revision=REVISION)
    try:
        yield
    finally:
        base.simulate = simulate


def slow_grid(sc, at):
    """The base slips run's slow segments at L = 128, N = 1, on their own cycles.

    At two and three cycles per point a slip back takes the base of its repeated index from A5
    and A6, and PHASE_OFFSET puts psi_err on LIMIT and then on LIMIT + 1. The segments keep the
    base run's cycles and op layout, so that its placement steps apply unchanged.
    """
    length = 128
    sc.write(RECORD_LENGTH, length, at=at)
    sc.write(GRID_STEP, round(TURN / length))
    sc.write(RUN_LENGTH, 0)
    sc.write(RATE_NCO_GAIN, PULSE_GAIN)

    sc.offset_ops = []
    for points, start, stop in base.SLOW_SEGMENTS:
        sc.write(RATE_INC, increment(1 / (length * points)), at=start)
        sc.write(PERIOD_NOM, points * ONE)
        sc.offset_ops.append(len(sc.ops))
        sc.write(PHASE_OFFSET, 0)
        sc.write(CONTROL, LOOP_RESET)
        sc.write(CONTROL, RUN)
        if points == 2:
            sc.limit_ops = []
            for limit_at, _ in base.LIMIT_WRITES:
                sc.limit_ops.append(len(sc.ops))
                sc.write(PHASE_OFFSET, 0, at=limit_at)
        sc.write(CONTROL, 0, at=stop)
    sc.read(SLIP_COUNT, at=5350)
    sc.read(STATUS)


def finish_cut_runs(sc):
    """The base cut runs, aimed on the final revision's trace, in which A0 is two edges later."""
    with final_model():
        return base.finish_cut_runs(sc)


# BASE SCENARIOS, NORMALIZER OFF
def registers(shift):
    """The base register run, with the final revision's registers in place of the unlisted one.

    CARRIER_GAIN also takes the complement of the base pattern, with every bit of C_KP set. Tone A
    is zero, so the gain moves no LO. ENABLE is written as 0 only, so that the normalizer stays at
    unity gain.
    """
    sc = base.registers(shift, registers=None)
    gain_read = next(i for i, op in enumerate(sc.ops)
                     if op["kind"] == "read" and op["addr"] == CARRIER_GAIN)
    ops, sc.ops = sc.ops[gain_read + 1:], sc.ops[:gain_read + 1]
    sc.write(CARRIER_GAIN, 0x5A3C_FFFF)
    sc.read(CARRIER_GAIN)
    sc.ops += ops

    position = next(i for i, op in enumerate(sc.ops) if op["addr"] == NORM_CONTROL)
    del sc.ops[position:position + 2]
    ops, sc.ops = sc.ops[position:], sc.ops[:position]
    sc.write(UNUSED, 0xFFFFFFFF)
    sc.read(UNUSED)
    sc.write(NORM_CONTROL, 0xFFFFFFFE)
    sc.read(NORM_CONTROL)
    sc.write(NORM_WINDOW, 0xFFFFFFFF)
    sc.read(NORM_WINDOW)
    sc.write(NORM_WINDOW, 0x5A5A_A5A5)
    sc.read(NORM_WINDOW)
    sc.write(NORM_TARGET, 0xFFFFFFFF)
    sc.read(NORM_TARGET)
    sc.write(NORM_TARGET, 0x1234_5678)
    sc.read(NORM_TARGET)
    sc.write(NORM_GAIN, 0xFFFFFFFF)
    sc.read(NORM_GAIN)
    sc.ops += ops
    return base.register_sweep(sc, 5200, REGISTER_MAP, ID_FINAL, (NORM_GAIN,))


def pages(shift):
    return base.pages(shift, REGISTER_MAP, ID_FINAL, (NORM_GAIN,))


# NORMALIZER SCENARIOS
LATE_LENGTH = 128
LATE_MOVE = 56
# START beyond L with an end past 1,024, and START at L with LENGTH 0
BEYOND_WINDOWS = ((1000, 100), (LATE_LENGTH, 0))


def burst_late(shift, centre=60.0, moved=True):
    """Centreburst near L - 8: a window on it is refused, PHASE_OFFSET then moves it to L / 2.

    A larger PHASE_OFFSET lowers the burst's index, by one point per step. The grid removes the
    error with one slip back every third point, so RUN is set again only once it has settled.
    """
    length = LATE_LENGTH
    sc = burst_scenario("burst_late", 7000, length, centre, 3.0, lambda k: 3000.0, seed=21)
    target = 20000
    norm_setup(sc, shift, length, 2, (length - 24, 32), target)
    sc.calibrate = (700, 1000)
    sc.read(STATUS, at=1000)
    sc.read(DROPPED_COUNT)
    sc.field_check(DROPPED_COUNT, 0xFFFF, 0)
    if moved:
        sc.write(CONTROL, 0, at=1100)
        sc.write(PHASE_OFFSET, shift["offset"] + LATE_MOVE * round(TURN / length))
        sc.write(NORM_WINDOW, window_word(length // 2 - 16, 32))
        sc.write(STATUS, NORM_REFUSED)
        sc.read(STATUS)
        sc.write(CONTROL, RUN, at=1700)
        sc.read(SLIP_COUNT, at=2000)
        sc.write(CONTROL, 0, at=4000)
        sc.read(NORM_GAIN)
        sc.read(STATUS, at=4500)
        sc.read(SLIP_COUNT)
        sc.read(DROPPED_COUNT)

        # windows that start at or beyond L, the first written during a run
        sc.write(CONTROL, RUN, at=4700)
        sc.write(NORM_WINDOW, window_word(*BEYOND_WINDOWS[0]), at=5250)
        sc.read(NORM_WINDOW)
        sc.read(STATUS, at=5700)
        sc.read(DROPPED_COUNT)
        sc.write(STATUS, NORM_REFUSED)
        sc.write(NORM_WINDOW, window_word(*BEYOND_WINDOWS[1]))
        sc.read(STATUS, at=5950)
        sc.write(NORM_WINDOW, window_word(length // 2 - 16, 32), at=6000)
        sc.write(CONTROL, 0, at=6600)
        sc.read(STATUS, at=6850)
        sc.read(DROPPED_COUNT)
    sc.target, sc.runs = target, 2
    return sc


def finish_burst_late(sc):
    sc = placed(lambda shift, centre=sc.centre: burst_late(shift, centre, moved=False),
                sc.shift, LATE_LENGTH - 8, (700, 700 + LATE_LENGTH))
    sc = burst_late(sc.shift, sc.centre)
    result = simulate(sc.case(), revision=REVISION)
    centres = [peak for peak, _ in base.burst_centres(result)]
    window = range(LATE_LENGTH // 2 - 16, LATE_LENGTH // 2 + 16)
    if len(set(centres)) != 1 or centres[0] not in window:
        raise RuntimeError(f"burst_late: the moved burst peaks at {centres}")

    # the run under way keeps its gain, and no run starts until the window is back
    windows = access_cycles(sc, "norm_start", 4700)
    bursts = burst_points(sc, centres[0], 4700)
    away_from(windows, bursts, 30, "burst_late")
    beyond, back = windows[0][0], windows[-1][0]
    starts = base.run_starts(result)
    refused = [event["cycle"] for event in result["runs"]
               if event["event"] == "refused" and beyond < event["cycle"] < back]
    if any(beyond + sc.runs * LATE_LENGTH < start < back for start in starts) or len(refused) < 4:
        raise RuntimeError(f"burst_late: starts {starts} and refusals {refused} around the "
                           "windows beyond L")
    classes = {page: normalized_range(sc.target, sc.runs) for page in range(len(centres))}
    return expect_pages(sc, result, classes)


EARLY_LENGTH = 200
EARLY_MOVE = 97


def burst_early(shift, centre=60.0, moved=True):
    """Centreburst at point 3, just after the gain changes at the wrap, then moved to L / 2.

    A smaller PHASE_OFFSET raises the index, and the grid slips ahead once every third point.
    """
    length = EARLY_LENGTH
    sc = burst_scenario("burst_early", 5600, length, centre, 2.0, lambda k: 2500.0, seed=22)
    target = 16000
    norm_setup(sc, shift, length, 2, (0, 24), target)
    sc.calibrate = (700, 1000)
    sc.read(NORM_GAIN, at=1500)
    if moved:
        sc.write(CONTROL, 0, at=2400)
        sc.write(PHASE_OFFSET, shift["offset"] - EARLY_MOVE * round(TURN / length))
        sc.write(NORM_WINDOW, window_word(length // 2 - 12, 24))
        sc.write(CONTROL, RUN, at=3300)
        sc.read(SLIP_COUNT, at=3400)
        sc.write(CONTROL, 0, at=5000)
        sc.read(NORM_GAIN)
        sc.read(STATUS, at=5400)
    sc.target, sc.runs = target, 2
    return sc


def finish_burst_early(sc):
    sc = placed(lambda shift, centre=sc.centre: burst_early(shift, centre, moved=False),
                sc.shift, 3, (700, 700 + EARLY_LENGTH))
    sc = burst_early(sc.shift, sc.centre)
    result = simulate(sc.case(), revision=REVISION)
    centres = [peak for peak, _ in base.burst_centres(result)]
    window = range(EARLY_LENGTH // 2 - 12, EARLY_LENGTH // 2 + 12)
    if not centres or centres[0] != 3 or centres[-1] not in window \
            or any(centre not in (3, centres[-1]) for centre in centres):
        raise RuntimeError(f"burst_early: the bursts peak at {centres}")
    classes = {page: normalized_range(sc.target, sc.runs) for page in range(len(centres))}
    return expect_pages(sc, result, classes)


MIN_LENGTH = 32
MIN_START = 11            # bits 0, 1 and 3 of START in the fit sum


def min_window(shift, centre=13.0):
    """L = 32: a window that ends 15 points before L is refused, one that ends 16 before runs.

    The slow segments of the base slips run follow at L = 128, with the normalizer still on.
    """
    length = MIN_LENGTH
    sc = burst_scenario("min_window", 5500, length, centre, 1.5, lambda k: 2000.0, seed=23)
    sc.host_clock(base.LOCKED_HALF_PS, base.LOCKED_OFFSETS_PS[1])
    target = 12000
    norm_setup(sc, shift, length, 2, (MIN_START, length - 16 - MIN_START + 1), target)
    sc.calibrate = (700, 900)
    sc.read(STATUS, at=900)
    sc.read(DROPPED_COUNT)
    sc.read(NORM_GAIN)
    sc.write(NORM_WINDOW, window_word(MIN_START, length - 16 - MIN_START), at=1000)
    sc.write(STATUS, NORM_REFUSED)
    sc.read(STATUS)
    sc.read(STATUS, at=1600)
    sc.read(NORM_GAIN)
    sc.write(CONTROL, 0, at=2300)
    sc.read(DROPPED_COUNT, at=2600)
    sc.field_check(DROPPED_COUNT, 0xFFFF, 0, reads=len(sc.ops))
    slow_grid(sc, 2800)
    sc.target, sc.runs = target, 2
    return base.register_sweep(sc, 5500, REGISTER_MAP, ID_FINAL, (NORM_GAIN,))


def finish_min_window(sc):
    """Place the burst in the window, then the slow segments' offsets and slips.

    Two slips back are planned at point 40 of the first two runs of each segment, so that both
    pages see a base forwarded from A5 and from A6.
    """
    sc = placed(lambda shift, centre=sc.centre: min_window(shift, centre), sc.shift, 13,
                (700, 700 + MIN_LENGTH))
    starts = base.run_starts(simulate(sc.case(), revision=REVISION))
    sc.slip_plan = []
    for _, start, _ in base.SLOW_SEGMENTS:
        first = next(run for run, cycle in enumerate(starts, 1) if cycle > start)
        sc.slip_plan += [(first, 0, 40, "back"), (first + 1, 0, 40, "back")]
    with final_model():
        sc = base.finish_slips(sc)

    result = simulate(sc.case(), revision=REVISION)
    classes = {page: normalized_range(sc.target, sc.runs)
               for page, info in enumerate(result["pages"]) if info["length"] == MIN_LENGTH}
    return expect_pages(sc, result, classes)


DARK_AMPLITUDE = 3000.0


DARK_STEP = 5300             # bursts from this cycle on are 1.5 times larger
EMPTY_WRITES = (4940, 5580, 6220)


def dark_amplitude(k, centre=40.0):
    return np.where(centre + k * 128 < DARK_STEP, DARK_AMPLITUDE, 1.5 * DARK_AMPLITUDE)


def dark(shift, centre=40.0, writes=(1800, 2900), empty=EMPTY_WRITES):
    """A window without signal keeps the gain: unity from reset, then the gain of the burst.

    Then windows of LENGTH 0, at START 28 and at START 0, keep the gain as well, while the bursts
    grow by half. The window is moved back onto the burst last.
    """
    length = 128
    sc = burst_scenario("dark", 7000, length, centre, 3.0,
                        lambda k: dark_amplitude(k, centre), seed=24)
    target = 20000
    lit, unlit = (28, 24), (80, 24)
    norm_setup(sc, shift, length, 2, unlit, target)
    sc.calibrate = (700, 900)
    sc.read(NORM_GAIN, at=1000)
    sc.read(STATUS)
    sc.read(NORM_GAIN, at=1500)
    sc.field_check(NORM_GAIN, 0xFFF, UNITY, reads=3)
    sc.write(NORM_WINDOW, window_word(*lit), at=writes[0])
    sc.write(NORM_WINDOW, window_word(*unlit), at=writes[1])
    sc.read(NORM_WINDOW)
    sc.write(CONTROL, 0, at=3900)
    sc.read(STATUS, at=4200)

    # empty windows
    sc.write(NORM_WINDOW, window_word(*lit), at=4400)
    sc.write(CONTROL, RUN, at=4450)
    sc.write(NORM_WINDOW, window_word(lit[0], 0), at=empty[0])
    sc.read(NORM_WINDOW)
    sc.write(NORM_WINDOW, window_word(0, 0), at=empty[1])
    sc.read(NORM_WINDOW)
    sc.read(STATUS)
    sc.write(NORM_WINDOW, window_word(*lit), at=empty[2])
    sc.write(CONTROL, 0, at=6500)
    sc.read(NORM_WINDOW, at=6800)
    sc.read(STATUS)
    sc.target, sc.runs, sc.writes, sc.empty = target, 2, writes, empty
    return sc


def finish_dark(sc):
    sc = placed(lambda shift, centre=sc.centre: dark(shift, centre), sc.shift, 40,
                (700, 700 + sc.period))
    result = simulate(sc.case(), revision=REVISION)
    starts = base.run_starts(result)
    classes = {}
    for page, start in enumerate(starts[:len(result["pages"])]):
        end = start + sc.runs * sc.period
        if end < sc.writes[0]:
            classes[page] = raw_range(DARK_AMPLITUDE, sc.runs)
        elif sc.writes[0] + sc.period < start < 3900:
            classes[page] = normalized_range(sc.target, sc.runs)
    if not any(sc.writes[1] + sc.period < start < 3900 for start in starts):
        raise RuntimeError("dark: no run after the second dark window")

    # an interferogram gives a gain when the window in force at its burst holds the burst
    bursts = burst_points(sc, 40, 4400)
    windows = access_cycles(sc, "norm_length", 4400)
    starts_of = access_cycles(sc, "norm_start", 4400)
    away_from(windows + starts_of, bursts, 30, "dark")

    def measured(cycle):
        start = in_force(starts_of, cycle, 28)
        return start <= 40 < start + in_force(windows, cycle, 24)

    if sum(1 for cycle in bursts if not measured(cycle)) < 6:
        raise RuntimeError("dark: fewer than six bursts under empty windows")
    classes.update(ratio_classes(sc, result, bursts, measured,
                                 lambda k: dark_amplitude(k, sc.centre), 4450))
    return expect_pages(sc, result, classes)


RISE_FIRST = 10           # first burst of the rise
RISE_START, RISE_TOP = 1500.0, 8100.0
EIGHTH_TURN = 1 << 29


def rising(k):
    return np.minimum(RISE_START * 1.25 ** np.maximum(k - RISE_FIRST, 0), RISE_TOP)


def alternating(k):
    return rising(k) * np.where(k % 2, -1.0, 1.0)


def quarter_wave(j):
    return int(np.floor(2047 * np.sin(2 * np.pi * (j + 0.5) / 1024) + 0.5))


# An LO held at an eighth of a turn puts a real burst on I and Q alike, through cos and sin of
# table entries 127 and 128.
DIAGONAL_GAIN = (quarter_wave(127) + quarter_wave(128)) / 1024


def saturation(shift, centre=40.0, turn_step=EIGHTH_TURN // 8):
    """Each burst 1.25 times the one before, from a gain clamped at 4095 into saturation.

    A burst of CARRIER_INC turns the LO to an eighth of a turn and leaves it there, so that I and
    Q are clamped together. The bursts alternate in sign, so that both ends of the 16-bit range
    are reached.
    """
    length = 128
    sc = burst_scenario("saturation", 3800, length, centre, 3.0, alternating, seed=25)
    sc.host_clock(base.LOCKED_HALF_PS, base.LOCKED_OFFSETS_PS[2])
    target = 60000
    norm_setup(sc, shift, length, 1, (28, 24), target)
    sc.calibrate = (250, 400)
    sc.write(CARRIER_INC, turn_step, at=420)
    sc.write(CARRIER_INC, 0)
    sc.read(STATUS, at=1200)
    sc.read(NORM_GAIN)
    sc.read(STATUS, at=2600)
    sc.read(NORM_GAIN)
    sc.write(STATUS, NORM_SAT)
    sc.read(STATUS)
    sc.write(CONTROL, 0, at=3400)
    sc.read(STATUS, at=3600)
    sc.target, sc.runs, sc.turn_step = target, 1, turn_step
    return base.register_sweep(sc, 3800, REGISTER_MAP, ID_FINAL, (NORM_GAIN,))


def finish_saturation(sc):
    """Size the CARRIER_INC burst from the edges between its two writes, then class the pages."""
    sc = placed(lambda shift, centre=sc.centre: saturation(shift, centre), sc.shift, 40,
                (700, 700 + sc.period))
    columns = traced(sc, ["carrier_inc"])["columns"]["carrier_inc"]
    first = next(k for k in range(len(columns)) if columns[k] == sc.turn_step)
    edges = next(k for k in range(first, len(columns)) if columns[k] == 0) - first
    shift, centre = sc.shift, sc.centre
    sc = saturation(shift, centre, -(-EIGHTH_TURN // edges))
    sc.shift = shift
    theta = traced(sc, ["theta"])["columns"]["theta"][1000]
    if theta >> 22 not in (127, 128):
        raise RuntimeError(f"saturation: the LO rests at 0x{theta:08x}")

    result = simulate(sc.case(), revision=REVISION)
    classes, kinds = {}, set()
    for page, start in enumerate(base.run_starts(result)[:len(result["pages"])]):
        k = round((burst_cycle(sc, start) - sc.centre) / sc.period)
        before, now = DIAGONAL_GAIN * rising(k - 1), DIAGONAL_GAIN * rising(k)
        gain = min(sc.target * UNITY // before, GAIN_MAX)
        scaled = now * gain / UNITY
        if rising(k - 2) == rising(k) and gain == GAIN_MAX:
            classes[page] = raw_range(rising(k), sc.runs, GAIN_MAX, DIAGONAL_GAIN)
            kinds.add("clamped gain")
        elif rising(k - 2) == rising(k) == RISE_TOP:
            classes[page] = normalized_range(sc.target, sc.runs)
            kinds.add("normalized")
        elif scaled > 1.03 * 2 * SUM_LIMIT:
            classes[page] = saturated_range(sc.runs)
            kinds.add("saturated")
    if len(kinds) < 3:
        raise RuntimeError(f"saturation: pages do not reach all three kinds, {classes}")
    return expect_pages(sc, result, classes)


TOGGLE_AMPLITUDE = 3000.0


TOGGLE_STEPS = (4800, 5312)   # bursts between these cycles are 1.5 times larger


def toggle_amplitude(k, centre=40.0):
    time = centre + 128 * k
    return np.where((time >= TOGGLE_STEPS[0]) & (time < TOGGLE_STEPS[1]),
                    1.5 * TOGGLE_AMPLITUDE, TOGGLE_AMPLITUDE)


def toggle(shift, centre=40.0, writes=(), twice=()):
    """ENABLE written mid-run, just before a boundary, and between the grid's take and F's wrap.

    Then ENABLE is cleared and set again twice within one interferogram during normalized runs:
    around the window of the first larger burst, and during the divide of the first smaller one
    after them.
    """
    length = 128
    sc = burst_scenario("toggle", 6700, length, centre, 3.0,
                        lambda k: toggle_amplitude(k, centre), seed=26)
    target = 20000
    norm_setup(sc, shift, length, 2, (28, 24), target, enable=False)
    sc.calibrate = (700, 900)
    sc.write(DROPPED_COUNT, 0, at=1000)
    for at, value in writes:
        sc.write(NORM_CONTROL, value, at=at)
    sc.read(DROPPED_COUNT, at=3500)
    sc.write(CONTROL, 0)
    sc.read(STATUS, at=3900)
    sc.read(DROPPED_COUNT)
    sc.field_check(DROPPED_COUNT, 0xFFFF, 0, reads=2)

    # twice within one interferogram
    sc.write(CONTROL, RUN, at=4100)
    for at, value in twice:
        sc.write(NORM_CONTROL, value, at=at)
    sc.write(CONTROL, 0, at=6200)
    sc.read(STATUS, at=6500)
    sc.read(DROPPED_COUNT)
    sc.target, sc.runs = target, 2
    return sc


def aim_writes(build, plan, name):
    """Move each write of `plan` [(aimed core cycle, value)] until the model's register `name`
    takes its value at that cycle, give or take one. build(writes) takes [(at, value)]."""
    writes = []
    for aim, value in plan:
        at = aim - 20
        for _ in range(6):
            column = traced(build(writes + [(at, value)]), [name])["columns"][name]
            change = next(k for k in range(at, len(column))
                          if column[k] == value and column[k - 1] != value)
            if abs(change - aim) <= 1:
                break
            at += aim - change
        else:
            raise RuntimeError(f"the write of {name} = {value} misses cycle {aim}")
        writes.append((at, value))
    return writes


# (ENABLE, boundary to aim at, edge offset from that boundary's grid wrap)
# Boundaries are counted from the first run start after cycle 1100, in the trace with the
# writes before.
TOGGLE_PLAN = ((1, 0, 64), (0, 1, 64), (1, 3, -10), (0, 5, 3), (1, 7, 3))


def grid_boundaries(sc):
    """Grid edges that load a boundary's wrap, and the traced registers."""
    names = ["pt_take", "norm_enable"]
    columns = traced(sc, names)["columns"]
    edges = [k for k in range(1, len(columns["pt_take"])) if columns["pt_take"][k]]
    return edges, columns


def finish_toggle(sc):
    """Place each write of ENABLE on its edge, one after the other, then class every page.

    A write's access edge is where the model's ENABLE changes. The grid takes ENABLE at a
    boundary wrap from the value before its edge W, and F's wrap takes it at W + 7, so a change
    at W + 3 reaches the peak finder's wrap but not the run's active enable.
    """
    shift = sc.shift
    sc = placed(lambda shift, centre=sc.centre: toggle(shift, centre), shift, 40,
                (700, 700 + sc.period))
    centre = sc.centre
    writes = []
    for value, boundary, offset in TOGGLE_PLAN:
        edges, _ = grid_boundaries(toggle(shift, centre, writes))
        first = next(i for i, edge in enumerate(edges) if edge > 1100)
        aim = edges[first + boundary] + offset
        at = aim - 6
        for _ in range(6):
            edges, columns = grid_boundaries(toggle(shift, centre, writes + [(at, value)]))
            change = next(k for k in range(at, len(columns["norm_enable"]))
                          if columns["norm_enable"][k] == value
                          and columns["norm_enable"][k - 1] != value)
            if abs(change - aim) <= 1:
                break
            at += aim - change
        else:
            raise RuntimeError(f"toggle: the write of ENABLE = {value} misses edge {aim}")
        writes.append((at, value))
    # Around the window of the first larger burst, from F's point 10 to point 80, and during the
    # divide of the first smaller one after them, from point 56 to point 90.
    bursts = burst_points(toggle(shift, centre, writes), 40, 4100)
    larger = next(cycle for cycle in bursts if cycle - 40 > TOGGLE_STEPS[0])
    smaller = next(cycle for cycle in bursts if cycle - 40 > TOGGLE_STEPS[1])
    plan = ((larger - 30, 0), (larger + 40, 1), (smaller + 16, 0), (smaller + 50, 1))
    twice = aim_writes(lambda twice: toggle(shift, centre, writes, twice), plan, "norm_enable")
    sc = toggle(shift, centre, writes, twice)
    sc.shift = shift
    bursts = burst_points(sc, 40, 3600)
    enables = access_cycles(sc, "norm_enable", 4100)
    away_from(enables, bursts, 14, "toggle")
    if len(enables) != 4:
        raise RuntimeError(f"toggle: ENABLE changes at {enables}")

    # classes from ENABLE before the grid edge of each run's boundary
    edges, columns = grid_boundaries(sc)
    result = simulate(sc.case(), revision=REVISION)
    starts = base.run_starts(result)
    classes = {}
    for page, start in enumerate(starts[:len(result["pages"])]):
        if start > 4100:
            continue
        wrap = max(edge for edge in edges if edge < start)
        normalized = columns["norm_enable"][wrap - 1] == 1
        classes[page] = (normalized_range(sc.target, sc.runs) if normalized
                         else raw_range(TOGGLE_AMPLITUDE, sc.runs))
    waits = [event["cycle"] for event in result["runs"] if event["event"] == "waiting"]
    if len(waits) != 1:
        raise RuntimeError(f"toggle: {len(waits)} starts wait for a measurement, expected one")

    # an interferogram gives a gain when ENABLE is set at its burst, even if a divide pauses
    def measured(cycle):
        return in_force(enables, cycle, 1) == 1

    classes.update(ratio_classes(sc, result, bursts, measured,
                                 lambda k: toggle_amplitude(k, sc.centre), 4100))
    return expect_pages(sc, result, classes)


S6_HIGH, S6_LOW = 6400.0, 3200.0


SLIP_SEGMENT = 3400
SLIP_POINT = 30           # grid index of each slip, inside the window and before the burst


def enable_after_off(shift, centre=40.0, writes=(1300, 1880), step=14, slips=()):
    """A normalized run, one without, then N = 1 runs on a burst half as large as before.

    ENABLE is cleared in the middle of the first interferogram of one run, so the next run is not
    normalized. The amplitude halves at that next run's first burst, and ENABLE is set again, with
    N = 1, after the window of that burst has closed. The run's second interferogram then gives
    the gain of the first N = 1 run.

    Then runs at N = 2 see a slip back and later a slip ahead, each in the window of a run's
    first interferogram, before the burst.
    """
    def amplitudes(k):
        return np.where(k < step, S6_HIGH, S6_LOW)

    length = 128
    sc = burst_scenario("enable_after_off", 5800, length, centre, 3.0, amplitudes, seed=27)
    target = 24000
    norm_setup(sc, shift, length, 2, (28, 24), target)
    sc.calibrate = (700, 900)
    sc.write(NORM_CONTROL, 0, at=writes[0])
    sc.write(NORM_CONTROL, ENABLE, at=writes[1])
    sc.write(RUN_LENGTH, 0)
    sc.read(NORM_GAIN, at=2500)
    sc.write(CONTROL, 0, at=2900)
    sc.read(STATUS, at=3200)
    sc.read(DROPPED_COUNT)

    # slips in the window
    step_phase = round(TURN / length)
    sc.write(RUN_LENGTH, 1, at=SLIP_SEGMENT)
    sc.write(SLIP_COUNT, 0)
    sc.write(CONTROL, RUN)
    for at, steps in slips:
        sc.write(PHASE_OFFSET, shift["offset"] + steps * step_phase, at=at)
    sc.write(CONTROL, 0, at=5300)
    sc.read(SLIP_COUNT, at=5600)
    sc.field_check(SLIP_COUNT, 0xFFFFFFFF, 0x00010001)
    sc.read(STATUS)
    sc.target, sc.runs = target, 2
    return sc


def finish_enable_after_off(sc):
    shift = sc.shift
    sc = placed(lambda shift, centre=sc.centre: enable_after_off(shift, centre), shift, 40,
                (700, 700 + sc.period))
    centre = sc.centre
    starts = base.run_starts(simulate(sc.case(), revision=REVISION))
    off = next(i for i, start in enumerate(starts) if start > 1500)
    step = round((burst_cycle(sc, starts[off]) - centre) / sc.period)
    writes = (starts[off - 1] + sc.period // 2, starts[off] + sc.period // 2 + 16)
    sc = enable_after_off(shift, centre, writes, step)

    # A PHASE_OFFSET two steps higher slips back once and leaves psi_err one step low, and one
    # step below the calibrated offset then slips ahead once. Each write is aimed three edges
    # before the grid's point SLIP_POINT of a run's first interferogram.
    slips = []
    for after, steps in ((3900, 2), (4600, -1)):
        columns = traced(enable_after_off(shift, centre, writes, step, slips),
                         ["pt_take"])["columns"]
        first = next(k for k in range(after, len(columns["pt_take"])) if columns["pt_take"][k])
        value = (shift["offset"] + steps * round(TURN / sc.period)) & 0xFFFFFFFF
        found = aim_writes(lambda more: enable_after_off(
            shift, centre, writes, step, slips + [(at, steps) for at, _ in more]),
            [(first + SLIP_POINT - 3, value)], "phase_offset")
        slips.append((found[0][0], steps))
    sc = enable_after_off(shift, centre, writes, step, slips)
    sc.shift = shift
    result = simulate(sc.case(), revision=REVISION)
    columns = traced(sc, ["pt_index", "slip_ahead", "slip_back"])["columns"]
    points = [columns["pt_index"][k] for k in range(SLIP_SEGMENT, len(columns["pt_index"]))
              if columns["slip_ahead"][k] + columns["slip_back"][k]
              > columns["slip_ahead"][k - 1] + columns["slip_back"][k - 1]]
    if len(points) != 2 or any(not 28 <= point < 40 for point in points):
        raise RuntimeError(f"enable_after_off: the grid slips at points {points}")

    starts = base.run_starts(result)
    classes = {}
    for page, start in enumerate(starts[:len(result["pages"])]):
        if start > SLIP_SEGMENT:
            classes[page] = normalized_range(sc.target, sc.runs)
        elif page < off:
            classes[page] = normalized_range(sc.target, sc.runs)
        elif page == off:
            classes[page] = raw_range(S6_LOW, sc.runs)
        else:
            classes[page] = normalized_range(sc.target, 1)
    return expect_pages(sc, result, classes)


# NORMALIZED SEGMENTS OF THE RESET RUNS
# Each reset run goes on with normalized runs at L = T = 128 and N = 2 on bursts without noise,
# once the base run's own steps are done.
SEGMENT_LENGTH = 128
SEGMENT_RUNS = 2
SEGMENT_TARGET = 20000
SEGMENT_AMPLITUDE = 3000.0
SEGMENT_INDEX = 40
SEGMENT_WINDOW = (SEGMENT_INDEX - 12, 24)


def segment_bursts(sc, start, centre, amplitude=SEGMENT_AMPLITUDE):
    """Bursts without noise from core cycle `start` on, in place of the base run's samples."""
    baseband = burst_train(SEGMENT_LENGTH, centre, 3.0, lambda k: amplitude)
    for name, offset in (("sample0", 0.0), ("sample1", 0.5)):
        getattr(sc, name)[start:] = np.real(baseband(sc.time[start:] + offset))


def segment_setup(sc, shift, at, window=SEGMENT_WINDOW, target=SEGMENT_TARGET):
    norm_setup(sc, shift, SEGMENT_LENGTH, SEGMENT_RUNS, window, target, at=at)


def centred(build, probe, index=SEGMENT_INDEX):
    """Move the segment's bursts so that the grid sees them at `index` in the probe window."""
    sc = build(0.0)
    found = burst_index(sc, *probe)
    centre = (index - found) % SEGMENT_LENGTH
    sc = build(centre)
    found = burst_index(sc, *probe)
    if found != index:
        raise RuntimeError(f"{sc.name}: the segment's burst lands on point {found}, not {index}")
    return sc, centre


def segment_window(sc, probe):
    """A window of 24 points around the burst that the grid sees in the probe window."""
    found = burst_index(sc, *probe)
    if not 12 <= found <= SEGMENT_LENGTH - 28:
        raise RuntimeError(f"{sc.name}: the burst lands on point {found}, too close to the wrap")
    return (found - 12, 24)


CORE_SEGMENT = 5800           # core cycle of the segment's first write
CORE_SEGMENT_CYCLES = 3300
CORE_SEGMENT_RESET = 3        # cycles of the normalized core reset
CORE_SEGMENT_SETUP = 700      # cycles from the reset to the second setup, after the clear


def core_reset(shift, resets=(), centre=0.0, reset_at=None, window=SEGMENT_WINDOW, delay=0):
    """The base core reset run, then normalized runs with a core reset of their own.

    The reset falls during a normalized run while a page drains. NORM_GAIN is read in the first
    cycle after it, and then NORM_CONTROL and STATUS, which must show the reset values. The
    normalizer is set up again, and its first run waits for a measured interferogram.
    """
    sc = base.core_reset(shift, resets)
    start = sc.cycles
    sc.extend(CORE_SEGMENT_CYCLES)
    segment_bursts(sc, start, centre)
    segment_setup(sc, shift, CORE_SEGMENT)
    sc.segment_start = CORE_SEGMENT
    if reset_at is not None:
        sc.rst_n[reset_at:reset_at + CORE_SEGMENT_RESET] = 0
        sc.read(NORM_GAIN, at=reset_at + CORE_SEGMENT_RESET + 1)
        sc.read(NORM_CONTROL)
        sc.read(STATUS)
        segment_setup(sc, shift, reset_at + CORE_SEGMENT_SETUP + delay, window)
    sc.write(CONTROL, 0, at=sc.cycles - 500)
    sc.read(STATUS, at=sc.cycles - 200)
    return sc


def finish_core_reset(sc):
    """Place the base resets, the bursts, then the normalized reset during a drain."""
    shift = sc.shift
    sc = base.finish_core_reset(sc, core_reset)
    resets = [(first, int(np.argmax(sc.rst_n[first:] == 1)))
              for first in range(1, len(sc.rst_n)) if sc.rst_n[first] == 0 and sc.rst_n[first - 1]]
    probe = (CORE_SEGMENT + 700, CORE_SEGMENT + 700 + SEGMENT_LENGTH)
    sc, centre = centred(lambda centre: core_reset(shift, resets, centre), probe)

    # during a drain of the second normalized page
    result = simulate(sc.case(), revision=REVISION)
    drains = [event["cycle"] for event in result["engine"].drain_log
              if event["cycle"] > CORE_SEGMENT]
    reset_at = drains[1] + 40
    after = reset_at + CORE_SEGMENT_SETUP + 800
    probe = (after, after + SEGMENT_LENGTH)
    found = burst_index(core_reset(shift, resets, centre, reset_at), *probe)
    delay = (found - SEGMENT_INDEX) % SEGMENT_LENGTH
    sc = core_reset(shift, resets, centre, reset_at, delay=delay)
    window = segment_window(sc, probe)
    sc = core_reset(shift, resets, centre, reset_at, window, delay)
    sc.shift = shift

    result = simulate(sc.case(), revision=REVISION)
    pages = bench_pages(sc, result)
    if not any(cycle > reset_at for data, cycle in pages[-1]):
        raise RuntimeError("core_reset: no normalized page after the reset")
    classes = {number: normalized_range(SEGMENT_TARGET, SEGMENT_RUNS)
               for number, page in enumerate(pages) if page[0][1] > CORE_SEGMENT}
    lost = [number for number, page in enumerate(pages) if page[0][1] > CORE_SEGMENT
            and page[0][1] < reset_at < page[-1][1]]
    if lost:
        raise RuntimeError(f"core_reset: pages {lost} span the reset")
    peaks = [max(beat_magnitude(data) for data, _ in page) for page in pages]
    return expect_pages(sc, result, classes, peaks)


HOST_SEGMENT = 3700
HOST_SEGMENT_CYCLES = 2700
HOST_TARGETS = (24000, 16000)


def host_reset(shift, windows=(), centre=0.0, more=()):
    """The base host reset run, then host resets during normalized runs.

    A write of NORM_TARGET caught in the core's synchronizer is performed once, one that the core
    has not seen is not performed, and a write of NORM_WINDOW after its access stays. Each is
    followed by a read at the release edge. The pages stay normalized throughout.
    """
    sc = base.host_reset(shift, windows)
    start = sc.cycles
    sc.extend(HOST_SEGMENT_CYCLES)
    segment_bursts(sc, start, centre)
    sc.write(CONTROL, 0, at=HOST_SEGMENT)
    segment_setup(sc, shift, HOST_SEGMENT + 300)
    sc.segment_start = HOST_SEGMENT
    sc.host_reset += list(more)
    sc.segment_ops = len(sc.ops)
    sc.write(NORM_TARGET, HOST_TARGETS[0], at=HOST_SEGMENT + 1000)
    sc.read(NORM_TARGET)
    sc.write(NORM_TARGET, HOST_TARGETS[1], at=HOST_SEGMENT + 1400)
    sc.read(NORM_TARGET)
    sc.write(NORM_WINDOW, window_word(SEGMENT_INDEX - 10, 20), at=HOST_SEGMENT + 1800)
    sc.read(NORM_WINDOW)
    sc.write(CONTROL, 0, at=sc.cycles - 450)
    sc.read(NORM_GAIN, at=sc.cycles - 200)
    sc.read(STATUS)
    return sc


def finish_host_reset(sc):
    shift = sc.shift
    sc = base.finish_host_reset(sc, host_reset)
    windows = sc.host_reset
    probe = (HOST_SEGMENT + 700, HOST_SEGMENT + 700 + SEGMENT_LENGTH)
    sc, centre = centred(lambda centre: host_reset(shift, windows, centre), probe)

    result = base.traced(sc, ["req_meta", "ack_level"])
    writes = [o for o in result["ops"][sc.segment_ops:] if o["kind"] == "write"][:3]
    more = base.reset_windows(result["columns"], [writes[1], writes[0], writes[2]])
    more = [more[1], more[0], more[2]]
    sc = host_reset(shift, windows, centre, more)
    reads = [op for op in sc.ops[sc.segment_ops:] if op["kind"] == "read"][:3]
    for read, (_, stop) in zip(reads, more):
        read["not_before"] = stop
    sc.shift = shift

    # the target in force when each interferogram's window closed
    traces = traced(sc, ["norm_target", "run"])["columns"]
    columns = traces["norm_target"]
    change = next(k for k in range(HOST_SEGMENT + 1000, len(columns))
                  if columns[k] == HOST_TARGETS[0])
    running = next(k for k in range(HOST_SEGMENT + 300, len(columns)) if traces["run"][k])
    if columns[-1] != HOST_TARGETS[0]:
        raise RuntimeError("host_reset: the unseen write of NORM_TARGET was performed")
    result = simulate(sc.case(), revision=REVISION)
    pages = bench_pages(sc, result)
    ends = [event["cycle"] for event in result["runs"] if event["event"] == "end"]
    classes = {}
    for number, page in enumerate(pages):
        end = max((cycle for cycle in ends if cycle < page[0][1]), default=0)
        start = end - SEGMENT_RUNS * SEGMENT_LENGTH
        if start < running:
            continue
        # the first interferogram's gain comes from a window that closed about 80 cycles
        # before the run's start, and the second's from one about 50 cycles after it
        if start > change + 100:
            classes[number] = normalized_range(HOST_TARGETS[0], SEGMENT_RUNS)
        elif start < change - 60:
            classes[number] = normalized_range(SEGMENT_TARGET, SEGMENT_RUNS)
    peaks = [max(beat_magnitude(data) for data, _ in page) for page in pages]
    return expect_pages(sc, result, classes, peaks)


# SLIPS AHEAD AFTER THE CLOSE
# A window that ends 16 points before L, with the grid slipping ahead between the close and the
# wrap. Each plan step gives the interferogram of a run, counted from its boundary, the point that
# its first slip skips, and the number of slips. The first step slips once, just after the close
# in mid-run. The second slips four times at every third edge, the first at the close itself, so
# that the wrap that ends the run comes 12 points after the close.
CLOSE_LENGTH = 64
CLOSE_WINDOW = (0, 48)
CLOSE_TARGET = 16000
CLOSE_INDEX = 24
CLOSE_AMPLITUDES = (2600.0, 3400.0, 3000.0)
CLOSE_PLAN = ((1, 49, 1), (3, 48, 4))
# F's index at the close, and its points from the close to the wrap, the close included
CLOSE_POINTS = ((48, 15), (49, 12))


def close_amplitude(k):
    return np.asarray(CLOSE_AMPLITUDES)[np.asarray(k, dtype=int) % len(CLOSE_AMPLITUDES)]


def slips_after_close(shift, centre=40.0, slips=()):
    """Slips ahead after the window's close, each followed by a read of NORM_GAIN.

    slips holds (at, PHASE_OFFSET value, at of the read) for each plan step. The bursts cycle
    through three amplitudes, so that every interferogram gets a gain of its own.
    """
    length = CLOSE_LENGTH
    sc = burst_scenario("slips_after_close", 3600, length, centre, 2.0, close_amplitude, seed=29)
    norm_setup(sc, shift, length, 4, CLOSE_WINDOW, CLOSE_TARGET)
    sc.calibrate = (700, 1000)
    sc.write(SLIP_COUNT, 0, at=1100)
    for at, value, read_at in slips:
        sc.write(PHASE_OFFSET, value, at=at)
        if read_at is not None:
            sc.read(NORM_GAIN, at=read_at)
    sc.write(CONTROL, 0, at=3100)
    sc.read(STATUS, at=3400)
    sc.read(SLIP_COUNT)
    sc.field_check(SLIP_COUNT, 0xFFFFFFFF, sum(count for _, _, count in CLOSE_PLAN))
    sc.target, sc.runs = CLOSE_TARGET, 4
    return sc


def land_write(build, aim, value, name):
    """The `at` of a write whose register `name` takes `value` at core cycle `aim` exactly, or None.

    The host clock reaches only some core edges, so a miss is no error here.
    """
    at = aim - 20
    for _ in range(4):
        column = traced(build([(at, value)]), [name])["columns"][name]
        change = next(k for k in range(at, len(column))
                      if column[k] == value and column[k - 1] != value)
        if change == aim:
            return at
        at += aim - change
    for candidate in (at - 1, at + 1, at - 2, at + 2):
        column = traced(build([(candidate, value)]), [name])["columns"][name]
        change = next(k for k in range(candidate, len(column))
                      if column[k] == value and column[k - 1] != value)
        if change == aim:
            return candidate
    return None


def close_columns(sc):
    names = ["pt_valid", "pt_index", "pt_wrap", "grid_active", "grid_remaining", "psi_err", "phase_offset",
             "f_valid", "f_index", "f_wrap", "f_i", "f_q", "active_step"]
    return traced(sc, names)["columns"]


def place_close_slip(build, slips, step, after):
    """Aim one plan step's PHASE_OFFSET write at the grid point that its first slip must skip.

    A write reaches the slip test at the third point after its access edge, and psi_err one step
    above the slip count gives that many slips. Runs are tried from `after` on until the write
    lands exactly. Returns (at, value, read_at) and the grid edge of the first slip.
    """
    interferogram, skipped, slips_wanted = step
    columns = close_columns(build(slips))
    valid, index, wrap = columns["pt_valid"], columns["pt_index"], columns["pt_wrap"]
    boundaries = [k for k in range(after, len(valid)) if valid[k] and wrap[k]
                  and (not columns["grid_active"][k - 1] or columns["grid_remaining"][k - 1] == 0)]
    for boundary in boundaries[:6]:
        wraps = [k for k in range(boundary, len(valid)) if valid[k] and wrap[k]]
        first = wraps[interferogram]
        slip = next(k for k in range(first, wraps[interferogram + 1])
                    if valid[k] and index[k] == skipped)
        error = base.signed32(columns["psi_err"][slip - 1])
        value = (columns["phase_offset"][slip - 1] + error
                 - (slips_wanted + 1) * columns["active_step"][slip]) & 0xFFFFFFFF
        at = land_write(lambda more: build(slips + [(when, word, None) for when, word in more]),
                        slip - 3, value, "phase_offset")
        if at is not None:
            return (at, value, None), slip
    raise RuntimeError(f"slips_after_close: no write lands three edges before point {skipped}")


def close_to_wrap(columns, slip):
    """F's index at the first close after the grid edge `slip`, its points from that close to the
    next wrap, the close included, and the cycle of that wrap at F."""
    valid, index = columns["f_valid"], columns["f_index"]
    close = next(k for k in range(slip, len(valid))
                 if valid[k] and index[k] >= sum(CLOSE_WINDOW))
    wrap = next(k for k in range(close + 1, len(valid)) if valid[k] and columns["f_wrap"][k])
    return (index[close], sum(valid[close:wrap])), wrap


def f_bursts(columns):
    """Core cycle of F's largest |I| + |Q| in every complete interferogram."""
    valid, wrap = columns["f_valid"], columns["f_wrap"]
    wraps = [k for k in range(len(valid)) if valid[k] and wrap[k]]
    bursts = []
    for first, last in zip(wraps, wraps[1:]):
        magnitude = [(abs(columns["f_i"][k]) + abs(columns["f_q"][k]), k)
                     for k in range(first, last) if valid[k]]
        bursts.append(max(magnitude)[1])
    return bursts


def finish_slips_after_close(sc):
    """Place the burst, then each slip write and its read, then class the pages.

    Every page peaks at the target times the sum of its bursts' amplitudes over those of the
    bursts before them, except the page of the mid-run slip, whose bursts lie on two points.
    """
    shift = sc.shift
    sc = placed(lambda shift, centre=sc.centre: slips_after_close(shift, centre), shift,
                CLOSE_INDEX, (700, 700 + CLOSE_LENGTH))
    centre = sc.centre

    def build(slips):
        return slips_after_close(shift, centre, slips)

    slips, edges, wraps, after = [], [], [], 1200
    for step, points in zip(CLOSE_PLAN, CLOSE_POINTS):
        slip, edge = place_close_slip(build, slips, step, after)
        counted, wrap = close_to_wrap(close_columns(build(slips + [slip])), edge)
        if counted != points:
            raise RuntimeError(f"slips_after_close: the close and its points to the wrap after "
                               f"the slip at {edge} are {counted}, not {points}")
        slips.append((slip[0], slip[1], wrap + 20))
        edges.append(edge)
        wraps.append(wrap)
        after = wrap + CLOSE_LENGTH
    sc = build(slips)
    sc.shift = shift

    columns = close_columns(sc)
    slip_edges = [k for k in range(1, len(columns["pt_index"])) if columns["pt_valid"][k]
                  and columns["pt_index"][k] != columns["pt_index"][k - 1] + 1
                  and not columns["pt_wrap"][k]]
    expected = [edges[0]] + [edges[1] + 3 * k for k in range(CLOSE_PLAN[1][2])]
    if [edge for edge in slip_edges if edge > 1200] != expected:
        raise RuntimeError(f"slips_after_close: the grid slips at {slip_edges}")

    # the wrap after each step takes the gain of the window just closed, and no start waits
    start, length = CLOSE_WINDOW
    gains = traced(sc, ["gain"])["columns"]["gain"]
    for wrap in wraps:
        before = max(k for k in range(wrap) if columns["f_valid"][k] and columns["f_wrap"][k])
        peak = max(abs(columns["f_i"][k]) + abs(columns["f_q"][k]) for k in range(before, wrap)
                   if columns["f_valid"][k] and start <= columns["f_index"][k] < start + length)
        if gains[wrap + 1] != min(CLOSE_TARGET * UNITY // peak, GAIN_MAX):
            raise RuntimeError(f"slips_after_close: the wrap at {wrap} takes the gain "
                               f"{gains[wrap + 1]} for a peak of {peak}")
    result = simulate(sc.case(), revision=REVISION)
    if any(event["event"] == "waiting" for event in result["runs"] if event["cycle"] > 1200):
        raise RuntimeError("slips_after_close: a start waits for a measured interferogram")
    bursts = f_bursts(columns)
    classes = ratio_classes(sc, result, bursts, lambda cycle: True, close_amplitude, 0)
    for page, start in enumerate(base.run_starts(result)[:len(result["pages"])]):
        if start - 8 <= edges[0] < start - 8 + sc.runs * sc.period:
            del classes[page]
    return expect_pages(sc, result, classes)


# LOOP RESETS DURING A RUN
# The grid register leads A0 by eight stages here, so the last delay is eight edges.
TAKE_DELAYS = (3, 8)


def loop_reset_take(shift, times=()):
    return base.loop_reset_take(shift, times, TAKE_DELAYS)


def finish_loop_reset_take(sc):
    with final_model():
        return base.finish_loop_reset_take(sc)


def finish_loop_reset_slip(sc):
    with final_model():
        return base.finish_loop_reset_slip(sc)


# LOOP RESETS AFTER A BOUNDARY THAT STARTS NO RUN
# The report of a boundary's decision reaches the grid's run view two edges later than in the base
# revision, so the first loop reset's wrap comes nine edges after the boundary's take.
IDLE_DELAYS = (9, 2, 4)


def loop_reset_idle(shift, times=()):
    return base.loop_reset_idle(shift, times, IDLE_DELAYS)


def finish_loop_reset_idle(sc):
    with final_model():
        return base.finish_loop_reset_idle(sc)


# name: (scenario, step after calibration)
CASES = dict(
    workload=(base.workload, None), pages=(pages, None), registers=(registers, None),
    core_reset=(core_reset, finish_core_reset), host_reset=(host_reset, finish_host_reset),
    cut_runs=(base.cut_runs, finish_cut_runs),
    burst_late=(burst_late, finish_burst_late), burst_early=(burst_early, finish_burst_early),
    min_window=(min_window, finish_min_window), dark=(dark, finish_dark),
    saturation=(saturation, finish_saturation), toggle=(toggle, finish_toggle),
    enable_after_off=(enable_after_off, finish_enable_after_off),
    slips_after_close=(slips_after_close, finish_slips_after_close),
    loop_reset_take=(loop_reset_take, finish_loop_reset_take),
    loop_reset_slip=(base.loop_reset_slip, finish_loop_reset_slip),
    loop_reset_idle=(loop_reset_idle, finish_loop_reset_idle))


# Base scenarios with the same host operations in both revisions and no core reset, which cuts
# the two pipelines at different points.
UNCHANGED = ("workload", "pages", "host_reset")


def same_as_base(name, case, result, until=None):
    """With the normalizer off, the final revision drains the base beats two edges later.

    A run that goes on with normalized runs is compared up to the first write of that part.
    """
    reference = simulate(case)
    beats = [(data, last, cycle + 2) for data, last, cycle in reference["beats"]]
    if until is not None:
        beats = [beat for beat in beats if beat[2] < until]
        result = dict(result, beats=[beat for beat in result["beats"] if beat[2] < until])
    if result["beats"] != beats[:len(result["beats"])] or len(beats) - len(result["beats"]) > 2:
        raise RuntimeError(f"{name}: the final revision does not repeat the base revision's beats")


def build(name, verbose=False):
    function, finish = CASES[name]
    sc = calibrated(function)
    if finish:
        shift = sc.shift
        sc = finish(sc)
        sc.shift = shift
    case = sc.case()
    result = simulate(case, revision=REVISION)
    base.check_sweep(sc, result)
    if name in UNCHANGED:
        same_as_base(name, case, result, getattr(sc, "segment_start", None))
    folder = os.path.join(CASES_DIR, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    write_case(folder, case, result)
    with open(os.path.join(folder, "check.hex"), "w") as handle:
        for word in sc.check:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    peaks = getattr(sc, "peaks", [])
    if sc.check[0] & CHECK_PAGE_PEAK:
        with open(os.path.join(folder, "peak.hex"), "w") as handle:
            for page, low, high in peaks:
                handle.write(f"1{page:08x}{low:08x}{high:08x}\n")
            handle.write("0" * 25 + "\n")

    starts = [(event["cycle"], event["length"], event["interferograms"])
              for event in result["runs"] if event["event"] == "start"]
    print(f"{name}: {sc.cycles} cycles, {len(sc.ops)} ops, {len(result['beats'])} beats, "
          f"{len(result['pages'])} pages, {len(starts)} runs, {len(peaks)} peaks checked")
    if verbose:
        for op, outcome in zip(sc.ops, result["ops"]):
            if op["kind"] == "read":
                value = outcome["value"]
                text = "none" if value is None else f"0x{value:08x}"
                print(f"  read 0x{op['addr']:02x} at edge {outcome['start']}: {text}"
                      f"{' interrupted' if outcome['interrupted'] else ''}")
        held = [(event["event"], event["cycle"]) for event in result["runs"]
                if event["event"] in ("refused", "waiting")]
        print(f"  runs (cycle, L, N): {starts}")
        print(f"  held starts: {held[:8]}{' ...' if len(held) > 8 else ''}")
        print(f"  page peaks: {page_peaks(result)}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases: {', '.join(unknown)}")
    for name in arguments.names or list(CASES):
        build(name, arguments.verbose)


if __name__ == "__main__":
    main()
