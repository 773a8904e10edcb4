import math
import random

import pytest

from model.case import main, read_case, simulate, write_case
from model.engine import ADDRESS, ONE, Engine, s16
from model.tables import quarter_table, sincos_tables

CLEAR_CYCLES = 520


# HELPERS
def started(settings, order=3, revision="base"):
    engine = Engine(order, revision)
    engine.set_core_reset(False)
    for _ in range(CLEAR_CYCLES):
        engine.core_edge(0, 0, 0, 0, 1)
    assert engine.read_register(ADDRESS["STATUS"]) & 1 == 0
    engine.write_register(ADDRESS["SLIP_COUNT"], 0)
    for name, value in settings:
        engine.write_register(ADDRESS[name], value & 0xFFFFFFFF)
    return engine


def run(engine, cycles, tone_a=None, tone_b=None, samples=None, rd_ready=None, start=0):
    for k in range(start, start + cycles):
        x0, x1 = samples(k) if samples else (0, 0)
        engine.core_edge(tone_a(k) if tone_a else 0, tone_b(k) if tone_b else 0, x0, x1,
                         rd_ready(k) if rd_ready else 1)


def first_change(base, other, column):
    for row_base, row_other in zip(base, other):
        if row_base[column] != row_other[column]:
            return row_base[0]
    return None


def lock_settings(length, interferogram, proportional, integral):
    return [("RECORD_LENGTH", length), ("GRID_STEP", round(2**32 / length)),
            ("PERIOD_NOM", round(ONE * interferogram / length)),
            ("RATE_INC", round(2**32 / interferogram)), ("RATE_NCO_GAIN", 20000),
            ("GRID_GAIN", proportional | integral << 16), ("CONTROL", 2)]


def tone(amplitude, period, phase=0.0):
    return lambda k: round(amplitude * math.cos(2 * math.pi * k / period + phase))


def noise(seed):
    generator = random.Random(seed)
    table = [(generator.randint(-8000, 8000), generator.randint(-8000, 8000))
             for _ in range(4096)]
    return lambda k: table[k % 4096]


def blank_case(cycles, rd_ready=None, samples=None):
    samples = samples or noise(7)
    pairs = [samples(k) for k in range(cycles)]
    return dict(tone_a=[0] * cycles, tone_b=[0] * cycles,
                adc_sample0=[pair[0] for pair in pairs], adc_sample1=[pair[1] for pair in pairs],
                rd_ready=[1] * cycles if rd_ready is None else rd_ready,
                rst_n=[0] * 4 + [1] * (cycles - 4), ops=[], host_reset=[])


def write(name, value, not_before=0):
    return dict(kind="write", addr=ADDRESS[name], wdata=value & 0xFFFFFFFF, not_before=not_before)


def read(name, not_before=0):
    return dict(kind="read", addr=ADDRESS[name], not_before=not_before)


def reference_pages(rows, runs):
    """Sums per finished run, from the A1 stream, in the order the runs ended."""
    starts = {}
    pages = []
    for event in runs:
        if event["event"] == "start":
            starts[event["page"]] = event
        elif event["event"] == "end":
            start = starts.pop(event["page"])
            sums = [[0, 0] for _ in range(event["length"])]
            for cycle, valid, page, index, value_i, value_q in rows:
                if valid and page == event["page"] and start["cycle"] <= cycle < event["cycle"]:
                    sums[index][0] += value_i
                    sums[index][1] += value_q
            pages.append(sums)
    return pages


def beats_as_pages(beats):
    pages = [[]]
    for data, last, _ in beats:
        value_i = (data & 0xFFFFFFFF) - ((data >> 31 & 1) << 32)
        value_q = (data >> 32) - ((data >> 63 & 1) << 32)
        pages[-1].append([value_i, value_q])
        if last:
            pages.append([])
    return pages[:-1]


ACCUMULATOR_TRACE = ["a1_valid", "a1_page", "a1_index", "a1_i", "a1_q"]


# SINE TABLE
def test_quarter_table_and_quadrants():
    table = quarter_table()
    assert len(table) == 256 and table[0] == 6 and table[255] == 2047
    sine, cosine = sincos_tables()
    for k in range(1024):
        angle = 2 * math.pi * (k + 0.5) / 1024
        assert abs(sine[k] - 2047 * math.sin(angle)) <= 0.5
        assert abs(cosine[k] - 2047 * math.cos(angle)) <= 0.5


# LOOP LATENCIES
def test_carrier_loop_latency_is_eight_stages():
    names = ["a_q", "ta_s", "c_err", "c_prop", "c_corr", "theta", "lo_c0", "lo_s0", "lo_c1",
             "lo_s1", "m_i0", "m_q0", "m_i1", "m_q1"]
    step_cycle = 300
    traces = []
    for stepped in (False, True):
        engine = started([("CARRIER_INC", 0x0A000000), ("CARRIER_GAIN", 3 << 16 | 4000),
                          ("CONTROL", 2)])
        engine.trace(names)
        base = tone(1500, 25.0)
        shifted = tone(1500, 25.0, math.pi / 2)
        run(engine, 400, tone_a=lambda k: shifted(k) if stepped and k >= step_cycle else base(k),
            samples=lambda k: (3000, -3000))
        traces.append(engine.trace_rows)
    start = traces[0][0][0]
    changes = {name: first_change(*traces, column) - start - step_cycle
               for column, name in enumerate(names, 1)}
    stages = {name: changes[name] for name in names[:6]}
    assert stages == dict(a_q=0, ta_s=1, c_err=2, c_prop=3, c_corr=4, theta=5)
    assert min(changes[name] for name in names[6:10]) == 6
    assert min(changes[name] for name in names[10:]) == 7


def test_rate_loop_latency():
    names = ["b_q", "tb_s", "b_corr", "psi_err", "g_prop", "period", "r", "mu", "f1_i",
             "pt_valid"]
    settings = lock_settings(64, 96, 8, 0)
    probe = started(settings)
    probe.trace(["pt_valid"])
    run(probe, 3000, tone_b=tone(32, 96), samples=noise(3))
    valid = [row[1] for row in probe.trace_rows]
    step_cycle = next(k for k in range(2000, 2900) if valid[k + 5] and valid[k + 6])
    traces = []
    for stepped in (False, True):
        engine = started(settings)
        engine.trace(names)
        base = tone(32, 96)
        shifted = tone(32, 96, math.pi / 2)
        run(engine, 3000, tone_b=lambda k: shifted(k) if stepped and k >= step_cycle else base(k),
            samples=noise(3))
        traces.append(engine.trace_rows)
    start = traces[0][0][0]
    changes = {name: first_change(*traces, column) - start - step_cycle
               for column, name in enumerate(names[:-1], 1)}
    assert changes == dict(b_q=0, tb_s=1, b_corr=2, psi_err=3, g_prop=4, period=5, r=6, mu=6,
                           f1_i=7)


# POINTS PER INTERFEROGRAM
@pytest.mark.parametrize("interferogram, integral", [(64, 0), (64.5, 1)])
def test_exactly_l_points_per_interferogram_when_locked(interferogram, integral):
    length = 64
    engine = started(lock_settings(length, interferogram, 8, integral))
    engine.trace(["pt_valid", "pt_wrap", "slip_ahead", "slip_back"])
    run(engine, 9000, tone_b=tone(32, interferogram, 0.3))
    rows = [row for row in engine.trace_rows if row[1]][-60 * length:]
    wraps = [position for position, row in enumerate(rows) if row[2]]
    assert len(wraps) >= 58
    assert {b - a for a, b in zip(wraps, wraps[1:])} == {length}
    assert rows[wraps[0]][3:] == rows[-1][3:]
    cycles = [rows[position][0] for position in wraps]
    spans = [b - a for a, b in zip(cycles, cycles[1:])]
    if interferogram == length:
        assert set(spans) == {length}
    else:
        assert set(spans) <= {length, length + 1}
        assert abs((cycles[-1] - cycles[0]) - interferogram * (len(cycles) - 1)) <= 1


# SLIPS
@pytest.mark.parametrize("direction", ["ahead", "back"])
def test_single_slip_skips_or_repeats_one_index(direction):
    length = 64
    step = 2**32 // length
    settings = [("RECORD_LENGTH", length), ("GRID_STEP", step), ("PERIOD_NOM", 4 * ONE),
                ("RATE_INC", step // 4), ("PHASE_OFFSET", -step), ("CONTROL", 2)]
    engine = started(settings)
    engine.trace(["pt_valid", "pt_index", "psi_err"])
    run(engine, 1000)
    engine.write_register(ADDRESS["SLIP_COUNT"], 0)
    offset = -round(2.2 * step) if direction == "ahead" else 2 * step
    engine.write_register(ADDRESS["PHASE_OFFSET"], offset & 0xFFFFFFFF)
    run(engine, 1000, start=1000)
    indices = [row[2] for row in engine.trace_rows if row[1]][200:]
    moves = [(b - a) % length for a, b in zip(indices, indices[1:])]
    expected_move = 2 if direction == "ahead" else 0
    assert sorted(moves)[-1 if direction == "ahead" else 0] == expected_move
    assert moves.count(expected_move) == 1 and moves.count(1) == len(moves) - 1
    slips = engine.read_register(ADDRESS["SLIP_COUNT"])
    assert slips == (1 if direction == "ahead" else 1 << 16)


# ACCUMULATOR
@pytest.mark.parametrize("spacing", [1, 2, 3])
def test_forwarding_matches_unpipelined_sums(spacing):
    length = 32
    step = 2**32 // length
    engine = started([("RECORD_LENGTH", length), ("GRID_STEP", step),
                      ("PERIOD_NOM", spacing * ONE), ("RATE_INC", step // spacing),
                      ("RUN_LENGTH", 3), ("CONTROL", 2)])
    engine.trace(ACCUMULATOR_TRACE)
    engine.write_register(ADDRESS["CONTROL"], 1)
    samples = noise(11)
    beats = []
    for block in range(12):
        engine.write_register(ADDRESS["PHASE_OFFSET"], (block + 1) * 2 * step & 0xFFFFFFFF)
        for k in range(block * 300, block * 300 + 300):
            engine.core_edge(0, 0, *samples(k), 1)
            if engine.beat is not None:
                beats.append(engine.beat + (k,))
    rows = engine.trace_rows
    points = {row[0]: (row[2], row[3]) for row in rows if row[1]}
    repeats = {cycle - earlier for cycle, point in points.items() for earlier in
               (cycle - 1, cycle - 2, cycle - 3) if points.get(earlier) == point}
    assert repeats == {spacing}
    expected = reference_pages(rows, engine.run_log)
    drained = beats_as_pages(beats)
    assert len(drained) >= 6
    assert drained == expected[:len(drained)]


def run_case(length, runs, extra_ops=(), cycles=3000, rd_ready=None):
    step = 2**32 // length
    case = blank_case(cycles, rd_ready)
    case["ops"] = [read("STATUS", 10), write("RECORD_LENGTH", length, 400),
                   write("GRID_STEP", step), write("RATE_INC", step),
                   write("RUN_LENGTH", runs - 1), write("CONTROL", 2), write("CONTROL", 1)]
    case["ops"] += list(extra_ops)
    return case, simulate(case, trace=ACCUMULATOR_TRACE)


def test_runs_drain_l_beats_per_page_with_last_on_final_point():
    length = 40
    case, result = run_case(length, 3)
    pages = result["pages"]
    assert len(pages) >= 5
    assert all(page["beats"] == length and page["length"] == length for page in pages)
    assert [page["page"] for page in pages[:4]] == [0, 1, 0, 1]
    lasts = [last for _, last, _ in result["beats"]]
    assert all(lasts[position] == (position % length == length - 1)
               for position in range(len(lasts)))
    for page in pages:
        cycles = [beat[2] for beat in result["beats"][page["first_beat"]:
                                                      page["first_beat"] + length]]
        assert cycles == list(range(cycles[0], cycles[0] + length))
    expected = reference_pages(result["trace"], result["runs"])
    assert beats_as_pages(result["beats"]) == expected[:len(pages)]
    assert result["ops"][0]["value"] == 1


def test_overrun_with_rd_ready_low():
    length = 40
    cycles = 3000
    ready = [1] * 900 + [0] * 1200 + [1] * 900
    stall = [read("STATUS", 1000), read("DROPPED_COUNT"), write("STATUS", 0x100, 1100),
             read("STATUS"), read("DROPPED_COUNT", 1300), read("STATUS", 1900)]
    case, result = run_case(length, 1, stall, cycles, ready)
    ops = result["ops"]
    status_during, dropped, _, status_cleared, dropped_later, status_after = \
        [op["value"] for op in ops[-6:]]
    assert status_during & 0x108 == 0x108
    assert dropped > 0 and dropped_later > dropped
    assert status_cleared & 0x108 == 0x008
    assert status_after & 0x100 == 0
    stalled = [beat for beat in result["beats"] if 900 <= beat[2] < 2100]
    assert not stalled
    pages = result["pages"]
    assert all(page["beats"] == length for page in pages)
    starts = [event["cycle"] for event in result["runs"] if event["event"] == "start"]
    assert any(b - a > 10 * length for a, b in zip(starts, starts[1:]))
    expected = reference_pages(result["trace"], result["runs"])
    assert beats_as_pages(result["beats"]) == expected[:len(pages)]


def cut_run(points, runs, revision):
    """Runs at L = 32 and one point per cycle, the second cut to `points` by a loop reset.

    The loop reset is written one or two edges after the grid's wrap that starts the second run's
    last interferogram, so that the grid gives that interferogram `points` points and then a wrap.
    At N = 1 the second run starts from idle, after RUN was cleared and the first page drained.
    """
    length = 32
    step = 2**32 // length
    engine = started([("RECORD_LENGTH", length), ("GRID_STEP", step), ("RATE_INC", step),
                      ("RUN_LENGTH", runs - 1), ("CONTROL", 2)], revision=revision)
    engine.trace(ACCUMULATOR_TRACE)
    samples = noise(13)
    beats = []

    def edge():
        engine.core_edge(0, 0, *samples(engine.cycle), 1)
        if engine.beat is not None:
            beats.append(engine.beat + (engine.cycle - 1,))

    def grid_wrap():
        while True:
            edge()
            if engine.c["pt_valid"] and engine.c["pt_wrap"]:
                return

    grid_wrap()
    for _ in range(10):
        edge()
    engine.write_register(ADDRESS["CONTROL"], 1)
    if runs == 1:
        for _ in range(2):
            grid_wrap()
        engine.write_register(ADDRESS["CONTROL"], 0)
        for _ in range(3):
            grid_wrap()
        for _ in range(10):
            edge()
        engine.write_register(ADDRESS["CONTROL"], 1)
        grid_wrap()
    else:
        for _ in range(2 * runs):
            grid_wrap()
    for _ in range(points - 1):
        edge()
    engine.write_register(ADDRESS["CONTROL"], 3)
    for _ in range(6 * length):
        edge()
    return engine, beats


@pytest.mark.parametrize("revision", ["base", "final"])
@pytest.mark.parametrize("runs", [1, 2])
@pytest.mark.parametrize("points", [1, 2])
def test_run_cut_to_one_or_two_points_drains_every_sum(points, runs, revision):
    engine, beats = cut_run(points, runs, revision)
    ends = [event for event in engine.run_log if event["event"] == "end"]
    assert len(ends) >= 3
    rows = engine.trace_rows
    cut = ends[1]
    last_wrap = max(row[0] for row in rows
                    if row[1] and row[2] == cut["page"] and row[3] == 0 and row[0] < cut["cycle"])
    assert [row[3] for row in rows if row[1] and row[2] == cut["page"]
            and last_wrap <= row[0] < cut["cycle"]] == list(range(points))
    expected = reference_pages(rows, engine.run_log)
    drained = beats_as_pages(beats)
    assert len(drained) >= 3
    assert drained == expected[:len(drained)]


# LOOP RESET DURING A RUN
def run_until_start(engine, samples=None):
    while not any(event["event"] == "start" for event in engine.run_log):
        engine.core_edge(0, 0, *(samples(engine.cycle) if samples else (0, 0)), 1)


def run_until_wrap(engine):
    engine.core_edge(0, 0, 0, 0, 1)
    while not engine.c["pt_wrap"]:
        engine.core_edge(0, 0, 0, 0, 1)


@pytest.mark.parametrize("revision, delay", [("base", 3), ("base", 6), ("final", 3), ("final", 8)])
def test_loop_reset_behind_an_uncounted_wrap_starts_the_written_run(revision, delay):
    engine = started([("RECORD_LENGTH", 32), ("GRID_STEP", 0), ("RUN_LENGTH", 1), ("CONTROL", 2)],
                     revision=revision)
    engine.write_register(ADDRESS["CONTROL"], 1)
    run_until_start(engine)
    run(engine, 5)
    engine.write_register(ADDRESS["RECORD_LENGTH"], 40)
    engine.write_register(ADDRESS["RUN_LENGTH"], 0)
    run_until_wrap(engine)
    run(engine, delay - 1)
    engine.write_register(ADDRESS["CONTROL"], 3)
    run(engine, 300)
    starts = [(event["length"], event["interferograms"]) for event in engine.run_log
              if event["event"] == "start"]
    assert starts[:3] == [(32, 2), (40, 1), (40, 1)]
    assert [drain["length"] for drain in engine.drain_log[:3]] == [32, 40, 40]


def test_loop_reset_behind_a_take_counts_its_wrap_in_the_new_run():
    # RECORD_LENGTH is written through the backdoor, closer to the loop reset than the port allows.
    engine = started([("RECORD_LENGTH", 32), ("GRID_STEP", 0), ("RUN_LENGTH", 1), ("CONTROL", 2)])
    run(engine, 100)
    engine.trace(["pt_wrap", "active_length"])
    run_until_wrap(engine)
    engine.write_register(ADDRESS["CONTROL"], 1)
    engine.write_register(ADDRESS["RECORD_LENGTH"], 40)
    run(engine, 2)
    engine.write_register(ADDRESS["CONTROL"], 3)
    run(engine, 200)
    rows = engine.trace_rows
    wraps = [row[0] for row in rows if row[1]]
    assert wraps[2] - wraps[1] == 32
    assert [row[2] for row in rows if row[0] in wraps[:3]] == [32, 32, 40]
    starts = [(event["length"], event["interferograms"]) for event in engine.run_log
              if event["event"] == "start"]
    assert starts[:2] == [(32, 2), (40, 2)]
    assert [drain["length"] for drain in engine.drain_log[:1]] == [32]


@pytest.mark.parametrize("revision, delay", [("base", 1), ("base", 4), ("base", 7), ("final", 1),
                                             ("final", 5), ("final", 9)])
def test_loop_reset_behind_a_boundary_that_starts_no_run_gives_a_boundary(revision, delay):
    # The readout stalls, so both pages stay busy once two runs of N = 1 have started, and the
    # boundary that ends the second one drops its run. The loop reset's wrap follows that boundary
    # before the report of its decision reaches the grid, and must drop a run too.
    engine = started([("RECORD_LENGTH", 32), ("GRID_STEP", 0), ("RUN_LENGTH", 0), ("CONTROL", 2)],
                     revision=revision)
    engine.write_register(ADDRESS["CONTROL"], 1)
    while sum(event["event"] == "start" for event in engine.run_log) < 2:
        engine.core_edge(0, 0, 0, 0, 0)
    engine.write_register(ADDRESS["RUN_LENGTH"], 1)
    engine.core_edge(0, 0, 0, 0, 0)
    while not engine.c["pt_take"]:
        engine.core_edge(0, 0, 0, 0, 0)
    run(engine, delay - 1, rd_ready=lambda k: 0)
    engine.write_register(ADDRESS["CONTROL"], 3)
    run(engine, 20, rd_ready=lambda k: 0)
    assert engine.read_register(ADDRESS["DROPPED_COUNT"]) == 2
    assert engine.c["open_fall"] == 0 and engine.c["grid_remaining"] == 1


@pytest.mark.parametrize("revision", ["base", "final"])
def test_loop_reset_during_a_run_at_l_1024_gives_a_wrap(revision):
    engine = started([("RUN_LENGTH", 1), ("PHASE_OFFSET", 0x10000000), ("CONTROL", 2)],
                     revision=revision)
    samples = noise(5)
    engine.write_register(ADDRESS["CONTROL"], 1)
    engine.trace(["pt_valid", "pt_index", "pt_wrap", "a1_valid", "a1_index"])
    run_until_start(engine, samples)
    while engine.c["pt_index"] != 200:
        engine.core_edge(0, 0, *samples(engine.cycle), 1)
    reset = engine.cycle
    engine.write_register(ADDRESS["CONTROL"], 3)
    run(engine, 4000, samples=samples, start=engine.cycle)
    rows = [row for row in engine.trace_rows if row[0] >= reset]
    points = [row for row in rows if row[1]]
    assert points[0][2:4] == [0, 1]
    assert not [row for row in rows[:20] if row[4] and row[5] == 1023]
    wraps = [row[0] for row in points if row[3]]
    end = next(event["cycle"] for event in engine.run_log if event["event"] == "end")
    assert wraps[1] < end < wraps[2]


def test_loop_reset_with_no_run_at_l_1024_may_repeat_index_1023():
    engine = started([("PHASE_OFFSET", 0x10000000), ("CONTROL", 2)])
    run(engine, 600)
    engine.write_register(ADDRESS["SLIP_COUNT"], 0)
    engine.write_register(ADDRESS["CONTROL"], 2)
    engine.trace(["pt_valid", "pt_index", "pt_wrap"])
    run(engine, 10)
    points = [row for row in engine.trace_rows if row[1]]
    assert points[0][2:4] == [1023, 0] and points[1][2:4] == [0, 1]
    assert engine.read_register(ADDRESS["SLIP_COUNT"]) >> 16 >= 1


# REGISTER PORT
def test_record_length_and_period_nom_clamps():
    case = blank_case(2500)
    case["ops"] = [read("STATUS", 10), read("ID"),
                   write("RECORD_LENGTH", 5, 400), read("RECORD_LENGTH"), read("STATUS"),
                   write("STATUS", 0x800), read("STATUS"),
                   write("RECORD_LENGTH", 0x10020), read("RECORD_LENGTH"), read("STATUS"),
                   write("RECORD_LENGTH", 0xFFFF), read("RECORD_LENGTH"),
                   write("STATUS", 0x800),
                   write("PERIOD_NOM", 0x8000), read("PERIOD_NOM"), read("STATUS"),
                   write("STATUS", 0x800),
                   write("PERIOD_NOM", 0x10000), read("PERIOD_NOM"), read("STATUS")]
    ops = simulate(case)["ops"]
    values = [op["value"] for op in ops]
    assert all(op["completed"] and not op["interrupted"] for op in ops)
    assert values[0] == 1 and values[1] == 0x43504101
    assert values[3:5] == [32, 0x800] and values[6] == 0
    assert values[8:10] == [32, 0]
    assert values[11] == 1024
    assert values[14:16] == [0x10000, 0x800]
    assert values[18:20] == [0x10000, 0]
    assert values[2] == 0


def test_host_reset_interrupts_a_transfer():
    case = blank_case(1500)
    case["ops"] = [write("CARRIER_INC", 0x1234, 400), read("CARRIER_INC"),
                   write("CARRIER_INC", 0x5678), read("CARRIER_INC")]
    probe = simulate(case)["ops"]
    case["host_reset"] = [(probe[2]["start"] + 1, probe[2]["start"] + 6)]
    ops = simulate(case)["ops"]
    assert ops[1]["value"] == 0x1234
    assert ops[2]["interrupted"] and not ops[3]["interrupted"]
    assert ops[3]["start"] >= probe[2]["start"] + 6
    assert ops[3]["value"] in (0x1234, 0x5678)


# SCALED CARRIER PHASE
@pytest.mark.parametrize("increment", [0x5A3D7000, 0xA5C29000, 0x5A3D70A4])
def test_scaled_phase_accumulates_the_scaled_step(increment):
    scale = round(1.37 * 4096)
    engine = started([("CARRIER_INC", increment), ("SCALE", scale), ("CONTROL", 2)])
    engine.trace(["s_acc", "theta"])
    run(engine, 3000)
    rows = engine.trace_rows[10:]
    step = increment - (1 << 32) if increment >> 31 else increment
    first_cycle, first_acc, _ = rows[0]
    for cycle, s_acc, _ in rows:
        unwrapped = (cycle - first_cycle) * step
        direct = (first_acc + (scale * unwrapped >> 12)) % 2**32
        error = (s_acc - direct + 2**31) % 2**32 - 2**31
        if scale * step % 4096 == 0:
            assert error == 0
        else:
            assert -(cycle - first_cycle) <= error <= 0
    assert (rows[-1][0] - first_cycle) * abs(step) > 500 * 2**32
    naive = [(scale * theta >> 12) % 2**32 for _, _, theta in rows]
    assert len({(b - a) % 2**32 for a, b in zip(naive, naive[1:])}) > 1


def test_core_reset_repeats_a_seen_write():
    case = blank_case(1500)
    case["ops"] = [write("CARRIER_INC", 0x1234, 400), read("CARRIER_INC")]
    probe = simulate(case, trace=["ack_level"])
    access = next(row[0] for row in probe["trace"] if row[1])
    low = access + 2 if (access + 1) % 100 == 1 else access + 1
    case["rst_n"] = case["rst_n"][:low] + [0] * 3 + case["rst_n"][low + 3:]
    result = simulate(case, trace=["ack_level", "carrier_inc"])
    rises = [row[0] for previous, row in zip(result["trace"], result["trace"][1:])
             if row[1] and not previous[1]]
    assert len(rises) == 3
    assert [op["value"] for op in result["ops"]] == [0, 0x1234]
    assert not any(op["interrupted"] for op in result["ops"])


def test_reset_racing_a_host_edge_is_refused():
    case = blank_case(300)
    case["rst_n"][201] = 0
    with pytest.raises(ValueError):
        simulate(case)


# CASE FILES
def test_case_files_round_trip(tmp_path):
    case, result = run_case(32, 2, [read("SLIP_COUNT", 1500)], cycles=2000)
    case["host_reset"] = [(1200, 1210)]
    case["figure"] = dict(points_per_run=64, first_page=1, pages=3)
    result = simulate(case)
    write_case(str(tmp_path), case, result)
    for name in ("core.hex", "ops.hex", "host_reset.hex", "expect.hex", "meta.hex"):
        lines = (tmp_path / name).read_text().splitlines()
        assert lines[0] == "// generated by model/case.py"
    again = read_case(str(tmp_path))
    for name in ("tone_a", "adc_sample0", "adc_sample1", "rd_ready", "rst_n", "host_reset"):
        assert list(again[name]) == list(case[name])
    assert main(["check", str(tmp_path)]) == 0
    lines = (tmp_path / "expect.hex").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:017x}"
    (tmp_path / "expect.hex").write_text("\n".join(lines) + "\n")
    assert main(["check", str(tmp_path)]) == 1


# FINAL REVISION
UNITY = 1024
NORM_TRACE = ["f_valid", "f_index", "f_wrap", "f_i", "f_q", "gain", "g_next", "en_active",
              "a0_valid", "a0_index", "a0_i", "a0_q", "measured"]
F_VALID, F_INDEX, F_WRAP, F_I, F_Q, GAIN, G_NEXT, EN_ACTIVE, A0_VALID, A0_INDEX, A0_I, A0_Q, \
    MEASURED = range(1, 14)
NORM_SAT = 1 << 12
NORM_REFUSED = 1 << 13


def normalized(length, start, width, target, enable=1, runs=None):
    step = 2**32 // length
    settings = [("RECORD_LENGTH", length), ("GRID_STEP", step), ("RATE_INC", step),
                ("NORM_WINDOW", start | width << 16), ("NORM_TARGET", target),
                ("NORM_CONTROL", enable), ("CONTROL", 2)]
    if runs is not None:
        settings.append(("RUN_LENGTH", runs - 1))
    engine = started(settings, revision="final")
    engine.trace(NORM_TRACE)
    return engine


def swelling(amplitudes, length, seed=5):
    source = noise(seed)

    def samples(k):
        amplitude = amplitudes[(k // length) % len(amplitudes)]
        x0, x1 = source(k)
        return x0 * amplitude // 8000, x1 * amplitude // 8000
    return samples


def interferograms(rows):
    """Row positions of each interferogram in F, from its wrap to the point before the next."""
    groups = []
    for position, row in enumerate(rows):
        if row[F_VALID]:
            if row[F_WRAP]:
                groups.append([])
            if groups:
                groups[-1].append(position)
    return groups[:-1]


def window_peak(rows, group, start, width):
    return max((abs(rows[p][F_I]) + abs(rows[p][F_Q]) for p in group
                if start <= rows[p][F_INDEX] < start + width), default=0)


def expected_gain(target, peak):
    return min(target * 1024 // peak, 4095)


def scaled(value, gain):
    return min(max((value * gain + 512) >> 10, -0x8000), 0x7FFF)


def point_gains(rows, group):
    return {rows[p + 1][GAIN] for p in group}


def test_final_with_enable_off_gives_the_base_sums_two_stages_later():
    length = 40
    names = ["a0_valid", "a0_index", "a0_wrap", "a0_i", "a0_q"]
    case, _ = run_case(length, 2)
    base = simulate(case, trace=names)
    final = simulate(case, revision="final", trace=names + ["gain", "en_active"])
    assert len(base["beats"]) >= 4 * length
    assert 0 <= len(base["beats"]) - len(final["beats"]) <= 2
    assert final["beats"] == [(data, last, cycle + 2)
                              for data, last, cycle in base["beats"][:len(final["beats"])]]
    assert [(event["event"], event["cycle"]) for event in final["runs"]] == \
        [(event["event"], event["cycle"] + 2) for event in base["runs"]]
    points = [row[1:6] for row in base["trace"][10:-2] if row[1]]
    delayed = [row[1:6] for row in final["trace"][12:] if row[1]]
    assert len(points) > 1000 and points == delayed[:len(points)]
    assert {row[6] for row in final["trace"]} == {UNITY}
    assert {row[7] for row in final["trace"]} == {0}


def test_gain_measured_in_one_interferogram_scales_all_of_the_next():
    length, start, width, target = 64, 8, 24, 12000
    engine = normalized(length, start, width, target)
    amplitudes = [4000, 1500, 7000, 3, 2500, 600, 5000, 8000, 60, 3000]
    run(engine, 30 * length, samples=swelling(amplitudes, length))
    rows = engine.trace_rows
    groups = interferograms(rows)
    gains = []
    for before, after in zip(groups[1:], groups[2:]):
        gain = expected_gain(target, window_peak(rows, before, start, width))
        gains.append(gain)
        assert rows[after[0]][G_NEXT] == gain
        assert point_gains(rows, after) == {gain}
        for p in after:
            assert rows[p + 2][A0_INDEX] == rows[p][F_INDEX]
            assert rows[p + 2][A0_I] == scaled(rows[p][F_I], gain)
            assert rows[p + 2][A0_Q] == scaled(rows[p][F_Q], gain)
    assert len(gains) >= 25 and 4095 in gains and len(set(gains)) >= 8
    assert engine.read_register(ADDRESS["NORM_GAIN"]) == rows[-1][GAIN]


def test_dark_window_keeps_the_previous_gain():
    length, start, width, target = 64, 8, 16, 9000
    engine = normalized(length, start, width, target)
    bright = swelling([3000, 5000], length)
    run(engine, 30 * length,
        samples=lambda k: (0, 0) if 1000 <= k % 1600 < 1250 else bright(k))
    rows = engine.trace_rows
    groups = interferograms(rows)
    dark = 0
    for previous, current, after in zip(groups[1:], groups[2:], groups[3:]):
        if window_peak(rows, current, start, width) == 0:
            kept = point_gains(rows, current)
            assert len(kept) == 1 and point_gains(rows, after) == kept
            dark += kept != {UNITY}
        else:
            peak = window_peak(rows, current, start, width)
            assert point_gains(rows, after) == {expected_gain(target, peak)}
    assert dark >= 2


def test_rising_amplitude_saturates_and_sets_norm_sat():
    length, start, width, target = 64, 8, 24, 30000
    engine = normalized(length, start, width, target)
    status = engine.read_register
    run(engine, 10 * length, samples=swelling([200], length))
    assert status(ADDRESS["STATUS"]) & NORM_SAT == 0
    assert status(ADDRESS["NORM_GAIN"]) > 3 * UNITY
    run(engine, 3 * length, samples=swelling([6000], length), start=10 * length)
    assert status(ADDRESS["STATUS"]) & NORM_SAT
    rows = engine.trace_rows
    clipped = [row for row in rows if row[A0_VALID] and abs(row[A0_I]) in (0x7FFF, 0x8000)]
    assert clipped
    for position, row in enumerate(rows[:-2]):
        if row[F_VALID]:
            gain = rows[position + 1][GAIN]
            assert rows[position + 2][A0_I] == scaled(row[F_I], gain)
    run(engine, 4 * length, start=13 * length)
    engine.write_register(ADDRESS["STATUS"], NORM_SAT)
    run(engine, length, start=17 * length)
    assert status(ADDRESS["STATUS"]) & NORM_SAT == 0


@pytest.mark.parametrize("end, refused", [(48, False), (49, True)])
def test_window_too_close_to_l_refuses_the_run(end, refused):
    length = 64
    engine = normalized(length, 10, end - 10, 5000, runs=1)
    engine.write_register(ADDRESS["CONTROL"], 1)
    run(engine, 12 * length, samples=swelling([3000], length))
    events = {event["event"] for event in engine.run_log}
    status = engine.read_register(ADDRESS["STATUS"])
    if refused:
        assert events == {"refused"} and status & NORM_REFUSED
        assert status & 0x102 == 0 and engine.read_register(ADDRESS["DROPPED_COUNT"]) == 0
    else:
        assert "start" in events and "refused" not in events and not status & NORM_REFUSED


@pytest.mark.parametrize("start", [0, 8])
def test_empty_window_keeps_the_gain_and_counts_as_measured(start):
    length = 64
    engine = normalized(length, start, 0, 5000, runs=1)
    engine.write_register(ADDRESS["CONTROL"], 1)
    run(engine, 12 * length, samples=swelling([3000], length))
    assert {event["event"] for event in engine.run_log} >= {"start"}
    assert not {"refused", "waiting"} & {event["event"] for event in engine.run_log[2:]}
    assert {row[GAIN] for row in engine.trace_rows} == {UNITY}


@pytest.mark.parametrize("start, width", [(1000, 100), (64, 0), (70, 1)])
def test_window_at_or_beyond_l_never_closes_and_is_refused(start, width):
    length = 64
    engine = normalized(length, start, width, 5000, runs=1)
    engine.write_register(ADDRESS["CONTROL"], 1)
    run(engine, 12 * length, samples=swelling([3000], length))
    assert {event["event"] for event in engine.run_log} == {"refused"}
    assert engine.read_register(ADDRESS["STATUS"]) & NORM_REFUSED
    assert engine.c["window_open"] and not engine.c["measured"]
    assert engine.c["g_next"] == UNITY


def run_until(engine, cycle, samples):
    while engine.cycle < cycle:
        engine.core_edge(0, 0, *samples(engine.cycle), 1)


def run_starts(engine):
    return [event["cycle"] for event in engine.run_log if event["event"] == "start"]


def gain_of_wrap_at(rows, cycle):
    """The gain applied to the wrap that the run control decides on at this cycle."""
    position = next(p for p, row in enumerate(rows) if row[0] == cycle - 3)
    assert rows[position][F_WRAP]
    return rows[position + 1][GAIN], rows[position][EN_ACTIVE]


def test_enable_toggled_mid_run_acts_at_the_next_run_start():
    length, start, width, target = 64, 4, 20, 7000
    engine = normalized(length, start, width, target, enable=0, runs=4)
    samples = swelling([2000, 4500, 3000], length)
    run_until(engine, engine.cycle + 3 * length, samples)
    engine.write_register(ADDRESS["CONTROL"], 1)
    run_until(engine, engine.cycle + 2 * length, samples)
    first, = run_starts(engine)
    run_until(engine, first + length + 10, samples)
    engine.write_register(ADDRESS["NORM_CONTROL"], 1)
    run_until(engine, first + 5 * length + 10, samples)
    engine.write_register(ADDRESS["NORM_CONTROL"], 0)
    run_until(engine, first + 10 * length, samples)
    assert run_starts(engine) == [first + k * 4 * length for k in range(3)]
    second, third = first + 4 * length, first + 8 * length

    rows = engine.trace_rows
    by_wrap = {row[0] + 3: position for position, row in enumerate(rows)
               if row[F_VALID] and row[F_WRAP]}
    wraps = sorted(by_wrap)
    for cycle in wraps:
        gain = rows[by_wrap[cycle] + 1][GAIN]
        if cycle < second or cycle >= third:
            assert gain == UNITY
        else:
            assert gain != UNITY and gain == rows[by_wrap[cycle]][G_NEXT]
    assert len([cycle for cycle in wraps if second <= cycle < third]) == 4
    frozen = [rows[by_wrap[cycle]][G_NEXT] for cycle in wraps if cycle >= second + 2 * length]
    assert len(set(frozen)) == 1


def test_normalized_run_after_a_plain_run_waits_for_a_measured_interferogram():
    length, start, width, target = 64, 4, 20, 7000
    engine = normalized(length, start, width, target, enable=0, runs=2)
    samples = swelling([2000, 4500, 3000, 1200], length)
    run_until(engine, engine.cycle + 3 * length, samples)
    engine.write_register(ADDRESS["CONTROL"], 1)
    run_until(engine, engine.cycle + length, samples)
    first, = run_starts(engine)
    run_until(engine, first + 2 * length - 12, samples)
    engine.write_register(ADDRESS["NORM_CONTROL"], 1)
    engine.write_register(ADDRESS["RUN_LENGTH"], 0)
    run_until(engine, first + 6 * length, samples)

    log = [(event["event"], event["cycle"]) for event in engine.run_log]
    assert log[:4] == [("start", first), ("end", first + 2 * length),
                       ("waiting", first + 2 * length), ("start", first + 3 * length)]
    assert engine.read_register(ADDRESS["DROPPED_COUNT"]) == 0
    rows = engine.trace_rows
    groups = interferograms(rows)
    normalized_start = first + 3 * length
    measured = next(group for group in groups if rows[group[0]][0] + 3 == normalized_start - length)
    gain = expected_gain(target, window_peak(rows, measured, start, width))
    assert gain != UNITY
    assert gain_of_wrap_at(rows, normalized_start) == (gain, 1)
    assert rows[measured[-1] + 1][MEASURED] == 0
    assert rows[measured[-1] + 2][MEASURED] == 1


def run_to_point(engine, index, samples):
    """Run until the grid has just delivered point `index`."""
    while not (engine.c["pt_valid"] and engine.c["pt_index"] == index):
        engine.core_edge(0, 0, *samples(engine.cycle), 1)


# A PHASE_OFFSET write reaches the slip test at the third point after it. One step of offset
# slips once, and four steps slip four times, at every third edge, the first at the close.
@pytest.mark.parametrize("steps, close_index, close_to_wrap", [(1, 48, 15), (4, 49, 12)])
def test_slips_ahead_after_the_close_leave_the_next_interferogram_its_gain(
        steps, close_index, close_to_wrap):
    length, start, width, target = 64, 0, 48, 12000
    step = 2**32 // length
    engine = normalized(length, start, width, target, runs=4)
    engine.write_register(ADDRESS["CONTROL"], 1)
    samples = swelling([3000, 5000, 2000, 4000], length)
    run_until(engine, engine.cycle + 6 * length, samples)
    skipped = 49 if steps == 1 else 48
    run_to_point(engine, skipped - 3, samples)
    written = engine.cycle
    slips = engine.read_register(ADDRESS["SLIP_COUNT"])
    engine.write_register(ADDRESS["PHASE_OFFSET"], -steps * step)
    run_until(engine, engine.cycle + 3 * length, samples)
    assert engine.read_register(ADDRESS["SLIP_COUNT"]) - slips == steps

    rows = engine.trace_rows
    close = next(p for p, row in enumerate(rows)
                 if row[0] > written and row[F_VALID] and row[F_INDEX] >= start + width)
    wrap = next(p for p in range(close + 1, len(rows)) if rows[p][F_VALID] and rows[p][F_WRAP])
    assert rows[close][F_INDEX] == close_index
    assert rows[wrap][0] - rows[close][0] == close_to_wrap
    assert all(rows[p][F_VALID] for p in range(close, wrap + 1))
    assert any(cycle < rows[close][0] for cycle in run_starts(engine))
    assert rows[wrap][0] + 3 not in {event["cycle"] for event in engine.run_log}

    group = next(group for group in interferograms(rows) if close in group)
    gain = expected_gain(target, window_peak(rows, group, start, width))
    assert rows[wrap][G_NEXT] == gain != rows[group[0] + 1][GAIN]
    assert rows[wrap + 1][GAIN] == gain and rows[wrap + 1][MEASURED] == 1
    following = next(group for group in interferograms(rows) if group[0] == wrap)
    assert point_gains(rows, following) == {gain}


@pytest.mark.parametrize("end, fits", [(48, True), (49, False)])
def test_only_a_window_that_fits_counts_as_measured(end, fits):
    length, start, target = 64, 10, 5000
    engine = normalized(length, start, end - start, target)
    run(engine, 12 * length, samples=swelling([3000, 4000], length))
    rows = engine.trace_rows
    groups = interferograms(rows)
    for before, after in zip(groups[2:], groups[3:]):
        gain = expected_gain(target, window_peak(rows, before, start, end - start))
        assert rows[after[0]][G_NEXT] == gain
        assert rows[after[0] + 1][MEASURED] == fits
