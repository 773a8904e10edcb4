import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.case import simulate, write_case  # noqa: E402
from model.engine import IDLE as HOST_IDLE  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
PERIOD_PS = 13333
HOST_HALF_PS = 39800          # host period of 19.9 ns in half ps, which slides against clk
HOST_OFFSET_PS = 100
ONE = 1 << 16
TURN = 1 << 32

# REGISTER MAP
ID = 0x00
CONTROL = 0x04
STATUS = 0x08
RECORD_LENGTH = 0x0C
RUN_LENGTH = 0x10
GRID_STEP = 0x14
PERIOD_NOM = 0x18
CARRIER_INC = 0x1C
CARRIER_GAIN = 0x20
RATE_INC = 0x24
RATE_NCO_GAIN = 0x28
SCALE = 0x2C
GRID_GAIN = 0x30
PHASE_OFFSET = 0x34
LOCK_LEVEL = 0x38
SLIP_COUNT = 0x3C
DROPPED_COUNT = 0x40

RUN = 1
LOOP_RESET = 2
OVERRUN = 1 << 8
CONFIG_CLAMPED = 1 << 11

# PROPERTY FLAGS OF check.hex
CHECK_EVEN_PHASE = 1 << 0
CHECK_CENTRE = 1 << 1
CHECK_FIRST_CHANGE = 1 << 2
CHECK_READ_FIELD = 1 << 3
CHECK_SCAN_BYPASS = 1 << 4

# LOOP SETTINGS
CARRIER_KP = 200              # about 360 cycles to settle on a 1200 LSB tone A
RATE_KP = 20000               # about 530 cycles on an 8 LSB tone B
GRID_GAIN_CLOSED = (1 << 16) | 16
PULSE_GAIN = 0xFFFF           # tone B NCO gain of the slip runs, whose tone B is a pulse
CARRIER_STAGES = 8
POINT_STAGES = 4


# Host clocks of the phase runs. 39,999 half ps is exactly 1.5 clk periods, so each offset holds
# one relation of the two clocks. 20.1 ns slides through every relation in steps of 67 ps.
LOCKED_HALF_PS = 39999
LOCKED_OFFSETS_PS = (100, 2300, 4500)
SLIDING_HALF_PS = 40200


def host_fall_time(edge, half=HOST_HALF_PS, offset=HOST_OFFSET_PS):
    return offset + ((edge + 1) * half) // 2 - half // 4


def host_edge(cycle, half=HOST_HALF_PS, offset=HOST_OFFSET_PS):
    """First host falling edge after the falling clk edge that applies core cycle `cycle`."""
    time = (cycle + 1) * PERIOD_PS - PERIOD_PS // 2
    edge = max(0, (time - offset) * 2 // half - 2)
    while host_fall_time(edge, half, offset) < time:
        edge += 1
    return edge


def core_cycle(edge, half=HOST_HALF_PS, offset=HOST_OFFSET_PS):
    """Core cycle whose rising edge follows host falling edge `edge`."""
    return host_fall_time(edge, half, offset) // PERIOD_PS


class Scenario:
    def __init__(self, name, cycles, seed=1):
        self.name = name
        self.cycles = cycles
        self.time = np.arange(cycles, dtype=float)
        self.tone_a = np.zeros(cycles)
        self.tone_b = np.zeros(cycles)
        self.sample0 = np.zeros(cycles)
        self.sample1 = np.zeros(cycles)
        self.rd_ready = np.ones(cycles, dtype=int)
        self.rst_n = np.ones(cycles, dtype=int)
        self.rst_n[:4] = 0
        self.ops = []
        self.host_reset = []
        self.figure = {}
        self.check = [0] * 16
        self.reference = None
        self.carrier_inc = 0
        self.rate_inc = 0
        self.random = np.random.default_rng(seed)
        self.host_half = HOST_HALF_PS
        self.host_offset = HOST_OFFSET_PS

    def host_clock(self, half, offset):
        """Set the host clock before the first operation, since `at` is converted with it."""
        if self.ops:
            raise RuntimeError(f"{self.name}: host clock set after the first operation")
        self.host_half, self.host_offset = half, offset

    def extend(self, cycles):
        """Add quiet cycles at the end: no tones, no samples, readout ready."""
        self.cycles += cycles
        self.time = np.arange(self.cycles, dtype=float)
        for name in ("tone_a", "tone_b", "sample0", "sample1"):
            setattr(self, name, np.concatenate([getattr(self, name), np.zeros(cycles)]))
        self.rd_ready = np.concatenate([self.rd_ready, np.ones(cycles, dtype=int)])
        self.rst_n = np.concatenate([self.rst_n, np.ones(cycles, dtype=int)])

    # HOST OPERATIONS
    def write(self, addr, value, at=0):
        self.ops.append(dict(kind="write", addr=addr, wdata=value & 0xFFFFFFFF,
                             not_before=host_edge(at, self.host_half, self.host_offset)))

    def read(self, addr, at=0, check=True):
        self.ops.append(dict(kind="read", addr=addr,
                             not_before=host_edge(at, self.host_half, self.host_offset),
                             check=check))

    def setup(self, length, runs, period, at=0, carrier_gain=0, rate_gain=0, scale=0x1000,
              grid_gain=0, phase_offset=0, lock_level=32):
        """Run sequence of the interface: loop settings, record, loop reset, then RUN."""
        self.write(CARRIER_INC, self.carrier_inc, at)
        self.write(CARRIER_GAIN, carrier_gain)
        self.write(RATE_INC, self.rate_inc)
        self.write(RATE_NCO_GAIN, rate_gain)
        self.write(SCALE, scale)
        self.write(GRID_GAIN, grid_gain)
        self.write(PHASE_OFFSET, phase_offset)
        self.write(LOCK_LEVEL, lock_level)
        self.write(RECORD_LENGTH, length)
        self.write(GRID_STEP, round(TURN / length))
        self.write(PERIOD_NOM, period)
        self.write(RUN_LENGTH, runs - 1)
        self.write(CONTROL, LOOP_RESET)
        self.write(CONTROL, RUN)

    def field_check(self, addr, mask, value, reads=1):
        """Every checked read of addr from the last `reads` ops on must give value in mask."""
        self.check[0] |= CHECK_READ_FIELD
        self.check[8:12] = [len(self.ops) - reads, addr, mask, value]

    # CORE INPUTS
    def samples(self, baseband, carrier, noise=0.0):
        """ADC samples of a baseband signal (a function of time in cycles) on the carrier."""
        columns = []
        for offset in (0.0, 0.5):
            t = self.time + offset
            value = np.real(baseband(t) * np.exp(2j * np.pi * carrier * t))
            if noise:
                value = value + self.random.normal(0.0, noise, self.cycles)
            columns.append(value)
        self.sample0, self.sample1 = columns

    # OUTPUT
    def case(self):
        def column(values, bits):
            limit = (1 << (bits - 1)) - 1
            return [int(v) for v in np.clip(np.round(values), -limit - 1, limit)]
        return dict(tone_a=column(self.tone_a, 12), tone_b=column(self.tone_b, 12),
                    adc_sample0=column(self.sample0, 14), adc_sample1=column(self.sample1, 14),
                    rd_ready=[int(v) for v in self.rd_ready], rst_n=[int(v) for v in self.rst_n],
                    ops=self.ops, host_reset=self.host_reset, period_ps=PERIOD_PS,
                    host_half_ps=self.host_half, host_offset_ps=self.host_offset,
                    figure=self.figure)


def interferogram(period, centre, width, amplitude, chirp=0.0, jumps=()):
    """Centreburst train, one Gaussian burst per period centred at `centre` cycles.

    jumps holds (time, shift) pairs: from `time` on, every burst comes `shift` cycles later.
    """
    def baseband(t):
        shifted = t.copy()
        for time, shift in jumps:
            shifted = np.where(t >= time, shifted - shift, shifted)
        offset = np.mod(shifted - centre + period / 2, period) - period / 2
        return (amplitude * np.exp(-0.5 * (offset / width) ** 2)
                * np.exp(2j * np.pi * chirp * offset ** 2))
    return baseband


def increment(turns_per_cycle):
    return round((turns_per_cycle % 1.0) * TURN) & 0xFFFFFFFF


def signed32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def beat_words(beats):
    return [1 << 65 | (last & 1) << 64 | data for data, last, _ in beats]


def page_beats(result, page):
    info = result["pages"][page]
    return result["beats"][info["first_beat"]:info["first_beat"] + info["beats"]]


def page_mask(pages):
    return sum(1 << page for page in pages)


def traced(sc, names):
    """Simulate and return the result with one list per register, indexed by core edge."""
    result = simulate(sc.case(), trace=names)
    result["columns"] = {name: [row[i + 1] for row in result["trace"]]
                         for i, name in enumerate(names)}
    return result


def first_edge(columns, name, start, value=1):
    return next(k for k in range(start, len(columns[name])) if columns[name][k] == value)


def run_starts(result):
    return [event["cycle"] for event in result["runs"] if event["event"] == "start"]


def first_difference(reference, result):
    """First drained page and point at which two runs of the model differ."""
    for page in range(min(len(reference["pages"]), len(result["pages"]))):
        old = beat_words(page_beats(reference, page))
        new = beat_words(page_beats(result, page))
        if old != new:
            point = next(i for i, (a, b) in enumerate(zip(old, new)) if a != b)
            return page, point, old
    raise RuntimeError("the two runs drain the same sums")


# CALIBRATION
def circular_mean(values):
    angles = np.asarray(values, dtype=float) * 2 * np.pi / TURN
    return float(np.angle(np.mean(np.exp(1j * angles))) / (2 * np.pi))


def loop_drift(phases, increment_value, first, last):
    """Phase in turns that an NCO moved beyond its nominal steps since its loop reset."""
    reset = max(k for k in range(first) if phases[k] == 0)
    drift = [(phases[k] - increment_value * (k - reset)) & 0xFFFFFFFF for k in range(first, last)]
    return circular_mean(drift)


def calibrated(function):
    """Build a case until the tones meet both NCOs in phase at the loop reset.

    PHASE_OFFSET then takes the phase error that the grid would have without its slips, so that the
    runs start with both loops locked, the grid centred and no slip pending. The tones start in
    phase with the NCOs, because a pull-in of the carrier loop at a low gain takes thousands of
    cycles and slips the grid all along.
    """
    shift = dict(carrier=0.0, rate=0.0, offset=0)
    names = ["theta", "theta_b", "psi_err", "slip_ahead", "slip_back", "active_step"]
    for attempt in range(8):
        sc = function(shift)
        first, last = sc.calibrate
        columns = traced(sc, names)["columns"]
        carrier = loop_drift(columns["theta"], sc.carrier_inc, first, last)
        rate = loop_drift(columns["theta_b"], sc.rate_inc, first, last)
        if abs(carrier) < 5e-4 and abs(rate) < 5e-4:
            break
        shift["carrier"] -= carrier
        shift["rate"] -= rate
    else:
        raise RuntimeError(f"{sc.name}: the loops do not settle in the calibration window")
    step = columns["active_step"][last]
    reset = max(k for k in range(first) if columns["theta_b"][k] == 0)
    slips = (columns["slip_ahead"][first] - columns["slip_ahead"][reset]
             - columns["slip_back"][first] + columns["slip_back"][reset])
    errors = [signed32(value) for value in columns["psi_err"][first:last]]
    shift["offset"] = round(sum(errors) / len(errors)) + slips * step
    sc = function(shift)
    sc.shift = shift
    return sc


def quiet(sc, shift, length, period, runs, grid_gain=0, rate_gain=0, at=0):
    """No tones: the carrier NCO stands still and the grid follows the open tone B NCO."""
    sc.carrier_inc = 0
    sc.rate_inc = increment(1 / period)
    sc.setup(length, runs, round(period / length * ONE), at=at, rate_gain=rate_gain, scale=0,
             grid_gain=grid_gain, phase_offset=shift["offset"])


def carrier_tones(sc, shift, carrier, scale, period, rate_amplitude, rate_phase_change=None):
    """Tone A on the carrier, tone B on the scaled carrier plus one turn per interferogram."""
    rate = scale / 4096 * carrier + 1 / period
    sc.carrier_inc = increment(carrier)
    sc.rate_inc = increment(rate)
    rate_phase = rate * sc.time + shift["rate"]
    if rate_phase_change is not None:
        rate_phase = rate_phase + rate_phase_change
    sc.tone_a = 1200 * np.cos(2 * np.pi * (carrier * sc.time + shift["carrier"]))
    sc.tone_b = rate_amplitude * np.cos(2 * np.pi * rate_phase)


# REGISTER SWEEP
# Read-back value of each read-write register from the interface's register map, for a write of v.
REGISTER_MAP = {
    CONTROL: lambda v: v & 1, RECORD_LENGTH: lambda v: min(max(v & 0xFFFF, 32), 1024),
    RUN_LENGTH: lambda v: v & 0xFFFF, GRID_STEP: lambda v: v, PERIOD_NOM: lambda v: max(v, ONE),
    CARRIER_INC: lambda v: v, CARRIER_GAIN: lambda v: v, RATE_INC: lambda v: v,
    RATE_NCO_GAIN: lambda v: v & 0xFFFF, SCALE: lambda v: v & 0xFFFF, GRID_GAIN: lambda v: v,
    PHASE_OFFSET: lambda v: v, LOCK_LEVEL: lambda v: v & 0xFFFF,
}
SWEEP_PATTERN = 0x5AC3_3CA5
ID_BASE = 0x43504101
SWEEP_OP_CYCLES = 25          # core cycles that one operation takes at most, with margin


def sweep_patterns(index):
    pattern = ((SWEEP_PATTERN << index) | (SWEEP_PATTERN >> (32 - index))) & 0xFFFFFFFF
    return pattern, pattern ^ 0xFFFFFFFF


def register_sweep(sc, at, registers=REGISTER_MAP, identity=ID_BASE, read_only=()):
    """Write two complementary patterns to every read-write register and read each back.

    Then all ones go to ID, STATUS, the counters and `read_only`, each read back. RUN stays clear,
    so that no run starts and DROPPED_COUNT stays 0. The scenario grows by the cycles that the
    operations need, and sc.sweep keeps the read-back values that the register map gives, which
    the model's reads must match.
    """
    if registers is None:
        return sc
    first = len(sc.ops)
    sc.read(0x00, at=at)
    sc.sweep = [(first, identity)]
    for index, (address, readback) in enumerate(sorted(registers.items())):
        for value in sweep_patterns(index):
            if address == CONTROL:
                value &= ~RUN
            elif address == RECORD_LENGTH:
                value &= 0xFFFF03FF
            sc.write(address, value)
            sc.sweep.append((len(sc.ops), readback(value)))
            sc.read(address)
    fixed = {ID: identity, DROPPED_COUNT: 0}
    for address in (ID, STATUS, SLIP_COUNT, DROPPED_COUNT) + tuple(read_only):
        sc.write(address, 0xFFFFFFFF)
        if address in fixed:
            sc.sweep.append((len(sc.ops), fixed[address]))
        sc.read(address)
    sc.extend(max(0, at + SWEEP_OP_CYCLES * (len(sc.ops) - first) - sc.cycles))
    return sc


def check_sweep(sc, result):
    for index, expected in getattr(sc, "sweep", []):
        outcome = result["ops"][index]
        if outcome["value"] != expected:
            value = outcome["value"]
            raise RuntimeError(f"{sc.name}: sweep read {index} at 0x{sc.ops[index]['addr']:02x} "
                               f"gives {value if value is None else hex(value)}, the register map "
                               f"gives 0x{expected:08x}")


# CASES
def workload(shift):
    """Sustained run at L = T = 640, N = 2, readout always ready, on the hi macros as well."""
    length = period = 640
    sc = Scenario("workload", 8000)
    carrier = 0.45
    scale = 0x0900
    carrier_tones(sc, shift, carrier, scale, period, 8)
    sc.samples(interferogram(period, 300.0, 6.0, 3000.0, chirp=0.002), carrier, noise=40.0)
    sc.setup(length, 2, ONE, carrier_gain=CARRIER_KP, rate_gain=RATE_KP, scale=scale,
             phase_offset=shift["offset"])
    sc.calibrate = (1200, 1800)
    sc.read(STATUS, at=1300)
    sc.write(SLIP_COUNT, 0, at=2200)
    sc.read(SLIP_COUNT, at=7350)
    sc.field_check(SLIP_COUNT, 0xFFFFFFFF, 0)
    sc.read(DROPPED_COUNT)
    sc.read(STATUS)
    sc.figure = dict(points_per_run=length * 2, first_page=1, pages=4)
    return sc


# cycles per point, first core cycle of the writes, core cycle of RUN = 0
SLOW_SEGMENTS = ((2, 2960, 3740), (3, 3960, 4900))

# core cycle of each write of PHASE_OFFSET and the psi_err that it gives, over LIMIT
LIMIT_WRITES = ((3640, 0), (3700, 1))


def slips(shift, half=False):
    """Slips both ways at T = L or T = L + 0.5: first interferograms, point 0, reused pages.

    The slips run then slows the grid to two and three cycles per point, where a slip back takes
    the base of its repeated index from A5 and A6. PHASE_OFFSET is written during the second run at
    two cycles per point so that psi_err lands on LIMIT exactly, which must not slip, and then on
    LIMIT + 1, which must.
    """
    length = 128
    period = length + (0.5 if half else 0.0)
    sc = Scenario("slips_half" if half else "slips", 2900 if half else 5500)
    sc.sample0[:] = 1500.0
    sc.sample1[:] = 1500.0
    quiet(sc, shift, length, period, 2, rate_gain=PULSE_GAIN)
    sc.calibrate = (700, 1000)
    sc.read(STATUS, at=600)
    sc.read(SLIP_COUNT, at=1800)
    sc.write(RUN_LENGTH, 0, at=1900)
    sc.read(STATUS, at=2700)
    sc.read(DROPPED_COUNT)
    sc.read(SLIP_COUNT)
    sc.write(CONTROL, 0)

    # run, interferogram of the run, point, direction
    sc.slip_plan = [(3, 0, 0, "ahead"), (4, 0, 40, "back"), (5, 0, 90, "ahead"),
                    (5, 1, 20, "back"), (6, 0, 100, "back"), (7, 0, 30, "ahead"),
                    (7, 0, 70, "ahead"), (8, 0, 60, "back")]
    if half:
        return sc

    # slow grid, offsets set by finish_slips
    sc.offset_ops = []
    for points, start, stop in SLOW_SEGMENTS:
        sc.write(RATE_INC, increment(1 / (length * points)), at=start)
        sc.write(PERIOD_NOM, points * ONE)
        sc.offset_ops.append(len(sc.ops))
        sc.write(PHASE_OFFSET, 0)
        sc.write(CONTROL, LOOP_RESET)
        sc.write(CONTROL, RUN)
        if points == 2:
            sc.limit_ops = []
            for at, _ in LIMIT_WRITES:
                sc.limit_ops.append(len(sc.ops))
                sc.write(PHASE_OFFSET, 0, at=at)
        sc.write(CONTROL, 0, at=stop)
    sc.read(SLIP_COUNT, at=5350)
    sc.read(STATUS)
    sc.slip_plan += [(12, 0, 40, "back"), (13, 0, 40, "back"), (14, 0, 40, "back"),
                     (15, 0, 40, "back")]
    return sc


def slips_half(shift):
    return slips(shift, half=True)


def add_slips(sc):
    """Place each planned slip with a one-cycle pulse on tone B.

    With no other tone B input, a pulse at cycle s moves the tone B NCO once: tb_s at edge s + 1,
    b_corr at s + 2, theta_b and psi_err at s + 3, so the slip test of the point delivered at edge
    s + 4 sees a phase error of two steps. The move is taken against the error that this test
    would see without the pulse, because on a slow grid psi_err falls by a step at each point.
    Each slip is placed on the trace of the case with the slips before it, because a slip moves
    every later index and leaves its own residual error.
    """
    names = ["pt_valid", "pt_wrap", "pt_index", "lo_bs", "psi_err", "active_step",
             "slip_ahead", "slip_back"]
    placed = []
    for run, interferogram_index, point, direction in sc.slip_plan:
        result = traced(sc, names)
        columns = result["columns"]
        start = run_starts(result)[run - 1]
        wraps = [k for k in range(start) if columns["pt_valid"][k] and columns["pt_wrap"][k]]
        first = wraps[-1]
        if interferogram_index:
            later = [k for k in range(first + 1, sc.cycles)
                     if columns["pt_valid"][k] and columns["pt_wrap"][k]]
            first = later[interferogram_index - 1]

        # a pulse needs the NCO's sine away from zero
        for candidate in (point, point + 3, point + 6, point + 9):
            edge = first
            while not (columns["pt_valid"][edge] and columns["pt_index"][edge] == candidate):
                edge += 1
            pulse = edge - 4
            sine = columns["lo_bs"][pulse]
            if abs(sine) >= 300:
                break
        else:
            raise RuntimeError(f"{sc.name}: tone B NCO too near zero for the slip at edge {edge}")
        if point == 0 and candidate != 0:
            raise RuntimeError(f"{sc.name}: the slip at point 0 of run {run} cannot be placed")

        step = columns["active_step"][pulse]
        target = 2 * step if direction == "ahead" else -2 * step
        move = target - signed32(columns["psi_err"][edge - 1])
        value = round(-move * 128 / (sine * PULSE_GAIN))
        if abs(value) > 2047:
            raise RuntimeError(f"{sc.name}: the slip at edge {edge} needs a pulse of {value}")
        sc.tone_b[pulse] = value
        placed.append((edge, direction))

    columns = traced(sc, names)["columns"]
    for edge, direction in placed:
        counter = columns["slip_" + direction]
        if counter[edge] != counter[edge - 1] + 1:
            raise RuntimeError(f"{sc.name}: no slip {direction} at edge {edge}")
    return sc


def segment_offsets(sc):
    """PHASE_OFFSET of each slow segment that puts psi_err at zero on its points.

    The error is read at the points from 40 to 200 cycles after the segment's loop reset, with
    each slip since the reset undone by a step, so that the probe may slip freely.
    """
    columns = traced(sc, ["lr", "pt_valid", "psi_err", "active_step", "slip_ahead",
                          "slip_back"])["columns"]
    offsets = []
    for _, start, _ in SLOW_SEGMENTS:
        reset = first_edge(columns, "lr", start) + 1
        step = columns["active_step"][reset]
        errors = []
        for edge in range(reset + 40, reset + 200):
            if columns["pt_valid"][edge]:
                slips = (columns["slip_ahead"][edge - 1] - columns["slip_ahead"][reset]
                         - columns["slip_back"][edge - 1] + columns["slip_back"][reset])
                errors.append(signed32(columns["psi_err"][edge - 1] + slips * step))
        offsets.append(round(sum(errors) / len(errors)) & 0xFFFFFFFF)
    return offsets


def place_limit(sc):
    """Move PHASE_OFFSET so that the first point after each write sees psi_err = LIMIT + excess.

    At two cycles per point and T = 2 L, psi_err is the same at every point, so the move is exact.
    A probe write of one more than the offset before shows the edge at which PHASE_OFFSET
    changes. s_ofs follows one edge later and psi_err two. Only an excess above zero slips ahead.
    """
    names = ["phase_offset", "pt_valid", "psi_err", "active_step", "slip_hold", "slip_ahead"]
    before = sc.ops[sc.offset_ops[0]]["wdata"]
    for index, (at, excess) in zip(sc.limit_ops, LIMIT_WRITES):
        op = sc.ops[index]
        op["wdata"] = (before + 1) & 0xFFFFFFFF
        columns = traced(sc, names)["columns"]
        change = first_edge(columns, "phase_offset", at, op["wdata"])
        edge = first_edge(columns, "pt_valid", change + 3)
        step = columns["active_step"][edge - 1]
        limit = step + (step >> 1)
        if columns["slip_hold"][edge - 1]:
            raise RuntimeError(f"slips: the point at edge {edge} is held")
        op["wdata"] = (op["wdata"] + signed32(columns["psi_err"][edge - 1]) - limit
                       - excess) & 0xFFFFFFFF

        columns = traced(sc, names)["columns"]
        error = signed32(columns["psi_err"][edge - 1])
        slipped = columns["slip_ahead"][edge] - columns["slip_ahead"][edge - 1]
        if error != limit + excess or slipped != (excess > 0):
            raise RuntimeError(f"slips: psi_err is LIMIT + {error - limit} at edge {edge}, "
                               f"and {slipped} slips ahead")
        before = op["wdata"]
    return sc


def forwarding_sources(sc):
    """Stages that forward a base to A3, with the page, as counts over the case."""
    stages = ("a4", "a5", "a6")
    names = ["a3_valid", "a3_page", "a3_index"] + [f"{stage}_{name}" for stage in stages
                                                    for name in ("valid", "page", "index")]
    columns = traced(sc, names)["columns"]
    sources = {}
    for edge in range(sc.cycles):
        if not columns["a3_valid"][edge]:
            continue
        for stage in stages:
            if (columns[stage + "_valid"][edge]
                    and columns[stage + "_page"][edge] == columns["a3_page"][edge]
                    and columns[stage + "_index"][edge] == columns["a3_index"][edge]):
                key = (stage, columns["a3_page"][edge])
                sources[key] = sources.get(key, 0) + 1
                break
    return sources


def finish_slips(sc):
    """Centre the slow segments, place every slip, then the write that reaches LIMIT + 1."""
    for index, offset in zip(sc.offset_ops, segment_offsets(sc)):
        sc.ops[index]["wdata"] = offset
    for index in sc.limit_ops:
        sc.ops[index]["wdata"] = sc.ops[sc.offset_ops[0]]["wdata"]
    sc = add_slips(sc)
    sc = place_limit(sc)
    sources = forwarding_sources(sc)
    missing = [(stage, page) for stage in ("a5", "a6") for page in (0, 1)
               if (stage, page) not in sources]
    if missing:
        raise RuntimeError(f"slips: no base forwarded from {missing}, only {sources}")
    return sc


def pages(shift, registers=REGISTER_MAP, identity=ID_BASE, read_only=()):
    """Eight runs at N = 1, then eight at N = 2, at L = T = 400 with the readout always ready."""
    length = period = 400
    sc = Scenario("pages", 11400, seed=2)
    sc.host_clock(LOCKED_HALF_PS, LOCKED_OFFSETS_PS[0])
    sc.samples(interferogram(period, 150.0, 4.0, 2500.0), 0.0, noise=300.0)
    quiet(sc, shift, length, period, 1)
    sc.calibrate = (700, 1000)
    sc.read(STATUS, at=700)
    sc.write(RUN_LENGTH, 1, at=3800)
    sc.read(RUN_LENGTH)
    sc.read(STATUS, at=11200)
    sc.field_check(STATUS, OVERRUN, 0)
    sc.read(DROPPED_COUNT)
    return register_sweep(sc, 11400, registers, identity, read_only)


def min_length(shift):
    """L = T = 32 with N = 1 and N = 2, after an attempt at L = 16."""
    length = period = 32
    sc = Scenario("min_length", 2100, seed=3)
    sc.host_clock(LOCKED_HALF_PS, LOCKED_OFFSETS_PS[1])
    sc.samples(interferogram(period, 10.0, 2.0, 2500.0), 0.0, noise=300.0)
    sc.write(RECORD_LENGTH, 16)
    sc.read(RECORD_LENGTH)
    sc.read(STATUS)
    sc.write(STATUS, CONFIG_CLAMPED)
    quiet(sc, shift, length, period, 1)
    sc.calibrate = (700, 900)
    sc.read(STATUS, at=900)
    sc.write(RUN_LENGTH, 1, at=1150)
    sc.read(STATUS, at=1900)
    sc.field_check(STATUS, OVERRUN, 0)
    sc.read(DROPPED_COUNT)
    return register_sweep(sc, 2100)


def length_change(shift):
    """L changed during a run (256 to 128) and between runs (to 64), on a fixed T = 256."""
    period = 256
    sc = Scenario("length_change", 4600, seed=4)
    sc.host_clock(LOCKED_HALF_PS, LOCKED_OFFSETS_PS[2])
    sc.samples(interferogram(period, 100.0, 3.0, 2500.0), 0.0, noise=200.0)
    quiet(sc, shift, 256, period, 2, grid_gain=GRID_GAIN_CLOSED)
    sc.calibrate = (700, 900)
    sc.write(RECORD_LENGTH, 128, at=1300)
    sc.write(GRID_STEP, TURN // 128)
    sc.write(PERIOD_NOM, 2 * ONE)
    sc.read(RECORD_LENGTH)
    sc.write(CONTROL, 0, at=2300)
    sc.read(STATUS, at=2700)
    sc.write(RECORD_LENGTH, 64)
    sc.write(GRID_STEP, TURN // 64)
    sc.write(PERIOD_NOM, 4 * ONE)
    sc.write(CONTROL, RUN)
    sc.read(STATUS, at=4400)
    sc.read(STATUS)
    return register_sweep(sc, 4600)


def scale(shift):
    """SCALE = 1.37 on a carrier NCO that wraps every 2.2 cycles, then a phase step at each tone."""
    length = period = 256
    sc = Scenario("scale", 5200, seed=5)
    carrier = 0.45
    scale_value = round(1.37 * 4096)
    rate_step = np.where(sc.time >= 3600, 0.1, 0.0)
    carrier_tones(sc, shift, carrier, scale_value, period, 8, rate_step)
    sc.tone_a = 1200 * np.cos(2 * np.pi * (carrier * sc.time + shift["carrier"]
                                           + np.where(sc.time >= 2600, 0.05, 0.0)))
    sc.samples(interferogram(period, 60.0, 4.0, 3000.0, chirp=0.003), carrier, noise=30.0)
    sc.setup(length, 2, ONE, carrier_gain=CARRIER_KP, rate_gain=RATE_KP, scale=scale_value,
             phase_offset=shift["offset"])
    sc.calibrate = (1100, 1500)
    sc.write(SLIP_COUNT, 0, at=1600)
    sc.read(STATUS, at=2500)
    sc.read(SLIP_COUNT)
    sc.field_check(SLIP_COUNT, 0xFFFFFFFF, 0)
    sc.read(STATUS, at=5000)
    sc.read(DROPPED_COUNT)
    return sc


def registers(shift, registers=REGISTER_MAP, identity=ID_BASE):
    """Every register written and read back during traffic at L > T with back-pressure."""
    length, period = 128, 100
    sc = Scenario("registers", 5200, seed=6)
    sc.host_clock(SLIDING_HALF_PS, HOST_OFFSET_PS)
    sc.samples(interferogram(period, 30.0, 3.0, 2500.0), 0.0, noise=500.0)
    sc.rd_ready = (sc.random.random(sc.cycles) < 0.6).astype(int)
    sc.rd_ready[3000:3700] = 0
    sc.rate_inc = increment(1 / period)
    sc.calibrate = (900, 1000)

    # A carrier step 8 below one table entry keeps the LO phase just under an entry boundary
    # from the loop reset on, so that an error in any low bit of the NCO moves the LO.
    sc.carrier_inc = (1 << 22) - 8

    # configuration with clamps
    sc.read(ID)
    sc.read(STATUS)
    sc.write(CARRIER_INC, sc.carrier_inc)
    sc.write(RATE_INC, sc.rate_inc)
    sc.write(SCALE, 0)
    sc.write(GRID_GAIN, GRID_GAIN_CLOSED)
    sc.write(PHASE_OFFSET, shift["offset"])
    sc.write(RECORD_LENGTH, 2000)
    sc.read(RECORD_LENGTH)
    sc.write(RECORD_LENGTH, length)
    sc.write(GRID_STEP, TURN // length)
    sc.write(PERIOD_NOM, period * ONE // length)
    sc.read(PERIOD_NOM)
    sc.write(RUN_LENGTH, 0x12345)
    sc.read(RUN_LENGTH)
    sc.write(RUN_LENGTH, 0)
    sc.write(CONTROL, LOOP_RESET | RUN)
    sc.read(CONTROL)

    # polling across a run boundary
    sc.read(STATUS, at=1100)
    sc.read(STATUS)
    sc.read(STATUS)
    sc.read(STATUS)

    # patterns during traffic
    patterns = [(CARRIER_INC, 0x00000013), (CARRIER_GAIN, 0xA5C3_0000), (RATE_NCO_GAIN, 0x5A5A_A5A5),
                (SCALE, 0x1234_F00D), (LOCK_LEVEL, 0x8001_7FFF), (GRID_STEP, 0x8000_0001),
                (PERIOD_NOM, 0x0001_8001), (RECORD_LENGTH, 0x0001_0010)]
    for address, value in patterns:
        sc.write(address, value)
        sc.read(address)
    for address, value in ((CARRIER_INC, 0), (CARRIER_GAIN, 0), (RATE_NCO_GAIN, 0), (SCALE, 0),
                           (LOCK_LEVEL, 0x1000), (GRID_STEP, TURN // length),
                           (PERIOD_NOM, period * ONE // length), (RECORD_LENGTH, length)):
        sc.write(address, value)
    sc.read(RATE_INC)
    sc.read(GRID_GAIN)
    sc.read(PHASE_OFFSET)

    # unlisted and read-only addresses
    sc.write(0x44, 0xFFFFFFFF)
    sc.read(0x44)
    sc.read(0xFC)
    sc.write(ID, 0)
    sc.read(ID)

    # counters and sticky bits, the overrun seen by reads alone
    sc.read(SLIP_COUNT)
    sc.write(SLIP_COUNT, 0)
    sc.read(SLIP_COUNT)
    sc.read(STATUS, at=3900)
    sc.read(DROPPED_COUNT)
    sc.write(STATUS, 0)
    sc.read(STATUS)
    sc.write(STATUS, CONFIG_CLAMPED)
    sc.read(STATUS)
    sc.write(STATUS, 0xFFFFFFFF)
    sc.read(STATUS)
    sc.write(DROPPED_COUNT, 0x1234)
    sc.read(DROPPED_COUNT)
    sc.write(CONTROL, 0, at=4600)
    sc.read(CONTROL)
    sc.read(STATUS, at=5000)
    return register_sweep(sc, 5200, registers, identity)


def core_reset(shift, resets=()):
    """Core resets alone in mid-traffic: a run and a drain, a repeated write, a read being taken."""
    length = period = 128
    sc = Scenario("core_reset", 5700, seed=7)
    sc.samples(interferogram(period, 40.0, 3.0, 2500.0), 0.0, noise=400.0)
    sc.rd_ready = (sc.random.random(sc.cycles) < 0.8).astype(int)
    sc.rd_ready[STOP_CORE_RESET:] = 1
    for first, cycles in resets:
        sc.rst_n[first:first + cycles] = 0
    quiet(sc, shift, length, period, 1)
    sc.calibrate = (700, 900)
    sc.read(STATUS, at=1200)
    sc.read(STATUS)
    sc.read(ID, at=FIRST_CORE_RESET[0] + FIRST_CORE_RESET[1] + 1)
    sc.read(STATUS)
    quiet(sc, shift, length, period, 1, at=1500)
    sc.write(LOCK_LEVEL, 0x0123, at=2800)
    sc.read(LOCK_LEVEL)
    quiet(sc, shift, length, period, 1, at=2830)
    sc.read(PHASE_OFFSET, at=3900)
    sc.read(STATUS)
    quiet(sc, shift, length, period, 1, at=3950)
    sc.write(CONTROL, 0, at=STOP_CORE_RESET)
    sc.read(RATE_INC, at=5400)
    sc.read(STATUS, at=5500)

    # the bench's own reset in scan mode after the case, against the reset value of GRID_STEP
    sc.check[0] |= CHECK_SCAN_BYPASS
    sc.check[12:15] = [GRID_STEP, 0x0A5C3E71, 0x00400000]
    return sc


FIRST_CORE_RESET = (1480, 3)
STOP_CORE_RESET = 5200


def finish_core_reset(sc, scenario=None):
    """Put the second reset just after the write's access and the third on the read's capture.

    The write is then performed again after the reset, because its request is still held, and the
    third reset falls while the host side takes the read data. A fourth, just after the access of
    the last read of RATE_INC, performs that read again after the host side has taken the value
    before the reset. Its second acknowledge reaches the host side when the handshake is over, with
    the reset value in rdata_hold, which reg_rdata must not take.
    """
    scenario = scenario or core_reset
    shift = sc.shift
    names = ["ack_level"]
    result = traced(sc, names)
    write = next(o for o in result["ops"] if o["kind"] == "write" and o["addr"] == LOCK_LEVEL)
    access = first_edge(result["columns"], "ack_level", core_cycle(write["start"]))
    second = (access + 2, 2)
    result = traced(scenario(shift, [FIRST_CORE_RESET, second]), names)
    read = next(o for o in result["ops"] if o["kind"] == "read" and o["addr"] == PHASE_OFFSET)
    access = first_edge(result["columns"], "ack_level", core_cycle(read["start"]))
    third = (access + 3, 2)
    result = traced(scenario(shift, [FIRST_CORE_RESET, second, third]), names)
    read = next(o for o in result["ops"] if o["kind"] == "read" and o["addr"] == RATE_INC)
    access = first_edge(result["columns"], "ack_level", core_cycle(read["start"]))
    fourth = (access + 2, 2)
    sc = scenario(shift, [FIRST_CORE_RESET, second, third, fourth])

    columns = traced(sc, ["state", "ack_sync", "rdata_hold", "reg_rdata"])["columns"]
    if not any(columns["state"][k] == HOST_IDLE and columns["ack_sync"][k]
               and columns["rdata_hold"][k] != columns["reg_rdata"][k]
               for k in range(fourth[0], fourth[0] + 40)):
        raise RuntimeError("core_reset: the repeated read is not acknowledged after the handshake")
    return sc


def host_reset(shift, windows=()):
    """Host resets alone while the core runs: a write unseen, one in the synchronizer, one done."""
    length = period = 128
    sc = Scenario("host_reset", 3600, seed=8)
    sc.samples(interferogram(period, 40.0, 3.0, 2500.0), 0.0, noise=400.0)
    quiet(sc, shift, length, period, 1)
    sc.calibrate = (700, 900)
    sc.host_reset = list(windows)
    sc.reset_ops = len(sc.ops)
    sc.write(LOCK_LEVEL, 0x0456, at=1200)
    sc.read(LOCK_LEVEL)
    sc.write(GRID_STEP, TURN // length + 1, at=1800)
    sc.read(GRID_STEP)
    sc.read(RECORD_LENGTH)
    sc.write(LOCK_LEVEL, 0x0789, at=2400)
    sc.read(LOCK_LEVEL)
    sc.read(STATUS, at=3400)
    return sc


def reset_windows(columns, writes):
    """Host reset windows on three writes: before the core sees the first, while the second is
    in the core's synchronizer, and after the third's access."""
    windows = []

    # unseen: the held request is not yet set
    windows.append((writes[0]["start"] + 1, writes[0]["start"] + 5))

    # in the synchronizer: the last host falling edge between its first stage and the access
    meta = first_edge(columns, "req_meta", core_cycle(writes[1]["start"]))
    access = first_edge(columns, "ack_level", meta)
    edges = [m for m in range(writes[1]["start"], writes[1]["start"] + 20)
             if (meta + 1) * PERIOD_PS < host_fall_time(m) < (access + 1) * PERIOD_PS]
    windows.append((edges[-1], edges[-1] + 4))

    # performed: the access is done and the host has not yet taken the acknowledge
    meta = first_edge(columns, "req_meta", core_cycle(writes[2]["start"]))
    access = first_edge(columns, "ack_level", meta)
    edge = next(m for m in range(writes[2]["start"], writes[2]["start"] + 20)
                if host_fall_time(m) > (access + 1) * PERIOD_PS)
    windows.append((edge, edge + 4))
    return windows


def finish_host_reset(sc, scenario=None):
    """Put a host reset on each write: before the core sees it, in its synchronizer, after it.

    The read that follows each write starts at the release edge, which is the first access after
    the reset.
    """
    result = traced(sc, ["req_meta", "ack_level"])
    writes = [o for o in result["ops"][sc.reset_ops:] if o["kind"] == "write"][:3]
    windows = reset_windows(result["columns"], writes)
    sc = (scenario or host_reset)(sc.shift, windows)
    reads = [o for o in sc.ops if o["kind"] == "read" and o["addr"] in (LOCK_LEVEL, GRID_STEP)]
    for read, (start, stop) in zip(reads, windows):
        read["not_before"] = stop
    return sc


KICK_PAGE = 5
FRACTION_TONE = 25 / 250


def fraction(shift, kick=None):
    """A pure tone at L < T: drained points must advance in phase evenly.

    A one-cycle pulse on tone A then steps the LO by about an eighth of a turn through the
    carrier loop, which shows the loop's latency in the first point that it changes.
    """
    length, period = 200, 250
    sc = Scenario("fraction", 3000, seed=9)
    carrier = 0.45
    sc.carrier_inc = increment(carrier)
    sc.rate_inc = increment(1 / period)
    sc.samples(lambda t: 4000.0 * np.exp(2j * np.pi * FRACTION_TONE * t), carrier)
    if kick is not None:
        sc.tone_a[kick] = 2047
    sc.setup(length, 1, period * ONE // length, carrier_gain=0x7FFF, scale=0,
             phase_offset=shift["offset"])
    sc.calibrate = (700, 900)
    sc.read(STATUS, at=2800)
    sc.read(SLIP_COUNT)
    sc.check[0] |= CHECK_EVEN_PHASE
    sc.check[1] = page_mask([1, 2, 3, 4, KICK_PAGE + 1])
    sc.check[2] = round(FRACTION_TONE * period / length * TURN) & 0xFFFFFFFF
    sc.check[3] = round(phase_tolerance(FRACTION_TONE) * TURN)
    return sc


def catmull_rom_phase_error(frequency, fraction_value):
    """Phase error in turns of the cubic interpolator on a tone, against the ideal delay."""
    mu = fraction_value
    weights = [(-mu ** 3 + 2 * mu ** 2 - mu) / 2, (3 * mu ** 3 - 5 * mu ** 2 + 2) / 2,
               (-3 * mu ** 3 + 4 * mu ** 2 + mu) / 2, (mu ** 3 - mu ** 2) / 2]
    response = sum(w * np.exp(2j * np.pi * frequency * (i - 1 - mu)) for i, w in enumerate(weights))
    return np.angle(response) / (2 * np.pi)


def phase_tolerance(frequency):
    """Spread of the interpolator's phase error over all fractions, plus 0.002 turn of rounding."""
    errors = [catmull_rom_phase_error(frequency, mu) for mu in np.linspace(0.0, 1.0, 257)]
    return (max(errors) - min(errors)) + 2e-3


def finish_fraction(sc):
    """Place the tone A pulse so that it moves the half-band output, and derive the point.

    A pulse at cycle s reaches the mixer at edge s + 7 (the eighth stage of the carrier loop) and
    the half-band output at s + 10. The first point that can change is the next one delivered at
    edge s + 11 or later, whose coefficients take that output. The pulse is placed where that
    point's fraction is near one half, because the newest sample's weight vanishes at mu = 0.
    """
    names = ["m_i1", "m_q1", "y_i", "y_q", "pt_valid", "pt_index", "mu"]
    base_result = traced(sc, names)
    base = base_result["columns"]
    info = base_result["pages"][KICK_PAGE]
    page_start = base_result["beats"][info["first_beat"]][2]
    start = max(cycle for cycle in run_starts(base_result) if cycle < page_start)
    mixer = CARRIER_STAGES - 1
    for kick in range(start - 150, start - 60):
        probe = traced(fraction(sc.shift, kick), names)["columns"]
        quiet_before = all(probe[n][kick + mixer - 1] == base[n][kick + mixer - 1] for n in names[:4])
        mixer_moved = any(probe[n][kick + mixer] != base[n][kick + mixer] for n in names[:2])
        output_moved = any(probe[n][kick + mixer + 3] != base[n][kick + mixer + 3] for n in names[2:4])
        edge = kick + mixer + POINT_STAGES
        while not base["pt_valid"][edge]:
            edge += 1
        weighted = ONE // 4 <= base["mu"][edge] <= 3 * ONE // 4
        if quiet_before and mixer_moved and output_moved and weighted:
            break
    else:
        raise RuntimeError("fraction: no pulse cycle moves the half-band output at once")
    index = base["pt_index"][edge]

    kicked = fraction(sc.shift, kick)
    page, point, reference = first_difference(simulate(sc.case()), simulate(kicked.case()))
    if (page, point) != (KICK_PAGE, index):
        print(f"WARNING fraction: the model first changes page {page} point {point}, "
              f"eight stages give page {KICK_PAGE} point {index}")
    kicked.check[0] |= CHECK_FIRST_CHANGE
    kicked.check[6:8] = [KICK_PAGE, index]
    kicked.reference = reference
    return kicked


RATE_LOOP_JUMP = 2300


def rate_loop(shift, centre=100.0):
    """Closed rate loop at L < T: after the grid is put 10 points off, the centreburst comes back."""
    length, period = 200, 250
    sc = Scenario("rate_loop", 4900, seed=10)
    carrier = 0.45
    scale_value = 0x0900
    delay = 10 * period / length
    carrier_tones(sc, shift, carrier, scale_value, period, 8,
                  np.where(sc.time >= RATE_LOOP_JUMP, -delay / period, 0.0))
    sc.samples(interferogram(period, centre, 4.0, 3000.0, jumps=[(RATE_LOOP_JUMP, delay)]),
               carrier, noise=30.0)
    sc.setup(length, 1, period * ONE // length, carrier_gain=CARRIER_KP, rate_gain=30000,
             scale=scale_value, grid_gain=GRID_GAIN_CLOSED, phase_offset=shift["offset"])
    sc.calibrate = (1200, 1500)
    sc.read(STATUS, at=2000)
    sc.read(SLIP_COUNT)
    sc.read(STATUS, at=4700)
    sc.read(SLIP_COUNT)
    return sc


def burst_centres(result):
    """Index of the largest |I| + |Q| of every drained page, and its parabolic position."""
    centres = []
    for page in range(len(result["pages"])):
        magnitudes = [abs(signed32(data & 0xFFFFFFFF)) + abs(signed32(data >> 32))
                      for data, _, _ in page_beats(result, page)]
        peak = int(np.argmax(magnitudes))
        left, middle, right = (magnitudes[peak - 1], magnitudes[peak],
                               magnitudes[(peak + 1) % len(magnitudes)])
        curvature = left - 2 * middle + right
        centres.append((peak, peak + (0.5 * (left - right) / curvature if curvature else 0.0)))
    return centres


def finish_rate_loop(sc):
    """Put the burst on a point, then check pages before the jump and after the loop settles.

    The burst is moved by the fraction of a point at which the locked grid sees it, so that the
    grid's phase ripple cannot move the largest point to a neighbour.
    """
    length, period = 200, 250
    result = simulate(sc.case())
    ends = [result["beats"][info["first_beat"] + info["beats"] - 1][2] for info in result["pages"]]
    before = [page for page in range(1, len(ends)) if ends[page] < RATE_LOOP_JUMP - period]
    peak, position = burst_centres(result)[before[0]]
    sc = rate_loop(sc.shift, 100.0 - (position - peak) * period / length)
    result = simulate(sc.case())
    centres = [peak for peak, _ in burst_centres(result)]
    settled = list(range(len(centres) - 4, len(centres)))
    expected = centres[before[0]]
    wrong = [page for page in before + settled if centres[page] != expected]
    if wrong:
        print(f"WARNING rate_loop: model centres {centres}, pages {wrong} differ from {expected}")
    sc.check[0] |= CHECK_CENTRE
    sc.check[4] = page_mask(before + settled)
    sc.check[5] = expected
    return sc


# core cycle from which each cut is aimed, points left in the cut interferogram, N of its run
CUT_PLAN = ((1300, 1, 2), (1700, 2, 2), (2300, 1, 1), (2900, 2, 1))
CUT_LENGTH = 32
CUT_SEARCH = 200              # cycles after the aim in which the cut's wrap must lie
CUT_PROBE_EDGES = 8           # core edges from a write's first host edge to its access, a guess
CUT_MOVES = 4                 # moves of a write before its wrap is given up
ACCUMULATOR_STAGES = ("a1", "a2", "a3")


def cut_runs(shift, cuts=None):
    """Runs at L = T = 32 whose last interferogram a loop reset cuts to one or two points.

    Each cut is one write of RUN and LOOP_RESET, whose access lands on the grid's wrap that starts
    the run's last interferogram or one edge after it. The grid then gives that interferogram one
    or two points and a wrap, which ends the run while its last points are still on their way to
    the macros. The first two cuts are in runs at N = 2. Before each of the last two, RUN is
    cleared and N = 1 written, so that the same write starts a run from idle and cuts it.
    """
    length = period = CUT_LENGTH
    sc = Scenario("cut_runs", 3400, seed=11)
    sc.samples(interferogram(period, 10.0, 2.0, 2500.0), 0.0, noise=300.0)
    quiet(sc, shift, length, period, 2)
    sc.calibrate = (700, 900)
    for (aim, _, runs), at in zip(CUT_PLAN, cuts or [aim for aim, _, _ in CUT_PLAN]):
        if runs == 1:
            sc.write(CONTROL, 0, at=aim - 300)
            sc.write(RUN_LENGTH, 0, at=aim - 150)
        sc.write(CONTROL, RUN | LOOP_RESET, at=at)
    sc.read(STATUS, at=3300)
    sc.read(DROPPED_COUNT)
    return sc


def cut_wraps(columns, aim, runs):
    """Grid wraps after `aim` that start a run's last interferogram if a write of RUN lands there.

    At N = 2 that is the second wrap of a run (active, one interferogram remaining). At N = 1 it
    is a wrap with no run active, because the write's RUN starts the run there. The grid's run view
    is read from the edge before the wrap, which updates it.
    """
    def last(edge):
        if runs == 1:
            return not columns["grid_active"][edge - 1]
        return columns["grid_active"][edge - 1] and columns["grid_remaining"][edge - 1] == 1
    return [edge for edge in range(aim, aim + CUT_SEARCH)
            if columns["pt_valid"][edge] and columns["pt_wrap"][edge] and last(edge)]


def check_cut(sc, result, number, wrap, points):
    """Stop unless the cut run ends with every point of its last interferogram still in A1 to A3,
    which is where the drain's first reads of the page meet them."""
    columns = result["columns"]
    end = next(event for event in result["runs"]
               if event["event"] == "end" and event["cycle"] > wrap)
    before = end["cycle"] - 1
    flight = [columns[stage + "_index"][before] for stage in ACCUMULATOR_STAGES
              if columns[stage + "_valid"][before]
              and columns[stage + "_page"][before] == end["page"]]
    if not set(range(points)) <= set(flight):
        raise RuntimeError(f"{sc.name}: cut {number} ends its run at edge {end['cycle']} with "
                           f"points {flight} in flight, not 0 to {points - 1}")


def finish_cut_runs(sc, scenario=None):
    """Aim each cut at its wrap, on the trace of the case with the cuts before it placed.

    A write's access edge follows its first host edge, so the write is moved by the distance
    between its access and the edge aimed at until it lands there. A wrap that no host edge
    reaches is given up for the next one.
    """
    scenario = scenario or cut_runs
    names = ["lr", "pt_valid", "pt_wrap", "grid_active", "grid_remaining"]
    cuts = [sc.cycles] * len(CUT_PLAN)
    wraps = []
    for number, (aim, points, runs) in enumerate(CUT_PLAN):
        columns = traced(scenario(sc.shift, cuts), names)["columns"]
        for wrap in cut_wraps(columns, aim, runs):
            wanted = wrap + points - 1
            at = wanted - CUT_PROBE_EDGES
            for _ in range(CUT_MOVES):
                cuts[number] = at
                columns = traced(scenario(sc.shift, cuts), names)["columns"]
                access = first_edge(columns, "lr", at)
                if access == wanted:
                    break
                at += wanted - access
            if access == wanted:
                wraps.append(wrap)
                break
        else:
            raise RuntimeError(f"{sc.name}: no host edge lands cut {number} on its wrap")

    shift = sc.shift
    sc = scenario(shift, cuts)
    stages = [f"{stage}_{name}" for stage in ACCUMULATOR_STAGES
              for name in ("valid", "page", "index")]
    result = traced(sc, stages)
    for number, ((_, points, _), wrap) in enumerate(zip(CUT_PLAN, wraps)):
        check_cut(sc, result, number, wrap, points)
    return sc


# LOOP RESETS DURING A RUN
# Edges from the grid's load of a run's second wrap to the loop reset. The last one puts the loop
# reset's wrap into the grid register at the edge at which the run control takes the first wrap
# from A0, six stages behind it.
TAKE_DELAYS = (3, 6)
TAKE_EPISODES = (900, 1300)   # core cycles from which each episode waits for a run start
TAKE_LENGTHS = (32, 40)       # L of the runs before and after each loop reset


def loop_reset_take(shift, times=(), delays=TAKE_DELAYS):
    """Loop resets in a run's second interferogram, before its first wrap has reached A0.

    Runs of N = 2 at L = 32 take one point per cycle on an open grid with no tones. In a run's
    first interferogram the host writes L = 40 and N = 1, and the loop reset follows the grid's
    load of the second wrap by a few edges. The run that starts at the loop reset's wrap must take
    the written values. L = 32 and N = 2 are then written back for the next episode. times holds
    the core cycles of each episode's first write and of its loop reset. The host clock runs at
    the core clock's period, so that three writes fit between a run's start and its loop reset.
    """
    first, second = TAKE_LENGTHS
    sc = Scenario("loop_reset_take", 1900, seed=31)
    sc.host_clock(2 * PERIOD_PS, PERIOD_PS // 3)
    sc.samples(lambda t: np.zeros(len(t)), 0.0, noise=2000.0)
    sc.write(RECORD_LENGTH, first)
    sc.write(GRID_STEP, 0)
    sc.write(PERIOD_NOM, ONE)
    sc.write(RUN_LENGTH, 1)
    sc.write(CONTROL, LOOP_RESET)
    sc.write(CONTROL, RUN, at=600)
    sc.calibrate = (600, 700)
    for episode, start in enumerate(TAKE_EPISODES):
        write_at, reset_at = times[episode] if episode < len(times) else (start, start + 40)
        sc.write(RECORD_LENGTH, second, at=write_at)
        sc.write(RUN_LENGTH, 0)
        sc.write(CONTROL, RUN | LOOP_RESET, at=reset_at)
        sc.write(RUN_LENGTH, 1, at=reset_at + 150)
        sc.write(RECORD_LENGTH, first)
    sc.write(CONTROL, 0, at=1650)
    sc.read(STATUS, at=1800)
    sc.read(DROPPED_COUNT)
    sc.field_check(DROPPED_COUNT, 0xFFFF, 0)
    sc.delays = delays
    return sc


def aim_write(build, at, name, value, edge):
    """Core cycle for the write that build(at) places, so that the model's register `name`
    takes `value` at core edge `edge`."""
    for _ in range(8):
        column = traced(build(at), [name])["columns"][name]
        change = next(k for k in range(max(at, 1), len(column))
                      if column[k] == value and column[k - 1] != value)
        if change == edge:
            return at
        at += edge - change
    raise RuntimeError(f"the write of {name} = {value} misses edge {edge}")


def finish_loop_reset_take(sc):
    """Place each episode on a run's start and second wrap, then check what each loop reset gives.

    RECORD_LENGTH takes its value two edges after the run's start took the configuration, and
    the loop reset is the edge `delay` after the grid loaded the second wrap.
    """
    shift, delays = sc.shift, sc.delays
    times = []
    for (start, delay) in zip(TAKE_EPISODES, delays):
        late = (start + 300, start + 360)
        columns = traced(loop_reset_take(shift, times + [late], delays), ["pt_take"])["columns"]
        take = first_edge(columns, "pt_take", start)
        write_at = aim_write(lambda at: loop_reset_take(shift, times + [(at, at + 60)], delays),
                             take - 4, "record_length", TAKE_LENGTHS[1], take + 2)
        columns = traced(loop_reset_take(shift, times + [(write_at, write_at + 60)], delays),
                         ["pt_wrap"])["columns"]
        wrap = first_edge(columns, "pt_wrap", take + 1)
        reset_at = aim_write(lambda at: loop_reset_take(shift, times + [(write_at, at)], delays),
                             write_at + 30, "lr", 1, wrap + delay - 1)
        times.append((write_at, reset_at))
    sc = loop_reset_take(shift, times, delays)
    sc.shift = shift

    result = traced(sc, ["pt_take", "pt_wrap", "lr", "a0_valid", "a0_wrap"])
    columns = result["columns"]
    starts = [event for event in result["runs"] if event["event"] == "start"]
    for start, (write_at, _) in zip(TAKE_EPISODES, times):
        take = first_edge(columns, "pt_take", start)
        wrap = first_edge(columns, "pt_wrap", take + 1)
        reset = first_edge(columns, "lr", wrap) + 1
        cut = first_edge(columns, "pt_wrap", reset)
        arrival = next(k for k in range(wrap, len(columns["a0_wrap"]))
                       if columns["a0_valid"][k] and columns["a0_wrap"][k])
        if cut > arrival + 1:
            raise RuntimeError(f"loop_reset_take: the wrap at edge {cut} follows the run "
                               f"control's decision on the wrap of edge {wrap}")
        run = next(event for event in starts if event["cycle"] > cut)
        if (run["length"], run["interferograms"]) != (TAKE_LENGTHS[1], 1):
            raise RuntimeError(f"loop_reset_take: the run after the loop reset at edge {reset} "
                               f"takes L = {run['length']} and N = {run['interferograms']}")
    return sc


SLIP_OFFSET = 0x10000000      # puts psi_err far below -LIMIT on the open grid at L = 1024
SLIP_INDEX = 200              # grid index at the loop reset during the run


def loop_reset_slip(shift, resets=(1900, 3900)):
    """Loop resets at L = 1024 on an open grid that slips back at every third point.

    A loop reset at point 200 of a run's first interferogram must give a wrap at the next point,
    which the run counts as its fall, and no point of the cut interferogram may land at index
    1023. RUN is then cleared, and a loop reset with no run active slips back to index 1023, which
    belongs to no run.
    """
    sc = Scenario("loop_reset_slip", 5600, seed=32)
    sc.samples(lambda t: np.zeros(len(t)), 0.0, noise=2000.0)
    sc.write(GRID_GAIN, 0)
    sc.write(PHASE_OFFSET, SLIP_OFFSET)
    sc.write(PERIOD_NOM, ONE)
    sc.write(RUN_LENGTH, 1)
    sc.write(CONTROL, LOOP_RESET)
    sc.write(CONTROL, RUN)
    sc.calibrate = (600, 700)
    sc.write(CONTROL, RUN | LOOP_RESET, at=resets[0])
    sc.write(CONTROL, 0, at=resets[0] + 200)
    sc.write(CONTROL, LOOP_RESET, at=resets[1])
    sc.read(SLIP_COUNT, at=5300)
    sc.read(STATUS)
    sc.read(DROPPED_COUNT)
    sc.field_check(DROPPED_COUNT, 0xFFFF, 0)
    return sc


def finish_loop_reset_slip(sc):
    """Put the loop reset during the run on point 200, then check the first point after each."""
    shift = sc.shift
    names = ["pt_valid", "pt_index", "pt_wrap", "psi_err", "slip_hold", "active_step", "lr",
             "active"]
    columns = traced(sc, names)["columns"]
    running = first_edge(columns, "active", 0)
    point = first_edge(columns, "pt_index", running, SLIP_INDEX)
    at = aim_write(lambda at: loop_reset_slip(shift, (at, 3900)), point - 10, "lr", 1, point - 1)
    sc = loop_reset_slip(shift, (at, 3900))
    sc.shift = shift

    columns = traced(sc, names)["columns"]
    for reset, wrap, index in ((first_edge(columns, "lr", running) + 1, 1, 0),
                               (first_edge(columns, "lr", 3900) + 1, 0, 1023)):
        edge = first_edge(columns, "pt_valid", reset)
        step = columns["active_step"][edge - 1]
        error = signed32(columns["psi_err"][edge - 1])
        if error >= -(step + (step >> 1)) or columns["slip_hold"][edge - 1]:
            raise RuntimeError(f"loop_reset_slip: the point at edge {edge} could not slip back")
        if (columns["pt_wrap"][edge], columns["pt_index"][edge]) != (wrap, index):
            raise RuntimeError(f"loop_reset_slip: the point at edge {edge} gives index "
                               f"{columns['pt_index'][edge]}, wrap {columns['pt_wrap'][edge]}")
    if columns["active"][first_edge(columns, "lr", 3900)]:
        raise RuntimeError("loop_reset_slip: a run is active at the second loop reset")
    return sc


# LOOP RESETS AFTER A BOUNDARY THAT STARTS NO RUN
# Each episode: (kind, first core cycle). A "busy" boundary ends a run of L = 35 while the page of the
# run of L = 42 before it still drains, and a "started" one starts a run, after which the loop reset's
# wrap stays a fall of that run. A boundary with RUN clear cannot be followed so closely, since the
# write of the loop reset sets RUN before the boundary's decision.
IDLE_EPISODES = (("busy", 900), ("busy", 1500), ("started", 2100))
IDLE_DELAYS = (7, 2, 4)       # edges from the grid's load of the boundary to the loop reset
IDLE_LENGTHS = (42, 35)       # L of the draining run and of the run that ends at the boundary


def loop_reset_idle(shift, times=(), delays=IDLE_DELAYS):
    """Loop resets whose wrap reaches the grid before the run control has decided the boundary ahead.

    One point per cycle on an open grid with no tones. In each episode a boundary is taken with
    N = 2 written (RUN_LENGTH 1), and the loop reset follows the grid's load of that boundary by
    `delay` edges, so that its wrap comes before the report of the decision. Where the boundary
    starts no run, the loop reset's wrap must start the run, at L = 35 and N = 2; where it starts
    one, that wrap is the run's second interferogram. times holds per episode the core cycles of
    the writes that each episode aims. The host clock runs at the core clock's period, so that
    the writes fit in the runs of L = 35.
    """
    long, short = IDLE_LENGTHS
    sc = Scenario("loop_reset_idle", 2800, seed=33)
    sc.host_clock(2 * PERIOD_PS, PERIOD_PS // 3)
    sc.samples(lambda t: np.zeros(len(t)), 0.0, noise=2000.0)
    sc.write(RECORD_LENGTH, short)
    sc.write(GRID_STEP, 0)
    sc.write(PERIOD_NOM, ONE)
    sc.write(RUN_LENGTH, 1)
    sc.write(CONTROL, LOOP_RESET)
    sc.calibrate = (600, 700)
    for episode, (kind, start) in enumerate(IDLE_EPISODES):
        aimed = times[episode] if episode < len(times) else ()
        def at(number, default):
            return aimed[number] if number < len(aimed) else default
        if kind == "busy":
            sc.write(RECORD_LENGTH, long, at=start)
            sc.write(RUN_LENGTH, 0)
            sc.write(CONTROL, RUN)
            sc.write(RECORD_LENGTH, short, at=at(0, start + 300))
            sc.write(RUN_LENGTH, 1, at=at(1, start + 360))
            reset_at = at(2, start + 420)
        else:
            sc.write(CONTROL, RUN, at=start)
            reset_at = at(0, start + 420)
        sc.write(CONTROL, RUN | LOOP_RESET, at=reset_at)
        sc.write(CONTROL, 0, at=reset_at + 60)
        sc.write(RECORD_LENGTH, short, at=reset_at + 250)
        sc.write(RUN_LENGTH, 1)
    sc.read(STATUS, at=2650)
    sc.read(DROPPED_COUNT)
    sc.delays = delays
    return sc


def finish_loop_reset_idle(sc):
    """Aim each episode's writes on the trace, then check what each loop reset's wrap gives.

    A write of L lands 20 edges and one of N ten edges after the take before it, and the loop
    reset `delay` edges after the grid's load of the boundary.
    """
    shift, delays = sc.shift, sc.delays
    long, short = IDLE_LENGTHS
    times = []

    def build(episode_times):
        return loop_reset_idle(shift, times + [episode_times], delays)

    def take_after(columns, edge):
        return first_edge(columns, "pt_take", edge + 1)

    def started_take(columns, edge):
        """The take of the first run that starts after `edge`."""
        rise = first_edge(columns, "active", edge)
        return max(k for k in range(edge, rise) if columns["pt_take"][k])

    names = ["pt_take", "active"]
    for (kind, start), delay in zip(IDLE_EPISODES, delays):
        late = start + 700
        if kind == "busy":
            columns = traced(build((late, late, late)), names)["columns"]
            first = started_take(columns, start)
            length_at = aim_write(lambda at: build((at, late, late)), first + 12,
                                  "record_length", short, first + 20)
            columns = traced(build((length_at, late, late)), names)["columns"]
            second = take_after(columns, first)
            runs_at = aim_write(lambda at: build((length_at, at, late)), second + 2,
                                "run_length", 1, second + 10)
            columns = traced(build((length_at, runs_at, late)), names)["columns"]
            boundary = take_after(columns, second)
            reset_at = aim_write(lambda at: build((length_at, runs_at, at)), boundary - 20,
                                 "lr", 1, boundary + delay - 1)
            times.append((length_at, runs_at, reset_at))
        else:
            columns = traced(build((late,)), names)["columns"]
            boundary = take_after(columns, started_take(columns, start))
            reset_at = aim_write(lambda at: build((at,)), boundary - 20, "lr", 1,
                                 boundary + delay - 1)
            times.append((reset_at,))
    sc = loop_reset_idle(shift, times, delays)
    sc.shift = shift

    names = ["pt_take", "pt_wrap", "lr", "takes_pending", "grid_remaining", "a0_valid", "a0_wrap",
             "run_boundary"]
    result = traced(sc, names)
    columns = result["columns"]

    def arrival(edge):
        return first_edge(columns, "a0_wrap", edge)

    for (kind, start), delay in zip(IDLE_EPISODES, delays):
        reset = first_edge(columns, "lr", start) + 1
        boundary = reset - delay
        wrap = first_edge(columns, "pt_wrap", reset)
        if not columns["pt_take"][boundary] or columns["pt_take"][wrap] \
                or not columns["takes_pending"][wrap - 1] or columns["grid_remaining"][boundary] != 1:
            raise RuntimeError(f"loop_reset_idle: the {kind} episode's wrap at edge {wrap} does not "
                               f"follow the take at edge {boundary} before its report")
        first, second = arrival(boundary), arrival(arrival(boundary) + 1)
        if second - first != wrap - boundary:
            raise RuntimeError(f"loop_reset_idle: the {kind} episode's wraps reach A0 apart")
        starts = [event for event in result["runs"] if event["event"] == "start"]
        at_boundary = [event for event in starts if first < event["cycle"] <= second]
        at_wrap = [event for event in starts if event["cycle"] == second + 1]
        if kind == "started":
            if len(at_boundary) != 1 or columns["run_boundary"][second + 1]:
                raise RuntimeError(f"loop_reset_idle: the run started at edge {boundary} does not go "
                                   f"on through the wrap at edge {wrap}")
        elif at_boundary or not columns["run_boundary"][second + 1] \
                or any((run["length"], run["interferograms"]) != (short, 2) for run in at_wrap):
            raise RuntimeError(f"loop_reset_idle: the {kind} episode's wrap at edge {wrap} is no "
                               f"boundary of a run of L = {short}, N = 2")
    return sc


# name: (scenario, step after calibration)
CASES = dict(workload=(workload, None), slips=(slips, finish_slips),
             slips_half=(slips_half, add_slips), pages=(pages, None),
             min_length=(min_length, None), length_change=(length_change, None),
             scale=(scale, None), registers=(registers, None),
             core_reset=(core_reset, finish_core_reset), host_reset=(host_reset, finish_host_reset),
             fraction=(fraction, finish_fraction), rate_loop=(rate_loop, finish_rate_loop),
             cut_runs=(cut_runs, finish_cut_runs),
             loop_reset_take=(loop_reset_take, finish_loop_reset_take),
             loop_reset_slip=(loop_reset_slip, finish_loop_reset_slip),
             loop_reset_idle=(loop_reset_idle, finish_loop_reset_idle))


def build(name, verbose=False):
    function, finish = CASES[name]
    sc = calibrated(function)
    if finish:
        shift = sc.shift
        sc = finish(sc)
        sc.shift = shift
    case = sc.case()
    result = simulate(case)
    check_sweep(sc, result)
    folder = os.path.join(CASES_DIR, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    write_case(folder, case, result)
    with open(os.path.join(folder, "check.hex"), "w") as handle:
        for word in sc.check:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    if sc.reference is not None:
        with open(os.path.join(folder, "reference.hex"), "w") as handle:
            for word in sc.reference + [0]:
                handle.write(f"{word:017x}\n")

    starts = [(event["cycle"], event["length"], event["interferograms"])
              for event in result["runs"] if event["event"] == "start"]
    print(f"{name}: {sc.cycles} cycles, {len(sc.ops)} ops, {len(result['beats'])} beats, "
          f"{len(result['pages'])} pages, {len(starts)} runs")
    if verbose:
        for op, outcome in zip(sc.ops, result["ops"]):
            if op["kind"] == "read":
                value = outcome["value"]
                text = "none" if value is None else f"0x{value:08x}"
                print(f"  read 0x{op['addr']:02x} at edge {outcome['start']}: {text}"
                      f"{' interrupted' if outcome['interrupted'] else ''}")
        print(f"  runs (cycle, L, N): {starts}")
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
