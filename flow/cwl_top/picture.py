# Placement picture of a level

import re
import struct
import sys
import zlib

import odb

WIDTH = 1200
COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "partition": (176, 190, 208),
    "edge": (60, 70, 90),
    "flop": (40, 90, 200),
    "gate": (150, 40, 170),
    "buffer": (235, 140, 30),
    "tap": (150, 150, 150),
    "logic": (60, 160, 80),
    "port": (210, 30, 30),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "partition"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(BUF|HB|INV)", name):
        return "buffer"
    return "logic"


def main():
    source, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [bytearray(bytes(COLOURS["background"]) * WIDTH) for _ in range(height)]

    # Paint a rectangle in database units, at least one pixel wide
    def paint(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die.xMin()) * scale))
        right = min(WIDTH - 1, max(left, int((x1 - die.xMin()) * scale) - 1))
        bottom = max(0, int((y0 - die.yMin()) * scale))
        top = min(height - 1, max(bottom, int((y1 - die.yMin()) * scale) - 1))
        fill = bytes(colour) * (right - left + 1)
        for row in range(bottom, top + 1):
            pixels[height - 1 - row][3 * left:3 * (right + 1)] = fill

    core = block.getCoreArea()
    paint(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLOURS["core"])

    # Draw partitions first, with a dark edge, then the cells over them
    insts = list(block.getInsts())
    for inst in insts:
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            edge = int(1 / scale)
            paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["edge"])
            paint(box.xMin() + edge, box.yMin() + edge, box.xMax() - edge, box.yMax() - edge, COLOURS["partition"])
    for inst in insts:
        if not inst.getMaster().isBlock() and inst.isPlaced():
            box = inst.getBBox()
            paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS[kind(inst.getMaster())])

    # Mark the signal ports two pixels deep
    reach = int(2 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                paint(shape.xMin() - reach, shape.yMin() - reach, shape.xMax() + reach, shape.yMax() + reach,
                      COLOURS["port"])

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(output, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"Wrote {output}, {WIDTH} x {height} pixels")


main()
