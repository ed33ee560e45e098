"""Draw global-route overflow over the layout as a PNG, one panel per database, side by side.

Each panel shows the core outline, the macros in grey, the clock tree's cells in blue, tie cells
more than 50 um from the macro pin they drive in green, and every GCell of the congestion report
coloured by its overflow (yellow 1, orange 2 to 3, red 4 and more).

Usage: openroad -python -exit scripts/congestion_picture.py PICTURE.png WIDTH DATABASE.odb CONGESTION.rpt [DATABASE.odb CONGESTION.rpt ...]

A route without overflow writes no congestion report, so its panel takes /dev/null.
"""
import re
import struct
import sys
import zlib

import odb

BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)
MACRO_COLOUR = (215, 215, 215)
MACRO_EDGE = (90, 90, 90)
CLOCK_COLOUR = (31, 119, 180)
TIE_COLOUR = (44, 160, 44)
TIE_REACH = 50.0
OVERFLOW_COLOURS = ((1, (250, 210, 40)), (2, (245, 130, 30)), (4, (200, 20, 20)))
GAP = 20
CLOCK_CELL = re.compile(r"^(clkbuf_|clock_leaf_|clkload|delaybuf_|clock_gate_buffer_|clk_root|reg_clk_root|reg_clk_delay_)")
ENTRY = re.compile(r"comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def overflow_colour(overflow):
    colour = None
    for least, candidate in OVERFLOW_COLOURS:
        if overflow >= least:
            colour = candidate
    return colour


def main():
    picture_path, width = sys.argv[1], int(sys.argv[2])
    pairs = list(zip(sys.argv[3::2], sys.argv[4::2]))
    blocks = []
    for database_path, _ in pairs:
        database = odb.dbDatabase.create()
        odb.read_db(database, database_path)
        blocks.append(database.getChip().getBlock())

    # one scale for every panel, from the widest and tallest die
    panel_width = (width - GAP * (len(pairs) - 1)) // len(pairs)
    die_width = max(block.getDieArea().dx() for block in blocks)
    die_height = max(block.getDieArea().dy() for block in blocks)
    scale = panel_width / die_width
    height = int(die_height * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    for panel, (block, (_, report_path)) in enumerate(zip(blocks, pairs)):
        dbu = block.getDbUnitsPerMicron()
        offset = panel * (panel_width + GAP)

        def fill(x0, y0, x1, y1, colour, edge=None):
            px0 = max(0, int(x0 * scale)) + offset
            px1 = min(panel_width - 1, int(x1 * scale)) + offset
            py0 = max(0, int(y0 * scale))
            py1 = min(height - 1, int(y1 * scale))
            for y in range(py0, py1 + 1):
                row = (height - 1 - y) * width
                for x in range(px0, px1 + 1):
                    on_edge = edge is not None and (x in (px0, px1) or y in (py0, py1))
                    pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(edge if on_edge else colour)

        def fill_box(box, colour, edge=None):
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour, edge)

        # macros
        for instance in block.getInsts():
            if instance.getMaster().isBlock():
                fill_box(instance.getBBox(), MACRO_COLOUR, MACRO_EDGE)
        # overflow per GCell, both directions added
        overflow = {}
        with open(report_path) as report:
            for match in ENTRY.finditer(report.read()):
                value, x0, y0, x1, y1 = int(match.group(1)), *(float(group) * dbu for group in match.groups()[1:])
                overflow[(x0, y0, x1, y1)] = overflow.get((x0, y0, x1, y1), 0) + value
        for (x0, y0, x1, y1), value in sorted(overflow.items(), key=lambda item: item[1]):
            fill(x0, y0, x1, y1, overflow_colour(value))

        # clock tree cells and far tie cells
        for instance in block.getInsts():
            if CLOCK_CELL.match(instance.getName()) or instance.getMaster().getName().startswith("sg13g2_slgcp"):
                fill_box(instance.getBBox(), CLOCK_COLOUR)
            elif instance.getMaster().getName().startswith("sg13g2_tie"):
                box = instance.getBBox()
                tie_x, tie_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
                for iterm in instance.getITerms():
                    net = iterm.getNet()
                    if net is None or not iterm.isOutputSignal():
                        continue
                    for load in net.getITerms():
                        pin = load.getBBox()
                        reach = abs((pin.xMin() + pin.xMax()) / 2 - tie_x) + abs((pin.yMin() + pin.yMax()) / 2 - tie_y)
                        if load.getInst().getMaster().isBlock() and reach > TIE_REACH * dbu:
                            fill_box(box, TIE_COLOUR)

        core = block.getCoreArea()
        for x0, y0, x1, y1 in ((core.xMin(), core.yMin(), core.xMax(), core.yMin()),
                               (core.xMin(), core.yMax(), core.xMax(), core.yMax()),
                               (core.xMin(), core.yMin(), core.xMin(), core.yMax()),
                               (core.xMax(), core.yMin(), core.xMax(), core.yMax())):
            fill(x0, y0, x1, y1, CORE_EDGE)
        print(f"congestion_picture: panel {panel + 1} from {pairs[panel][0]}, {len(overflow)} GCells, total overflow {sum(overflow.values())}")

    write_png(picture_path, width, height, pixels)
    print(f"congestion_picture: {picture_path} {width}x{height}")


main()
