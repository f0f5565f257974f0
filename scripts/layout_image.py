"""Draw a placed database as a small PNG: cell density in grey, macros in colour, pins in red.

    openroad -python -no_splash -exit scripts/layout_image.py --db DB --out runs/NAME.png
"""
import argparse
import struct
import zlib

import numpy
import odb

MACRO_COLOURS = {
    "fakeram7_128x64": (52, 101, 164),
    "fakeram7_256x32": (117, 80, 123),
    "fakeregfile_128x64": (78, 154, 6),
    "fakeregfile_64x64": (196, 160, 0),
}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--bin", type=float, default=2.0, help="density bin in um")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    height = int(die.dy() * scale) + 1
    dbu = block.getDbUnitsPerMicron()
    pixels = numpy.full((height, args.width, 3), 255.0)

    def span(low, high, limit):
        return max(0, int(low * scale)), min(limit, max(int(low * scale) + 1, int(high * scale)))

    # Cell density per bin, drawn as grey
    step = args.bin * dbu
    bins = numpy.zeros((int(die.yMax() / step) + 1, int(die.xMax() / step) + 1))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        bins[int((box.yMin() + box.yMax()) / 2 / step), int((box.xMin() + box.xMax()) / 2 / step)] += \
            box.getDX() * box.getDY() / step ** 2
    rows = (numpy.arange(height) / scale / step).astype(int).clip(0, bins.shape[0] - 1)
    columns = (numpy.arange(args.width) / scale / step).astype(int).clip(0, bins.shape[1] - 1)
    shade = 255.0 - 200.0 * numpy.clip(bins[rows][:, columns], 0.0, 1.0)
    pixels[:, :, 0] = pixels[:, :, 1] = pixels[:, :, 2] = shade

    # Core outline
    core = block.getCoreArea()
    x0, x1 = span(core.xMin(), core.xMax(), args.width)
    y0, y1 = span(core.yMin(), core.yMax(), height)
    pixels[y0:y1, [x0, x1 - 1]] = (120, 120, 120)
    pixels[[y0, y1 - 1], x0:x1] = (120, 120, 120)

    # Macros, with their pin edge darker
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        x0, x1 = span(box.xMin(), box.xMax(), args.width)
        y0, y1 = span(box.yMin(), box.yMax(), height)
        colour = numpy.array(MACRO_COLOURS.get(master.getName(), (150, 150, 150)))
        pixels[y0:y1, x0:x1] = colour
        edge = x0 if inst.getOrient() == "R0" else x1 - 2
        pixels[y0:y1, edge:edge + 2] = colour * 0.5

    # Pins
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x0, x1 = span(box.xMin(), box.xMax(), args.width)
                y0, y1 = span(box.yMin(), box.yMax(), height)
                pixels[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = (204, 0, 0)

    write_png(args.out, pixels)
    print(f"{args.out}: {args.width} x {height}")


if __name__ == "__main__":
    main()
