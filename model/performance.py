# Rate and latency runs

import random
import time

from bank_mapping import MAPPING, conflict_free
from timing_model import Engine
from window_model import (
    FIRST_MAX,
    FIRST_MIN,
    LEVELS,
    LevelRequest,
    Request,
    encode_configuration,
    encode_query,
)
from workloads import WORKLOADS, workload_packets

DEPTHS = (2, 3, 4, 5, 6)
WARM_UP = 200
MEASURED = 2000
TARGET_INTERVAL = 11.0
LATENCY_LIMIT = 30
IDLE_GAP = 40


def sustained_interval(depth, packets, mapping=None):
    engine = Engine(depth, packets, mapping=mapping).run()
    first = engine.accept_edge[WARM_UP]
    last = engine.accept_edge[WARM_UP + MEASURED]
    steady = engine.occupancy[first:last]
    full = sum(1 for entries in steady if entries == depth) / len(steady)
    return (last - first) / MEASURED, full


def print_rates(mapping=None):
    print(f"sustained query interval in cycles, {MEASURED} queries after {WARM_UP}, "
          f"bank mapping {mapping or MAPPING}")
    header = "workload      " + "".join(f"  depth {depth}" for depth in DEPTHS)
    rows = {}
    fullness = {}
    for name in WORKLOADS:
        start = time.time()
        packets = workload_packets(name, WARM_UP + MEASURED + 40)
        rows[name], fullness[name] = zip(*(sustained_interval(depth, packets, mapping) for depth in DEPTHS))
        print(f"  ran {name} in {time.time() - start:.1f} s", flush=True)

    print(header)
    for name, intervals in rows.items():
        print(f"{name:14s}" + "".join(f"{interval:9.2f}" for interval in intervals))
    print()
    print("share of cycles with every window entry taken")
    print(header)
    for name, shares in fullness.items():
        print(f"{name:14s}" + "".join(f"{share:9.2f}" for share in shares))
    print()
    for name, intervals in rows.items():
        verdicts = ", ".join(f"{depth} {'met' if interval <= TARGET_INTERVAL else 'missed'}"
                             for depth, interval in zip(DEPTHS, intervals))
        print(f"{name}: 11.0 at depth {verdicts}")
    return 0


# Latency of a lone query

def lone_latency(depth, packets, requests=None, mapping=None):
    offers = [index * IDLE_GAP for index in range(len(packets))]
    engine = Engine(depth, packets, offer_edges=offers, requests=requests, mapping=mapping).run()
    query = max(engine.done_edge)
    return engine.done_edge[query] - engine.accept_edge[query]


def offset_packets(row_offset=0, column_offset=0):
    # Shift 7 at levels 1 to 3 keeps those levels at first row and column 4 for a
    # level 0 offset of up to 14 pixels either way.
    anchor = 2112
    configuration = encode_configuration((0, 7, 7, 7), 8)
    query = encode_query(5, anchor + column_offset - 4, anchor + row_offset - 4, 0x40, 0xC0, anchor, anchor)
    return [configuration, query]


def level_rows_request(slot, rows, columns=(4, 4, 4, 4)):
    return Request(slot, tuple(LevelRequest(rows[level], columns[level], 0, 0) for level in range(LEVELS)))


def print_latency(depth=4, mapping=None):
    offsets = range(FIRST_MIN, FIRST_MAX + 1)
    print(f"lone query latency in cycles, depth {depth}, bank mapping {mapping or MAPPING}, "
          f"acceptance edge to last beat")

    row_latency = {offset: lone_latency(depth, offset_packets(row_offset=offset), mapping=mapping)
                   for offset in offsets}
    column_latency = {offset: lone_latency(depth, offset_packets(column_offset=offset), mapping=mapping)
                      for offset in offsets}
    print(f"{'level 0 offset':16s}" + "".join(f"{offset:4d}" for offset in offsets))
    print(f"{'first row':16s}" + "".join(f"{row_latency[offset]:4d}" for offset in offsets))
    print(f"{'first column':16s}" + "".join(f"{column_latency[offset]:4d}" for offset in offsets))

    # Sample independent first rows at every level and every slot, one lone
    # query at a time. The bound's condition (doc/plan.rst, Latency budget)
    # excludes bank conflicts, so queries whose levels need one bank at the
    # same row index are reported apart.
    generator = random.Random(7)
    samples = [[-1, 1, 2, 3]] + [[generator.randint(FIRST_MIN, FIRST_MAX) for _ in range(LEVELS)]
                                 for _ in range(1000)]
    worst = {True: (0, None), False: (0, None)}
    for index, rows in enumerate(samples):
        slot = index % 32
        query = encode_query(slot, 0, 0, 0, 0, 0, 0)
        latency = lone_latency(depth, [query], requests=[level_rows_request(slot, rows)], mapping=mapping)
        free = conflict_free(rows, mapping, slot)
        if latency > worst[free][0]:
            worst[free] = (latency, (rows, slot))
    for free, label in ((True, "without"), (False, "with")):
        latency, case = worst[free]
        if case is not None:
            print(f"independent first rows {label} a conflict between levels: worst {latency} "
                  f"at rows {case[0]} slot {case[1]}")

    table_worst = max(max(row_latency.values()), max(column_latency.values()))
    print(f"maximum over first row and column offsets: {table_worst} (limit {LATENCY_LIMIT})")
    failed = table_worst > LATENCY_LIMIT or worst[True][0] > LATENCY_LIMIT
    print("latency " + ("exceeds the limit" if failed else "within the limit"))
    return 1 if failed else 0
