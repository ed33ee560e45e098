"""usage: openroad -python -exit scripts/check_floorplan.py FLOORPLAN_ODB LAYOUT_ODB CONFIG_MK"""

import os
import re
import sys

import odb

UTILIZATION = 0.47
ASPECT = 1.4
NORTH_STRIP = 0.12
HALO_UM = 5.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}

# port prefix, edge, lowest and highest x in um from the core corner
PIN_RULES = [
    ("cmd_", "west", None, None),
    ("res_", "west", None, None),
    ("s_axi_", "west", None, None),
    ("reg_clk", "west", None, None),
    ("rst_n", "west", None, None),
    ("reg_rst_n", "west", None, None),
    ("scan_", "west", None, None),
    ("pic_", "east", None, None),
    ("fill_", "east", None, None),
    ("fillreq_", "east", None, None),
    ("pt_in_", "south", 40.0, 340.0),
    ("pt_out_", "north", 40.0, 340.0),
    ("ilf_", "north", 450.0, None),
    ("clk", "south", None, None),
]

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            # a variant's settings include the base's from the same folder
            included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
            if included:
                values.update(settings(os.path.join(os.path.dirname(path), included.group(1))))
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def inside(inner, outer):
    return (inner.xMin() >= outer.xMin() and inner.yMin() >= outer.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlap(first, second):
    return (first.xMax() > second.xMin() and first.xMin() < second.xMax()
            and first.yMax() > second.yMin() and first.yMin() < second.yMax())


def instance_area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


def check_settings(config):
    report("setting utilization", float(config.get("FLOORPLAN_UTILIZATION", 0)) == UTILIZATION,
           f"FLOORPLAN_UTILIZATION = {config.get('FLOORPLAN_UTILIZATION')}")
    report("setting aspect", float(config.get("FLOORPLAN_ASPECT", 0)) == ASPECT,
           f"FLOORPLAN_ASPECT = {config.get('FLOORPLAN_ASPECT')}")
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    report("setting routing layers", low in SIGNAL_LAYERS and high == "Metal5",
           f"MIN_ROUTING_LAYER = {low}, MAX_ROUTING_LAYER = {high}")
    halo = config.get("MACRO_PLACE_HALO", "").split()
    report("setting halo", len(halo) == 2 and all(float(value) >= HALO_UM for value in halo),
           f"MACRO_PLACE_HALO = {' '.join(halo)}")


def strip_share(cut):
    """Share of the core height that must stay free of macros once the cut is taken off the north edge."""
    return (NORTH_STRIP - cut) / (1 - cut)


def check_utilization(block, cut=0.0):
    core = block.getCoreArea()
    area = instance_area(block.getInsts())
    utilization = area / (core.dx() * core.dy())
    target = UTILIZATION / (1 - cut)
    report("utilization at floorplan", abs(utilization - target) <= 0.01,
           f"{100 * utilization:.2f}% of the core, target {100 * target:.3g}% within one point")


def check_outline(block, dbu, cut=0.0):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    target = ASPECT / (1 - cut)
    report("outline", abs(ratio / target - 1) <= 0.05,
           f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, ratio {ratio:.3f}"
           + (f", target {target:.3f}" if cut else ""))
    if cut:
        # The base height follows from the width and the ratio. The floorplan
        # snaps the width, the base height and the cut each to its own grid.
        row = block.getRows()[0].getSite().getHeight()
        edge = (1 - cut) * core.dx() / ASPECT
        report("north edge", abs(core.dy() - edge) <= 2 * row,
               f"core {core.dy() / dbu:.2f} um high against {edge / dbu:.2f} um, "
               f"{100 * (1 - cut):.0f}% of the width over {ASPECT}, within two rows")


def check_macros(block, dbu, cut=0.0):
    core = block.getCoreArea()
    strip = core.yMax() - strip_share(cut) * core.dy()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) == 16, f"{len(macros)} macros")
    bad_orient = [m.getName() for m in macros if m.getOrient() not in ("R0", "MX")]
    report("macro orientation", not bad_orient, f"not R0 or MX: {bad_orient}" if bad_orient else "R0 and MX only")
    unfixed = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macros fixed", not unfixed, f"not fixed: {unfixed}" if unfixed else "all fixed")
    high = [m.getName() for m in macros if m.getBBox().yMax() > strip]
    report("north strip", not high,
           f"above y = {(strip - core.yMin()) / dbu:.2f} um: {high}" if high
           else f"no macro above y = {(strip - core.yMin()) / dbu:.2f} um")
    outside = [m.getName() for m in macros if not inside(m.getBBox(), core)]
    report("macros inside core", not outside, f"outside: {outside}" if outside else "inside")
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlap(first.getBBox(), second.getBBox()):
                overlaps.append((first.getName(), second.getName()))
    report("macro overlap", not overlaps, f"{overlaps}" if overlaps else "none")
    return macros


def check_halos(block, dbu, macros):
    halo = int(HALO_UM * dbu)
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders.append(inst.getName())
                break
    report("halos", not intruders,
           f"{len(intruders)} cells within {HALO_UM} um of a macro, first {intruders[:3]}" if intruders
           else f"no cell within {HALO_UM} um of a macro")


def pin_edge(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, dbu, macros, cut=0.0):
    core = block.getCoreArea()
    die = block.getDieArea()
    reduced_top = core.yMin() + (1 - strip_share(cut)) * core.dy()
    upper = [m.getBBox() for m in macros if "_upper" in m.getName()]
    lower = [m.getBBox() for m in macros if "_lower" in m.getName()]
    spine = (max(box.xMax() for box in upper), min(box.xMin() for box in lower)) if upper and lower else None
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = None
        for prefix, edge, low, high in PIN_RULES:
            if name.startswith(prefix) and (rule is None or len(prefix) > len(rule[0])):
                rule = (prefix, edge, low, high)
        pins = [pin for pin in bterm.getBPins()]
        if rule is None or not pins:
            wrong.append(f"{name} unplaced or without rule")
            continue
        prefix, edge, low, high = rule
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                side = pin_edge(box, die)
                x = ((box.xMin() + box.xMax()) / 2 - core.xMin()) / dbu
                y_top = box.yMax()
                if side != edge:
                    wrong.append(f"{name} on {side}, not {edge}")
                elif layer not in PIN_LAYERS:
                    wrong.append(f"{name} on {layer}")
                elif edge in ("west", "east") and y_top > reduced_top:
                    wrong.append(f"{name} above the reduced outline")
                elif low is not None and x < low or high is not None and x > high:
                    wrong.append(f"{name} at x = {x:.2f} um")
                elif name == "clk" and spine and not spine[0] < (box.xMin() + box.xMax()) / 2 < spine[1]:
                    wrong.append(f"clk at x = {x:.2f} um, outside the spine")
    report("pin sides", not wrong, f"{len(wrong)} wrong, first {wrong[:4]}" if wrong else "every interface on its edge")


def is_flop(master):
    return master.isSequential() and re.match(r"sg13g2_s?df", master.getName()) is not None


PASS_THROUGH = {}


def pass_through(master):
    """Input pin, output pin and inversion of a cell that passes one input on, else None."""
    name = master.getName()
    if name not in PASS_THROUGH:
        pins = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        inputs = [term.getName() for term in pins if term.getIoType() == "INPUT"]
        outputs = [term.getName() for term in pins if term.getIoType() == "OUTPUT"]
        PASS_THROUGH[name] = None
        if name.startswith("sg13g2_dllrq"):
            PASS_THROUGH[name] = ("D", "Q", False)
        elif not master.isSequential() and len(inputs) == 1 and outputs in (["X"], ["Y"]):
            # the library names a repeating output X and an inverting one Y
            PASS_THROUGH[name] = (inputs[0], outputs[0], outputs[0] == "Y")
    return PASS_THROUGH[name]


def scan_fanout(net):
    """Scan inputs and output ports the net reaches through buffers, delay cells,
    inverters and lockup latches, each with the inversion on its way."""
    flops = []
    ports = {}
    seen = set()
    pending = [(net, False)] if net is not None else []
    while pending:
        net, inverted = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports[bterm.getName()] = inverted
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                flops.append((inst, inverted))
                continue
            step = pass_through(inst.getMaster())
            if step is None or pin != step[0] or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            output = inst.findITerm(step[1]).getNet()
            if output is not None:
                pending.append((output, inverted != step[2]))
    return flops, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    report("scan flops", flops and not plain,
           f"{len(plain)} of {len(flops)} flops without scan, first {plain[:3]}" if plain
           else f"{len(flops)} scan flops")

    lengths = []
    problems = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{chain}] missing")
            continue
        visited = set()
        loads, ports = scan_fanout(port.getNet())
        length = 0
        last = None
        while len(loads) == 1 and loads[0][0].getName() not in visited:
            last, inverted = loads[0]
            # the chains are stitched without inversion, so an odd count of inverters is a fault
            if inverted:
                problems.append(f"chain {chain} inverts ahead of {last.getName()}")
            visited.add(last.getName())
            length += 1
            loads, ports = scan_fanout(last.findITerm("Q").getNet())
        if loads:
            problems.append(f"chain {chain} forks or loops after {length} flops")
        out = f"scan_out[{chain}]"
        if last is None or out not in ports:
            problems.append(f"chain {chain} does not reach {out}")
        elif ports[out]:
            problems.append(f"chain {chain} inverts ahead of {out}")
        lengths.append(length)
    stitched = sum(lengths)
    balanced = lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) <= 0.1 * max(lengths)
    report("scan chains", not problems and balanced and stitched == len(flops),
           f"lengths {lengths}, {stitched} of {len(flops)} flops stitched" + (f", {problems[:3]}" if problems else ""))


def check_supply(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
    report("supply layers", layers and layers <= SUPPLY_LAYERS, f"straps on {sorted(layers)}")
    pin_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pin_layers.add(box.getTechLayer().getName())
    report("supply pins", pin_layers == {"TopMetal1"}, f"supply pins on {sorted(pin_layers)}")


def check_signal_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
    report("signal layers", layers <= set(SIGNAL_LAYERS), f"routed on {sorted(layers) or 'nothing yet'}")


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    floorplan_path, layout_path, config_path = sys.argv[1:]

    config = settings(config_path)
    cut = float(config.get("OUTLINE_NORTH_CUT", 0))
    check_settings(config)

    _, floorplan = load(floorplan_path)
    check_utilization(floorplan, cut)

    _, block = load(layout_path)
    dbu = block.getDbUnitsPerMicron()
    check_outline(block, dbu, cut)
    macros = check_macros(block, dbu, cut)
    check_halos(block, dbu, macros)
    check_pins(block, dbu, macros, cut)
    check_scan(block)
    check_supply(block)
    check_signal_layers(block)

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
