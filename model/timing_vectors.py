# Cycle-exact timing vectors

import os
import random

from timing_model import Engine
from vectors import centred_query, write_lines
from window_model import (
    WINDOW_ROWS,
    encode_configuration,
    encode_query,
    is_configuration,
)

DEPTH = 4
PACKET_COUNT = 256
EDGE_COUNT = 4096
PACKET_SEED = 0x71AE
READY_SEED = 0x4EAD
BURST_SEED = 202
ORDER_SEED = 119
LONE_GAP = 40

# Receiver phases by edge after the first acceptance of the last part
STALL_START = 20
STALL_END = 80
PATTERN_START = 140
PATTERN_END = 1000


def scattered_query(generator, slot):
    anchor_x = generator.randrange(64, 4032)
    anchor_y = generator.randrange(64, 4032)
    pixel_x = anchor_x + generator.randint(-6, 6)
    pixel_y = anchor_y + generator.randint(-6, 6)
    flow_x = generator.randint(-1024, 1024)
    flow_y = generator.randint(-1024, 1024)
    return encode_query(slot, pixel_x, pixel_y, flow_x, flow_y, anchor_x, anchor_y, generator.randrange(1024))


def outside_query(generator, slot):
    anchor_x = generator.randrange(1200, 2800)
    anchor_y = generator.randrange(1200, 2800)
    distance = generator.choice((-1, 1)) * generator.randrange(300, 1100)
    if generator.random() < 0.5:
        return encode_query(slot, anchor_x + distance, anchor_y, 0, 0, anchor_x, anchor_y)
    return encode_query(slot, anchor_x, anchor_y + distance, 0, 0, anchor_x, anchor_y)


def edge_query(generator, slot):
    # Level 0 first rows and columns near the crop edges give zero rows ahead of and after the crop rows
    pixel = generator.randrange(500, 3500)
    return centred_query(slot, pixel, pixel + 7, offset_x=generator.randint(-13, 11),
                         offset_y=generator.randint(-13, 11), flow_x=generator.randrange(256),
                         flow_y=generator.randrange(256))


def timing_packets():
    """Return the packets, the idle edges offered ahead of each, and the first packet under receiver stalls."""
    generator = random.Random(PACKET_SEED)
    packets = []
    gaps = []

    def add(packet, gap=0):
        packets.append(packet)
        gaps.append(gap)

    # Lone queries into an idle engine
    add(centred_query(3, 1000, 2000, flow_x=0x40, flow_y=0xC0))
    add(centred_query(4, 1500, 700, offset_x=-9, offset_y=5), LONE_GAP)
    add(encode_configuration((0, 7, 7, 7), 8), LONE_GAP)

    # Back-to-back configuration packets
    for index in range(7):
        add(encode_configuration(tuple(generator.randrange(8) for _ in range(4)), generator.randrange(16)))
    add(encode_configuration((0, 1, 2, 3), 8))

    # Full-rate centred, scattered and near-edge queries over rotating slots
    for index in range(16):
        add(centred_query(index, generator.randrange(4096), generator.randrange(4096),
                          flow_x=generator.randrange(256), flow_y=generator.randrange(256)))
    for index in range(20):
        slot = 5 if index % 4 == 0 else generator.randrange(16)
        add(scattered_query(generator, slot))
    for index in range(12):
        add(edge_query(generator, generator.randrange(16)))

    # Equal shifts put every level in the same bank sequence
    add(encode_configuration((2, 2, 2, 2), 8))
    for index in range(10):
        add(scattered_query(generator, generator.randrange(16)))
    add(encode_configuration((1, 3, 0, 6), 5))
    for index in range(8):
        add(outside_query(generator, generator.randrange(16)) if index % 2 else
            scattered_query(generator, generator.randrange(16)))

    # First row -9 at every level leaves two zero rows ahead of the crop after seven, alone and back to back
    add(encode_configuration((0, 0, 0, 0), 8))
    for index in range(6):
        add(centred_query(generator.randrange(16), generator.randrange(500, 3500), generator.randrange(500, 3500),
                          offset_x=generator.randint(-8, 8), offset_y=-13, flow_x=generator.randrange(256),
                          flow_y=generator.randrange(256)), LONE_GAP if index < 3 else 0)
    add(encode_configuration((0, 1, 2, 3), 8))

    # Aligned pans of one slot hold the oldest entry on one bank while short windows pass
    for index in range(18):
        if index == 0:
            add(outside_query(generator, generator.randrange(8, 16)), LONE_GAP)
        elif index % 3 == 0:
            add(outside_query(generator, generator.randrange(8, 16)))
        else:
            anchor_x = generator.randrange(4096)
            anchor_y = 8 * generator.randrange(512)
            add(encode_query(5, anchor_x, anchor_y, 0, 2 << 8, anchor_x, anchor_y))

    # A burst from idle whose timing needs all four window entries
    burst = random.Random(BURST_SEED)
    add(encode_configuration((0, 7, 7, 7), 8), LONE_GAP)
    for index in range(8):
        add(centred_query(burst.randrange(16), burst.randrange(500, 3500), burst.randrange(500, 3500),
                          offset_x=burst.randint(-13, 11), offset_y=burst.randint(-13, 11),
                          flow_x=burst.randrange(256), flow_y=burst.randrange(256)))
    add(encode_configuration((0, 1, 2, 3), 8))

    # A burst into all four window entries, where a level at row phase 0 must take its row 1 ahead of its row 5
    order = random.Random(ORDER_SEED)
    for index in range(8):
        add(centred_query(order.randrange(16), order.randrange(500, 3500), order.randrange(500, 3500),
                          offset_x=order.randint(-13, 11), offset_y=order.randint(-13, 11),
                          flow_x=order.randrange(256), flow_y=order.randrange(256)), LONE_GAP if index == 0 else 0)

    # Steady pans on one slot at the sweep's worst patterns, then scattered rows at every phase
    for centre, displacement, anchor_row in ((1, 9, 7), (2, 7, 1), (2, 5, 3), (1, 10, 6)):
        add(encode_configuration((0, 1, 2, 3), centre))
        slot = generator.randrange(16)
        for index in range(8):
            anchor_x = generator.randrange(64, 4032)
            anchor_y = 8 * generator.randrange(8, 500) + anchor_row
            add(encode_query(slot, anchor_x, anchor_y, 0, displacement << 8, anchor_x, anchor_y))
    add(encode_configuration((0, 1, 2, 3), 8))
    for index in range(40):
        add(scattered_query(generator, generator.randrange(16)))

    # Lone queries whose first rows take every phase, so a row granted out of order shows in their beats
    for index in range(12):
        add(edge_query(generator, generator.randrange(16)), LONE_GAP)

    # Queries under receiver stalls
    stalled = len(packets)
    while len(packets) < PACKET_COUNT:
        choice = generator.random()
        if choice < 0.4:
            packet = centred_query(generator.randrange(16), generator.randrange(4096), generator.randrange(4096))
        elif choice < 0.8:
            packet = scattered_query(generator, generator.randrange(16))
        else:
            packet = edge_query(generator, generator.randrange(16))
        add(packet, generator.choice((0, 0, 0, 1, 3, 12)))
    return packets, gaps, stalled


def timing_ready(start):
    """Return window_ready for each edge after the first acceptance, stalling from edge start on."""
    generator = random.Random(READY_SEED)
    ready = []
    for edge in range(EDGE_COUNT):
        if start + STALL_START <= edge < start + STALL_END:
            ready.append(0)
        elif start + PATTERN_START <= edge < start + PATTERN_END:
            ready.append(int(generator.random() < 0.6))
        else:
            ready.append(1)
    return ready


def timing_edges():
    packets, gaps, stalled = timing_packets()

    # Find where the stalled part starts under a receiver that is always ready
    engine = Engine(DEPTH, packets, gaps=gaps).run(limit=EDGE_COUNT)
    ready = timing_ready(engine.accept_edge[stalled] - engine.accept_edge[0])

    # The first packet transfers at edge 1 of the model
    engine = Engine(DEPTH, packets, gaps=gaps, window_ready=lambda edge: ready[edge - 1] if edge <= EDGE_COUNT else 1)
    engine.run(limit=EDGE_COUNT)
    first = engine.accept_edge[0]
    accepts = [engine.accept_edge[index] - first for index in range(len(packets))]
    beats = [edge - first for edge, _, _ in engine.beats]
    queries = sum(1 for packet in packets if not is_configuration(packet))
    assert len(beats) == WINDOW_ROWS * queries
    assert beats[-1] < EDGE_COUNT
    return packets, gaps, ready, accepts, beats


def write_timing_vectors(directory, report=True):
    """Write the timing hex files into directory.

    `python3 model/cwl_model.py timing tests/cases` writes the committed copies.
    """
    os.makedirs(directory, exist_ok=True)
    packets, gaps, ready, accepts, beats = timing_edges()

    write_lines(os.path.join(directory, "timing_packets.hex"),
                (f"{gap:04x}{packet:024x}" for gap, packet in zip(gaps, packets)))
    write_lines(os.path.join(directory, "timing_ready.hex"), (f"{value:x}" for value in ready))
    write_lines(os.path.join(directory, "timing_edges.hex"), (f"{edge:08x}" for edge in accepts + beats))

    if report:
        print(f"wrote {len(packets)} packets, {len(ready)} ready edges, {len(accepts)} acceptance "
              f"and {len(beats)} beat edges to {directory}, last beat at edge {beats[-1]}")
    return packets, accepts, beats
