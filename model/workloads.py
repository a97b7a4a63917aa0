# Query workloads

import random

from window_model import encode_query

SLOTS = 16
PAN_FLOW = 2 << 8


def clamp(value):
    return min(max(value, 0), 4095)


def centred(generator, slot):
    anchor_x = generator.randrange(4096)
    anchor_y = generator.randrange(4096)
    return encode_query(slot, anchor_x, anchor_y, 0, 0, anchor_x, anchor_y)


def scattered(generator, slot):
    # Keep level 0 first rows and columns within -4 to 12 so most taps lie inside
    anchor_x = generator.randrange(4096)
    anchor_y = generator.randrange(4096)
    pixel_x = clamp(anchor_x + generator.randint(-4, 4))
    pixel_y = clamp(anchor_y + generator.randint(-4, 4))
    flow_x = generator.randint(-1024, 1024)
    flow_y = generator.randint(-1024, 1024)
    return encode_query(slot, pixel_x, pixel_y, flow_x, flow_y, anchor_x, anchor_y)


def mixed(generator, slot):
    if generator.random() < 0.5:
        return centred(generator, slot)
    return scattered(generator, slot)


def pan_aligned(generator, slot):
    anchor_x = generator.randrange(4096)
    anchor_y = 8 * generator.randrange(512)
    return encode_query(slot, anchor_x, anchor_y, 0, PAN_FLOW, anchor_x, anchor_y)


def pan_uniform(generator, slot):
    anchor_x = generator.randrange(4096)
    anchor_y = generator.randrange(4096)
    return encode_query(slot, anchor_x, anchor_y, 0, PAN_FLOW, anchor_x, anchor_y)


WORKLOADS = {
    "centred": (centred, True),
    "random": (scattered, True),
    "mixed": (mixed, True),
    "pan": (pan_aligned, True),
    "pan_uniform": (pan_uniform, True),
    "pan_one_slot": (pan_aligned, False),
}


def workload_packets(name, count, seed=1):
    make, rotate = WORKLOADS[name]
    generator = random.Random(seed)
    return [make(generator, index % SLOTS if rotate else 0) for index in range(count)]
