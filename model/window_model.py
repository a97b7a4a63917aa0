# Packets and window computation

from dataclasses import dataclass, field

LEVELS = 4
CROP_SIZE = 16
TAPS = 10
WINDOW_ROWS = 9
WINDOW_COLUMNS = 9
VALUE_BITS = 12
LEVEL_ROW_BITS = WINDOW_COLUMNS * VALUE_BITS
WINDOW_BITS = 5 + 4 + LEVELS * LEVEL_ROW_BITS
QUERY_BITS = 96
FIRST_MIN = -10
FIRST_MAX = 16
POSITION_BITS = 22

RESET_SHIFTS = (0, 1, 2, 3)
RESET_CENTRE = 8


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass(frozen=True)
class Query:
    slot: int
    pixel_x: int
    pixel_y: int
    flow_x: int
    flow_y: int
    anchor_x: int
    anchor_y: int


@dataclass(frozen=True)
class Configuration:
    shifts: tuple = RESET_SHIFTS
    centre: int = RESET_CENTRE


@dataclass(frozen=True)
class LevelRequest:
    first_row: int
    first_column: int
    fraction_x: int
    fraction_y: int


@dataclass(frozen=True)
class Request:
    slot: int
    levels: tuple = field(default_factory=tuple)


# Packet encoding

def encode_query(slot, pixel_x, pixel_y, flow_x, flow_y, anchor_x, anchor_y, reserved=0):
    assert 0 <= slot < 32
    assert 0 <= pixel_x < 4096 and 0 <= pixel_y < 4096
    assert 0 <= anchor_x < 4096 and 0 <= anchor_y < 4096
    assert -32768 <= flow_x < 65536 and -32768 <= flow_y < 65536
    packet = slot << 90
    packet |= pixel_x << 78
    packet |= pixel_y << 66
    packet |= (flow_x & 0xFFFF) << 50
    packet |= (flow_y & 0xFFFF) << 34
    packet |= anchor_x << 22
    packet |= anchor_y << 10
    packet |= reserved & 0x3FF
    return packet


def encode_configuration(shifts, centre, reserved=0):
    assert len(shifts) == LEVELS and all(0 <= shift < 8 for shift in shifts)
    assert 0 <= centre < 16
    packet = 1 << 95
    packet |= (reserved & ((1 << 79) - 1)) << 16
    packet |= centre << 12
    for level, shift in enumerate(shifts):
        packet |= shift << (3 * level)
    return packet


def is_configuration(packet):
    return bool(packet >> 95 & 1)


def decode_query(packet):
    assert not is_configuration(packet)
    return Query(
        slot=field_of(packet, 94, 90),
        pixel_x=field_of(packet, 89, 78),
        pixel_y=field_of(packet, 77, 66),
        flow_x=to_signed(field_of(packet, 65, 50), 16),
        flow_y=to_signed(field_of(packet, 49, 34), 16),
        anchor_x=field_of(packet, 33, 22),
        anchor_y=field_of(packet, 21, 10),
    )


def decode_configuration(packet):
    assert is_configuration(packet)
    shifts = tuple(field_of(packet, 3 * level + 2, 3 * level) for level in range(LEVELS))
    return Configuration(shifts=shifts, centre=field_of(packet, 15, 12))


# Crop storage

class Crops:
    def __init__(self, rows=None):
        self.rows = list(rows) if rows is not None else [0] * (32 * LEVELS * CROP_SIZE)
        assert len(self.rows) == 32 * LEVELS * CROP_SIZE

    @staticmethod
    def address(slot, level, row):
        return slot << 6 | level << 4 | row

    def set_row(self, slot, level, row, values):
        assert len(values) == CROP_SIZE
        word = 0
        for column, value in enumerate(values):
            word |= (value & 0xFF) << (8 * column)
        self.rows[self.address(slot, level, row)] = word

    def tap(self, slot, level, row, column):
        if not (0 <= row < CROP_SIZE and 0 <= column < CROP_SIZE):
            return 0
        word = self.rows[self.address(slot, level, row)]
        return to_signed(word >> (8 * column), 8)


# Window computation

def position(pixel, flow):
    value = (pixel << 8) + flow
    assert -(1 << (POSITION_BITS - 1)) <= value < (1 << (POSITION_BITS - 1))
    return value


def first_and_fraction(pixel, flow, anchor, shift, centre):
    level_position = position(pixel, flow) >> shift
    integer = level_position >> 8
    fraction = level_position & 0xFF
    origin = (anchor >> shift) - centre
    first = min(max(integer - origin - 4, FIRST_MIN), FIRST_MAX)
    return first, fraction


def compute_request(configuration, query):
    levels = []
    for level in range(LEVELS):
        shift = configuration.shifts[level]
        column, fraction_x = first_and_fraction(
            query.pixel_x, query.flow_x, query.anchor_x, shift, configuration.centre)
        row, fraction_y = first_and_fraction(
            query.pixel_y, query.flow_y, query.anchor_y, shift, configuration.centre)
        levels.append(LevelRequest(row, column, fraction_x, fraction_y))
    return Request(query.slot, tuple(levels))


def level_window(crops, slot, level, level_request):
    row = level_request.first_row
    column = level_request.first_column
    fraction_x = level_request.fraction_x
    fraction_y = level_request.fraction_y

    # Gather the tap block
    taps = [[crops.tap(slot, level, row + i, column + j) for j in range(TAPS)] for i in range(TAPS)]

    # Interpolate across then down
    horizontal = []
    for i in range(TAPS):
        values = []
        for j in range(WINDOW_COLUMNS):
            value = (taps[i][j] << 8) + (taps[i][j + 1] - taps[i][j]) * fraction_x
            assert -(1 << 15) <= value < (1 << 15)
            values.append(value)
        horizontal.append(values)

    window = []
    for k in range(WINDOW_ROWS):
        values = []
        for j in range(WINDOW_COLUMNS):
            vertical = (horizontal[k][j] << 8) + (horizontal[k + 1][j] - horizontal[k][j]) * fraction_y
            assert -(1 << 23) <= vertical < (1 << 23)
            value = (vertical + 2048) >> 12
            assert -(1 << 11) <= value < (1 << 11)
            values.append(value)
        window.append(values)
    return window


def pack_beat(slot, k, level_rows):
    beat = slot << 436 | k << 432
    for level, values in enumerate(level_rows):
        for j, value in enumerate(values):
            beat |= (value & 0xFFF) << (LEVEL_ROW_BITS * level + VALUE_BITS * j)
    return beat


def unpack_beat(beat):
    slot = field_of(beat, 440, 436)
    k = field_of(beat, 435, 432)
    levels = []
    for level in range(LEVELS):
        base = LEVEL_ROW_BITS * level
        levels.append([to_signed(beat >> (base + VALUE_BITS * j), VALUE_BITS) for j in range(WINDOW_COLUMNS)])
    return slot, k, levels


def window_beats(crops, request):
    windows = [level_window(crops, request.slot, level, level_request)
               for level, level_request in enumerate(request.levels)]
    return [pack_beat(request.slot, k, [windows[level][k] for level in range(LEVELS)])
            for k in range(WINDOW_ROWS)]


# Packet stream

def requests_of_packets(packets, configuration=None):
    """Return one (packet index, request) pair for every query packet."""
    configuration = configuration or Configuration()
    requests = []
    for index, packet in enumerate(packets):
        if is_configuration(packet):
            configuration = decode_configuration(packet)
        else:
            requests.append((index, compute_request(configuration, decode_query(packet))))
    return requests


def stream_beats(crops, packets, configuration=None):
    beats = []
    for _, request in requests_of_packets(packets, configuration):
        beats.extend(window_beats(crops, request))
    return beats
