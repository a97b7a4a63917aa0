# Extreme-position vectors

import os
import random

from window_model import (
    Crops,
    encode_configuration,
    encode_query,
    is_configuration,
    stream_beats,
)

PACKET_COUNT = 64
CROP_SEED = 0x0C0FFEE
PACKET_SEED = 0x5EED


def extreme_crops():
    generator = random.Random(CROP_SEED)
    return Crops(int.from_bytes(generator.randbytes(16), "little") for _ in range(2048))


def centred_query(slot, pixel_x, pixel_y, flow_x=0, flow_y=0, offset_x=0, offset_y=0, reserved=0):
    """Query whose anchor sits offset pixels away from the pixel, clamped to the image."""
    anchor_x = min(max(pixel_x - offset_x, 0), 4095)
    anchor_y = min(max(pixel_y - offset_y, 0), 4095)
    return encode_query(slot, pixel_x, pixel_y, flow_x, flow_y, anchor_x, anchor_y, reserved)


def hand_packets():
    packets = []
    add = packets.append

    # Corners at their anchors
    add(encode_query(0, 0, 0, 0, 0, 0, 0))
    add(encode_query(31, 4095, 4095, 0, 0, 4095, 4095))
    add(encode_query(1, 0, 4095, 0, 0, 0, 4095))
    add(encode_query(2, 4095, 0, 0, 0, 4095, 0))

    # Extreme flow under the reset shifts
    add(encode_query(3, 4095, 4095, 0x7FFF, 0x7FFF, 4095, 4095))
    add(encode_query(4, 0, 0, 0x8000, 0x8000, 0, 0))
    add(encode_query(5, 2000, 2100, 0x7FFF, 0x8000, 2120, 1980))
    add(encode_query(6, 4095, 0, 0x8000, 0x7FFF, 4000, 100))

    # Anchors at 0 and 4095 far from the pixel
    add(encode_query(7, 2048, 2048, 0, 0, 0, 0))
    add(encode_query(8, 0, 0, 0, 0, 4095, 4095))
    add(encode_query(9, 4095, 0, 0, 0, 0, 4095))

    # Wholly outside on each side at every level
    add(centred_query(10, 1000, 1000, offset_x=-200))
    add(centred_query(11, 1000, 1000, offset_x=200))
    add(centred_query(12, 1000, 1000, offset_y=-200))
    add(centred_query(13, 1000, 1000, offset_y=200))

    # Level 0 just outside and just inside the saturation limits
    add(centred_query(14, 1500, 1500, offset_x=-14))
    add(centred_query(15, 1500, 1500, offset_x=12))
    add(centred_query(16, 1500, 1500, offset_y=-14))
    add(centred_query(17, 1500, 1500, offset_y=12))
    add(centred_query(18, 1500, 1500, flow_x=-13 << 8, flow_y=0xFF))
    add(centred_query(19, 1500, 1500, flow_x=0xFF, flow_y=(11 << 8) | 0xFF))

    # Partly outside on each side
    add(centred_query(20, 700, 900, offset_x=-7, offset_y=3))
    add(centred_query(21, 700, 900, offset_x=8, offset_y=-2))
    add(centred_query(22, 700, 900, offset_x=1, offset_y=-7))
    add(centred_query(23, 700, 900, offset_x=-3, offset_y=8))

    # Fractions 0 and 255
    add(centred_query(24, 333, 444, flow_x=0x00FF, flow_y=0x0100))
    add(centred_query(25, 333, 444, flow_x=0xFFFF, flow_y=0xFF00))
    add(centred_query(26, 333, 444, flow_x=0x0100, flow_y=0x00FF, reserved=0x3FF))

    # Shift 7 at every level, centre 0
    add(encode_configuration((7, 7, 7, 7), 0, reserved=0x5A5A5A5A5A5A5A5A5A))
    add(encode_query(27, 4095, 4095, 0x7FFF, 0x7FFF, 4095, 4095))
    add(encode_query(28, 0, 0, 0x8000, 0x8000, 0, 0))
    add(encode_query(29, 0, 4095, 0x8000, 0x7FFF, 0, 4095))

    # Shift 7 at every level, centre 15
    add(encode_configuration((7, 7, 7, 7), 15))
    add(encode_query(30, 4095, 0, 0x7FFF, 0x8000, 4095, 0))
    add(encode_query(16, 2048, 2048, 0x00FF, 0xFF01, 1900, 2200))

    # Shifts 0 to 7 mixed
    add(encode_configuration((0, 7, 3, 5), 15))
    add(encode_query(17, 4095, 4095, 0x7FFF, 0x8000, 4095, 4095))
    add(encode_query(18, 0, 0, 0x8000, 0x7FFF, 0, 0))
    add(encode_query(19, 1234, 3210, 0x0480, 0xFB40, 1236, 3200))

    add(encode_configuration((7, 6, 5, 4), 0))
    add(encode_query(20, 4095, 4095, 0, 0, 4095, 4095))
    add(encode_query(21, 0, 0, 0x7FFF, 0x7FFF, 0, 0))
    add(encode_query(22, 2047, 2049, 0x8000, 0x8000, 2048, 2048))

    add(encode_configuration((2, 0, 7, 1), 3))
    add(encode_query(23, 4095, 0, 0x7FFF, 0x7FFF, 4095, 0))
    add(encode_query(24, 100, 4000, 0xFF80, 0x0080, 104, 3996))
    return packets


def random_packets(count):
    generator = random.Random(PACKET_SEED)
    pixels = (0, 1, 2, 4093, 4094, 4095)
    flows = (0x7FFF, 0x8000, 0x0000, 0x00FF, 0x0100, 0xFFFF, 0xFF00, 0x7F00, 0x80FF)
    packets = []
    for index in range(count):
        if index % 6 == 0:
            shifts = tuple(generator.randrange(8) for _ in range(4))
            packets.append(encode_configuration(shifts, generator.choice((0, 15, generator.randrange(16)))))
            continue
        pixel_x = generator.choice(pixels + (generator.randrange(4096),))
        pixel_y = generator.choice(pixels + (generator.randrange(4096),))
        flow_x = generator.choice(flows + (generator.randrange(65536),))
        flow_y = generator.choice(flows + (generator.randrange(65536),))
        anchor_x = generator.choice((0, 4095, min(max(pixel_x + generator.randrange(-12, 13), 0), 4095)))
        anchor_y = generator.choice((0, 4095, min(max(pixel_y + generator.randrange(-12, 13), 0), 4095)))
        packets.append(encode_query(generator.randrange(32), pixel_x, pixel_y, flow_x, flow_y,
                                    anchor_x, anchor_y, generator.randrange(1024)))
    return packets


def extreme_packets():
    packets = hand_packets()

    # Return to the reset values, then fill up with random extremes
    packets.append(encode_configuration((0, 1, 2, 3), 8))
    packets.extend(random_packets(PACKET_COUNT - len(packets)))
    assert len(packets) == PACKET_COUNT
    return packets


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_vectors(directory, report=True):
    """Write the extreme-position hex files into directory.

    `python3 model/cwl_model.py vectors tests/cases` writes the committed copies.
    """
    os.makedirs(directory, exist_ok=True)
    crops = extreme_crops()
    packets = extreme_packets()
    beats = stream_beats(crops, packets)

    write_lines(os.path.join(directory, "extreme_crops.hex"), (f"{row:032x}" for row in crops.rows))
    write_lines(os.path.join(directory, "extreme_packets.hex"), (f"{packet:024x}" for packet in packets))
    write_lines(os.path.join(directory, "extreme_windows.hex"), (f"{beat:0111x}" for beat in beats))

    queries = sum(1 for packet in packets if not is_configuration(packet))
    if report:
        print(f"wrote {len(crops.rows)} crop rows, {len(packets)} packets "
              f"({len(packets) - queries} configuration), {len(beats)} beats to {directory}")
    return crops, packets, beats
