# IR drop map of the top

import argparse
import csv
import struct
import zlib

import numpy
import odb

PANEL_WIDTH = 720
GAP = 8
SUPPLY = 0.7


def colour_scale(fraction):
    """Map a drop from none (0) to the top of the scale (1) to blue, green, yellow and red."""
    stops = numpy.array([[20, 40, 140], [30, 150, 200], [60, 180, 90], [240, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    colour = stops[low] * (1 - weight) + stops[low + 1] * weight
    return colour.astype(numpy.uint8)


def read_drops(path, net):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            drops.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop))
    return drops


def panel(block, drops, top, height, scale):
    units = block.getDbUnitsPerMicron()
    value = numpy.full((height, PANEL_WIDTH), numpy.nan)

    def box(x0, y0, x1, y1):
        left = max(0, int(x0 * scale))
        right = min(PANEL_WIDTH, max(left + 1, int(x1 * scale)))
        bottom = max(0, int(y0 * scale))
        top = min(height, max(bottom + 1, int(y1 * scale)))
        return slice(height - top, height - bottom), slice(left, right)

    # Fill each partition with the drop at its own supply terminal
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline = inst.getBBox()
            partitions[inst.getName()] = box(outline.xMin() / units, outline.yMin() / units,
                                             outline.xMax() / units, outline.yMax() / units)
    for name, x, y, drop in drops:
        if name in partitions:
            value[partitions[name]] = drop

    image = numpy.full((height, PANEL_WIDTH, 3), 255, numpy.uint8)
    known = ~numpy.isnan(value)
    image[known] = colour_scale(100.0 * value[known] / SUPPLY / top)

    # Outline the partitions
    for rows, columns in partitions.values():
        image[rows.start, columns] = image[rows.stop - 1, columns] = 0
        image[rows, columns.start] = image[rows, columns.stop - 1] = 0

    # Paint the worst cell pin over two pixels square, on top of the outlines
    cells = numpy.full((height, PANEL_WIDTH), -1.0)
    for name, x, y, drop in drops:
        if name not in partitions:
            row = min(height - 2, max(0, height - 1 - int(y * scale)))
            column = min(PANEL_WIDTH - 2, max(0, int(x * scale)))
            cells[row:row + 2, column:column + 2] = numpy.maximum(cells[row:row + 2, column:column + 2], drop)
    placed = cells >= 0
    image[placed] = colour_scale(100.0 * cells[placed] / SUPPLY / top)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="layout that holds the partitions' places")
    parser.add_argument("--voltages", nargs="+", required=True, help="folders with VDD.voltage.csv and VSS.voltage.csv, one row each")
    parser.add_argument("--top", type=float, default=3.0, help="drop in percent at the top of the scale")
    parser.add_argument("--limit", type=float, default=1.8, help="drop in percent marked on the scale")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    scale = PANEL_WIDTH / (die.dx() / units)
    height = int(die.dy() / units * scale) + 1

    # Lay out one row a run, VDD on the left and VSS on the right
    rows = []
    for folder in args.voltages:
        panels = []
        for net in ("VDD", "VSS"):
            drops = read_drops(f"{folder}/{net}.voltage.csv", net)
            worst = max(drop for _, _, _, drop in drops)
            print(f"{folder} {net}: worst drop {1e3 * worst:.1f} mV ({100 * worst / SUPPLY:.2f}%)")
            panels.append(panel(block, drops, args.top, height, scale))
        gap = numpy.full((height, GAP, 3), 255, numpy.uint8)
        rows.append(numpy.concatenate([panels[0], gap, panels[1]], axis=1))
    width = rows[0].shape[1]

    # Add a scale bar from no drop to the top of the scale, with the limit in black
    bar = numpy.full((14, width, 3), 255, numpy.uint8)
    bar[4:14] = colour_scale(numpy.linspace(0, 1, width))[None, :, :]
    mark = int(width * args.limit / args.top)
    bar[:, mark - 1:mark + 2] = 0
    spacer = numpy.full((GAP, width, 3), 255, numpy.uint8)
    stack = []
    for row in rows:
        stack += [row, spacer]
    write_png(args.output, numpy.concatenate(stack + [bar], axis=0))
    print(f"Wrote {args.output}")


main()
