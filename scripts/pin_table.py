"""usage: openroad -python -exit scripts/pin_table.py ODB"""

import re
import sys

import odb

# a bus whose next pin lies farther than this starts a new row
GAP_UM = 20.0

EDGE_ORDER = ["west", "east", "south", "north"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def label(bus, indices):
    if indices[0] is None:
        return bus
    low, high = min(indices), max(indices)
    if len(indices) == high - low + 1:
        return f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]"
    return f"{bus}[{len(indices)} bits]"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(path):
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    signals = []
    straps = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    straps.setdefault(bterm.getName(), []).append((layer, box))
                    continue
                edge = edge_of(box, die)
                along = (box.yMin() + box.yMax() if edge in ("west", "east") else box.xMin() + box.xMax()) / 2
                signals.append((edge, bterm.getName(), layer, along / dbu))

    if any(edge == "inside" for edge, *_ in signals):
        sys.exit("pin_table: a signal pin lies off the die edge")

    # rows of one bus on one edge, cut where the positions jump
    groups = {}
    for edge, name, layer, along in signals:
        bus, index = split_name(name)
        groups.setdefault((edge, bus), []).append((along, index, layer))
    rows = []
    for (edge, bus), pins in groups.items():
        pins.sort()
        run = [pins[0]]
        for pin in pins[1:]:
            if pin[0] - run[-1][0] > GAP_UM:
                rows.append((edge, bus, run))
                run = []
            run.append(pin)
        rows.append((edge, bus, run))
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[2][0][0], row[1]))

    body = []
    for edge, bus, run in rows:
        positions = [pin[0] for pin in run]
        layers = ", ".join(sorted({pin[2] for pin in run}))
        span = f"{positions[0]:.2f}" if len(run) == 1 else f"{positions[0]:.2f} to {positions[-1]:.2f}"
        body.append((edge, label(bus, [pin[1] for pin in run]), str(len(run)), layers, span))
    print(table(("edge", "port", "pins", "layers", "position (um)"), body))
    print()

    body = []
    for net in sorted(straps):
        shapes = straps[net]
        layers = ", ".join(sorted({layer for layer, _ in shapes}))
        boxes = sorted((box for _, box in shapes), key=lambda box: box.xMin())
        width = (boxes[0].xMax() - boxes[0].xMin()) / dbu
        pitch = (boxes[1].xMin() - boxes[0].xMin()) / dbu if len(boxes) > 1 else 0.0
        first = (boxes[0].xMin() + boxes[0].xMax()) / 2 / dbu
        last = (boxes[-1].xMin() + boxes[-1].xMax()) / 2 / dbu
        low = min(box.yMin() for box in boxes) / dbu
        high = max(box.yMax() for box in boxes) / dbu
        body.append((net, layers, str(len(boxes)), f"{width:.2f}", f"{pitch:.2f}",
                     f"{first:.2f} to {last:.2f}", f"{low:.2f} to {high:.2f}"))
    print(table(("net", "layer", "straps", "width (um)", "pitch (um)", "x (um)", "y (um)"), body))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
