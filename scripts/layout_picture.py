"""Draw a placed or routed database as a PNG: macros grey, standard cells coloured by top-level unit.

Usage: openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png [WIDTH_PIXELS]
"""
import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_cmd": (214, 39, 40),
    "u_window": (31, 119, 180),
    "u_far": (148, 103, 189),
    "u_align": (255, 127, 14),
    "u_recon": (44, 160, 44),
    "u_res_fifo": (140, 86, 75),
    "u_passthru": (227, 119, 194),
    "u_regs": (188, 189, 34),
}
OTHER_COLOUR = (120, 120, 120)
MACRO_COLOUR = (200, 200, 200)
MACRO_EDGE = (60, 60, 60)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)
PIN_COLOUR = (0, 0, 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, edge=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                on_edge = edge is not None and (x in (x0, x1) or y in (y0, y1))
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(edge if on_edge else colour)

    # standard cells by unit
    macros = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if not instance.isPlaced():
            continue
        if master.isBlock():
            macros.append(instance)
            continue
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        unit = instance.getName().split(".")[0].split("/")[0]
        fill(instance.getBBox(), UNIT_COLOURS.get(unit, OTHER_COLOUR))

    # macros and core outline
    for instance in macros:
        fill(instance.getBBox(), MACRO_COLOUR, MACRO_EDGE)
    core = block.getCoreArea()
    for edge in (odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + 1),
                 odb.Rect(core.xMin(), core.yMax() - 1, core.xMax(), core.yMax()),
                 odb.Rect(core.xMin(), core.yMin(), core.xMin() + 1, core.yMax()),
                 odb.Rect(core.xMax() - 1, core.yMin(), core.xMax(), core.yMax())):
        fill(edge, CORE_EDGE)

    # pins
    for term in block.getBTerms():
        for pin in term.getBPins():
            box = pin.getBBox()
            centre_x, centre_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            half = int(2 / scale)
            fill(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half), PIN_COLOUR)

    write_png(picture_path, width, height, pixels)
    print(f"layout_picture: {picture_path} {width}x{height} from {database_path}")


main()
