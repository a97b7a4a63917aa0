# Search of rotation bank mappings for steady pans on one slot
#
# Every mapping that keeps the SRAM address {s[3:0], n, r[3:2]} puts the four
# rows of each aligned group in four banks. The search takes the rotations
# among them, bank = (r[1:0] + alpha[n] + beta[n] r[3:2] + s) mod 4, with
# alpha[0] = 0 since a common rotation changes nothing: 16,384 mappings. It
# keeps those whose rows per bank stay at 11 or fewer over every pan of the
# sweep (model/pan_sweep.py), then runs each of those through the cycle model:
# the worst pan interval at depth 4, the lone-query latency table of
# `cwl_model.py latency` and the centred lone query.

import itertools
import multiprocessing
import time

import numpy

from bank_mapping import BANKS, Rotation
from pan_sweep import WORKERS, pan_cases, pan_interval
from performance import lone_latency, offset_packets
from window_model import CROP_SIZE, FIRST_MAX, FIRST_MIN, LEVELS, TAPS

LOAD_LIMIT = 11


def load_bounds(cases, mapping):
    """Largest rows a bank serves in one query, for each set of first rows."""
    rows = numpy.array(cases)
    loads = numpy.zeros((len(cases), BANKS), dtype=numpy.int16)
    for level in range(LEVELS):
        for index in range(TAPS):
            row = rows[:, level] + index
            inside = (row >= 0) & (row < CROP_SIZE)
            row = numpy.where(inside, row, 0)
            bank = (row + mapping.alpha[level] + mapping.beta[level] * (row >> 2)) % BANKS
            numpy.add.at(loads, (numpy.nonzero(inside)[0], bank[inside]), 1)
    return loads.max(axis=1)


def latency_table(mapping):
    offsets = range(FIRST_MIN, FIRST_MAX + 1)
    rows = [lone_latency(4, offset_packets(row_offset=offset), mapping=mapping) for offset in offsets]
    columns = [lone_latency(4, offset_packets(column_offset=offset), mapping=mapping) for offset in offsets]
    return max(rows + columns)


def centred_latency(mapping):
    from pan_sweep import lone_latency_of
    return lone_latency_of((mapping, 4, (4, 4, 4, 4)))[1]


def main():
    start = time.time()
    cases = list(pan_cases())
    mappings = [Rotation((0,) + alpha, beta)
                for alpha in itertools.product(range(BANKS), repeat=LEVELS - 1)
                for beta in itertools.product(range(BANKS), repeat=LEVELS)]
    kept = [mapping for mapping in mappings if load_bounds(cases, mapping).max() <= LOAD_LIMIT]
    print(f"{len(mappings)} rotation mappings, {len(kept)} keep every pan at {LOAD_LIMIT} rows a bank or fewer "
          f"({len(cases)} sets of first rows, {time.time() - start:.0f} s)", flush=True)
    print("alpha         beta          pan interval  latency table  centred latency")
    passed = 0
    with multiprocessing.Pool(WORKERS) as pool:
        for mapping in kept:
            intervals = pool.map(pan_interval, [(mapping, 4, rows) for rows in cases], chunksize=8)
            worst = max(interval for _, interval in intervals)
            table = latency_table(mapping)
            centred = centred_latency(mapping)
            good = worst <= 11.0 and table <= 30
            passed += good
            print(f"{str(mapping.alpha):13s} {str(mapping.beta):13s} {worst:12.2f} {table:14d} {centred:16d}"
                  + ("  meets" if good else ""), flush=True)
    print(f"{passed} of {len(kept)} meet 11.0 cycles on every pan and 30 cycles in the latency table "
          f"({time.time() - start:.0f} s)")
    return 0
