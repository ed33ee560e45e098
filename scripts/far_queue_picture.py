"""Draw the far read queue flops of one or more databases as a PNG, one panel per database, side by side.

Each panel shows the east part of the core (x 2,200 um to the core edge, y 350 to 1,400 um): macros
in grey, every other standard cell in light grey, and the 768 queue flops coloured by the macros that
feed them: chroma entry bits from the high macros (read bits 48 to 95) red, chroma entry bits from
the low macros (read bits 32 to 47) blue, luma entry bits green.

Usage: openroad -python -exit scripts/far_queue_picture.py PICTURE.png PIXELS_PER_UM DATABASE.odb [DATABASE.odb ...]
"""
import re
import struct
import sys
import zlib

import odb

WINDOW = (2200.0, 350.0, None, 1400.0)
BACKGROUND = (255, 255, 255)
CELL_COLOUR = (222, 222, 222)
MACRO_COLOUR = (170, 170, 170)
HIGH_COLOUR = (214, 39, 40)
LOW_COLOUR = (31, 119, 180)
LUMA_COLOUR = (44, 160, 44)
GAP = 20
FLOP = re.compile(r"^u_far\.g_queue\[[0-7]\]\.(luma|chroma)_entry\[([0-9]+)\]\$")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def panel(path, scale):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = WINDOW
    x1 = block.getCoreArea().xMax() / dbu
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    counts = {HIGH_COLOUR: 0, LOW_COLOUR: 0, LUMA_COLOUR: 0}

    def fill(box, colour):
        left = max(0, int((box.xMin() / dbu - x0) * scale))
        right = min(width - 1, int((box.xMax() / dbu - x0) * scale))
        top = max(0, int((y1 - box.yMax() / dbu) * scale))
        bottom = min(height - 1, int((y1 - box.yMin() / dbu) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    flops = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO_COLOUR)
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        match = FLOP.match(inst.getName().replace("\\", ""))
        if match and master.isSequential():
            kind, bit = match.group(1), int(match.group(2))
            colour = LUMA_COLOUR if kind == "luma" else (LOW_COLOUR if bit < 16 else HIGH_COLOUR)
            flops.append((inst.getBBox(), colour))
            counts[colour] += 1
        else:
            fill(inst.getBBox(), CELL_COLOUR)
    for box, colour in flops:
        fill(box, colour)
    if sum(counts.values()) != 768:
        sys.exit(f"{path}: {sum(counts.values())} queue flops found, not 768")
    return width, height, pixels


def main():
    picture_path, scale = sys.argv[1], float(sys.argv[2])
    panels = [panel(path, scale) for path in sys.argv[3:]]
    if not panels:
        sys.exit("no database given")
    height = max(p[1] for p in panels)
    width = sum(p[0] for p in panels) + GAP * (len(panels) - 1)
    pixels = bytearray(BACKGROUND * (width * height))
    left = 0
    for panel_width, panel_height, panel_pixels in panels:
        for row in range(panel_height):
            start = (row * width + left) * 3
            pixels[start:start + panel_width * 3] = panel_pixels[row * panel_width * 3:(row + 1) * panel_width * 3]
        left += panel_width + GAP
    write_png(picture_path, width, height, pixels)
    print(f"far queue picture: {len(panels)} panels, {width} x {height} pixels, {picture_path}")


if __name__ == "__main__":
    main()
