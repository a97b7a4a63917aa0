# Model self-checks

import filecmp
import os
import random
import tempfile

from bank_mapping import conflict_free
from bank_package import package_text
from performance import level_rows_request, lone_latency, offset_packets, sustained_interval
from timing_model import Engine
from timing_vectors import timing_edges, write_timing_vectors
from vectors import write_vectors
from window_model import (
    Configuration,
    Crops,
    compute_request,
    decode_configuration,
    decode_query,
    encode_configuration,
    encode_query,
    position,
    requests_of_packets,
    unpack_beat,
    window_beats,
)
from workloads import workload_packets

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def check_hand_worked_value():
    # Taps 16, -32 over 100, -128 at fx 0.25 and fy 0.5 give 23.5, or 376 sixteenths
    crops = Crops()
    values = [[0] * 16 for _ in range(16)]
    values[4][4], values[4][5] = 16, -32
    values[5][4], values[5][5] = 100, -128
    for row in range(16):
        crops.set_row(3, 0, row, values[row])
    query = decode_query(encode_query(3, 500, 600, 64, 128, 500, 600))
    beats = window_beats(crops, compute_request(Configuration(), query))
    slot, k, levels = unpack_beat(beats[0])
    assert (slot, k) == (3, 0)
    assert beats[0] & 0xFFF == 376
    assert levels[0][:2] == [376, -960], levels[0][:2]


def check_rounding_half_up():
    # Taps 0 and 8 at fx 1/256 give 1/32, half of a sixteenth, and -8 gives minus a half
    for right, expected in ((8, 1), (-8, 0)):
        crops = Crops()
        crops.set_row(0, 0, 4, [0] * 4 + [0, right] + [0] * 10)
        request = compute_request(Configuration(), decode_query(encode_query(0, 9, 9, 1, 0, 9, 9)))
        assert unpack_beat(window_beats(crops, request)[0])[2][0][0] == expected, right


def check_packet_round_trip():
    packet = encode_query(29, 4095, 1, -32768, 32767, 0, 4095, reserved=0x155)
    query = decode_query(packet)
    assert (query.slot, query.pixel_x, query.pixel_y) == (29, 4095, 1)
    assert (query.flow_x, query.flow_y, query.anchor_x, query.anchor_y) == (-32768, 32767, 0, 4095)
    assert packet >> 90 == 29 and packet & 0x3FF == 0x155
    configuration = decode_configuration(encode_configuration((7, 0, 5, 2), 15, reserved=(1 << 79) - 1))
    assert configuration == Configuration((7, 0, 5, 2), 15)


def check_saturation():
    generator = random.Random(3)
    crops = Crops(int.from_bytes(generator.randbytes(16), "little") for _ in range(2048))
    far_high = decode_query(encode_query(9, 4095, 4095, 0x7FFF, 0x7FFF, 4095, 4095))
    far_low = decode_query(encode_query(9, 0, 0, 0x8000, 0x8000, 0, 0))
    for query, first in ((far_high, 16), (far_low, -10)):
        request = compute_request(Configuration(), query)
        assert all(level.first_row == first and level.first_column == first for level in request.levels)
        for beat in window_beats(crops, request):
            assert all(value == 0 for level in unpack_beat(beat)[2] for value in level)

    # Full-scale crops give the extreme window values
    for byte, expected in ((127, 2032), (-128, -2048)):
        full = Crops()
        for row in range(16):
            full.set_row(0, 0, row, [byte] * 16)
        request = compute_request(Configuration(), decode_query(encode_query(0, 50, 50, 0x7F, 0xFF, 50, 50)))
        values = unpack_beat(window_beats(full, request)[4])[2][0]
        assert values == [expected] * 9, values


def check_position_range():
    assert position(4095, 0x7FFF) == 4095 * 256 + 32767 == 1081087
    assert position(4095, 0x7FFF) < 1 << 21
    assert position(0, -32768) == -32768
    configuration = Configuration((7, 7, 7, 7), 8)
    request = compute_request(configuration, decode_query(encode_query(0, 4095, 4095, 0x7FFF, 0x7FFF, 4095, 4095)))
    assert request.levels[0].first_row == 32 - (31 - 8) - 4 == 5
    assert request.levels[0].fraction_x == (1081087 >> 7) & 0xFF == 253


def check_configuration_order():
    packets = [encode_query(1, 100, 100, 0, 0, 100, 100),
               encode_configuration((0, 0, 0, 0), 2),
               encode_query(2, 100, 100, 0, 0, 100, 100)]
    (_, before), (_, after) = requests_of_packets(packets)
    assert [level.first_row for level in before.levels] == [4, 4, 4, 4]
    assert [level.first_row for level in after.levels] == [-2, -2, -2, -2]


def check_lone_latency():
    # A centred query needs no bank twice at one row index, so it meets the
    # budget to the edge. The table's queries may conflict between levels.
    rows = (4, 4, 4, 4)
    assert conflict_free(rows)
    query = encode_query(0, 0, 0, 0, 0, 0, 0)
    assert lone_latency(4, [query], requests=[level_rows_request(0, rows)]) == 26
    for offset in range(-10, 17):
        assert lone_latency(4, offset_packets(row_offset=offset)) <= 30


def check_order_under_backpressure():
    packets = workload_packets("mixed", 300, seed=5)
    generator = random.Random(11)
    ready = [generator.random() < 0.6 for _ in range(20000)]
    engine = Engine(4, packets, window_ready=lambda edge: ready[edge]).run(limit=20000)
    expected = [(query, k) for query in range(len(packets)) for k in range(9)]
    assert [(query, k) for _, query, k in engine.beats] == expected
    assert all(len(grants) == 40 for grants in engine.grants.values())


def check_centred_rate():
    interval, _ = sustained_interval(4, workload_packets("centred", 2300))
    assert abs(interval - 10.0) < 0.05, interval


def check_vectors_current():
    with tempfile.TemporaryDirectory() as directory:
        write_vectors(directory, report=False)
        for name in ("extreme_crops.hex", "extreme_packets.hex", "extreme_windows.hex"):
            committed = os.path.join(REPOSITORY, "tests", "cases", name)
            assert filecmp.cmp(os.path.join(directory, name), committed, shallow=False), name


def check_timing_vectors_current():
    with tempfile.TemporaryDirectory() as directory:
        write_timing_vectors(directory, report=False)
        for name in ("timing_packets.hex", "timing_ready.hex", "timing_edges.hex"):
            committed = os.path.join(REPOSITORY, "tests", "cases", name)
            assert filecmp.cmp(os.path.join(directory, name), committed, shallow=False), name


def check_bank_package_current():
    with open(os.path.join(REPOSITORY, "rtl", "cwl_bank_pkg.sv")) as committed:
        assert committed.read() == package_text(), "rtl/cwl_bank_pkg.sv differs from model/bank_package.py"


def check_timing_stream():
    # Start with a lone centred query, keep configuration packets back to back, and back up the query port
    _, gaps, _, accepts, beats = timing_edges()
    assert beats[8] - accepts[0] == 26, beats[8]
    assert accepts[3:11] == list(range(accepts[3], accepts[3] + 8)), accepts[3:11]
    assert any(later - earlier > 1 and gap == 0 for earlier, later, gap in zip(accepts, accepts[1:], gaps[1:]))


CHECKS = [
    check_hand_worked_value,
    check_rounding_half_up,
    check_packet_round_trip,
    check_saturation,
    check_position_range,
    check_configuration_order,
    check_lone_latency,
    check_order_under_backpressure,
    check_centred_rate,
    check_vectors_current,
    check_timing_vectors_current,
    check_bank_package_current,
    check_timing_stream,
]


def run_selftest():
    passed = 0
    failed = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_").replace("_", " ")
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}", flush=True)
        else:
            passed += 1
            print(f"ok   {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
