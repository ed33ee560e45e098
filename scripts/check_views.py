"""usage: openroad -python -exit scripts/check_views.py ODB VIEWS_DIR"""

import re
import sys

import odb

CORNERS = ["slow", "typ", "fast"]
BLOCKED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"

# pin, related pin, timing types of which one must be present, at every corner
ARCS = [
    ("cmd_valid", "clk", {"setup_rising"}),
    ("cmd_valid", "clk", {"hold_rising"}),
    ("cmd_ready", "clk", {"rising_edge"}),
    ("res_data[119]", "clk", {"setup_rising"}),
    ("fill_data[95]", "clk", {"setup_rising"}),
    ("fillreq_x[0]", "clk", {"rising_edge"}),
    ("pic_ready", "clk", {"setup_rising"}),
    ("ilf_data[0]", "clk", {"rising_edge"}),
    ("pt_in_data[255]", "clk", {"setup_rising"}),
    ("pt_out_ctrl[15]", "clk", {"rising_edge"}),
    ("s_axi_awvalid", "reg_clk", {"setup_rising"}),
    ("s_axi_rdata[0]", "reg_clk", {"rising_edge"}),
]

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def database_pins(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        layers = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
        pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), layers)
    return pins, (die.dx() / dbu, die.dy() / dbu)


def lef_pins(path):
    pins = {}
    obstructed = set()
    size = None
    pin = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "layers": set()}
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                if pin:
                    pins[pin]["layers"].add(words[1])
                elif in_obs:
                    obstructed.add(words[1])
    return pins, obstructed, size


# nested groups as (kind, name, attributes, children)
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|\}', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack.pop()
    return root


def liberty_pins(path):
    with open(path) as liberty:
        root = liberty_groups(liberty.read())
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != "lubeck_ibc":
        return None
    pins = {}
    supplies = sorted(group[1] for group in cells[0][3] if group[0] == "pg_pin")

    def add(group, direction):
        arcs = set()
        for child in group[3]:
            if child[0] == "timing":
                arcs.add((child[2].get("related_pin", ""), child[2].get("timing_type", "combinational")))
        pins[group[1]] = (group[2].get("direction", direction), arcs)

    for group in cells[0][3]:
        if group[0] == "pin":
            add(group, None)
        elif group[0] == "bus":
            for child in group[3]:
                if child[0] == "pin":
                    add(child, group[2].get("direction"))
    return pins, supplies


def main(odb_path, views):
    database, die = database_pins(odb_path)
    signals = {name for name, (_, sig, _) in database.items() if sig not in ("POWER", "GROUND")}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

    # abstract
    lef, obstructed, size = lef_pins(f"{views}/lubeck_ibc.lef")
    missing = sorted(set(database) - set(lef))
    extra = sorted(set(lef) - set(database))
    report("lef pins", not missing and not extra,
           f"{len(lef)} in the LEF, {len(database)} in the database"
           + (f", missing {' '.join(missing[:10])}" if missing else "")
           + (f", not in the database {' '.join(extra[:10])}" if extra else ""))
    wrong = [name for name in set(lef) & set(database)
             if lef[name]["direction"] != database[name][0]
             or lef[name]["layers"] != database[name][2]]
    report("lef directions and layers", not wrong,
           f"{len(wrong)} pins differ" + (f": {' '.join(sorted(wrong)[:10])}" if wrong else ""))
    supply = sorted(name for name in lef if lef[name]["use"] in ("POWER", "GROUND"))
    supply_layers = set().union(*(lef[name]["layers"] for name in supply)) if supply else set()
    report("lef supply pins", supply == ["VDD", "VSS"] and supply_layers == {"TopMetal1"},
           f"{' '.join(supply)} on {' '.join(sorted(supply_layers))}")
    report("lef outline", size is not None and abs(size[0] - die[0]) < 0.01 and abs(size[1] - die[1]) < 0.01,
           f"{size} against the die {die}")
    report("lef obstructions", BLOCKED_LAYERS <= obstructed and CHIP_LAYER not in obstructed,
           f"{' '.join(sorted(obstructed))}")

    # timing models
    for corner in CORNERS:
        model = liberty_pins(f"{views}/lubeck_ibc_{corner}.lib")
        if model is None:
            report(f"liberty {corner}", False, "no single cell lubeck_ibc")
            continue
        pins, supplies = model
        report(f"liberty {corner} supply pins", supplies == ["VDD", "VSS"],
               f"pg_pin {' '.join(supplies) or 'none'}")
        missing = sorted(signals - set(pins))
        extra = sorted(set(pins) - signals)
        report(f"liberty {corner} pins", not missing and not extra,
               f"{len(pins)} in the model, {len(signals)} signal pins in the database"
               + (f", missing {' '.join(missing[:10])}" if missing else "")
               + (f", not in the database {' '.join(extra[:10])}" if extra else ""))
        wrong = sorted(name for name in signals & set(pins)
                       if pins[name][0] != directions[database[name][0]])
        report(f"liberty {corner} directions", not wrong,
               f"{len(wrong)} pins differ" + (f": {' '.join(wrong[:10])}" if wrong else ""))
        absent = [f"{pin} {types} {related}" for pin, related, types in ARCS
                  if pin not in pins or not any((related, kind) in pins[pin][1] for kind in types)]
        report(f"liberty {corner} arcs", not absent,
               f"{len(ARCS) - len(absent)} of {len(ARCS)} present" + (f", missing {'; '.join(absent)}" if absent else ""))

    print(f"VIEWS {'FAIL' if failures else 'PASS'}" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
