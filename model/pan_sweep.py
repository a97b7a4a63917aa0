# Steady pans on one slot, lone-query latency and bank-load bounds for a bank mapping
#
# A steady pan on one slot repeats one query: every query has the same slot,
# the same displacement and the same anchor row modulo the largest level
# shift, so every query has the same first rows. The sweep derives the first
# rows of every such pan, runs each distinct set of first rows through the
# cycle model as a stream of identical queries, and reports the worst
# interval and the patterns that give it.
#
# Pans run over every crop centre (0 to 15) with the shift settings
# (k, k + 1, k + 2, k + 3) for k = 0 (the reset shifts) to 4, displacements
# from -12 to +12 pixels in quarter-pixel steps along the rows, and every
# anchor row modulo 2 to the power of the largest shift (8 at the reset
# shifts). A displacement along the columns changes no bank, and the first
# column stays inside the crop at every centre.

import itertools
import multiprocessing
import time

import numpy

from bank_mapping import BANKS, MAPPINGS, bank_of, conflict_free
from timing_model import Engine
from window_model import (
    CROP_SIZE,
    FIRST_MAX,
    FIRST_MIN,
    LEVELS,
    TAPS,
    Configuration,
    LevelRequest,
    Query,
    Request,
    compute_request,
    encode_query,
)

TARGET_INTERVAL = 11.0
LATENCY_LIMIT = 30
DISPLACEMENTS = range(-48, 49)  # quarter pixels
CENTRES = range(16)
SHIFT_RUNS = [tuple(range(k, k + LEVELS)) for k in range(5)]
PAN_QUERIES = 1500
PAN_MEASURED_FROM = 500
BASE_ROW = 1024
WORKERS = 6


def first_rows(shifts, centre, displacement, anchor_row):
    """First row of every level for a query at its anchor, moved by displacement quarter pixels."""
    anchor = BASE_ROW + anchor_row
    query = Query(0, 2048, anchor, 0, displacement * 64, 2048, anchor)
    request = compute_request(Configuration(tuple(shifts), centre), query)
    return tuple(level.first_row for level in request.levels)


def pan_cases():
    """Map every distinct set of first rows to the pans that give it."""
    cases = {}
    for shifts in SHIFT_RUNS:
        for centre in CENTRES:
            for anchor_row in range(1 << max(shifts)):
                for displacement in DISPLACEMENTS:
                    rows = first_rows(shifts, centre, displacement, anchor_row)
                    cases.setdefault(rows, []).append((shifts, centre, displacement, anchor_row))
    return cases


def rows_request(rows, slot=0, columns=None):
    columns = columns or [4] * LEVELS
    return Request(slot, tuple(LevelRequest(rows[level], columns[level], 0, 0) for level in range(LEVELS)))


def pan_interval(job):
    """Cycles per query of a steady stream of one query.

    The gaps between acceptances settle into a repeating pattern, whose mean
    is the interval. A window that is not a whole number of periods reads a
    few thousandths high or low.
    """
    mapping, depth, rows = job
    request = rows_request(rows)
    packet = encode_query(0, 0, 0, 0, 0, 0, 0)
    engine = Engine(depth, [packet] * PAN_QUERIES, requests=[request] * PAN_QUERIES, mapping=mapping).run()
    accepts = [engine.accept_edge[index] for index in range(PAN_QUERIES)]
    gaps = [later - earlier for earlier, later in zip(accepts, accepts[1:])]
    tail = gaps[PAN_MEASURED_FROM:]
    for period in range(1, len(tail) // 2):
        if all(tail[index] == tail[index + period] for index in range(len(tail) - period)):
            return rows, sum(tail[-period:]) / period
    raise AssertionError(f"first rows {rows}: no repeating pattern in {len(tail)} queries")


def bank_loads(rows, mapping, slot=0):
    """Rows a query reads from each bank."""
    loads = [0] * BANKS
    for level, first in enumerate(rows):
        for row in range(first, first + TAPS):
            if 0 <= row < CROP_SIZE:
                loads[bank_of(row, level, slot, mapping)] += 1
    return loads


def describe(pan):
    shifts, centre, displacement, anchor_row = pan
    return (f"shifts {','.join(map(str, shifts))} centre {centre} displacement {displacement / 4:+.2f} px "
            f"anchor row {anchor_row} mod {1 << max(shifts)}")


def lone_latency_of(job):
    mapping, depth, rows = job
    packet = encode_query(0, 0, 0, 0, 0, 0, 0)
    engine = Engine(depth, [packet], requests=[rows_request(rows)], mapping=mapping).run()
    return rows, engine.done_edge[0] - engine.accept_edge[0]


def sweep_pans(mapping, depths, pool):
    cases = pan_cases()
    print(f"pan sweep, mapping {mapping}: {sum(len(p) for p in cases.values())} pans, "
          f"{len(cases)} distinct sets of first rows")
    worst = {}
    for depth in depths:
        start = time.time()
        results = pool.map(pan_interval, [(mapping, depth, rows) for rows in cases], chunksize=16)
        intervals = dict(results)
        top = max(intervals.values())
        worst[depth] = top
        over = sorted((rows for rows, value in intervals.items() if value > TARGET_INTERVAL),
                      key=lambda rows: -intervals[rows])
        print(f"  depth {depth}: worst interval {top:.2f} cycles ({len(over)} sets of first rows over "
              f"{TARGET_INTERVAL}), {time.time() - start:.0f} s")
        for rows in sorted(intervals, key=lambda rows: -intervals[rows])[:6]:
            pans = cases[rows]
            print(f"    {intervals[rows]:.2f} at first rows {rows}, bank loads {bank_loads(rows, mapping)}, "
                  f"{len(pans)} pans, e.g. {describe(pans[0])}")
        reset = [value for rows, value in intervals.items()
                 if any(pan[0] == SHIFT_RUNS[0] for pan in cases[rows])]
        print(f"    at the reset shifts only: worst {max(reset):.2f}")
    return worst


def sweep_latency(mapping, depth, pool):
    """Lone queries over every first row -10 to 16 at every level.

    A first column of -10 or 16 makes a level's rows all zero rows, as a
    first row of -10 does, so the first rows cover the columns too.
    """
    span = range(FIRST_MIN, FIRST_MAX + 1)
    jobs = [(mapping, depth, rows) for rows in itertools.product(span, repeat=LEVELS)]
    start = time.time()
    latencies = dict(pool.map(lone_latency_of, jobs, chunksize=512))
    worst = max(latencies.values())
    free = {rows: value for rows, value in latencies.items() if conflict_free(rows, mapping)}
    free_worst = max(free.values())
    histogram = {}
    for value in latencies.values():
        histogram[value] = histogram.get(value, 0) + 1
    centred = latencies[(4, 4, 4, 4)]
    print(f"lone query latency, mapping {mapping}, depth {depth}: {len(jobs)} sets of first rows in "
          f"{time.time() - start:.0f} s")
    print(f"  conflict-free queries ({len(free)}): worst {free_worst} cycles (limit {LATENCY_LIMIT}, margin "
          f"{LATENCY_LIMIT - free_worst}), e.g. first rows "
          f"{next(rows for rows, value in free.items() if value == free_worst)}")
    print(f"  every query, levels in conflict included: worst {worst} cycles, e.g. first rows "
          f"{next(rows for rows, value in latencies.items() if value == worst)}")
    print(f"  centred query (first row 4 at every level): {centred} cycles")
    print("  cycles: queries " + ", ".join(f"{value}: {count}" for value, count in sorted(histogram.items())))
    return free_worst, worst, centred


def bound_table(mapping):
    """Largest rows a bank serves in one query, for every shift setting 0 to 7 per level.

    Every crop centre, displacement and anchor row modulo 128 counts. Rows
    per bank only bound the interval: the allocator must still find the grants.
    """
    shifts = range(8)
    anchors = range(128)
    # Per level, shift, centre, displacement and anchor: the bank load vector
    table = numpy.zeros((LEVELS, 8, len(CENTRES), len(DISPLACEMENTS), len(anchors), BANKS), dtype=numpy.int8)
    vectors = {}
    for level in range(LEVELS):
        for first in range(FIRST_MIN, FIRST_MAX + 1):
            loads = [0] * BANKS
            for row in range(first, first + TAPS):
                if 0 <= row < CROP_SIZE:
                    loads[bank_of(row, level, 0, mapping)] += 1
            vectors[level, first] = loads
    for shift in shifts:
        for ci, centre in enumerate(CENTRES):
            for di, displacement in enumerate(DISPLACEMENTS):
                for anchor_row in anchors:
                    anchor = BASE_ROW + anchor_row
                    level_position = ((anchor << 8) + displacement * 64) >> shift
                    origin = (anchor >> shift) - centre
                    first = min(max((level_position >> 8) - origin - 4, FIRST_MIN), FIRST_MAX)
                    for level in range(LEVELS):
                        table[level, shift, ci, di, anchor_row] = vectors[level, first]
    bound = numpy.zeros((8, 8, 8, 8), dtype=numpy.int16)
    flat0 = table[0].reshape(8, -1, BANKS)
    flat1 = table[1].reshape(8, -1, BANKS)
    flat2 = table[2].reshape(8, -1, BANKS)
    flat3 = table[3].reshape(8, -1, BANKS)
    for s0 in shifts:
        for s1 in shifts:
            pair = flat0[s0] + flat1[s1]
            for s2 in shifts:
                triple = pair + flat2[s2]
                loads = triple[None, :, :] + flat3
                bound[s0, s1, s2] = loads.max(axis=(1, 2))
    return bound


def print_bounds(mapping):
    start = time.time()
    bound = bound_table(mapping)
    settings = [(tuple(int(v) for v in index), int(bound[index])) for index in numpy.ndindex(bound.shape)]
    over = [(shifts, value) for shifts, value in settings if value > TARGET_INTERVAL]
    print(f"rows a bank serves in one query, mapping {mapping}, over every shift setting 0 to 7 per level "
          f"({len(settings)}), centre, displacement and anchor row mod 128 ({time.time() - start:.0f} s)")
    histogram = {}
    for _, value in settings:
        histogram[value] = histogram.get(value, 0) + 1
    print("  bound: settings " + ", ".join(f"{value}: {count}" for value, count in sorted(histogram.items())))
    runs = {tuple(range(k, k + LEVELS)): int(bound[tuple(range(k, k + LEVELS))]) for k in range(5)}
    print("  consecutive shifts: " + ", ".join(f"{','.join(map(str, s))}: {v}" for s, v in runs.items()))
    print(f"  settings over {TARGET_INTERVAL:.0f} rows: {len(over)}")
    if len(over) <= 64:
        for shifts, value in over:
            print(f"    shifts {','.join(map(str, shifts))}: {value}")
    return over


def run_sweep(mapping, depths=(4, 2), latency=True, bounds=True):
    assert mapping in MAPPINGS, f"mapping {mapping} is not one of {', '.join(MAPPINGS)}"
    with multiprocessing.Pool(WORKERS) as pool:
        worst = sweep_pans(mapping, depths, pool)
        latency_failed = False
        if latency:
            for depth in depths:
                free_worst, _, _ = sweep_latency(mapping, depth, pool)
                latency_failed |= free_worst > LATENCY_LIMIT
    if bounds:
        print_bounds(mapping)
    failed = any(value > TARGET_INTERVAL for value in worst.values())
    print(f"pan sweep, mapping {mapping}: " + ("misses" if failed else "meets") + f" {TARGET_INTERVAL}")
    if latency:
        print(f"lone conflict-free queries, mapping {mapping}: "
              + ("exceed" if latency_failed else "meet") + f" {LATENCY_LIMIT} cycles")
    return 1 if failed or (latency and latency_failed) else 0
