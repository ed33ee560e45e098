"""usage: openroad -python -exit scripts/compare_pins.py BASE_ODB REDUCED_ODB"""

import os
import sys

import odb

EDGES = ("west", "south", "east", "north")

differences = []


def differ(text):
    print(f"DIFF {text}")
    differences.append(text)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_pins: no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def pin_edge(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def signal_pins(block):
    """Shapes of every signal pin by name, each as (edge, layer, x0, y0, x1, y1) in dbu."""
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((pin_edge(box, die), box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = sorted(shapes)
    return pins


def um(value, dbu):
    return f"{value / dbu:.2f}"


def describe(shape, dbu):
    edge, layer, x0, y0, x1, y1 = shape
    return f"{edge} {layer} ({um(x0, dbu)}, {um(y0, dbu)}) to ({um(x1, dbu)}, {um(y1, dbu)})"


def compare_outline(base, reduced, dbu):
    """Every edge but the north one stays, and the north edge moves down by the drop returned."""
    for what, base_box, reduced_box in (("die", base.getDieArea(), reduced.getDieArea()),
                                        ("core", base.getCoreArea(), reduced.getCoreArea())):
        for edge, base_value, reduced_value in (("west", base_box.xMin(), reduced_box.xMin()),
                                                ("south", base_box.yMin(), reduced_box.yMin()),
                                                ("east", base_box.xMax(), reduced_box.xMax())):
            if base_value != reduced_value:
                differ(f"{what} {edge} edge at {um(reduced_value, dbu)} um, base {um(base_value, dbu)} um")
    die_drop = base.getDieArea().yMax() - reduced.getDieArea().yMax()
    core_drop = base.getCoreArea().yMax() - reduced.getCoreArea().yMax()
    if die_drop != core_drop:
        differ(f"the die's north edge moved {um(die_drop, dbu)} um and the core's {um(core_drop, dbu)} um")
    base_height = base.getCoreArea().dy()
    print(f"outline: core north edge at y = {um(reduced.getCoreArea().yMax(), dbu)} um, "
          f"{um(core_drop, dbu)} um ({100 * core_drop / base_height:.2f}% of the base core) below the base's")
    return die_drop


def north_order(pins):
    shapes = [(shape[2], name) for name, shapes in pins.items() for shape in shapes if shape[0] == "north"]
    return [name for _, name in sorted(shapes)]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    _, base = load(sys.argv[1])
    _, reduced = load(sys.argv[2])
    dbu = base.getDbUnitsPerMicron()

    drop = compare_outline(base, reduced, dbu)
    base_pins = signal_pins(base)
    reduced_pins = signal_pins(reduced)

    # presence
    for name in sorted(set(base_pins) - set(reduced_pins)):
        differ(f"{name} is missing in the reduced database")
    for name in sorted(set(reduced_pins) - set(base_pins)):
        differ(f"{name} is missing in the base database")
    for name in sorted(set(base_pins) & set(reduced_pins)):
        for label, pins in (("base", base_pins), ("reduced", reduced_pins)):
            if not pins[name]:
                differ(f"{name} has no shape in the {label} database")

    # positions
    # A north pin must keep its layer, x position and shape and lie exactly the
    # drop of the edge lower. Every other pin must keep its shape exactly.
    counts = dict.fromkeys(EDGES, 0)
    for name in sorted(set(base_pins) & set(reduced_pins)):
        base_shapes = base_pins[name]
        reduced_shapes = reduced_pins[name]
        if not base_shapes or not reduced_shapes:
            continue
        expected = [(edge, layer, x0, y0 - drop, x1, y1 - drop) if edge == "north" else (edge, layer, x0, y0, x1, y1)
                    for edge, layer, x0, y0, x1, y1 in base_shapes]
        counts[base_shapes[0][0]] += 1
        if reduced_shapes == expected:
            continue
        if len(reduced_shapes) != len(expected):
            differ(f"{name} has {len(reduced_shapes)} shapes, base {len(expected)}")
            continue
        for shape, want, original in zip(reduced_shapes, expected, base_shapes):
            if shape == want:
                continue
            if want[0] != "north":
                differ(f"{want[0]} pin {name} moved: {describe(shape, dbu)}, base {describe(original, dbu)}")
            elif shape[0] != "north":
                differ(f"north pin {name} left the north edge: {describe(shape, dbu)}")
            elif (shape[2], shape[4]) != (want[2], want[4]):
                differ(f"north pin {name} changed its x position: {describe(shape, dbu)}, base {describe(original, dbu)}")
            else:
                differ(f"north pin {name} changed its layer or its place on the edge: "
                       f"{describe(shape, dbu)}, base {describe(original, dbu)}")

    # north order
    # A pin is out of order when the pin west of it is not the one that the base has there.
    common = base_pins.keys() & reduced_pins.keys()
    base_order = north_order({name: base_pins[name] for name in common})
    reduced_order = north_order({name: reduced_pins[name] for name in common})
    base_west = dict(zip(base_order, [None] + base_order[:-1]))
    for name, west in zip(reduced_order, [None] + reduced_order[:-1]):
        if name in base_west and base_west[name] != west:
            differ(f"north pin {name} follows {west or 'the west end'}, where the base has "
                   f"{base_west[name] or 'the west end'}")
    if len(reduced_order) != len(base_order):
        differ(f"{len(reduced_order)} pins on the north edge, base {len(base_order)}")

    print("pins compared: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
          + "; supply pins follow the core and are not compared")
    if differences:
        print(f"{len(differences)} differences from the base")
        sys.exit(1)
    print("every west, south and east pin is in place, and the north pins keep their order and x positions")


main()
